source [file join [file dirname [info script]] load_layout.tcl]

# LEAKAGE
# One corner a session. Leakage does not depend on activity, so the power
# report's default activity serves. The SRAM's only view is typical, so its
# share is the same at every corner.
set cells 0.0
set macros 0.0
foreach inst [get_cells *] {
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
puts [format "LEAKAGE %s: %.3f mW, cells %.3f mW, SRAMs %.3f mW (typical view)" $::env(CHECK_CORNER) \
  [expr {1e3 * ($cells + $macros)}] [expr {1e3 * $cells}] [expr {1e3 * $macros}]]
