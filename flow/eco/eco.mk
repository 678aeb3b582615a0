ECO_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PROJECT_DIR ?= $(abspath $(dir $(ECO_MAKEFILE))../..)
include $(PROJECT_DIR)/tools/pnr.mk
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# the base layout's folder, the new synthesis, the changed units' instance
# prefixes and the work folder belong to each ECO, so none has a default
ECO_INPUTS = ECO_BASE ECO_NETLIST ECO_PREFIXES ECO_HOME
$(foreach name,$(ECO_INPUTS),$(if $(strip $($(name))),,$(error eco: $(name) is not set. \
  An ECO names the folder of the base layout's 6_final.odb and 1_2_yosys.v (ECO_BASE), the new netlist (ECO_NETLIST), \
  the changed units' instance prefixes (ECO_PREFIXES) and its work folder (ECO_HOME))))

ECO_FORCE ?=
ECO_BASE_FILES = $(addprefix $(ECO_BASE)/,1_2_yosys.v 6_final.v 6_final.odb 6_final.sdc 6_final.def)
$(foreach file,$(ECO_BASE_FILES) $(ECO_NETLIST) $(ECO_FORCE),$(if $(wildcard $(file)),,$(error eco: no file $(file))))

# every cone of the changed units comes from the new netlist, down to its
# leaves, so that those units match the synthesis that the proof is guided by
ECO_PATCH_FLAGS ?= --full --no-reuse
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
SRAM_LEFS = $(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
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

# hold endpoints reported before and after the edit: the caller's pins, or
# else the base's worst at the fast corner, as its own check reads them
ECO_WATCH_PINS ?=
ECO_WATCH_COUNT ?= 5
export ECO_WATCH_PINS ECO_WATCH_COUNT
export ECO_WATCH_LIST = $(ECO_RESULTS)/watch_pins.txt

ECO_RUN = $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit
ECO_LOG = $(ECO_HOME)/logs
ECO_STAMPS = $(ECO_HOME)/stamps
ECO_SCRIPTS = $(FLOW_DIR)/eco
.DELETE_ON_ERROR:

# stage stamps
# Each stage depends on a stamp of the settings that it reads and the sha256 of
# its input files, rewritten only when that text changes, so that a date alone
# redoes nothing. A stamp takes in the stamp of the stage before in place of
# that stage's results, and its lines run under make -n too, so that a dry run
# lists what a real one would redo.
# $(1) stage, $(2) input files, $(3) names of settings
define eco_stamp
$(ECO_STAMPS)/$(1).sha256: $(2) FORCE
	+@mkdir -p $$(@D) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOG) \
		&& { $$(foreach name,$(3),echo '$$(name)=$$(strip $$($$(name)))';) sha256sum $(2); } > $$@.new \
		&& { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }
endef

# runs a script into the log of its stage, and shows the log's end on a failure
# $(1) script, $(2) stage
eco_run = $(ECO_RUN) $(ECO_SCRIPTS)/$(1) > $(ECO_LOG)/$(2).log 2>&1 || { tail -20 $(ECO_LOG)/$(2).log; exit 1; }

ECO_PROCS = $(ECO_SCRIPTS)/procs.tcl $(FLOW_DIR)/clock_port.tcl
ECO_ROUTE_FILES = $(ECO_SCRIPTS)/route.tcl $(ECO_PROCS) $(FLOW_DIR)/fastroute.tcl
ECO_ROUTE_SETTINGS = OPENROAD_EXE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_TIMING_FILES = $(ECO_SCRIPTS)/timing.tcl $(ECO_SDC) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS)
ECO_EXTRACT_FILES = $(EXTRACTION_RULES)
ECO_EXTRACT_SETTINGS = ECO_SLOW_CAPACITANCE ECO_FAST_CAPACITANCE
ECO_WATCH_STAMP = $(ECO_STAMPS)/0_base.sha256

# base timing and the watched pins, ahead of the edit
$(eval $(call eco_stamp,0_base,$(ECO_BASE_ODB) $(ECO_SCRIPTS)/check.tcl $(ECO_PROCS) $(ECO_TIMING_FILES) \
	$(ECO_EXTRACT_FILES),OPENROAD_EXE ECO_WATCH_PINS ECO_WATCH_COUNT $(ECO_EXTRACT_SETTINGS)))
