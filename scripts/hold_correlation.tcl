source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# LAYOUT, AS THE ECO STAGE TIMES IT
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
source $rc_setup
foreach {corner spef_corner} {slow SS fast FF} {
  read_spef -corner $corner $::env(CORRELATION_PARASITICS)/$spef_corner.spef
}
read_layout_constraints $::env(CHECK_SDC)

# HOLD AT THE FAST CORNER, OR SETUP AT THE SLOW ONE, ONE LINE AN ENDPOINT
set check [setting_from_env CORRELATION_CHECK hold]
set path_delay [dict get {hold min setup max} $check]
set corner [dict get {hold fast setup slow} $check]
report_checks -path_delay $path_delay -corner $corner -group_path_count $::env(CORRELATION_ENDPOINTS) \
  -endpoint_path_count 1 -format end -digits 4 > $::env(OUT_FILE)
report_corner_slack correlation
