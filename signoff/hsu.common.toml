# Lourmarin-HSU sign-off settings of every revision: memories, scan ports and clock-domain crossings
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
