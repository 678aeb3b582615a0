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

# a new side lays out the floorplan and every later stage again, since the
# flow's own stages do not follow settings
LAYOUT_SIDE = $(LAYOUT_RESULTS)/die_side.txt
$(LAYOUT_SIDE): FORCE
	mkdir -p $(@D)
	$(LAYOUT) -s print-DIE_SIDE > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SIDE)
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
	TARGET_UTILIZATION UTILIZATION_TOLERANCE UTILIZATION_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_SYNC_FIRST_STAGES \
	PORT_BUFFER_DISTANCE FIXED_PINS CLOCK_SKEW_LIMIT SRAM_CLOCK_LEAD_SLOW SRAM_CLOCK_LEAD_TYP SRAM_CLOCK_LEAD_FAST

.PHONY: layout-settings
layout-settings:
	mkdir -p $(LAYOUT_HOME)
	$(LAYOUT) -s $(addprefix print-,$(LAYOUT_CHECKED)) > $(LAYOUT_SETTINGS)

# floorplan and scan targets on the placed design
.PHONY: check-floorplan check-floorplan-moved
check-floorplan: layout-place layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/check_floorplan.py \
		--settings $(LAYOUT_SETTINGS) $(LAYOUT_RESULTS)/3_place.def

# the same targets on a finished layout, which is not placed again for it
.PHONY: check-floorplan-final
check-floorplan-final: layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/check_floorplan.py \
		--settings $(LAYOUT_SETTINGS) --final $(LAYOUT_RESULTS)/6_final.def

# the check must find a macro moved off its planned place, and exit with 1 for it
check-floorplan-moved: layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/check_floorplan.py \
		--settings $(LAYOUT_SETTINGS) --move-macro SB2 0 -40 $(LAYOUT_RESULTS)/3_place.def; \
	test $$? -eq 1

# die side for the target utilization, from the area at global placement
.PHONY: layout-side
layout-side: layout-settings
	python3 $(PROJECT_DIR)/flow/derive_side.py --settings $(LAYOUT_SETTINGS) \
		$(LAYOUT_HOME)/logs/ihp-sg13g2/dubhe_cpe/base/3_3_place_gp.json

# pin to port buffer distances and antenna diodes on the port nets
PORTS_DEF ?= $(LAYOUT_RESULTS)/3_3_place_gp.def
.PHONY: layout-ports
layout-ports: layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/port_distance.py --settings $(LAYOUT_SETTINGS) $(PORTS_DEF)

# the same distances held to PORT_BUFFER_DISTANCE, on the final layout too
PORTS_REPORT = $(LAYOUT_HOME)/ports_$(basename $(notdir $(PORTS_DEF))).txt
.PHONY: check-ports
check-ports: layout-settings
	openroad -python -exit $(PROJECT_DIR)/flow/port_distance.py --settings $(LAYOUT_SETTINGS) --list $(PORTS_DEF) \
		> $(PORTS_REPORT) 2>&1; status=$$?; grep -v '^input \|^output ' $(PORTS_REPORT); test $$status -eq 0
	limit=$$(sed -n 's/^PORT_BUFFER_DISTANCE: *//p' $(LAYOUT_SETTINGS)); \
	awk -v limit="$$limit" '($$1 == "input" || $$1 == "output") && $$NF == "um" { \
			ports++; if ($$4 + 0 > limit + 0) { over++; print "over the limit: " $$2 " " $$4 " um" } } \
		END { if (limit == "" || ports == 0) { print "no limit or no port distances read"; exit 1 } \
			printf "port cells: %d of %d over %s um\n", over, ports, limit; exit over > 0 }' $(PORTS_REPORT)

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

# the final layout's worst hold paths at the fast corner and setup paths at the
# slow corner, on each corner's extraction, and the hold paths held to sign-off's
# slack at the same endpoints (its timing folder after a run with slack)
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/dubhe_cpe
SIGNOFF_HOLD_TABLE ?= $(firstword $(wildcard $(SIGNOFF_OUT)/timing/func/fast_*/sta.tsv))
HOLD_REPORT_DIR = $(LAYOUT_HOME)/hold_report
HOLD_TOLERANCE = 0.020

