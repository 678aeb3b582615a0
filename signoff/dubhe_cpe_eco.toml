include = ["signoff/dubhe_cpe.limits.toml", "signoff/dubhe_cpe.power.toml"]
# A name of its own keeps the ECO's figures and output folder apart from the
# base's. The lock holds only a configuration named dubhe_cpe to the locked
# limits, so their include above must not be dropped.
name = "dubhe_cpe-eco"
design = "build/eco/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
base = "build/pnr/results/ihp-sg13g2/dubhe_cpe/base"
layout = "build/eco/pnr/results/ihp-sg13g2/dubhe_cpe/eco"

# the patched sources synthesized with the block's script are the reference
# for the final netlist
[files]
synth = "build/eco/synth/dubhe_cpe.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, spare flops are added after global placement, and the chains through both are stitched after it"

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

# A metal-only change on release 2.0's routed layout: its cells, places and
# fill, pins, ports and clock tree stay, and so do the wire and vias from Via3
# up, the power grid included. The base is checked against release 2.0's
# digest before the edit, so the start is that layout and no rebuild of it.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the edit's own size: no cell added, removed, resized or moved, and the
# changed nets are the four flops' D and output nets, their new nets and the
# spares' tie nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
