source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $pnr_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $sdc_file
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# SCAN SWAP
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

# TIE CELLS
# Every constant pin gets a tie cell of its own beside it, so that no tie net
# spans the block.
set tie_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set tie_pins [$master getName]/[$mterm getName] 1
      }
    }
  }
}
foreach tie_pin [dict keys $tie_pins] {
  repair_tie_fanout -separation 0 [get_lib_pins */$tie_pin]
}

# GLOBAL PLACEMENT
# The channel takes the crossbar, the bank registers and later the hold
# buffers on every SRAM input, so its density is capped. The cap serves
# global placement alone, since the legalizer and the placement check take
# a partial blockage as a hole in the rows.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [string match $shadow_pattern [$inst getName]]} {
    lappend bank_boxes [$inst getBBox]
  }
}
set bank_left [lsort -integer -unique [lmap box $bank_boxes {$box xMin}]]
if {[llength $bank_left] != 2} {
  error "shadow banks stand in [llength $bank_left] columns, 2 expected"
}
set channel_cap [odb::dbBlockage_create $block \
  [expr {[lindex $bank_left 0] + [[lindex $bank_boxes 0] getDX]}] \
  [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]] \
  [lindex $bank_left 1] \
  [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]]
$channel_cap setMaxDensity $channel_max_density

# Scan enable is held low while the cells spread, so that its net, still
# unbuffered and carrying SI as well, neither steers timing-driven placement
# nor gets buffered before the chains exist.
set scan_en_net_name [[[$block findBTerm $scan_en_port] getNet] getName]
set_case_analysis 0 [get_ports $scan_en_port]
set_dont_touch [get_nets $scan_en_net_name]
global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $channel_cap
unset_dont_touch [get_nets $scan_en_net_name]

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
unset_case_analysis [get_ports $scan_en_port]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
# Spares are counted apart, and the utilization is given without them.
set core [$block getCoreArea]
set cell_area 0.0
set spare_area 0.0
set cell_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cell_count
  }
}
puts [format "PLACED %d cells and %d spares, utilization %.1f%% (%.1f%% with spares)" $cell_count $spare_count \
  [expr {100.0 * $cell_area * $dbu * $dbu / [$core area]}] \
  [expr {100.0 * ($cell_area + $spare_area) * $dbu * $dbu / [$core area]}]]

estimate_parasitics -placement
set worst_slack [sta::worst_slack -max]
puts [format "WORST SETUP SLACK %.1f ps, target %s ps: %s" $worst_slack $setup_slack_target \
  [expr {$worst_slack >= $setup_slack_target ? "met" : "missed"}]]
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $pnr_dir/4_place_setup.rpt

# CHECKPOINT
write_db $pnr_dir/4_place.odb
write_def $pnr_dir/4_place.def
write_verilog $pnr_dir/4_place.v