# one check at one corner a session, extracted by the router and timed in
# OpenSTA: $(1) check, $(2) corner, $(3) paths
HOLD_REPORT_LEFS = $(PATHS_PLATFORM)/lef/sg13g2_tech.lef $(PATHS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach size,1024x64 256x32 256x16,$(PATHS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
hold_report_run = export REPORT_LIBS="$(call handoff_liberty,$(2))" LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb \
	LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def REPORT_LEFS="$(HOLD_REPORT_LEFS)" \
	REPORT_SDC=$(PROJECT_DIR)/constraints/func.sdc REPORT_DIR=$(HOLD_REPORT_DIR)/$(2) REPORT_CHECK=$(1) REPORT_COUNT=$(3) \
	REPORT_PATHS=$(HOLD_REPORT_DIR)/$(1)_$(2).tsv FLOW_DIR=$(PROJECT_DIR)/flow TECH_LEF=$(PATHS_PLATFORM)/lef/sg13g2_tech.lef \
	EXTRACTION_RULES=$(EXTRACTION_RULES) CORNER_CAPACITANCE="$(2) $(HANDOFF_CAPACITANCE_$(2))"; \
	$(OPENROAD_EXE) -threads 4 -exit $(PROJECT_DIR)/flow/extract_final.tcl > $(HOLD_REPORT_DIR)/extract_$(2).log 2>&1 \
	|| { tail -20 $(HOLD_REPORT_DIR)/extract_$(2).log; exit 1; }; \
	openroad -threads 4 -exit $(PROJECT_DIR)/flow/report_hold.tcl > $(HOLD_REPORT_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HOLD_REPORT_DIR)/$(1)_$(2).log; exit 1; }

.PHONY: layout-hold-report
layout-hold-report:
	mkdir -p $(HOLD_REPORT_DIR)/slow $(HOLD_REPORT_DIR)/fast
	$(call hold_report_run,hold,fast,20)
	$(call hold_report_run,setup,slow,10)
	printf 'kind\tcorner\tslack_ns\tstartpoint\tendpoint\tlimit\n' | cat - $(HOLD_REPORT_DIR)/hold_fast.tsv \
		$(HOLD_REPORT_DIR)/setup_slow.tsv > $(HOLD_REPORT_DIR)/paths.tsv
	column -t -s "$$(printf '\t')" $(HOLD_REPORT_DIR)/paths.tsv
	test -f "$(SIGNOFF_HOLD_TABLE)" || { echo "no sign-off timing table under $(SIGNOFF_OUT)/timing/func"; exit 1; }
	python3 $(PROJECT_DIR)/flow/compare_hold.py $(HOLD_REPORT_DIR)/paths.tsv $(SIGNOFF_HOLD_TABLE) \
		--count 20 --tolerance $(HOLD_TOLERANCE) > $(HOLD_REPORT_DIR)/comparison.txt; \
		status=$$?; cat $(HOLD_REPORT_DIR)/comparison.txt; exit $$status

.PHONY: layout-global-route
layout-global-route: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) $(LAYOUT_RESULTS)/5_1_grt.odb

# hand-off views of the final layout
.SECONDEXPANSION:
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow typ fast
HANDOFF_SHIFT_CORNERS = slow fast
HANDOFF_OFFSETS = $(HANDOFF_DIR)/dubhe_cpe_clock_offsets.csv
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,dubhe_cpe.gds dubhe_cpe.lef dubhe_cpe.v dubhe_cpe_pins.csv dubhe_cpe_spares.csv) \
	$(HANDOFF_OFFSETS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dubhe_cpe_$(corner).spef \
		$(HANDOFF_DIR)/func_$(corner).sdc $(HANDOFF_DIR)/dubhe_cpe_func_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/shift_$(corner).sdc $(HANDOFF_DIR)/dubhe_cpe_shift_$(corner).lib)

# the Liberty views, whose port arcs layout-handoff holds to OpenSTA's on sign-off's parasitics
HANDOFF_LIBERTY_VIEWS = $(addprefix func_,$(HANDOFF_CORNERS)) $(addprefix shift_,$(HANDOFF_SHIFT_CORNERS))
HANDOFF_ARC_TOLERANCE = 0.020
# largest difference between the balance offsets of clk and axi_aclk at any
# corner (ns); the constraints' pin window of 0.15 ns less this is the chip's
# own skew between the two clocks
CLOCK_RELATION_LIMIT = 0.05

