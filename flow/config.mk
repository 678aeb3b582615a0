PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_DIR)/flow
-include $(PROJECT_DIR)/tools/pnr.mk

export DESIGN_NAME = dubhe_cpe
export DESIGN_NICKNAME = dubhe_cpe
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# design inputs
export SDC_FILE ?= $(PROJECT_DIR)/flow/layout.sdc
# the stock flow unsets SDC_FILE before the clock tree hook reads it again
export DESIGN_SDC = $(SDC_FILE)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# sign-off's spread of capacitance about the extraction rules, which are nominal
export CORNER_CAPACITANCE = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan
# side for 53 percent of the L core at the measured placed area
export DIE_SIDE ?= 2488
export CORE_MARGIN = 20
export MACRO_HALO = 10
export TARGET_UTILIZATION = 0.53
export UTILIZATION_TOLERANCE = 0.02
# The 125.71 MHz grade keeps the outline and pays its stages and sizes from
# the room above 53%, so first placement may reach 57% of the L core.
export UTILIZATION_LIMIT = 0.57
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA := $(shell echo $(DIE_SIDE) $(CORE_MARGIN) | awk '{print $$2, $$2, $$1 - $$2, $$1 - $$2}')
export FLOORPLAN_PLAN = $(RESULTS_DIR)/floorplan_plan.tcl
# the chip routes to release 1.1's pins, so every pin is fixed where that
# release's final layout has it (flow/pin_order.py wrote the file from it)
export FIXED_PINS = $(FLOW_DIR)/pins_release_1_1.csv
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# the first stages of the two reset synchronizers, and no other flop
export SCAN_SYNC_FIRST_STAGES = u_core_reset.u_sync.sync_stage1* u_axi_reset.u_sync.sync_stage1*
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# repair
# sign-off's extraction reads up to 4% more load than the flow's estimate, and
# one SRAM output ended 4% over its 64 fF limit without this margin
export CAP_MARGIN = 10

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
# the port buffers are put in beside their pins ahead of global placement
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
# rows searched from an SRAM output pin for its capture register, in um, and
# the macro sizes whose reads need it; the small macros' reads keep about 2 ns
export CAPTURE_REGISTER_WINDOW = 30
export CAPTURE_REGISTER_MACROS = 1024x64
# farthest that a port's cell may lie from its pin, in um
export PORT_BUFFER_DISTANCE = 60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/write_placed.tcl

# clock tree
# the kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
# without a bound the tree spends skew on timing, and the bound covers the
# tree's own skew and the builder's reserve for routing
export CTS_MAX_SKEW = 0.15
# The leaves aim at this clock slew at the registers (ns). The builder's own
# aim from the libraries' pace was 84 ps, well inside the 150 ps at the
# typical corner that sign-off allows, and its cells were sized for it: on
# release 4.1's netlist that tree drew 0.65 mW more, at a skew of 0.151 ns
# against 0.134 ns. With 100 ps the largest clock-pin slew at the typical
# corner is about 95 ps; 120 and 150 ps gave skews of 0.191 and 0.311 ns.
export CTS_MAX_SLEW = 0.10
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# after the repair, cells are made smaller for power wherever the setup
# slack stays above this margin (ns)
export POWER_RECOVERY_MARGIN = 0.2
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# the SRAM clock pins lead the registers' mean arrival at the slow corner by
# this much (ns), by macro size
export SRAM_CLOCK_LEAD = 1024x64 1.1 256x32 0.6 256x16 0.6
export SRAM_CLOCK_BRANCH_BUFFER = sg13g2_buf_16
# sizes and longest chain tried from the branch buffer to each SRAM clock pin
export SRAM_CLOCK_CHAIN_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SRAM_CLOCK_CHAIN_LENGTH = 16
# a chain within this much of the aimed lead (ns) is good enough, and the
# one with the least drive is taken
export SRAM_CLOCK_LEAD_TOLERANCE = 0.1
export SRAM_CLOCK_TRIAL_LAYER = Metal4
# The constraints time the crossings with clk and axi_aclk reaching their pins
# within 0.15 ns of each other, and the chip reaches each pin ahead of its own
# registers by that pin's register insertion delay. A chain of buffers at the
# axi_aclk port brings its registers to the clk registers' mean arrival at the
# slow corner, so that both hold at once: port, its clock, the reference clock.
export CLOCK_MATCH = axi_aclk axi_clk core_clk
export CLOCK_MATCH_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_MATCH_LENGTH = 16
export CLOCK_MATCH_TOLERANCE = 0.03
# rounds of the post-route trim, each on the last one's extraction
export CLOCK_MATCH_ROUNDS = 3
# hold into the SRAM inputs needs the extra margin
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
# bounds of make check-clocks, in ns: the skew over each clock's register clock
# pins, and the lead of every SRAM clock pin over every core register by corner
# and macro size. flow/lead_window.py derives the leads from the reads' setup,
# the reads' hold and the inputs' setup of a layout; these came from release
# 4.0's layout, rounded inward to 0.05 ns.
export CLOCK_SKEW_LIMIT = 0.20
export SRAM_CLOCK_LEAD_SLOW = 1024x64 0.80 5.30 256x32 -0.65 5.00 256x16 -0.85 2.10
export SRAM_CLOCK_LEAD_TYP = 1024x64 -2.60 3.95 256x32 -3.50 2.90 256x16 -3.60 3.00
export SRAM_CLOCK_LEAD_FAST = 1024x64 -4.50 2.40 256x32 -5.10 1.70 256x16 -5.15 1.75

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# repair on the routed layout, on each corner's extraction by the kit's rules
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export PRE_FILLCELL_TCL = $(FLOW_DIR)/post_route.tcl
# the tree is balanced on estimates, which the extraction reads up to 0.1 ns
# apart between branches, so the registers outside a band of twice
# CLOCK_BALANCE_BAND around the middle are brought in on the routed wires (ns),
# by at most CLOCK_BALANCE_CELLS changed cells a clock in each round
export CLOCK_BALANCE_ROUNDS = 3
export CLOCK_BALANCE_BAND = 0.06
export CLOCK_BALANCE_CELLS = 24
# cells on longer clock nets (um) are left as built, since routing such a net
# again moved whole branches by up to 0.04 ns
export CLOCK_BALANCE_NET = 200
export CLOCK_BALANCE_SLEW = 0.15
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN = 0.05

# finishing
# no decap cells, which break rule M1.b next to some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
