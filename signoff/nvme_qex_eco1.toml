include = ["signoff/nvme_qex.limits.toml", "signoff/nvme_qex.bumps.toml", "signoff/nvme_qex.common.toml"]
design = "eco/design.json"

[vars]
layout = "7_final"                     # repair reads a run on 4_route

[files]
synth = "build/eco/synth/nvme_qex.v"
def = "build/eco/pnr/$layout.def"
gds = "build/eco/pnr/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nvme_qex_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nvme_qex_scan_shift.sdc"]

# FROZEN RELEASE 1.2
# The start is release 1.2's signed-off layout (run 12). Fill is taken out
# around the new cells and put back, and is not part of the comparison.
[frozen]
start = "build/pnr/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # placement: gates of the old beat compare and LBA outcome, which the
  # patched netlist no longer uses
  "_052687_", "_052724_", "_052775_", "_052776_", "_052798_", "_052821_", "_052822_",
  "_056724_", "_067796_",
  # clock tree: the new flops, each a new sink on a leaf of its own group
  "u_checker.dealloc_ones$_SDFFE_PP0P_", "u_checker.dealloc_unchecked$_SDFFE_PP0P_",
  "u_regs.cfg_dealloc_read[0]$_SDFFE_PP0P_", "u_regs.cfg_dealloc_read[1]$_SDFFE_PP0P_",
]
reason = "the removed gates belong to old cones of changed registers and drive nothing after the patch; the four new registers of CHECK.DEALLOC_READ are new sinks of the tree, each on the nearest leaf of the clock that its register group uses"

# ECO TARGETS
# No start cell moves. The estimate is 120 cells: 104 from the cone report,
# which the flow writes before the patch stage, and 16 for repair and hold
# cells. Cells added may be twice that, within 1% of the block (545).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_scan_shift_FF_ns"
min = 0.005