$(ECO_RESULTS)/watch_pins.txt: $(ECO_WATCH_STAMP)
	ECO_CHECK=$(ECO_BASE_ODB) ECO_CHECK_NAME=base $(call eco_run,check.tcl,check_base)
	grep '^eco:\|^  ' $(ECO_LOG)/check_base.log

# patch
$(eval $(call eco_stamp,1_patch,$(ECO_NETLIST) $(ECO_BASE)/1_2_yosys.v $(ECO_BASE)/6_final.v $(ECO_SCRIPTS)/patch.py \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LEFS) $(ECO_FORCE),ECO_PREFIXES ECO_PATCH_FLAGS))
$(ECO_RESULTS)/edits.tcl: $(ECO_STAMPS)/1_patch.sha256
	python3 $(ECO_SCRIPTS)/patch.py --new $(ECO_NETLIST) --base-synth $(ECO_BASE)/1_2_yosys.v --base $(ECO_BASE)/6_final.v \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --macro-lef $(SRAM_LEFS) \
		--prefixes "$(ECO_PREFIXES)" $(if $(ECO_FORCE),--force $(ECO_FORCE)) $(ECO_PATCH_FLAGS) \
		--output $@ --summary $(ECO_REPORTS)/patch.txt

# edit, place and global route
$(eval $(call eco_stamp,3_grt,$(ECO_STAMPS)/1_patch.sha256 $(ECO_WATCH_STAMP) $(ECO_BASE_ODB) $(ECO_SCRIPTS)/edit.tcl \
	$(ECO_ROUTE_FILES) $(ECO_TIMING_FILES) $(PLATFORM_DIR)/setRC.tcl,$(ECO_ROUTE_SETTINGS) SCAN_SYNC_FIRST_STAGES \
	ECO_CLOCK_REACH ECO_CLOCK_LEAF ECO_PLACE_DENSITY ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_PLACED_SETUP_MARGIN))
$(ECO_RESULTS)/3_grt.odb: $(ECO_STAMPS)/3_grt.sha256 | $(ECO_RESULTS)/edits.tcl $(ECO_RESULTS)/watch_pins.txt
	$(call eco_run,edit.tcl,3_grt)
	grep '^eco:' $(ECO_LOG)/3_grt.log

# route and repair rounds
# $(1) stage, $(2) stage before
define eco_route
$(call eco_stamp,$(1),$(ECO_STAMPS)/$(2).sha256 $(ECO_ROUTE_FILES),$(ECO_ROUTE_SETTINGS))
$(ECO_RESULTS)/$(1).odb: $(ECO_STAMPS)/$(1).sha256 | $(ECO_RESULTS)/$(2).odb
	ECO_ROUTE_FROM=$(2) ECO_ROUTE_TO=$(1) $$(call eco_run,route.tcl,$(1))
	grep '^eco:' $(ECO_LOG)/$(1).log
endef

define eco_repair
$(call eco_stamp,$(1),$(ECO_STAMPS)/$(2).sha256 $(ECO_WATCH_STAMP) $(ECO_SCRIPTS)/repair.tcl $(ECO_ROUTE_FILES) \
	$(ECO_TIMING_FILES) $(ECO_EXTRACT_FILES) $(PLATFORM_DIR)/setRC.tcl,$(ECO_ROUTE_SETTINGS) $(ECO_EXTRACT_SETTINGS) \
	ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN)
$(ECO_RESULTS)/$(1).odb: $(ECO_STAMPS)/$(1).sha256 | $(ECO_RESULTS)/$(2).odb
	ECO_REPAIR_FROM=$(2) ECO_REPAIR_TO=$(1) $$(call eco_run,repair.tcl,$(1))
	grep '^eco:\|^  ' $(ECO_LOG)/$(1).log
endef

