source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $pnr_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $sdc_file
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every switching port must meet a buffer before any logic. Ports that reach
# a gate directly, such as the reset-gated valid and ready handshakes and the
# resets, get one beside the pin. An output's net must hold nothing but its
# buffer and the pin: where the block also reads the signal (a ready that it
# uses itself, or two outputs that synthesis merged), the pin's load would
# otherwise slow the block's own paths, and the timing model of the other
# output read 369 ps late at SS (run 07). The buffers are kept from the
# repairs, which would otherwise take them out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set direction [$bterm getIoType]
  set buffered 1
  foreach iterm [$net getITerms] {
    set buffer_cell [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]
    if {$direction eq "OUTPUT" && ([$iterm getIoType] eq "INPUT" || !$buffer_cell)} {
      set buffered 0
    } elseif {$direction eq "INPUT" && [$iterm getIoType] eq "INPUT" && !$buffer_cell} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set pin_box [$bterm getBBox]
    set location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]]
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    if {$direction eq "OUTPUT"} {
      set target [list -load_pins [get_ports [$bterm getName]]]
    } else {
      set target [list -net [$net getName]]
    }
    set buffer [insert_buffer -buffer_cell $port_buffer {*}$target -location $location \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]
    set_dont_touch $buffer
    incr port_buffers
  }
}
detailed_placement
puts "PORTS $port_buffers ports buffered"

# SRAM CLOCK GATES
# Each SRAM's clock passes a clock gate of its own. The tree builder gives
# macros and the gates in front of them a tree of their own, clocked far
# ahead of the registers. The gates therefore leave the clock net while the
# tree is built, and join the register tree afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set gate [[[[$inst findITerm $sram_clock_pin] getNet] getFirstOutput] getInst]
    lappend sram_gates [list $inst $gate]
    [$gate findITerm $gate_clock_pin] disconnect
  }
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]

# UNGATED TREE
# Nets that the clock port reaches through tree buffers alone, before any
# clock gate.
set ungated_nets {}
set frontier [list [[$block findBTerm $clock_port] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend ungated_nets $net
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] getName] in $clock_buffers} {
        lappend next [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

set trunk_nets {}
set leaf_buffers {}
foreach net $ungated_nets {
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] getName] ni $clock_buffers} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    lappend trunk_nets $net
  } elseif {[$net getFirstOutput] ne "NULL"} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM's gate stands beside the SRAM's clock pin and is driven from the
# net above the nearest ungated leaf buffer, so that the SRAM sits at the
# depth of the registers around it. The RTL's gate drives the macro's 25 fF
# clock pin in about 80 ps at SS, which put the command table's clock at
# 332 ps of the 350 ps allowed, so the gate takes a stronger size here.
set db [ord::get_db]
foreach pair $sram_gates {
  lassign $pair inst gate
  lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance Inf
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  set master [$db findMaster $sram_gate_cell]
  $gate swapMaster $master
  [$gate findITerm $gate_clock_pin] connect [[$nearest findITerm A] getNet]
  $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "SRAM %s: gate %s hangs on %s beside %s, %.1f um away" [$inst getName] [$gate getName] \
    [[[$nearest findITerm A] getNet] getName] [$nearest getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# TRUNK RULE
# The nets above the leaf buffers form the trunk, which is routed on the
# upper layers set for clocks above, at twice the spacing. The stack's width
# tables allow nothing between the minimum width and five times it, so the
# trunk keeps the minimum width.
create_ndr -name $clock_trunk_rule -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}
puts "TRUNK [llength $trunk_nets] nets on rule $clock_trunk_rule"

# PROPAGATED CLOCKS
# Port delays follow the mean arrival at the registers once the tree exists.
estimate_parasitics -placement
read_layout_constraints $sdc_file

# SCAN ORDER
# Stitched by location, a chain often hops between flops on different leaves
# of the tree, and hold repair pads most such hops. Each chain keeps its
# flops but is stitched again by leaf, leaves in falling order of their
# clock arrival at the fast corner, so that a hop between leaves lands on an
# earlier clock.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
report_cell_count cts $block
report_corner_slack cts
report_insertion_delay cts [dict create core_clk $core_insertion_limit ctl_clk $control_insertion_limit]
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $pnr_dir/5_cts_hold.rpt

write_db $pnr_dir/5_cts.odb
write_def $pnr_dir/5_cts.def
