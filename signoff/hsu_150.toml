# Lourmarin-HSU base revision, release 1.3: the functional patch of release 1.2's layout
include = ["signoff/hsu.limits.toml", "signoff/hsu.common.toml", "signoff/cells-$cells.toml"]
name = "hsu_150-$cells$fill"
design = "design.json"
patience = 4

# Standard-cell Liberty revision: 0.1.3 (the flow platform's copy) or 0.1.4 (the kit's), -D cells=0.1.4
[vars]
cells = "0.1.3"
# Layout whose timing is judged: "" the routed DEF, ".fillnet" the same DEF with the metal fill of the
# filled GDS added as the grounded special net FILL_METAL (make fill), so that the extraction holds
# the fill. -D fill=.fillnet with --only timing is the fill-aware timing judgement.
fill = ""

# The synthesis of the current RTL, which the patch copied its new cells from
[files]
synth = "build/hsu/synth/hsu.synth.v"
def = "build/hsu_150/patch/hsu$fill.def"
gds = "build/hsu_150/patch/hsu.filled.gds"

# The patch starts from release 1.2's routed layout of this revision, rebuilt from that release's
# commit. It changes the reset of the registers at the tile memories' pins and of those that feed them
# (review findings H1 and H4), so logic is let go. Its two new registers join a leaf of the core clock
# tree, whose cells and places stay, and the cells that it sweeps as dead are the only start cells
# that leave.
[frozen]
start = "build/release-1.2/build/hsu_150/round1/hsu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_reset.core_seen_n*"]
reason = "the functional patch of H1 and H4 adds the registers u_reset.core_seen_n[0] and [1] on the core clock"

# Cells touched by the patch alone
[[goal]]
figure = "patch_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# Cells touched by the patch and the release 1.2 timing rounds (26) against the release 1.0
# base: at most 4% of its 108,975 cells without fill and tap cells, 4,359
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved + 26"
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
