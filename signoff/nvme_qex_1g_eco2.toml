include = ["signoff/nvme_qex_1g.limits.toml", "signoff/nvme_qex.bumps.toml", "signoff/nvme_qex.common.toml"]
design = "eco/design_1g.json"

[vars]
layout = "3_final"                     # 1_patch: the patched netlist before routing

[files]
synth = "build/eco2/1g/synth/nvme_qex.v"
def = "build/eco2/1g/pnr/$layout.def"
gds = "build/eco2/1g/pnr/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/nvme_qex_1g_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nvme_qex_1g_scan_shift.sdc"]

# FROZEN RELEASE 2.1
# The start is release 2.1's signed-off layout of this grade (run 28). The
# change is metal only, on M5 and below.
[frozen]
start = "build/grade_1g/pnr/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]
except = ["spare_07_flop", "spare_20_flop"]
reason = "the two spare flops that hold READY and IRQ_ENABLE bit 3 are new sinks of the tree, each on the nearest leaf of the clock that its register group uses; no tree cell, place or wire of M6 and M7 changes"

# ECO TARGETS
# No cell is added, removed, resized or moved. Setup at SS stays within 5 ps
# of release 2.1's +139.0 ps.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1340

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_scan_shift_FF_ns"
min = 0.005

# POWER
# Power at SS on the workload run, within release 2.0's goal.
[[goal]]
figure = "power_mw"
max = 30.23
