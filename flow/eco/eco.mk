ECO_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PROJECT_DIR ?= $(abspath $(dir $(ECO_MAKEFILE))../..)
include $(PROJECT_DIR)/tools/pnr.mk
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

ECO_BASE ?= $(PROJECT_DIR)/build/pnr/results/ihp-sg13g2/dubhe_cpe/base
ECO_NETLIST ?= $(PROJECT_DIR)/build/eco/synth/dubhe_cpe.v
ECO_PREFIXES ?= u_regif. u_core_ctrl. u_kernel_estimator. u_kernel_solver. u_coef_rotator.
ECO_FORCE ?=
# every cone of the changed units comes from the new netlist, down to its
# leaves, so that those units match the synthesis that the proof is guided by
ECO_PATCH_FLAGS ?= --full --no-reuse
ECO_HOME ?= $(PROJECT_DIR)/build/eco
ECO_THREADS ?= 4

# the final database and GDS come from the stock flow, as its variant eco
ECO_WORK = $(ECO_HOME)/pnr
ECO_FINAL = $(ECO_WORK)/results/ihp-sg13g2/dubhe_cpe/eco

export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export ECO_RESULTS = $(ECO_HOME)/results
export ECO_REPORTS = $(ECO_HOME)/reports
export ECO_BASE_ODB = $(ECO_BASE)/6_final.odb
export ECO_SDC = $(ECO_BASE)/6_final.sdc
export ECO_EDITS = $(ECO_RESULTS)/edits.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_SYNC_FIRST_STAGES = u_core_reset.u_sync.sync_stage1* u_axi_reset.u_sync.sync_stage1*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# corners as sign-off reads them, with its spread of capacitance
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ECO_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_LIBS)/$(m)_slow_1p08V_125C.lib)
export ECO_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(SRAM_LIBS)/$(m)_fast_1p32V_m55C.lib)
export ECO_SLOW_CAPACITANCE = 1.12
export ECO_FAST_CAPACITANCE = 0.88

# placement and repair
# the hold margin is taken on extracted wires, so it is smaller than the flow's
export ECO_PLACE_DENSITY = 0.65
export ECO_SLEW_MARGIN = 0
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.2
# new cells lose about 0.9 ns from placement estimates to extracted wires,
# most of it in detours around the locked cells, and the new unit's longest
# paths are short of 1 ns on estimates before the repair
export ECO_PLACED_SETUP_MARGIN = 1.0
export ECO_HOLD_MARGIN = 0.05

# clock of new registers: a new leaf where the nearest one with room is
# farther than this (um), and the master of every new leaf
export ECO_CLOCK_REACH = 60
export ECO_CLOCK_LEAF = sg13g2_buf_8

# the fast-corner hold of release 1.1 that the flow read too well
export ECO_WATCH_PINS = u_symbol_buffer.u_sb1.u_macro/A_DIN[54]

ECO_RUN = $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit
ECO_LOG = $(ECO_HOME)/logs

$(ECO_RESULTS)/edits.tcl: $(ECO_NETLIST) $(ECO_BASE)/1_2_yosys.v $(ECO_BASE)/6_final.v $(FLOW_DIR)/eco/patch.py $(ECO_FORCE)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOG)
	python3 $(FLOW_DIR)/eco/patch.py --new $(ECO_NETLIST) --base-synth $(ECO_BASE)/1_2_yosys.v --base $(ECO_BASE)/6_final.v \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--macro-lef $(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) \
		--prefixes "$(ECO_PREFIXES)" $(if $(ECO_FORCE),--force $(ECO_FORCE)) $(ECO_PATCH_FLAGS) \
		--output $@ --summary $(ECO_REPORTS)/patch.txt

$(ECO_RESULTS)/3_grt.odb: $(ECO_RESULTS)/edits.tcl $(ECO_BASE_ODB) $(FLOW_DIR)/eco/edit.tcl $(FLOW_DIR)/eco/procs.tcl
	$(ECO_RUN) $(FLOW_DIR)/eco/edit.tcl > $(ECO_LOG)/edit.log 2>&1 || { tail -20 $(ECO_LOG)/edit.log; exit 1; }
	grep '^eco:' $(ECO_LOG)/edit.log

$(ECO_RESULTS)/4_route.odb: $(ECO_RESULTS)/3_grt.odb $(FLOW_DIR)/eco/route.tcl
	ECO_ROUTE_FROM=3_grt ECO_ROUTE_TO=4_route $(ECO_RUN) $(FLOW_DIR)/eco/route.tcl > $(ECO_LOG)/route.log 2>&1 \
		|| { tail -20 $(ECO_LOG)/route.log; exit 1; }
	grep '^eco:' $(ECO_LOG)/route.log

$(ECO_RESULTS)/5_repair.odb: $(ECO_RESULTS)/4_route.odb $(FLOW_DIR)/eco/repair.tcl $(FLOW_DIR)/eco/timing.tcl
	ECO_REPAIR_FROM=4_route ECO_REPAIR_TO=5_repair $(ECO_RUN) $(FLOW_DIR)/eco/repair.tcl > $(ECO_LOG)/repair.log 2>&1 \
		|| { tail -20 $(ECO_LOG)/repair.log; exit 1; }
	grep '^eco:\|^  ' $(ECO_LOG)/repair.log