.PHONY: layout-handoff
layout-handoff: $(HANDOFF_VIEWS)
	openroad -python -exit $(PROJECT_DIR)/flow/check_handoff.py \
		--tech-lef $(PATHS_PLATFORM)/lef/sg13g2_tech.lef --lef $(HANDOFF_DIR)/dubhe_cpe.lef --cell dubhe_cpe \
		--slow $(HANDOFF_DIR)/dubhe_cpe_func_slow.lib --fast $(HANDOFF_DIR)/dubhe_cpe_func_fast.lib \
		--liberty $(HANDOFF_DIR)/dubhe_cpe_func_typ.lib
	openroad -python -exit $(PROJECT_DIR)/flow/check_handoff.py \
		--tech-lef $(PATHS_PLATFORM)/lef/sg13g2_tech.lef --lef $(HANDOFF_DIR)/dubhe_cpe.lef --cell dubhe_cpe \
		--slow $(HANDOFF_DIR)/dubhe_cpe_shift_slow.lib --fast $(HANDOFF_DIR)/dubhe_cpe_shift_fast.lib
	openroad -python -exit -threads 4 $(PROJECT_DIR)/flow/check_antenna_lef.py \
		--tech-lef $(PATHS_PLATFORM)/lef/sg13g2_tech.lef --cell-lef $(PATHS_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach size,1024x64 256x32 256x16,$(PATHS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
		--def $(basename $(HANDOFF_ODB)).def --odb $(HANDOFF_ODB) --lef $(HANDOFF_DIR)/dubhe_cpe.lef
	python3 $(PROJECT_DIR)/flow/compare_liberty.py --tolerance $(HANDOFF_ARC_TOLERANCE) --listing $(HANDOFF_WORK)/liberty_arcs.tsv \
		$(foreach view,$(HANDOFF_LIBERTY_VIEWS),--pair $(view) $(HANDOFF_DIR)/dubhe_cpe_$(view).lib $(HANDOFF_WORK)/arcs_$(view).tsv)
	python3 $(PROJECT_DIR)/flow/clock_offsets.py check --offsets $(HANDOFF_OFFSETS) --tolerance $(HANDOFF_ARC_TOLERANCE) \
		--sdc $(PROJECT_DIR)/constraints/func.sdc --relation-limit $(CLOCK_RELATION_LIMIT) \
		$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/dubhe_cpe_func_$(corner).lib)
	$(if $(filter 1,$(HANDOFF_NOTES_CHECK)),$(HANDOFF_TABLES),@echo "integration notes' timing tables: not held to these views, which are not the delivered release's")

# the clock-pin relation seen to fail: axi_aclk's registers moved 0.2 ns later
# than the hand-off's, which must end the offsets check with that failure
.PHONY: layout-handoff-relation-fails
layout-handoff-relation-fails: $(HANDOFF_OFFSETS) $(HANDOFF_FUNC_LIBS)
	python3 $(PROJECT_DIR)/flow/clock_offsets.py shift $(HANDOFF_OFFSETS) $(HANDOFF_WORK)/offsets_moved.csv \
		--pin axi_aclk --by 0.2
	if python3 $(PROJECT_DIR)/flow/clock_offsets.py check --offsets $(HANDOFF_WORK)/offsets_moved.csv \
		--tolerance $(HANDOFF_ARC_TOLERANCE) --sdc $(PROJECT_DIR)/constraints/func.sdc \
		--relation-limit $(CLOCK_RELATION_LIMIT) \
		$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/dubhe_cpe_func_$(corner).lib) \
		> $(HANDOFF_WORK)/offsets_moved.txt; then \
		echo "the offsets check passed a relation 0.2 ns out"; exit 1; fi
	grep '^FAIL .* axi_aclk: reached' $(HANDOFF_WORK)/offsets_moved.txt

# the integration notes' timing tables, from the functional views; they
# describe the delivered release, and only its views are held to them
HANDOFF_NOTES ?= $(PROJECT_DIR)/doc/integration.rst
HANDOFF_NOTES_CHECK ?= 1
HANDOFF_FUNC_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dubhe_cpe_func_$(corner).lib)
HANDOFF_TABLES = python3 $(PROJECT_DIR)/flow/handoff_tables.py \
	--notes $(HANDOFF_NOTES) --ports $(PROJECT_DIR)/rtl/dubhe_cpe.sv --offsets $(HANDOFF_OFFSETS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/dubhe_cpe_func_$(corner).lib)

.PHONY: layout-handoff-tables
layout-handoff-tables: $(HANDOFF_FUNC_LIBS) $(HANDOFF_OFFSETS)
	$(HANDOFF_TABLES) --write

