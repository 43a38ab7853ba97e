# CORE CLOCK
# 875 MHz unless a speed grade's clock file has set core_period (ps) first.
if {![info exists core_period]} {
  set core_period 1142.857
}
create_clock -name core_clk -period $core_period [get_ports clk]

# CONTROL CLOCK
# ctl_clk is the output of the divider's clock gate. Its enable toggles every
# core cycle, so the gate passes the high phase of every second core cycle:
# rising on core edges 1, 5, 9 and falling on 2, 6, 10 (25% duty).
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_divider_gate*]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in u_divider_gate, found [llength $divider_gate]"
}
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]
