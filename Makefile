SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
.DELETE_ON_ERROR:

DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')

TOP := $(call design_field,design["top"])
RTL_FILES := $(call design_field," ".join(design["files"]))
MACROS := $(call design_field," ".join(design["macros"]))
BENCH_TOP := $(call design_field,design["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(design["bench"]["files"]))
PERIOD_NS := $(call design_field,design["clocks"][0]["period_ns"])

SIGNOFF_CONFIG := signoff/$(TOP).toml
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIM_DIR := build/sim

# the equivalence checker refuses paths through the build link
BUILD_DIR := $(shell realpath -m build)
EQUIV_DIR := $(BUILD_DIR)/equivalence
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

# layout results, written by the flow under build/pnr
LAYOUT_RESULTS := build/pnr/results/ihp-sg13g2/$(TOP)/base
PLACED_DEF ?= $(LAYOUT_RESULTS)/3_3_place_gp.def
PLACED_NETLIST ?= $(LAYOUT_RESULTS)/3_3_place_gp.v
LAYOUT = $(MAKE) -j1 -f flow/flow.mk LAYOUT_NETLIST=$(abspath $(SYNTH_NETLIST)) OPENROAD_EXE=$(PNR_EXE)

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)

include tools/tools.mk
include tools/fourstate.mk
include tools/scan.mk

# no control output unknown after reset, in four states
.PHONY: four-state
four-state:
	$(check_four_state)

.PHONY: sim sim-four-state synth place equivalence early check-floorplan ci signoff FORCE
FORCE:

# testbench on the rtl, every run that design.json lists
$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $@

$(SIM_DIR)/files.f: $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SIM_MODELS)) $(RTL_FILES) $(BENCH_FILES) > $@

$(SIM_DIR)/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) $(SIM_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	    --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj -f $(SIM_DIR)/files.f \
	    > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/V$(BENCH_TOP) $(SIM_DIR)/runs.txt
	status=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	    $(SIM_DIR)/obj/V$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	    last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	        echo "pass $$args"; else echo "FAIL $$args: $$last"; status=1; fi; \
	done < $(SIM_DIR)/runs.txt; exit $$status

sim-four-state: $(SIM_DIR)/files.f $(SIM_DIR)/runs.txt
	$(simulate_four_state)

# synthesis at the slow corner
$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_DIR)/rtl.f constraints/func.sdc tools/synth.tcl
	$(synthesize)

synth: $(SYNTH_NETLIST)

# floorplan, power grid, scan and global placement
place: $(SYNTH_NETLIST)
	$(LAYOUT) layout-global-place

check-floorplan: $(SYNTH_NETLIST)
	$(LAYOUT) check-floorplan

.PHONY: check-floorplan-final
check-floorplan-final:
	$(LAYOUT) check-floorplan-final

equivalence: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	$(prove_equivalence)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) unit-regif
	$(MAKE) place
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-pins
	$(MAKE) model-check
	$(MAKE) eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO_CI_OUT)
	$(MAKE) eco-model
	$(ECO_MAKE) unit-regif
	$(MAKE) eco-synth

# the register interface and reset synchronizers alone
UNIT_DIR ?= build/unit/regif
UNIT_SOURCE ?= .
.PHONY: unit-regif
unit-regif:
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dubhe_regif_tb -Mdir $(UNIT_DIR) \
	    $(addprefix $(UNIT_SOURCE)/,tests/unit/dubhe_regif_tb.sv tb/sg13g2_slgcp_1.sv rtl/dubhe_regif.sv \
	    rtl/dubhe_reset_sync.sv rtl/dubhe_sync.sv rtl/dubhe_clock_gate.sv) \
	    > $(UNIT_DIR)/build.log 2>&1 || { tail -20 $(UNIT_DIR)/build.log; exit 1; }
	$(UNIT_DIR)/Vdubhe_regif_tb > $(UNIT_DIR)/run.log 2>&1; \
	    last=$$(grep -v '^- ' $(UNIT_DIR)/run.log | tail -1); echo "$$last"; test "$$last" = "BENCH PASS"

