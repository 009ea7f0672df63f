# Lourmarin-HSU base revision: the RTL's checks, and the layout flow of the current RTL from scratch
include = ["signoff/hsu.limits.toml", "signoff/hsu.common.toml", "signoff/cells-$cells.toml"]
design = "design.json"
patience = 4

# Standard-cell Liberty revision: 0.1.3 (the flow platform's copy) or 0.1.4 (the kit's), -D cells=0.1.4
[vars]
cells = "0.1.3"

[files]
synth = "build/hsu/synth/hsu.synth.v"
def = "build/hsu/final/hsu.final.def"
gds = "build/hsu/final/hsu.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]
