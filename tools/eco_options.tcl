# METAL-ONLY ECO ROUTE
# No repeater or diode cures an antenna, so the router adds no cell, and the
# change's few nets are routed without timing.
set layout_options(eco_detailed_route) {-bridge_antennas -no_timing}

# ROUTE CHECKS
# Opens, dead ends, rings and joints by metal alone, as a count.
proc eco_wiring_faults {} {
  check_wiring
}

# The router's rule check of the wiring as it stands, with nothing routed.
proc eco_rule_check {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}
