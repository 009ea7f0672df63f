# Lourmarin-HSU raised-clock (156 MHz) sign-off configuration
include = ["signoff/hsu_156.limits.toml", "signoff/hsu.common.toml", "signoff/cells-$cells.toml"]
name = "hsu_156-$cells$fill"
design = "design.json"
patience = 4

# Timing ECO round whose layout is judged: -D round=N judges an earlier one
[vars]
round = "3"
# Standard-cell Liberty revision: 0.1.3 (the flow platform's copy) or 0.1.4 (the kit's), -D cells=0.1.4
cells = "0.1.3"
# Layout whose timing is judged: "" the routed DEF, ".fillnet" the same DEF with the metal fill of the
# filled GDS added as the grounded special net FILL_METAL (make fill), so that the extraction holds
# the fill. -D fill=.fillnet with --only timing is the fill-aware timing judgement.
fill = ""

[files]
synth = "build/hsu/synth/hsu.synth.v"
def = "build/hsu_156/round$round/hsu$fill.def"
gds = "build/hsu_156/round$round/hsu.filled.gds"

# The rounds change only cells on the routed base layout. The start is the DEF that the base's
# final stage wrote from its database.
[frozen]
start = "build/hsu/final/hsu.final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Cells touched by all rounds: at most 4% of the frozen database's cells without fill and tap cells.
# The frozen database holds 108,975 cells besides fill (sg13g2_fill_1 to _8, master type CORE_SPACER)
# and tap cells (CORE_WELLTAP, none on this layout), as each round's summary.txt counts them, and 4%
# of that is 4,359.
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4359

# Density of the fill drawn into the GDS
[decks]
density = true

# Power from the workload run at the raised period, which the testbench takes as a plusarg, over the
# printing that the run marks as full load
[power]
workload = "test=workload,seed=1 +period_ns=6.4103"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
vars = { CORE_PERIOD = "6.4103" }

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]
