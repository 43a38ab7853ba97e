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
# An input's buffer must also stand beside its pin. A slew buffer that the
# repair placed 110 um inside left that wire unbuffered at the pin, and the
# timing model, which drives the pin with an ideal ramp, read hold up to
# 2.3 ps optimistic there (run 26).
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set direction [$bterm getIoType]
  set pin_box [$bterm getBBox]
  set buffered 1
  foreach iterm [$net getITerms] {
    set buffer_cell [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$direction eq "OUTPUT" && ([$iterm getIoType] eq "INPUT" || !$buffer_cell)} {
      set buffered 0
    } elseif {$direction eq "INPUT" && [$iterm getIoType] eq "INPUT" && (!$buffer_cell || $distance > $port_buffer_reach * $dbu)} {
      set buffered 0
    }
  }
  if {!$buffered} {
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
# Each SRAM's gate stands beside the macro's clock pin and hangs on the
# ungated tree net that brings that pin nearest the mean arrival at SS of
# the registers that launch into the macro and capture from it. A pin
# ahead of its registers costs hold cells on the address and data pins, and
# one behind them costs setup on the same pins (run 22). Arrivals come from
# trial connections under placement parasitics, since the wire from a net to
# the gate and the gate's load on that net both count.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc sram_pin_timing {inst} {
  estimate_parasitics -placement
  set pin [[sta::db_inst_to_sta $inst] find_pin $::sram_clock_pin]
  list [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

proc net_driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  get_property [[sta::db_inst_to_sta [$driver getInst]] find_pin [[$driver getMTerm] getName]] arrival_max_rise
}

proc net_distance {net x y} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return $best
}

proc hang_gate {gate net} {
  set clock_iterm [$gate findITerm $::gate_clock_pin]
  if {[$clock_iterm getNet] ne "NULL"} {
    $clock_iterm disconnect
  }
  $clock_iterm connect $net
}

set sram_registers {}
foreach pair $sram_gates {
  set inst [lindex $pair 0]
  set clock_pins [dict merge [register_cone $inst INPUT] [register_cone $inst OUTPUT]]
  set arrivals {}
  dict for {name iterm} $clock_pins {
    lappend arrivals [get_property [[sta::db_inst_to_sta [$iterm getInst]] find_pin CLK] arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "SRAM [$inst getName]: no register launches into it or captures from it"
  }
  dict set sram_registers [$inst getName] [list [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set db [ord::get_db]
set sram_gate_nets {}
foreach pair $sram_gates {
  lassign $pair inst gate
  lassign [dict get $sram_registers [$inst getName]] registers target earliest latest
  lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found pin_x pin_y
  set master [$db findMaster [lindex $sram_gate_cells end]]
  $gate swapMaster $master
  $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED

  # Smallest gate that keeps the pin's slew within the aim at SS, first on
  # the nearest net
  set nearest ""
  set best_distance Inf
  foreach net $ungated_nets {
    set distance [net_distance $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $net
    }
  }
  hang_gate $gate $nearest
  foreach cell $sram_gate_cells {
    $gate swapMaster [$db findMaster $cell]
    lassign [sram_pin_timing $inst] arrival slew
    if {$slew <= $sram_clock_slew_aim} {
      break
    }
  }
  set offset [expr {$arrival - [net_driver_arrival $nearest]}]

  # Trial connections on the nets that should come closest. A net takes one
  # SRAM gate at most, to keep the wire to distant gates off its registers.
  set ranked {}
  foreach net $ungated_nets {
    if {[net_distance $net $pin_x $pin_y] <= $sram_gate_reach * $dbu && ![dict exists $sram_gate_nets [$net getName]]} {
      lappend ranked [list [expr {abs([net_driver_arrival $net] + $offset - $target)}] [$net getName] $net]
    }
  }
  set best $nearest
  set best_error [expr {abs($arrival - $target)}]
  foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 $sram_gate_trials-1] {
    set net [lindex $entry 2]
    hang_gate $gate $net
    set error [expr {abs([lindex [sram_pin_timing $inst] 0] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  hang_gate $gate $best
  dict set sram_gate_nets [$best getName] [$inst getName]
  lassign [sram_pin_timing $inst] arrival slew
  if {$slew > $sram_clock_slew_aim} {
    puts [format "WARNING SRAM %s: %.1f ps of slew at SS over the aim of %s ps" [$inst getName] $slew $sram_clock_slew_aim]
  }
  puts [format "SRAM %s: gate %s (%s) on %s; %d registers, mean %.1f ps (%.1f to %.1f); pin %.1f ps, %+.1f ps from the mean, slew %.1f ps" \
    [$inst getName] [$gate getName] [[$gate getMaster] getName] [$best getName] $registers $target $earliest $latest \
    $arrival [expr {$arrival - $target}] $slew]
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
