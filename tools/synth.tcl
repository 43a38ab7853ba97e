set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock gates;
# RVT and SLVT follow, and the SRAM's typical-only view comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# CELL CHOICE
# DFFHQx4 has no scan twin, and the other Vt flops, latches and scan flops
# are left to layout, so every register maps to a DFFHQN that the scan step
# swaps for SDFH in place. The smallest xp cells crowd the M1 pins. The
# full adder times its sum from its own carry output, an arc between two
# outputs that the layout tool's timing-model writer leaves out, so a port
# path through one read 2.4 ps optimistic in the model (run 26).
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQ* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_*
}

# SOURCES
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity so that sign-off's RTL check and the
# equivalence proof can pair them. Inferred clock gates are ICGx1 alone; the
# gates that the RTL instantiates stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/hints
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# Vt SHARE
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}
set share [open $out/vt_share.txt w]
dict for {flavour count} $counts {
  puts $share [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $share [format "%-6s %7d" total $total]
close $share

write_netlist $out/$top.v
