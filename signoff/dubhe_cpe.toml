include = ["signoff/dubhe_cpe.limits.toml", "signoff/dubhe_cpe.power.toml"]
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/dubhe_cpe.v"
def = "$layout/results/ihp-sg13g2/dubhe_cpe/base/6_final.def"
gds = "$layout/results/ihp-sg13g2/dubhe_cpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, where the clock gates that synthesis infers get their test enable on scan_mode; spare flops and their clock gates are added after global placement, and the chains through both are stitched after it"

# shift mode first, because the synchronizers are bypassed there
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and each reset port drives its domain's clear pins as an input timed on the tester's clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from the chip, sampled by the two-flop synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "AXI reset from the chip, sampled by the two-flop synchronizer of the AXI domain"

# the kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too, and every run prints that they were skipped
[decks]
extra_rules = false

# the 10 MHz channel grade: core clock 11 x 80/7 MHz, rounded down, and the
# AXI clock exactly twice it
[[goal]]
figure = "period_ns"
max = 7.954

[[goal]]
figure = "period_axi_aclk_ns"
max = 15.908

# release 3.0's 23.86 mW at the same energy per cycle, at 125.71 MHz
[[goal]]
figure = "power_mw"
max = 29.82

# a second or a lone CTRL.apply or FRAME_POS write at each edge around a symbol start
[[extra_bench]]
top = "dubhe_requests_tb"
files = ["tests/requests/dubhe_requests_tb.sv"]
