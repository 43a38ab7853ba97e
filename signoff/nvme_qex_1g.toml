include = ["signoff/nvme_qex_1g.limits.toml", "signoff/nvme_qex.bumps.toml", "signoff/nvme_qex.common.toml"]
design = "grade_1g/design.json"

[vars]
layout = "8_eco"                       # the ECO's parasitics come from a run on 7_finish

[files]
synth = "build/grade_1g/synth/nvme_qex.v"
def = "build/grade_1g/pnr/$layout.def"
gds = "build/grade_1g/pnr/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nvme_qex_1g_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nvme_qex_1g_scan_shift.sdc"]

# HOLD
# At least 5 ps of hold at FF in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_scan_shift_FF_ns"
min = 0.005

# POWER
# Power at SS on the workload run, at most the plan's estimate plus 10%.
[[goal]]
figure = "power_mw"
max = 30.23