$(eval $(call eco_route,4_route,3_grt))
$(eval $(call eco_repair,5_repair,4_route))
$(eval $(call eco_route,6_route,5_repair))
# a second round takes the near misses that the first one's wires left
$(eval $(call eco_repair,7_repair,6_route))
$(eval $(call eco_route,8_route,7_repair))

# the stock flow's final report and GDS merge on the filled database
ECO_LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco SDC_FILE=$(PROJECT_DIR)/flow/layout.sdc NUM_CORES=$(ECO_THREADS)

$(eval $(call eco_stamp,9_final,$(ECO_STAMPS)/8_route.sha256 $(ECO_SCRIPTS)/finish.tcl $(ECO_PROCS) $(ECO_SDC) \
	$(FLOW_DIR)/write_def.tcl $(FLOW_DIR)/config.mk $(FLOW_DIR)/layout.sdc,OPENROAD_EXE FILL_CELLS FLOW_HOME))
$(ECO_FINAL)/6_final.def: $(ECO_STAMPS)/9_final.sha256 | $(ECO_RESULTS)/8_route.odb
	mkdir -p $(ECO_FINAL)
	ECO_FINISH_FROM=8_route ECO_FINAL_ODB=$(ECO_FINAL)/6_1_fill.odb $(call eco_run,finish.tcl,9_final)
	cp $(ECO_SDC) $(ECO_FINAL)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO_FINAL)/6_final.sdc
	$(ECO_LAYOUT) do-6_report do-gds > $(ECO_LOG)/flow_final.log 2>&1 || { tail -20 $(ECO_LOG)/flow_final.log; exit 1; }
	LAYOUT_ODB=$(ECO_FINAL)/6_final.odb LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit $(FLOW_DIR)/write_def.tcl > $(ECO_LOG)/write_def.log 2>&1

# timing on each corner's extraction, beside the base's
$(eval $(call eco_stamp,check,$(ECO_STAMPS)/9_final.sha256 $(ECO_WATCH_STAMP) $(ECO_SCRIPTS)/check.tcl $(ECO_PROCS) \
	$(ECO_TIMING_FILES) $(ECO_EXTRACT_FILES),OPENROAD_EXE $(ECO_EXTRACT_SETTINGS)))
$(ECO_REPORTS)/timing_final.rpt: $(ECO_STAMPS)/check.sha256 | $(ECO_FINAL)/6_final.def $(ECO_RESULTS)/watch_pins.txt
	ECO_CHECK=$(ECO_FINAL)/6_final.odb ECO_CHECK_NAME=final $(call eco_run,check.tcl,check_final)
	grep '^eco:\|^  ' $(ECO_LOG)/check_final.log

# changed cells and nets against the base
# The [frozen] except list is written into the work folder, never into the
# sources. An ECO's sign-off configuration includes it from there, or commits
# a copy with the layout that made it.
ECO_FROZEN = $(ECO_HOME)/dubhe_cpe_eco.frozen.toml
$(eval $(call eco_stamp,report,$(ECO_STAMPS)/9_final.sha256 $(ECO_BASE)/6_final.def $(ECO_SCRIPTS)/report.py,))
$(ECO_REPORTS)/changes.txt: $(ECO_STAMPS)/report.sha256 | $(ECO_FINAL)/6_final.def
	python3 $(ECO_SCRIPTS)/report.py $(ECO_BASE)/6_final.def $(ECO_FINAL)/6_final.def --report $@ \
		--except-list $(ECO_REPORTS)/frozen_except.txt --frozen $(ECO_FROZEN)

.PHONY: FORCE eco eco-base eco-patch eco-edit eco-route eco-repair eco-finish eco-report eco-check
FORCE:
eco-base: $(ECO_RESULTS)/watch_pins.txt
eco-patch: $(ECO_RESULTS)/edits.tcl
eco-edit: $(ECO_RESULTS)/3_grt.odb
eco-route: $(ECO_RESULTS)/4_route.odb
eco-repair: $(ECO_RESULTS)/8_route.odb
eco-finish: $(ECO_FINAL)/6_final.def
eco-check: $(ECO_REPORTS)/timing_final.rpt
eco-report: $(ECO_REPORTS)/changes.txt
eco: eco-report eco-check
