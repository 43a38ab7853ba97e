# INPUTS
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design nvme_qex
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set stack_dir [setting_from_env STACK_DIR build/stack]
set tech_lef [setting_from_env TECH_LEF [lindex [lsort [glob -nocomplain $stack_dir/*tech*.lef]] 0]]
set rc_setup [setting_from_env RC_SETUP $stack_dir/setRC.tcl]
set netlist [setting_from_env NETLIST build/synth/nvme_qex.v]
set sdc_file [setting_from_env SDC_FILE constraints/nvme_qex_func.sdc]
set pnr_dir [setting_from_env PNR_DIR build/pnr]
set threads [setting_from_env THREADS 4]

set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]

# Setup timing only, so the slow libraries alone are read.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.52
set core_aspect 1.5
set outline_grid 0.54                 ;# whole sites across, whole rows up, at exactly 1.5
# Frozen with the RTL: the outline that 52% starting utilization gave at a
# 1.5 aspect for the netlist of the first whole sign-off run.
set core_width [setting_from_env CORE_WIDTH 134.46]
set core_height [setting_from_env CORE_HEIGHT 201.69]

set sram_master fakeram_256x64
set shadow_pattern u_shadow*
set cmdtab_pattern u_cmdtab*
set channel_width 16.0
set channel_max_density 60
set macro_halo 0.8
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set west_pin_layer M4
set north_pin_layer M5
set west_prefixes {sq_ cq_ fr_ wd_ rd_}
set west_pin_min_tracks 3
set pin_corner_margin 2.0

# Buses in the order in which they stand along an edge, west from south to
# north and north from west to east. Each bus stands in bit order from bit 0
# up, so that its index grows with the coordinate, as on the controller's
# facing edge, and its handshake stands before bit 0.
set west_zones {
  {rd_tvalid rd_tready rd_tlast rd_tdata rd_tuser wd_tvalid wd_tready wd_tlast wd_tdata wd_tuser}
  {fr_valid fr_ready fr_cid fr_idx cq_valid cq_ready cq_data}
  {sq_valid sq_ready sq_data}
}
set north_control_buses {
  s_axil_awvalid s_axil_awready s_axil_awaddr
  s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
  s_axil_bvalid s_axil_bready s_axil_bresp
  s_axil_arvalid s_axil_arready s_axil_araddr
  s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
  irq
}
set north_centre_buses {clk core_rst_n ctl_rst_n ctl_phase}
set north_scan_buses {scan_en scan_in scan_out}

# POWER GRID
# Straps sized for a 3% static drop fed from 40 um bumps on M7.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 4.5 offset 0.513}
set m7_strap {width 0.544 spacing 0.352 pitch 8.0}
set m67_cut_pitch 0.08
set bump_pitch 40.0
set bump_pad 16.0
set bump_point_step 2.0
set track_share_limit 0.20

# PLACEMENT
set place_density 0.60
set scan_chains 16
set scan_order_step_ps 5             ;# clock arrival step of the chain order after the tree
set scan_en_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_en_fanout 32
set scan_en_buffer BUFx4_ASAP7_75t_L
set setup_slack_target -57            ;# ps, at SS after placement

# SPARE CELLS
# The library has no 2:1 mux: the AO22 with one inverter on its select
# stands in. The flop, the chains' own scan flop, is added to these, and
# every cell takes the flop's threshold flavour.
set spare_prefix spare_
set spare_radius 25.0                 ;# um, from any standard-cell site to a cluster
set spare_share {0.4 0.6}             ;# percent of the design's cells
set spare_tie_cell TIELOx1
set spare_gates {
  inv_0   INVx1
  inv_1   INVx1
  inv_2   INVx2
  nand2_0 NAND2x1
  nand2_1 NAND2x1
  nor2    NOR2x1
  ao21    AO21x1
  ao22    AO22x1
  buf     BUFx2
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# CLOCK TREE
set fast_libs [setting_from_env FAST_LIBS [string map {_SS_ _FF_} $slow_libs]]
set port_buffer BUFx4_ASAP7_75t_L
set buffer_pattern {^(BUF|INV|HB)}    ;# cells that count as a buffer at a port
set port_buffer_reach 10              ;# um from an input pin to its buffer
set clock_port clk
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_trunk_layers M6-M7
set clock_trunk_rule clock_trunk      ;# double spacing
set clock_max_skew 30                 ;# ps
set sram_clock_pin clk
set gate_clock_pin CLK
# An SRAM's gate takes the smallest of these sizes whose slew at the macro's
# 25 fF clock pin stays within the aim at SS, 10 ps inside sign-off's 60 ps
# clock pin limit. It hangs on the nearest of the tree nets within reach.
set sram_gate_cells {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_clock_slew_aim 50            ;# ps, at SS
set sram_gate_reach 40                ;# um from the gate to a pin of the net
set sram_gate_trials 8
set core_insertion_limit 350          ;# ps, at SS
set control_insertion_limit 420
# Setup repair works on every path under this slack at SS. Without it the
# slack moved with each placement (+140 to +82 ps in runs 05 to 10). The
# grade must keep release 1.3's +145.3 ps at sign-off, which reads about
# 8 ps above the layout's own timing, and at 110 ps the repair left the
# register counters' carry chains at +131.8 ps (run 24).
set setup_margin 150                  ;# ps
set hold_margin 6
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTE
# M2 keeps 15% back, as M4 does: with the spare cells and the SRAM gates in
# place, 20% left one M2 track short in front of the command table while M2
# as a whole was 15% used.
set routing_adjustments {M2-M7 0.2 M2 0.15 M4 0.15 M6-M7 0.1}
set router_seed 1
set rcx_rules [setting_from_env RCX_RULES $platform_dir/rcx_patterns.rules]

# FINISH
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every threshold flavour

# ECO
set eco_parasitics [setting_from_env ECO_PARASITICS build/signoff/eco-input/parasitics]
set eco_setup_margin 0                ;# ps
set eco_hold_margin 7                 ;# ps, for at least 6 at sign-off

# SPEED GRADE
# The settings above are those of the 875 MHz grade. A grade that differs
# sets its own here, by the name that SPEED_GRADE gives.
set speed_grade [setting_from_env SPEED_GRADE 875]
switch -- $speed_grade {
  875 {}
  1g {
    # Release 1.4's +147.0 ps less 20 ps is the aim here, met at 110.
    set setup_margin 110
  }
  default {
    error "unknown speed grade $speed_grade"
  }
}