$(HANDOFF_DIR)/dubhe_cpe.gds: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dubhe_cpe.v: $(LAYOUT_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dubhe_cpe_pins.csv: $(LAYOUT_RESULTS)/6_final.def $(PROJECT_DIR)/flow/pin_order.py
	mkdir -p $(@D)
	python3 $(PROJECT_DIR)/flow/pin_order.py $< $@

$(HANDOFF_DIR)/dubhe_cpe_spares.csv: $(LAYOUT_RESULTS)/6_final.def $(PROJECT_DIR)/flow/spare_list.py \
		$(PROJECT_DIR)/constraints/func.sdc
	mkdir -p $(@D)
	python3 $(PROJECT_DIR)/flow/spare_list.py $< $@ --sdc $(PROJECT_DIR)/constraints/func.sdc \
		--lef $(PATHS_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach size,1024x64 256x32 256x16,$(PATHS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

# the abstract blocks each used layer over the whole die, and the notch is cut out after
$(HANDOFF_DIR)/dubhe_cpe.lef: $(HANDOFF_ODB) $(PROJECT_DIR)/flow/handoff_lef.tcl $(PROJECT_DIR)/flow/lef_notch.py
	mkdir -p $(HANDOFF_WORK)
	LAYOUT_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_WORK)/dubhe_cpe_abstract.lef \
		$(OPENROAD_EXE) -threads 4 -exit $(PROJECT_DIR)/flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	python3 $(PROJECT_DIR)/flow/lef_notch.py $(HANDOFF_WORK)/dubhe_cpe_abstract.lef $@

# parasitics from the kit's rules, as sign-off extracts them
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# the rules hold one corner, so the flow's slow and fast estimates scale every
# capacitance by 12 percent up and down, which is sign-off's spread
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_typ = 1
HANDOFF_CAPACITANCE_fast = 0.88

# each corner's hand-off parasitics are sign-off's own extraction of the final layout
$(HANDOFF_DIR)/dubhe_cpe_%.spef: $$(wildcard $$(call handoff_signoff_spef,$$*))
	mkdir -p $(@D)
	test -f $(call handoff_signoff_spef,$*) || { echo "no sign-off parasitics $(call handoff_signoff_spef,$*)"; exit 1; }
	cp $(call handoff_signoff_spef,$*) $@

HANDOFF_CELLS_slow = slow_1p08V_125C
HANDOFF_CELLS_typ = typ_1p20V_25C
HANDOFF_CELLS_fast = fast_1p32V_m40C
HANDOFF_SRAMS_slow = slow_1p08V_125C
HANDOFF_SRAMS_typ = typ_1p20V_25C
HANDOFF_SRAMS_fast = fast_1p32V_m55C
handoff_liberty = $(PATHS_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib \
	$(foreach size,1024x64 256x32 256x16,$(PATHS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(HANDOFF_SRAMS_$(1)).lib)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

# constraints as plain SDC, one corner a session, each read back in a fresh session
# that must load it with no warning and give the same slack at every port
$(HANDOFF_DIR)/%.sdc: $(HANDOFF_ODB) $(HANDOFF_DIR)/dubhe_cpe_$$(call handoff_corner,$$*).spef \
		$(PROJECT_DIR)/constraints/$$(call handoff_mode,$$*).sdc $(PROJECT_DIR)/flow/handoff_sdc.tcl $(PROJECT_DIR)/flow/check_sdc.tcl \
		$(PROJECT_DIR)/flow/read_corner.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*))" LAYOUT_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/dubhe_cpe_$(call handoff_corner,$*).spef \
		MODE_SDC=$(PROJECT_DIR)/constraints/$(call handoff_mode,$*).sdc HANDOFF_MODE=$(call handoff_mode,$*) \
		HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SDC=$(HANDOFF_WORK)/$*.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/$*.slack \
		$(OPENROAD_EXE) -threads 4 -exit $(PROJECT_DIR)/flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*))" LAYOUT_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/dubhe_cpe_$(call handoff_corner,$*).spef \
		HANDOFF_SDC=$(HANDOFF_WORK)/$*.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/$*.slack \
		$(OPENROAD_EXE) -threads 4 -exit $(PROJECT_DIR)/flow/check_sdc.tcl > $(HANDOFF_WORK)/check_sdc_$*.log 2>&1 \
		|| { grep -E 'MISS|rror' $(HANDOFF_WORK)/check_sdc_$*.log | head -20; exit 1; }
	! grep -i -E 'warning|error' $(HANDOFF_WORK)/check_sdc_$*.log
	grep 'port slacks compared, 0 differ' $(HANDOFF_WORK)/check_sdc_$*.log
	cp $(HANDOFF_WORK)/$*.sdc $@

# a driving cell on the ports would be counted into every arc of the views
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_DIR)/%.sdc
	grep -v '^set_driving_cell' $< > $@

# one corner a session, or every view takes the slow clock-to-output
$(HANDOFF_WORK)/router_%.lib: $(HANDOFF_DIR)/dubhe_cpe_$$(call handoff_corner,$$*).spef $(HANDOFF_WORK)/views_%.sdc \
		$(PROJECT_DIR)/flow/handoff_lib.tcl $(PROJECT_DIR)/flow/read_corner.tcl
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*))" LAYOUT_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/dubhe_cpe_$(call handoff_corner,$*).spef \
		HANDOFF_SDC=$(HANDOFF_WORK)/views_$*.sdc HANDOFF_LIBRARY=dubhe_cpe_$* HANDOFF_LIB=$@ \
		$(OPENROAD_EXE) -threads 4 -exit $(PROJECT_DIR)/flow/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }

