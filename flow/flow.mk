PROJECT_DIR ?= $(CURDIR)
include $(PROJECT_DIR)/tools/pnr.mk

LAYOUT_HOME ?= $(PROJECT_DIR)/build/pnr
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/dubhe_cpe/base
LAYOUT_NETLIST ?= $(SYNTH_NETLIST_FILES)
LAYOUT_SDC ?= $(PROJECT_DIR)/flow/layout.sdc
LAYOUT_OPTIONS ?=

# the netlist is copied here, so the stock flow never runs its own synthesis
LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(LAYOUT_HOME) \
	SDC_FILE=$(LAYOUT_SDC) \
	SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
	$(LAYOUT_OPTIONS)

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $(LAYOUT_NETLIST) $@
	cp $(LAYOUT_SDC) $(@D)/1_2_yosys.sdc
	rm -f $(@D)/1_synth.odb

.PHONY: layout-floorplan layout-global-place layout-place layout-cts layout-route layout-final
layout-floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) floorplan

layout-global-place: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) 3_3_place_gp

# legalized, so that keep-outs can be judged
layout-place: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) place
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def \
		$(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/write_def.tcl

layout-cts: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) cts

layout-route: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) route

# sign-off reads the final layout as DEF
layout-final: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) finish
	LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def \
		$(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/write_def.tcl

# a stage and all after it run again: make layout-clean-place layout-route
.PHONY: layout-clean-floorplan layout-clean-place layout-clean-cts layout-clean-route layout-clean-final
layout-clean-floorplan:
	$(LAYOUT) clean_floorplan clean_place clean_cts clean_route clean_finish
layout-clean-place:
	$(LAYOUT) clean_place clean_cts clean_route clean_finish
layout-clean-cts:
	$(LAYOUT) clean_cts clean_route clean_finish
layout-clean-route:
	$(LAYOUT) clean_route clean_finish
layout-clean-final:
	$(LAYOUT) clean_finish

LAYOUT_SETTINGS = $(LAYOUT_HOME)/settings.txt
LAYOUT_CHECKED = TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_SIDE CORE_MARGIN MACRO_HALO \
	TARGET_UTILIZATION UTILIZATION_TOLERANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_SYNC_FIRST_STAGES

.PHONY: layout-settings
layout-settings:
	mkdir -p $(LAYOUT_HOME)
	$(LAYOUT) -s $(addprefix print-,$(LAYOUT_CHECKED)) > $(LAYOUT_SETTINGS)

# floorplan and scan targets on the placed design
.PHONY: check-floorplan check-floorplan-moved
check-floorplan: layout-place layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/check_floorplan.py \
		--settings $(LAYOUT_SETTINGS) $(LAYOUT_RESULTS)/3_place.def

# the check must find a macro moved off its planned place, and exit with 1 for it
check-floorplan-moved: layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/check_floorplan.py \
		--settings $(LAYOUT_SETTINGS) --move-macro SB2 0 -40 $(LAYOUT_RESULTS)/3_place.def; \
	test $$? -eq 1

.PHONY: layout-image
IMAGE_DEF ?= $(LAYOUT_RESULTS)/3_place.def
IMAGE_FILE ?= $(LAYOUT_HOME)/placed.png
IMAGE_RESOLUTION ?= 2
layout-image: layout-settings
	QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
		LAYOUT_DEF=$(IMAGE_DEF) LAYOUT_IMAGE=$(IMAGE_FILE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
		openroad -exit $(PROJECT_DIR)/flow/save_image.tcl

# worst paths of a stage for triage, by the committed func constraints
PATHS_STAGE ?= 3_place
PATHS_CORNER ?= slow
PATHS_CLOCK_TREE ?= 0
PATHS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATHS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PATHS_VIEW = $(if $(filter fast,$(PATHS_CORNER)),fast_1p32V_m40C,slow_1p08V_125C)
PATHS_SRAM_VIEW = $(if $(filter fast,$(PATHS_CORNER)),fast_1p32V_m55C,slow_1p08V_125C)
# the cell views that the flow and sign-off read, which are the platform's
PATHS_LIBS = $(PATHS_PLATFORM)/lib/sg13g2_stdcell_$(PATHS_VIEW).lib \
	$(foreach size,1024x64 256x32 256x16,$(PATHS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(PATHS_SRAM_VIEW).lib)

.PHONY: layout-paths
layout-paths:
	PATHS_LIBS="$(PATHS_LIBS)" PATHS_SDC=$(PROJECT_DIR)/constraints/func.sdc PATHS_CLOCK_TREE=$(PATHS_CLOCK_TREE) \
		LAYOUT_ODB=$(LAYOUT_RESULTS)/$(PATHS_STAGE).odb PLATFORM_DIR=$(PATHS_PLATFORM) \
		$(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/report_paths.tcl \
		| tee $(LAYOUT_HOME)/paths_$(PATHS_STAGE)_$(PATHS_CORNER).txt

.PHONY: layout-global-route
layout-global-route: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) $(LAYOUT_RESULTS)/5_1_grt.odb
