source constraints/nvme_qex_func_clocks.sdc

set control_clock ctl_clk
set core_input_budget 460
set core_output_budget 400
set control_budget 1140
source constraints/nvme_qex_margins.sdc

# The port reference is the register nearest the mean clock arrival. Two
# registers 0.03 ps apart in mean arrival differed by 0.9 ps in early
# arrival, and a layout session that chose the other one read input hold
# 0.95 ps better than sign-off (run 10). Layout therefore repairs the inputs
# for 2 ps more hold.
set port_hold_allowance 2
source constraints/nvme_qex_ports.sdc

# TEST MODE
# Layout times the functional clocks with scan_en left free, so that the
# shift paths get hold repair and scan_en gets a buffer tree. Sign-off holds
# scan_en in each mode instead.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
