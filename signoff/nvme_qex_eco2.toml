include = ["signoff/nvme_qex.limits.toml", "signoff/nvme_qex.bumps.toml", "signoff/nvme_qex.common.toml"]
design = "eco/design.json"

[vars]
layout = "1_update"

[files]
synth = "build/eco2/875/synth/nvme_qex.v"
def = "build/eco2/875/pnr/$layout.def"
gds = "build/eco2/875/pnr/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/nvme_qex_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nvme_qex_scan_shift.sdc"]

# FROZEN RELEASE 2.1
# The start is release 2.1's signed-off layout of this grade (run 28). Cells
# are added around the changed logic; no start cell moves or changes kind,
# and fill is taken out around the new cells and put back.
[frozen]
start = "build/pnr/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # placement: cells of the old cones that the updated netlist no longer uses
  "_066328_",
  "_068164_",
  "_069183_",
  "hold6631",
  "u_regs.pop_request$_SDFF_PP0_",
  # clock tree: the new registers, each a new sink on a leaf of its clock gate
  "u_regs.irq_enable[3]$_SDFFE_PP0P_",
  "u_regs.ready$_SDFFE_PP0P_",
  "u_checker.tail_held$_SDFF_PP0_",
  "u_cqmatch.scan_expiring$_SDFF_PP0_",
  "u_cqmatch.scan_arrived$_SDFF_PP1_",
  "u_checker.lookup_tail$_SDFFE_PP0P_",
  "u_checker.cur_tail$_SDFFE_PP0P_",
]
reason = "the removed cells belong to the old cones of changed registers and drive nothing after the update; the new registers are new sinks of the tree, each on the leaf of the nearest register of its own clock gate"

# ECO TARGETS
# No start cell moves or changes size. The estimate is the 253 cells that
# the netlist update adds at this grade before the route; cells added may be
# twice that. Setup at SS stays within 5 ps of release 2.1's.
[[goal]]
figure = "cells_added"
max = 506

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1718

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
max = 28.55