# every port arc of a mode and corner, timed by OpenSTA as sign-off times it, on
# sign-off's parasitics of that corner (SIGNOFF_OUT), one session each
HANDOFF_NETLIST = $(LAYOUT_RESULTS)/6_final.v
handoff_signoff_spef = $(SIGNOFF_OUT)/parasitics/$(HANDOFF_CELLS_$(1)).spef
$(HANDOFF_WORK)/arcs_%.tsv: $(HANDOFF_NETLIST) $$(wildcard $$(call handoff_signoff_spef,$$(call handoff_corner,$$*))) \
		$(PROJECT_DIR)/constraints/$$(call handoff_mode,$$*).sdc $(PROJECT_DIR)/flow/liberty_arcs.tcl
	mkdir -p $(HANDOFF_WORK)
	test -f $(call handoff_signoff_spef,$(call handoff_corner,$*)) \
		|| { echo "no sign-off parasitics $(call handoff_signoff_spef,$(call handoff_corner,$*))"; exit 1; }
	ARCS_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*))" ARCS_NETLIST=$(HANDOFF_NETLIST) ARCS_TOP=dubhe_cpe \
		ARCS_SPEF=$(call handoff_signoff_spef,$(call handoff_corner,$*)) \
		ARCS_SDC=$(PROJECT_DIR)/constraints/$(call handoff_mode,$*).sdc ARCS_TABLE=$@.new \
		sta -no_splash -exit $(PROJECT_DIR)/flow/liberty_arcs.tcl > $(HANDOFF_WORK)/arcs_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/arcs_$*.log; exit 1; }
	mv $@.new $@

# kept, so that the check in layout-handoff reads the same arcs on every run
.PRECIOUS: $(HANDOFF_WORK)/arcs_%.tsv $(HANDOFF_WORK)/router_%.lib

# the register insertion delay of each clock, which the chip's tree must lead
# the block's clock pins by, one corner a session on the hand-off parasitics
$(HANDOFF_WORK)/registers_%.tsv: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/dubhe_cpe_%.spef $(PROJECT_DIR)/constraints/func.sdc \
		$(PROJECT_DIR)/flow/register_insertion.tcl
	mkdir -p $(HANDOFF_WORK)
	INSERTION_LIBERTY="$(call handoff_liberty,$*)" INSERTION_NETLIST=$(HANDOFF_NETLIST) INSERTION_TOP=dubhe_cpe \
		INSERTION_SPEF=$(HANDOFF_DIR)/dubhe_cpe_$*.spef INSERTION_SDC=$(PROJECT_DIR)/constraints/func.sdc \
		INSERTION_CORNER=$* INSERTION_TABLE=$@.new \
		sta -no_splash -exit $(PROJECT_DIR)/flow/register_insertion.tcl > $(HANDOFF_WORK)/registers_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/registers_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_OFFSETS): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/registers_$(corner).tsv) \
		$(PROJECT_DIR)/flow/clock_offsets.py $(PROJECT_DIR)/constraints/func.sdc
	python3 $(PROJECT_DIR)/flow/clock_offsets.py write $@ --sdc $(PROJECT_DIR)/constraints/func.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/registers_$(corner).tsv)

