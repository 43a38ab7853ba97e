# Release 2.1's routed database takes the patched netlist: cells that serve
# keep their place and wires, new cells are placed in the free sites around
# their logic, and only the nets that change are routed again.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

if {![info exists ::env(ECO_OPTIONS)] || $::env(ECO_OPTIONS) eq ""} {
  error "ECO_OPTIONS names no file with the netlist update and the route checks"
}
source $::env(ECO_OPTIONS)
source $::env(ECO_NEW_REGISTERS)
source eco/update_settings.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source $rc_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# NETLIST UPDATE
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
global_route -start_incremental
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
puts "ECO netlist update: $changed_nets nets with other pins"

set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] 1
}
foreach name [lsort [dict keys $masters]] {
  if {![dict exists $kept $name]} {
    puts "ECO removed $name [[dict get $masters $name] getName]"
  }
}

proc added_cells {block masters} {
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
      error "the update changed the kind of $name, which the ECO keeps"
    }
  }
  return $added
}

# LOAD ISOLATION
# Where new logic reads a net that release 2.1's cells also read, a buffer
# beside the net's driver takes the new loads, so that the release's paths
# see one small input more instead of the new gates and their wires. A new
# register's scan hop gets one too, so that hold repair may slow it. Clock
# and test enable pins are left alone.
set isolated 0
set new_loads [dict create]
set added [added_cells $block $masters]
set added_names [lmap inst $added {$inst getName}]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $pin in {CLK SE} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set old_loads 0
    set old_driver 0
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name in $added_names} {
        continue
      }
      if {[$other isOutputSignal]} {
        set old_driver 1
      } else {
        incr old_loads
      }
    }
    if {[llength [$net getBTerms]]} {
      set old_driver 1
    }
    if {$old_driver && $old_loads} {
      dict lappend new_loads [$net getName] "[$inst getName]/$pin"
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name pins} $new_loads {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getLocation] x y
  }
  insert_buffer -buffer_cell $eco_isolation_buffer -load_pins [get_pins $pins] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_isolate -net_name eco_isolate_net
  incr isolated
}
puts "ECO load isolation: $isolated buffers on nets that release 2.1's cells also read"

# Cells that kept their place and kind stay locked until the route, so
# that only new cells move in legalization and repair.
set added [added_cells $block $masters]
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# NEW CLOCK SINKS
# Each new register hangs on the leaf of the nearest register of its own
# clock gate, as the tree builder would have placed it.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set sinks {}
foreach entry $eco_new_registers {
  lassign $entry name anchor peers
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new register $name is not in the updated design"
  }
  set nearest ""
  foreach peer $peers {
    set peer_inst [$block findInst $peer]
    if {$peer_inst eq "NULL"} {
      continue
    }
    if {$nearest eq "" || [distance $inst $peer_inst] < [distance $inst $nearest]} {
      set nearest $peer_inst
    }
  }
  if {$nearest eq ""} {
    error "new register $name has no register of its clock to take a leaf from"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  puts "ECO sink $name CLK on [$leaf getName], beside [$nearest getName], [expr {[distance $inst $nearest] / 1000.0}] um away"
  lappend sinks $name
}

# NEW LOGIC TIMING
# Only the new cells may be sized or buffered, for setup and then for hold
# at the flow's margin: every start cell and net is left as it is, the clock
# tree included. Placement estimates stand in for the wires, so the setup
# margin holds some slack over the configuration's goal.
estimate_parasitics -placement
read_layout_constraints $sdc_file
set new_names [lmap inst [added_cells $block $masters] {$inst getName}]
set new_nets [dict create]
foreach inst [added_cells $block $masters] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set driver_new 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getName] in $new_names} {
          set driver_new 1
        }
      }
      if {$driver_new} {
        dict set new_nets [$net getName] 1
      }
    }
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets [dict keys $new_nets]]
report_corner_slack update
eco_repair_new_logic $eco_new_setup_margin
repair_hold $eco_hold_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
report_corner_slack repaired

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added [added_cells $block $masters]

# The wires of every net at a new cell are drawn again, with those that the
# update changed.
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
foreach inst $added {
  puts "ECO added [$inst getName] [[$inst getMaster] getName]"
}
puts "ECO [llength $added] cells added, $unrouted nets to route"
global_route -end_incremental

# DETAILED ROUTE
set drc_report $::env(ECO_REPORT_DIR)/1_update_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $router_seed -verbose 1
set violations 0
foreach entry [report_entries $drc_report] {
  if {[regexp {net:} [lindex $entry 1]]} {
    incr violations
  }
}
puts "ECO router: $violations violations on wires"
if {$violations} {
  error "the ECO route leaves $violations violations, see $drc_report"
}

# WIRING AND ANTENNAS
set faults [eco_wiring_faults]
set antennas [check_antennas]
puts "ECO wiring faults: $faults, antenna violations: $antennas"
if {$faults || $antennas} {
  error "the ECO route leaves $faults wiring faults and $antennas antenna violations"
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
require_full_rows $block
report_cell_count eco $block

write_db $::env(ECO_OUT_DB)
write_def [file rootname $::env(ECO_OUT_DB)].def
