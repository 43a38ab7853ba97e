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
read_db $pnr_dir/7_finish.odb
set block [ord::get_db_block]
source $rc_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# SIGN-OFF PARASITICS
# Each corner reads its own extraction, and the constraints follow, so that
# the port reference is chosen on these parasitics. Hold at the fast corner
# then reads within 1 ps of sign-off on its worst endpoints (run 06).
foreach {corner spef_corner} {slow SS fast FF} {
  read_spef -corner $corner $eco_parasitics/$spef_corner.spef
}
read_layout_constraints $sdc_file
report_corner_slack signoff

# REPAIR
# Only a side that fails is repaired, and only on the cells of its failing
# ends.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
global_route -start_incremental
repair_design
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options eco_repair_timing]
}
if {$hold_slack < $eco_hold_margin} {
  repair_hold $eco_hold_margin {*}[tool_options eco_repair_timing]
}

# Cells that kept their place and size are locked while the new and resized
# ones are legalized, so that only those move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net at a changed cell are drawn again.
set nets [dict create]
foreach inst $changed {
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
puts "ECO [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
file delete $pnr_dir/8_eco_drc.rpt
detailed_route -output_drc $pnr_dir/8_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $router_seed -verbose 1
set violations 0
foreach entry [report_entries $pnr_dir/8_eco_drc.rpt] {
  if {[regexp {net:} [lindex $entry 1]]} {
    incr violations
  }
}
puts "ROUTER DRC $violations violations on wires"
if {$violations} {
  error "the ECO route leaves $violations violations, see $pnr_dir/8_eco_drc.rpt"
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
require_full_rows $block
report_cell_count eco $block

write_db $pnr_dir/8_eco.odb
write_def $pnr_dir/8_eco.def

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/8_eco.spef
}
report_corner_slack eco