# each unit synthesized alone with the block's script, and the block itself (size table)
UNIT_SIZE_DIR := build/unit-size
UNITS := dubhe_regif dubhe_core_ctrl dubhe_input_stage dubhe_pilot_classifier dubhe_derotator \
    dubhe_cpe_estimator dubhe_phase_tracker dubhe_kernel_estimator dubhe_kernel_test dubhe_kernel_solver dubhe_coef_rotator \
    dubhe_symbol_buffer dubhe_deconv_filter
unit_sdc = $(if $(filter dubhe_regif,$(1)),constraints/unit_axi.sdc,constraints/unit_core.sdc)

$(UNIT_SIZE_DIR)/%/results.txt: $(RTL_FILES) $(SYNTH_DIR)/rtl.f tools/synth.tcl constraints/unit_core.sdc \
    constraints/unit_axi.sdc
	$(call synthesize_unit,$*,$(call unit_sdc,$*))

.PHONY: unit-size
unit-size: $(foreach unit,$(UNITS),$(UNIT_SIZE_DIR)/$(unit)/results.txt) $(SYNTH_NETLIST)
	python3 flow/unit_size.py --block $(SYNTH_DIR) $(addprefix $(UNIT_SIZE_DIR)/,$(UNITS)) \
	    | tee $(UNIT_SIZE_DIR)/size.txt

# the customer's fanout rule, on the synthesized and the placed netlist
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FANOUT_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST)

.PHONY: check-fanout scan-shift own-checks
check-fanout: $(SYNTH_NETLIST)
	status=0; for netlist in $(FANOUT_NETLISTS); do \
	    echo "$$netlist"; python3 signoff/check_fanout.py $$netlist --liberty $(SLOW_LIBERTY) $(FANOUT_FLAGS) || status=1; \
	done; exit $$status

# every chain of the stitched netlist, traced and then shifted
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR ?= build/scan
scan-shift:
	mkdir -p $(SCAN_DIR)
	python3 signoff/scan_chains.py $(SCAN_NETLIST) --liberty $(SLOW_LIBERTY) --plusargs $(SCAN_DIR)/chains.args
	$(simulate_scan_shift)

# the project's own checks on the final layout
FINAL_NETLIST := $(LAYOUT_RESULTS)/6_final.v
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
OWN_FANOUT_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST) $(FINAL_NETLIST)
OWN_FLOORPLAN_CHECK ?= check-floorplan
own-checks:
	status=0; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-fanout FANOUT_NETLISTS="$(OWN_FANOUT_NETLISTS)" || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) $(OWN_FLOORPLAN_CHECK) || status=1; \
	$(MAKE) check-ports PORTS_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-pins PINS_DEF=$(FINAL_DEF) || status=1; \
	exit $$status

# every port's cell within PORT_BUFFER_DISTANCE of its pin, on a placed or final DEF
.PHONY: check-ports
PORTS_DEF ?= $(PLACED_DEF)
check-ports:
	$(LAYOUT) check-ports PORTS_DEF=$(abspath $(PORTS_DEF))

# the flow's worst hold and setup paths on the final layout, and its hold held to sign-off's
.PHONY: layout-hold-report
layout-hold-report:
	$(LAYOUT) layout-hold-report

# every signal pin exactly where release 1.1's pin order file has it
.PHONY: check-pins
PINS_DEF ?= $(PLACED_DEF)
PINS_FILE := flow/pins_release_1_1.csv
check-pins:
	python3 flow/check_pins.py $(PINS_DEF) $(PINS_FILE)

# register clock skew and SRAM clock lead at every corner, on the final layout
# or on CLOCKS_ODB (with a CLOCKS_DIR of its own)
.PHONY: check-clocks
check-clocks:
	$(LAYOUT) check-clocks

# GDS, LEF, Liberty by corner, netlist, SPEF, SDC and the pin order file, under build/handoff,
# with the integration notes' timing tables held to the views
.PHONY: handoff handoff-tables drc-extra
# the integration notes describe release 2.1, the delivered release, so only
# eco-handoff holds their timing tables to its views
HANDOFF_NOTES_CHECK ?= 0
handoff:
	$(LAYOUT) layout-handoff HANDOFF_NOTES_CHECK=$(HANDOFF_NOTES_CHECK)

# the notes' timing tables written again from the views
handoff-tables:
	$(LAYOUT) layout-handoff-tables

