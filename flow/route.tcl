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
read_db $pnr_dir/5_cts.odb
set block [ord::get_db_block]
source $rc_setup
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $pnr_dir/6_congestion.rpt $pnr_dir/6_route_drc.rpt
global_route -congestion_report_file $pnr_dir/6_congestion.rpt -verbose
require_no_overflow $pnr_dir/6_congestion.rpt
estimate_parasitics -global_routing
read_layout_constraints $sdc_file
report_corner_slack global_route

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
require_no_overflow $pnr_dir/6_congestion.rpt
estimate_parasitics -global_routing
report_cell_count repaired $block
report_corner_slack repaired

# ANTENNAS
# The kit has no antenna rules and the library no diode, so any finding here
# means a changed technology file and stops the stage.
set antenna_nets [check_antennas]
puts "ANTENNA $antenna_nets nets over the rules before detailed routing"
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules, and the library has no diode to repair them"
}

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/6_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $router_seed -verbose 1

# Markers whose sources are cells alone lie between macros, which the router
# cannot move. They are reported but left to the floorplan.
set violations 0
set between_cells 0
foreach entry [report_entries $pnr_dir/6_route_drc.rpt] {
  if {[regexp {net:} [lindex $entry 1]]} {
    incr violations
  } else {
    incr between_cells
  }
}
puts "ROUTER DRC $violations violations on wires, $between_cells between fixed cells"
if {$violations} {
  error "detailed routing leaves $violations violations, see $pnr_dir/6_route_drc.rpt"
}

write_db $pnr_dir/6_route.odb
write_def $pnr_dir/6_route.def

# REPORTS
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/6_route.spef
}
report_corner_slack route
report_insertion_delay route [dict create core_clk $core_insertion_limit ctl_clk $control_insertion_limit]
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/6_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $pnr_dir/6_route_hold.rpt
