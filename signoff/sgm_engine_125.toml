# Pterosaur-SGM engine sign-off, 125 MHz speed grade

include = "signoff/sgm_engine_125.limits.toml"
design = "designs/sgm_engine_125.json"
patience = 4

# clk_ctrl is clk_core divided by two outside the block, edge-aligned
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/flow/results/ihp-sg13g2/sgm_engine/g125/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sgm_engine/g125_closure/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sgm_engine/g125_closure/6_final.gds"

[[mode]]
name = "func"
sdc = ["g125/constraints/sgm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["g125/constraints/sgm_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizers u_rst_core and u_rst_ctrl"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in scan test the synchronizers are bypassed and the tester drives both resets"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional operation holds scan_en and test_mode at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the clk_ctrl part of scan chain 7 and its clk_core part"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["disp_tdata[5]", "disp_tdata[15]"]
reason = "with 24 disparities the largest disparity is 23, so bit 5 of the disparity field is always 0, and bit 15 is specified as 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words and the specification ignores address bits 1:0"
