# Lourmarin-HSU raised-clock (156 MHz) sign-off configuration
include = "signoff/hsu_156.limits.toml"
design = "design.json"
patience = 4

# Timing ECO round whose layout is judged: -D round=N judges an earlier one
[vars]
round = "1"

[files]
synth = "build/hsu/synth/hsu.synth.v"
def = "build/hsu_156/round$round/hsu.def"
gds = "build/hsu_156/round$round/hsu.gds"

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

# Power from the workload run at the raised period, which the testbench takes as a plusarg
[power]
workload = "test=workload,seed=1 +period_ns=6.4103"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
vars = { CORE_PERIOD = "6.4103" }

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["core_rst_n", "reg_rst_n"]
reason = "in scan shift test_mode hands both reset pins to every register, and the tester holds them inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.request", "u_regs.u_file.acknowledge"]
reason = "register-port request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "reg_rst_n"]
reason = "both reset pins assert asynchronously and release through two-stage synchronizers in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.access_address", "u_regs.u_front.access_data", "u_regs.u_front.access_write"]
reason = "held through the four-phase request; the core reads them once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
reason = "held by the core until the request falls; reg_rdata loads it once the synchronized acknowledge arrives"