$(ECO_RESULTS)/6_route.odb: $(ECO_RESULTS)/5_repair.odb $(FLOW_DIR)/eco/route.tcl
	ECO_ROUTE_FROM=5_repair ECO_ROUTE_TO=6_route $(ECO_RUN) $(FLOW_DIR)/eco/route.tcl > $(ECO_LOG)/route_repair.log 2>&1 \
		|| { tail -20 $(ECO_LOG)/route_repair.log; exit 1; }
	grep '^eco:' $(ECO_LOG)/route_repair.log

# a second round takes the near misses that the first one's wires left
$(ECO_RESULTS)/7_repair.odb: $(ECO_RESULTS)/6_route.odb $(FLOW_DIR)/eco/repair.tcl $(FLOW_DIR)/eco/timing.tcl
	ECO_REPAIR_FROM=6_route ECO_REPAIR_TO=7_repair $(ECO_RUN) $(FLOW_DIR)/eco/repair.tcl > $(ECO_LOG)/repair_second.log 2>&1 \
		|| { tail -20 $(ECO_LOG)/repair_second.log; exit 1; }
	grep '^eco:\|^  ' $(ECO_LOG)/repair_second.log

$(ECO_RESULTS)/8_route.odb: $(ECO_RESULTS)/7_repair.odb $(FLOW_DIR)/eco/route.tcl
	ECO_ROUTE_FROM=7_repair ECO_ROUTE_TO=8_route $(ECO_RUN) $(FLOW_DIR)/eco/route.tcl > $(ECO_LOG)/route_second.log 2>&1 \
		|| { tail -20 $(ECO_LOG)/route_second.log; exit 1; }
	grep '^eco:' $(ECO_LOG)/route_second.log

# the stock flow's final report and GDS merge on the filled database
ECO_LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco SDC_FILE=$(PROJECT_DIR)/flow/layout.sdc NUM_CORES=$(ECO_THREADS)

$(ECO_FINAL)/6_final.def: $(ECO_RESULTS)/8_route.odb $(FLOW_DIR)/eco/finish.tcl
	mkdir -p $(ECO_FINAL)
	ECO_FINISH_FROM=8_route ECO_FINAL_ODB=$(ECO_FINAL)/6_1_fill.odb $(ECO_RUN) $(FLOW_DIR)/eco/finish.tcl > $(ECO_LOG)/finish.log 2>&1 \
		|| { tail -20 $(ECO_LOG)/finish.log; exit 1; }
	cp $(ECO_SDC) $(ECO_FINAL)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO_FINAL)/6_final.sdc
	$(ECO_LAYOUT) do-6_report do-gds > $(ECO_LOG)/flow_final.log 2>&1 || { tail -20 $(ECO_LOG)/flow_final.log; exit 1; }
	LAYOUT_ODB=$(ECO_FINAL)/6_final.odb LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(FLOW_DIR)/write_def.tcl > $(ECO_LOG)/write_def.log 2>&1

# timing on each corner's extraction, before and after
$(ECO_REPORTS)/timing_final.rpt: $(ECO_FINAL)/6_final.def $(FLOW_DIR)/eco/check.tcl
	ECO_CHECK=$(ECO_BASE_ODB) ECO_CHECK_NAME=base $(ECO_RUN) $(FLOW_DIR)/eco/check.tcl > $(ECO_LOG)/check_base.log 2>&1 || { tail -20 $(ECO_LOG)/check_base.log; exit 1; }
	ECO_CHECK=$(ECO_FINAL)/6_final.odb ECO_CHECK_NAME=final $(ECO_RUN) $(FLOW_DIR)/eco/check.tcl > $(ECO_LOG)/check.log 2>&1 || { tail -20 $(ECO_LOG)/check.log; exit 1; }

$(ECO_REPORTS)/changes.txt: $(ECO_FINAL)/6_final.def $(FLOW_DIR)/eco/report.py
	python3 $(FLOW_DIR)/eco/report.py $(ECO_BASE)/6_final.def $< --report $@ --except-list $(ECO_REPORTS)/frozen_except.txt \
		--frozen $(PROJECT_DIR)/eco/dubhe_cpe_eco.frozen.toml

.PHONY: eco eco-patch eco-edit eco-route eco-repair eco-finish eco-report eco-check
eco-patch: $(ECO_RESULTS)/edits.tcl
eco-edit: $(ECO_RESULTS)/3_grt.odb
eco-route: $(ECO_RESULTS)/4_route.odb
eco-repair: $(ECO_RESULTS)/8_route.odb
eco-finish: $(ECO_FINAL)/6_final.def
eco-check: $(ECO_REPORTS)/timing_final.rpt
eco-report: $(ECO_REPORTS)/changes.txt
eco: eco-report eco-check
