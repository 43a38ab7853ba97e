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

# FUNCTIONAL ECO
# The tool's netlist update: registers, macros and ports take the signals of
# the new netlist, cells that still serve stay with their wires, new cells
# get a place nearby that legalization then makes legal. Returns the number
# of nets whose pins changed.
proc eco_take_netlist {netlist} {
  update_netlist $netlist
}

# Setup repair of the new logic alone, with every start cell and net
# untouchable: the repair goes on to the ends that it can reach when the
# worst ones belong to the start layout and cannot change.
proc eco_repair_new_logic {margin} {
  set_opt_config -close_reachable 1
  repair_timing -setup -setup_margin $margin -sequence {size buffer unbuffer} -skip_last_gasp
  set_opt_config -close_reachable 0
}