# the kit's main and extra DRC rules on the final GDS; the configured run leaves the extra rules out
EXTRA_DRC_DIR := build/signoff/drc-extra
drc-extra:
	mkdir -p build/drc-extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > build/drc-extra/$(TOP).toml
	grep -q '^extra_rules = true$$' build/drc-extra/$(TOP).toml
	signoff run build/drc-extra/$(TOP).toml --only drc --out $(EXTRA_DRC_DIR)

# the same on release 2.1's GDS
ECO_EXTRA_DRC_DIR := build/signoff/drc-extra-eco
.PHONY: eco-drc-extra
eco-drc-extra:
	mkdir -p build/drc-extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > build/drc-extra/$(TOP)_eco.toml
	grep -q '^extra_rules = true$$' build/drc-extra/$(TOP)_eco.toml
	signoff run build/drc-extra/$(TOP)_eco.toml --only drc --out $(ECO_EXTRA_DRC_DIR)

# the model's significance test over random solves, in both its forms, and the block's steps of it
.PHONY: model-check model-steps doppler eco-layout
model-check: model-steps
	python3 model/significance_check.py

# the specification's test steps, bit by bit, against the solver model
model-steps:
	python3 model/significance_steps.py

# the Doppler and phase-noise regression of the kernel with its significance test
doppler:
	python3 model/doppler_check.py

# a functional ECO on a routed database, from the base layout's folder (ECO_BASE, with
# its 6_final.odb and 1_2_yosys.v), the new synthesis (ECO_NETLIST) and the changed
# units' instance prefixes (ECO_PREFIXES)
ECO_BASE ?=
ECO_NETLIST ?=
ECO_PREFIXES ?=
ECO_HOME ?= $(BUILD_DIR)/eco
eco-layout:
	$(MAKE) -j1 -f flow/eco/eco.mk eco ECO_BASE=$(abspath $(ECO_BASE)) ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	    ECO_PREFIXES="$(ECO_PREFIXES)" ECO_HOME=$(ECO_HOME)

# release 2.1: the patch applied to a copy of the frozen sources, the copy
# synthesized with the block's script, and the metal-only edit on release 2.0's
# routed database
ECO_DIR := build/eco
ECO_PATCH ?= eco/release_2_1.patch
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_BASE_SOURCES := rtl model tests tb design.json
ECO_PATCHED_FOLDERS := rtl/ model/ tests/cases/ tests/unit/ tb/ design.json
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_CI_OUT := build/signoff/$(TOP)-eco-ci
ECO_SIGNOFF_OUT := build/signoff/$(TOP)-eco
ECO_RESULTS ?= $(ECO_DIR)/pnr/results/ihp-sg13g2/$(TOP)/eco

