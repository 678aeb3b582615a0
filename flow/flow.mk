PROJECT_DIR ?= $(CURDIR)
include $(PROJECT_DIR)/tools/pnr.mk

LAYOUT_HOME ?= $(PROJECT_DIR)/build/pnr
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/dubhe_cpe/base
LAYOUT_NETLIST ?= $(SYNTH_NETLIST_FILES)
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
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

layout-final: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) finish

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
	TARGET_UTILIZATION UTILIZATION_TOLERANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_SYNC_FIRST_STAGE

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
layout-image: layout-settings
	QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
		LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def LAYOUT_IMAGE=$(LAYOUT_HOME)/floorplan.png \
		openroad -exit $(PROJECT_DIR)/flow/save_image.tcl