# the router's view with each port arc set to OpenSTA's figure
$(HANDOFF_DIR)/dubhe_cpe_%.lib: $(HANDOFF_WORK)/router_%.lib $(HANDOFF_WORK)/arcs_%.tsv $(HANDOFF_OFFSETS) \
		$(PROJECT_DIR)/flow/set_liberty_arcs.py $(PROJECT_DIR)/flow/compare_liberty.py
	python3 $(PROJECT_DIR)/flow/set_liberty_arcs.py $(HANDOFF_WORK)/router_$*.lib $(HANDOFF_WORK)/arcs_$*.tsv $@ \
		--offsets $(HANDOFF_OFFSETS) --corner $(call handoff_corner,$*) --mode $(call handoff_mode,$*)

# register clock skew and SRAM clock lead of a final layout, in func mode at each corner,
# on parasitics extracted and scaled as for the hand-off; CLOCKS_ODB may name another release
CLOCKS_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
CLOCKS_DIR ?= $(LAYOUT_HOME)/clocks
CLOCKS_CORNERS = slow typ fast
CLOCKS_ARRIVALS = $(foreach corner,$(CLOCKS_CORNERS),$(CLOCKS_DIR)/arrivals_$(corner).txt)

# a different layout in the same folder is measured again, whatever its date
CLOCKS_LAYOUT = $(CLOCKS_DIR)/layout.txt
$(CLOCKS_LAYOUT): FORCE
	mkdir -p $(@D)
	realpath $(CLOCKS_ODB) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLOCKS_DIR)/extracted.spef: $(CLOCKS_LAYOUT) $(CLOCKS_ODB) $(PROJECT_DIR)/flow/extract.tcl $(PROJECT_DIR)/flow/extract_corners.tcl
	LAYOUT_ODB=$(CLOCKS_ODB) EXTRACTION_RULES=$(EXTRACTION_RULES) HANDOFF_SPEF=$@ TECH_LEF=$(PATHS_PLATFORM)/lef/sg13g2_tech.lef \
		$(OPENROAD_EXE) -threads 2 -exit $(PROJECT_DIR)/flow/extract.tcl > $(CLOCKS_DIR)/extract.log 2>&1 \
		|| { rm -f $@; tail -20 $(CLOCKS_DIR)/extract.log; exit 1; }

$(CLOCKS_DIR)/dubhe_cpe_%.spef: $(CLOCKS_DIR)/extracted.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_CAPACITANCE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(HANDOFF_CAPACITANCE_$*) PF$$' $@

$(CLOCKS_DIR)/arrivals_%.txt: $(CLOCKS_DIR)/dubhe_cpe_%.spef $(PROJECT_DIR)/constraints/func.sdc \
		$(PROJECT_DIR)/flow/clock_arrivals.tcl $(PROJECT_DIR)/flow/read_corner.tcl
	HANDOFF_LIBERTY="$(call handoff_liberty,$*)" LAYOUT_ODB=$(CLOCKS_ODB) HANDOFF_SPEF=$< HANDOFF_CORNER=$* \
		MODE_SDC=$(PROJECT_DIR)/constraints/func.sdc CLOCK_ARRIVALS=$@ \
		$(OPENROAD_EXE) -threads 2 -exit $(PROJECT_DIR)/flow/clock_arrivals.tcl > $(CLOCKS_DIR)/arrivals_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(CLOCKS_DIR)/arrivals_$*.log; exit 1; }

.PHONY: check-clocks
check-clocks: layout-settings $(CLOCKS_ARRIVALS)
	python3 $(PROJECT_DIR)/flow/check_clocks.py --settings $(LAYOUT_SETTINGS) --corners "$(CLOCKS_CORNERS)" \
		--report $(CLOCKS_DIR)/clocks.txt $(CLOCKS_ARRIVALS)

# setup endpoints of a stage counted by path class, and each macro's worst read
PATHS_PARASITICS ?= placement
.PHONY: layout-path-classes
layout-path-classes:
	PATHS_LIBS="$(PATHS_LIBS)" PATHS_SDC=$(PROJECT_DIR)/constraints/func.sdc PATHS_CLOCK_TREE=$(PATHS_CLOCK_TREE) \
		PATHS_PARASITICS=$(PATHS_PARASITICS) LAYOUT_ODB=$(LAYOUT_RESULTS)/$(PATHS_STAGE).odb PLATFORM_DIR=$(PATHS_PLATFORM) \
		$(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/path_classes.tcl \
		> $(LAYOUT_HOME)/classes_$(PATHS_STAGE)_$(PATHS_CORNER).txt
	grep -v '^\[\|^read \|^generated-by' $(LAYOUT_HOME)/classes_$(PATHS_STAGE)_$(PATHS_CORNER).txt
