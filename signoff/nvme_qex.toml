include = ["signoff/nvme_qex.limits.toml", "signoff/nvme_qex.bumps.toml", "signoff/nvme_qex.common.toml"]
design = "design.json"

[vars]
layout = "8_eco"                       # the ECO's parasitics come from a run on 7_finish

[files]
synth = "build/synth/nvme_qex.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nvme_qex_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nvme_qex_scan_shift.sdc"]