# the copy follows the content of the patch and the sources, not their dates
ECO_STAMP := $(ECO_DIR)/source.sha256
$(ECO_STAMP): FORCE
	mkdir -p $(@D)
	{ sha256sum $(ECO_PATCH) && find $(ECO_BASE_SOURCES) -type f ! -name '*.pyc' | sort | xargs sha256sum; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patch is confined to the copied folders; the copy is synced by checksum,
# so that files the patch leaves alone keep their dates
$(ECO_DESIGN): $(ECO_STAMP) eco/source_design.py
	! grep -E '^(\+\+\+|---) [ab]/' $(ECO_PATCH) | cut -c7- | grep -v -E '^($(subst $() ,|,$(ECO_PATCHED_FOLDERS)))'
	rm -rf $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched $(ECO_SOURCE)
	cp -r $(ECO_BASE_SOURCES) $(ECO_DIR)/patched
	find $(ECO_DIR)/patched -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/patched -i $(abspath $(ECO_PATCH))
	rsync -rc --delete $(ECO_DIR)/patched/ $(ECO_SOURCE)/
	rm -rf $(ECO_DIR)/patched
	python3 eco/source_design.py $(ECO_SOURCE) $@

.PHONY: eco-source eco-synth eco-own-checks eco-handoff eco-signoff eco-model eco-doppler eco-metal
eco-source: $(ECO_DESIGN)

# release 2.0's cases, regenerated with KERNEL_SIG written to 0 after each register
# reset, differ from the frozen ones only in accesses at 0x03C
eco-model: eco-source
	python3 $(ECO_SOURCE)/model/compare_cases.py tests/cases $(ECO_SOURCE)/tests/cases --only-address 03c

# the Doppler and phase-noise regression with KERNEL_SIG left at its reset value
eco-doppler: eco-source
	python3 $(ECO_SOURCE)/model/doppler_check.py

# the block's targets run again on the copy, each into its own folder under build/eco
ECO_MAKE = $(MAKE) DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth SIM_DIR=$(ECO_DIR)/sim \
    EQUIV_DIR=$(BUILD_DIR)/eco/equivalence SCAN_DIR=$(ECO_DIR)/scan \
    XCHECK_BENCH=$(ECO_SOURCE)/tb/dubhe_cpe_xcheck_tb.sv SCAN_BENCH=$(ECO_SOURCE)/tb/dubhe_cpe_scan_tb.sv \
    LAYOUT_HOME=$(abspath $(ECO_DIR))/pnr LAYOUT_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(abspath $(ECO_DIR))/handoff \
    UNIT_SOURCE=$(ECO_SOURCE) UNIT_DIR=$(ECO_DIR)/unit/regif

eco-synth: eco-source
	$(ECO_MAKE) synth
	$(ECO_MAKE) equivalence

# the metal-only edit on release 2.0's routed layout, which base-layout rebuilds
# and which must match the committed digest of that release
ECO_BASE_DIGEST := flow/eco/release_2_0_base.txt
eco-metal:
	$(MAKE) -j1 -f flow/eco/metal.mk metal ECO_BASE=$(abspath $(LAYOUT_RESULTS)) \
	    ECO_BASE_DIGEST=$(abspath $(ECO_BASE_DIGEST)) ECO_HOME=$(abspath $(ECO_DIR))

# The edit keeps the base's grid, so its feed points must equal the committed ones.
# It has no placed database of its own, so fanout is checked on the synthesized
# and final netlists, and the floorplan on the final DEF.
eco-own-checks: eco-source
	status=0; \
	python3 signoff/power_sources.py $(ECO_RESULTS)/6_final.def $(ECO_DIR)/power.toml \
	    && cmp $(ECO_DIR)/power.toml signoff/$(TOP).power.toml || status=1; \
	$(ECO_MAKE) own-checks OWN_FANOUT_NETLISTS="$(ECO_DIR)/synth/$(TOP).v $(ECO_RESULTS)/6_final.v" \
	    OWN_FLOORPLAN_CHECK=check-floorplan-final || status=1; \
	$(ECO_MAKE) layout-hold-report SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(TOP)-eco || status=1; \
	exit $$status

# the notes' timing tables written again from release 2.1's views
.PHONY: eco-handoff-tables
eco-handoff-tables: eco-source
	$(ECO_MAKE) handoff-tables

# release 2.1's views, with the list of the masks that changed against release 2.0
eco-handoff: eco-source
	$(ECO_MAKE) handoff SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(TOP)-eco HANDOFF_NOTES_CHECK=1
	cp $(ECO_DIR)/metal/changed_masks.csv $(ECO_DIR)/handoff/$(TOP)_changed_masks.csv

# the worst paths through the edit's spares on sign-off's parasitics, and a picture of the edit
.PHONY: eco-report
eco-report:
	$(MAKE) -j1 -f flow/eco/metal.mk metal-paths metal-image ECO_BASE=$(abspath $(LAYOUT_RESULTS)) \
	    ECO_BASE_DIGEST=$(abspath $(ECO_BASE_DIGEST)) ECO_HOME=$(abspath $(ECO_DIR)) \
	    SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(TOP)-eco

# release 2.1 on release 2.0's routed layout; every part runs, and a miss in any fails
eco-signoff: eco-source base-layout
	status=0; \
	$(ECO_MAKE) synth || status=1; \
	$(ECO_MAKE) equivalence || status=1; \
	$(MAKE) eco-metal || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-report || status=1; \
	exit $$status

# the block from the netlist to GDS, then sign-off, the own checks and the hand-off,
# and all of it again for release 2.1's edit; a miss in any fails
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=
.PHONY: base-layout signoff-base
signoff: signoff-base eco-signoff

base-layout: $(SYNTH_NETLIST)
	$(LAYOUT) layout-final
	python3 signoff/power_sources.py $(LAYOUT_RESULTS)/6_final.def signoff/$(TOP).power.toml

signoff-base: base-layout
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) layout-hold-report || status=1; \
	$(MAKE) handoff || status=1; exit $$status
