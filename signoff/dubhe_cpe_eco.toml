include = ["signoff/dubhe_cpe.limits.toml", "signoff/dubhe_cpe.power.toml", "eco/dubhe_cpe_eco.frozen.toml"]
# A name of its own keeps the ECO's figures and output folder apart from the
# base's. The lock holds only a configuration named dubhe_cpe to the locked
# limits, so their include above must not be dropped.
name = "dubhe_cpe-eco"
design = "build/eco/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
base = "build/pnr/results/ihp-sg13g2/dubhe_cpe/base"
layout = "build/eco/pnr/results/ihp-sg13g2/dubhe_cpe/eco"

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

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

# against the routed database of release 1.1. The ECO layout stage writes the
# cells that it removed or moved into eco/dubhe_cpe_eco.frozen.toml on every
# run, and that file is committed with the layout that it came from.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the ECO's own size. The changed units' cells of release 1.1 are all replaced
# (17,427 in its database) by the new netlist's cones of those units, with
# their clock leaves, antenna diodes and repair buffers (31,310 in the first
# signed-off ECO layout). Kept cells move only where legalization makes room
# beside new ones, and the router rewires the changed nets and their neighbours.
[[goal]]
figure = "cells_added"
max = 32000

[[goal]]
figure = "cells_removed"
max = 17500

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 56000

# the kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too, and every run prints that they were skipped
[decks]
extra_rules = false
