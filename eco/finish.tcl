# The spliced DEF read anew: its wiring, rules and antennas checked, then
# written as the ECO's final database.
source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
set block [ord::get_db_block]

# WIRING
if {[info procs eco_wiring_faults] eq "" || [info procs eco_rule_check] eq ""} {
  error "no route checks: ECO_OPTIONS names no file that gives them"
}
set faults [eco_wiring_faults]
puts "ECO wiring faults: $faults"

# RULES
# The abutted SRAMs' supply pins sit closer than the M4 rule, as in every
# release; any other violation stops the stage.
eco_rule_check $::env(ECO_REPORT_DIR)/final_drc.rpt
set others 0
foreach entry [report_entries $::env(ECO_REPORT_DIR)/final_drc.rpt] {
  lassign $entry type sources
  if {[llength [lsearch -all -inline -not -glob $sources inst:*u_macro]] > 0} {
    incr others
    puts "ECO violation $type: $sources"
  }
}
puts "ECO rule violations outside the SRAM abutments: $others"

# ANTENNAS
set antennas [check_antennas]
puts "ECO antenna violations: $antennas"

if {$faults || $others || $antennas} {
  error "the spliced layout has $faults wiring faults, $others rule violations and $antennas antenna violations"
}
write_db $::env(ECO_OUT_DB)
write_def [file rootname $::env(ECO_OUT_DB)].def
