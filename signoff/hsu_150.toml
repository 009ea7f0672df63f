# Lourmarin-HSU base revision, the timing-ECO round on the release 1.0 layout
include = ["signoff/hsu.limits.toml", "signoff/hsu.common.toml", "signoff/cells-$cells.toml"]
name = "hsu_150-$cells$fill"
design = "design.json"
patience = 4

# Timing ECO round whose layout is judged, and the standard-cell Liberty revision: 0.1.3 (the flow
# platform's copy) or 0.1.4 (the kit's), -D cells=0.1.4
[vars]
round = "1"
cells = "0.1.3"
# Layout whose timing is judged: "" the routed DEF, ".fillnet" the same DEF with the metal fill of the
# filled GDS added as the grounded special net FILL_METAL (make fill), so that the extraction holds
# the fill. -D fill=.fillnet with --only timing is the fill-aware timing judgement.
fill = ""

[files]
synth = "build/hsu/synth/hsu.synth.v"
def = "build/hsu_150/round$round/hsu$fill.def"
gds = "build/hsu_150/round$round/hsu.filled.gds"

# The rounds change only cells on the routed base layout of release 1.0. The start is the DEF that
# the base's final stage wrote from its database.
[frozen]
start = "build/hsu/final/hsu.final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Cells touched by all rounds: at most 4% of the frozen database's 108,975 cells without fill and
# tap cells, as each round's summary.txt counts them
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4359

# Density of the fill drawn into the GDS
[decks]
density = true

# Power from the workload run over the printing that it marks as full load
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]
