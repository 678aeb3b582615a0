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
include tools/release.mk
include tools/randomstart.mk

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

# the bench on the rtl of a checkout (1) with more files (2) and options (3), built in (4) with top (5)
define build_bench
	rm -rf $(4)/obj
	mkdir -p $(4)
	{ printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SIM_MODELS)); \
	    python3 -c 'import json; print("\n".join("$(1)/" + name for name in json.load(open("$(1)/design.json"))["files"]))'; \
	    printf '%s\n' $(BENCH_FILES) $(2); } > $(4)/files.f
	verilator --binary --timing $(3) -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	    --top-module $(5) -Mdir $(4)/obj -f $(4)/files.f \
	    > $(4)/build.log 2>&1 || { tail -30 $(4)/build.log; exit 1; }
endef

bench_runs = python3 tests/bench_runs.py $(1) --design $(DESIGN_JSON) --cases tests/cases --period-ns $(PERIOD_NS)

# release comparison: every port in every clk cycle and every register read, traced on the
# rtl of COMPARE_SOURCE and on release 4.1's from git, over every run of design.json and
# every case alone
RELEASE_BASE ?= b207055
COMPARE_DIR := build/compare
COMPARE_SOURCE ?= .
COMPARE_NEW ?= $(COMPARE_DIR)/new
COMPARE_RUNS ?=
COMPARE_JOBS ?= 4
TRACE_TOP := dubhe_cpe_trace_tb
TRACE_FILES := tests/compare/dubhe_port_trace.sv tests/compare/dubhe_cpe_trace_tb.sv
TRACE_BINARY := obj/V$(TRACE_TOP)

.PHONY: compare-release compare-release-fails sim-assert sim-assert-fails

# rewritten only when the release base names another commit
$(COMPARE_DIR)/base/commit.txt: FORCE
	mkdir -p $(@D)
	git rev-parse --verify --quiet '$(RELEASE_BASE)^{commit}' > $@.new \
	    || { rm -f $@.new; echo "release base $(RELEASE_BASE) is not in this checkout's history: fetch it or set RELEASE_BASE" >&2; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(COMPARE_DIR)/base/source/design.json: $(COMPARE_DIR)/base/commit.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $$(cat $<) design.json rtl | tar -x -m -C $(@D)
	test -s $@

$(COMPARE_DIR)/base/$(TRACE_BINARY): $(COMPARE_DIR)/base/source/design.json $(BENCH_FILES) $(TRACE_FILES)
	$(call build_bench,$(COMPARE_DIR)/base/source,$(TRACE_FILES),,$(COMPARE_DIR)/base,$(TRACE_TOP))

# after the base, so that no more than four build jobs run
$(COMPARE_NEW)/$(TRACE_BINARY): $(COMPARE_SOURCE)/design.json $(wildcard $(COMPARE_SOURCE)/rtl/*.sv) \
    $(BENCH_FILES) $(TRACE_FILES) | $(COMPARE_DIR)/base/$(TRACE_BINARY)
	$(call build_bench,$(COMPARE_SOURCE),$(TRACE_FILES),,$(COMPARE_NEW),$(TRACE_TOP))

compare-release: $(COMPARE_DIR)/base/$(TRACE_BINARY) $(COMPARE_NEW)/$(TRACE_BINARY)
	$(call bench_runs,compare) --base $< --new $(COMPARE_NEW)/$(TRACE_BINARY) --out $(COMPARE_NEW)/runs \
	    --jobs $(COMPARE_JOBS) $(if $(COMPARE_RUNS),--only $(COMPARE_RUNS))

# each patch of tests/compare/faults applied to a copy of rtl/ must make the comparison fail
COMPARE_FAULTS := $(wildcard tests/compare/faults/*.patch)
COMPARE_FAULT_DIR := build/compare-faults
compare-release-fails:
	test -n "$(COMPARE_FAULTS)"
	status=0; for fault in $(COMPARE_FAULTS); do \
	    name=$$(basename $$fault .patch); folder=$(COMPARE_FAULT_DIR)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/source; cp -r rtl $(DESIGN_JSON) $$folder/source; \
	    patch -s -p1 -d $$folder/source < $$fault || { echo "FAIL $$name: patch does not apply"; status=1; continue; }; \
	    if $(MAKE) --no-print-directory compare-release COMPARE_SOURCE=$$folder/source COMPARE_NEW=$$folder \
	        > $$folder/compare.log 2>&1; then echo "FAIL $$name: traces equal"; status=1; \
	    elif grep -q '^  DIFFER' $$folder/compare.log; then \
	        echo "pass $$name: $$(grep '^compare:' $$folder/compare.log)"; grep -m1 -A2 '^  DIFFER' $$folder/compare.log; \
	    else echo "FAIL $$name: no comparison (see $$folder/compare.log)"; status=1; fi; \
	done; exit $$status

# macro pins: every SRAM macro's enables in every clk cycle, its address while enabled and its
# data and mask while it writes, traced on the rtl of MACRO_SOURCE and on release 4.1's from git,
# over every run of design.json and every case alone
MACRO_BASE ?= b207055
MACRO_DIR := build/compare-macro
MACRO_SOURCE ?= .
MACRO_NEW ?= $(MACRO_DIR)/new
MACRO_TRACE_TOP := dubhe_macro_trace_tb
MACRO_TRACE_FILES := tests/compare/dubhe_macro_trace.sv tests/compare/dubhe_macro_trace_tb.sv
MACRO_TRACE_BINARY := obj/V$(MACRO_TRACE_TOP)

.PHONY: compare-macro-pins compare-macro-pins-fails

$(MACRO_DIR)/base/commit.txt: FORCE
	mkdir -p $(@D)
	git rev-parse --verify --quiet '$(MACRO_BASE)^{commit}' > $@.new \
	    || { rm -f $@.new; echo "macro base $(MACRO_BASE) is not in this checkout's history: fetch it or set MACRO_BASE" >&2; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MACRO_DIR)/base/source/design.json: $(MACRO_DIR)/base/commit.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $$(cat $<) design.json rtl | tar -x -m -C $(@D)
	test -s $@

$(MACRO_DIR)/base/$(MACRO_TRACE_BINARY): $(MACRO_DIR)/base/source/design.json $(BENCH_FILES) $(MACRO_TRACE_FILES)
	$(call build_bench,$(MACRO_DIR)/base/source,$(MACRO_TRACE_FILES),,$(MACRO_DIR)/base,$(MACRO_TRACE_TOP))

$(MACRO_NEW)/$(MACRO_TRACE_BINARY): $(MACRO_SOURCE)/design.json $(wildcard $(MACRO_SOURCE)/rtl/*.sv) \
    $(BENCH_FILES) $(MACRO_TRACE_FILES) | $(MACRO_DIR)/base/$(MACRO_TRACE_BINARY)
	$(call build_bench,$(MACRO_SOURCE),$(MACRO_TRACE_FILES),,$(MACRO_NEW),$(MACRO_TRACE_TOP))

compare-macro-pins: $(MACRO_DIR)/base/$(MACRO_TRACE_BINARY) $(MACRO_NEW)/$(MACRO_TRACE_BINARY)
	$(call bench_runs,compare) --base $< --new $(MACRO_NEW)/$(MACRO_TRACE_BINARY) --out $(MACRO_NEW)/runs \
	    --jobs $(COMPARE_JOBS) $(if $(COMPARE_RUNS),--only $(COMPARE_RUNS))

# each patch of tests/compare/macro_faults applied to a copy of rtl/ must make the macro pins differ
MACRO_FAULTS := $(wildcard tests/compare/macro_faults/*.patch)
MACRO_FAULT_DIR := $(MACRO_DIR)/faults
compare-macro-pins-fails:
	test -n "$(MACRO_FAULTS)"
	status=0; for fault in $(MACRO_FAULTS); do \
	    name=$$(basename $$fault .patch); folder=$(MACRO_FAULT_DIR)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/source; cp -r rtl $(DESIGN_JSON) $$folder/source; \
	    patch -s -p1 -d $$folder/source < $$fault || { echo "FAIL $$name: patch does not apply"; status=1; continue; }; \
	    if $(MAKE) --no-print-directory compare-macro-pins MACRO_SOURCE=$$folder/source MACRO_NEW=$$folder \
	        > $$folder/compare.log 2>&1; then echo "FAIL $$name: traces equal"; status=1; \
	    elif grep -q '^  DIFFER' $$folder/compare.log; then \
	        echo "pass $$name: $$(grep '^compare:' $$folder/compare.log)"; grep -m1 -A2 '^  DIFFER' $$folder/compare.log; \
	    else echo "FAIL $$name: no comparison (see $$folder/compare.log)"; status=1; fi; \
	done; exit $$status

# Assertions are bound to the rtl in a build of their own and never into design.json's
# bench, which sign-off also runs on the netlists, where the bound units do not exist.
# Each file under tests/assert binds a checker into one unit, with a labelled assertion
# and no action block for each rule, so that a failure names its label. A register held
# while its valid is low gets the rule that it is read only where its valid or qualifier
# is set. Each tests/assert/faults/LABEL.patch is a unified diff against rtl/, as git diff
# writes it, that makes the assertion LABEL fire.
ASSERT_DIR := build/assert
ASSERT_SOURCE ?= .
ASSERT_OUT ?= $(ASSERT_DIR)/rtl
ASSERT_FILES := $(wildcard tests/assert/*.sv)
ASSERT_RUNS ?=
ASSERT_JOBS ?= 4
ASSERT_FAULTS := $(wildcard tests/assert/faults/*.patch)

$(ASSERT_OUT)/obj/V$(BENCH_TOP): $(ASSERT_SOURCE)/design.json $(wildcard $(ASSERT_SOURCE)/rtl/*.sv) $(BENCH_FILES) \
    $(ASSERT_FILES)
	test -n "$(ASSERT_FILES)"
	$(call build_bench,$(ASSERT_SOURCE),$(ASSERT_FILES),--assert,$(ASSERT_OUT),$(BENCH_TOP))

sim-assert: $(ASSERT_OUT)/obj/V$(BENCH_TOP)
	$(call bench_runs,assert) --binary $< --out $(ASSERT_OUT)/runs --jobs $(ASSERT_JOBS) \
	    $(if $(ASSERT_RUNS),--only $(ASSERT_RUNS))

sim-assert-fails:
	test -n "$(ASSERT_FAULTS)"
	status=0; for fault in $(ASSERT_FAULTS); do \
	    label=$$(basename $$fault .patch); folder=$(ASSERT_DIR)/faults/$$label; \
	    rm -rf $$folder; mkdir -p $$folder/source; cp -r rtl $(DESIGN_JSON) $$folder/source; \
	    patch -s -p1 -d $$folder/source < $$fault || { echo "FAIL $$label: patch does not apply"; status=1; continue; }; \
	    $(MAKE) --no-print-directory $$folder/obj/V$(BENCH_TOP) ASSERT_SOURCE=$$folder/source ASSERT_OUT=$$folder \
	        || { echo "FAIL $$label: no build"; status=1; continue; }; \
	    if $(call bench_runs,assert) --binary $$folder/obj/V$(BENCH_TOP) --out $$folder/runs --jobs $(ASSERT_JOBS) \
	        $(if $(ASSERT_RUNS),--only $(ASSERT_RUNS)) --expect $$label > $$folder/runs.log 2>&1; then \
	        echo "pass $$label: $$(tail -1 $$folder/runs.log)"; \
	        grep -m1 "Assertion failed in .*\.$$label:" $$folder/runs/*.log | head -1; \
	    else echo "FAIL $$label: $$(tail -1 $$folder/runs.log)"; status=1; fi; \
	done; exit $$status

# synthesis at the slow corner
$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_DIR)/rtl.f constraints/func.sdc tools/synth.tcl
	$(synthesize)

synth: $(SYNTH_NETLIST)

# every SRAM macro's enable, address, data and mask bit straight from a flop output or a constant
.PHONY: check-macro-inputs
check-macro-inputs: $(SYNTH_NETLIST)
	python3 flow/check_macro_inputs.py $(SYNTH_NETLIST) $(CELL_LIB) $(MACRO_LIBS)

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
	$(MAKE) sim-requests
	$(MAKE) sim-requests-fails
	$(MAKE) place
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-pins
	$(MAKE) model-check

# the register interface and reset synchronizers alone
UNIT_DIR ?= build/unit/regif
UNIT_SOURCE ?= .
.PHONY: unit-regif
unit-regif:
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dubhe_regif_tb -Mdir $(UNIT_DIR) \
	    $(addprefix $(UNIT_SOURCE)/,tests/unit/dubhe_regif_tb.sv tb/sg13g2_slgcp_1.sv rtl/dubhe_regif.sv \
	    rtl/dubhe_reset_sync.sv rtl/dubhe_sync.sv rtl/dubhe_clock_gate.sv rtl/dubhe_scan_mux.sv) \
	    +define+FUNCTIONAL $(addprefix -v ,$(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(SIM_MODELS))) \
	    > $(UNIT_DIR)/build.log 2>&1 || { tail -20 $(UNIT_DIR)/build.log; exit 1; }
	$(UNIT_DIR)/Vdubhe_regif_tb > $(UNIT_DIR)/run.log 2>&1; \
	    last=$$(grep -v '^- ' $(UNIT_DIR)/run.log | tail -1); echo "$$last"; test "$$last" = "BENCH PASS"

# a second CTRL.apply or FRAME_POS write, and a lone one, placed at each edge around a symbol start,
# on the working tree's rtl
REQUESTS_DIR := build/requests
REQUESTS_TOP := dubhe_requests_tb
REQUESTS_FILES := tests/requests/dubhe_requests_tb.sv
REQUESTS_BINARY := obj/V$(REQUESTS_TOP)
REQUESTS_LINES := ^(apply|gain|position|reset|lone apply|lone position|broken apply [1-4]|broken position [1-4]) (offset|reference)

.PHONY: sim-requests sim-requests-fails
$(REQUESTS_DIR)/new/$(REQUESTS_BINARY): $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(REQUESTS_FILES)
	$(call build_bench,.,$(REQUESTS_FILES),+define+CORE_COUNT,$(REQUESTS_DIR)/new,$(REQUESTS_TOP))

sim-requests: $(REQUESTS_DIR)/new/$(REQUESTS_BINARY)
	$< +period_ns=$(PERIOD_NS) > $(REQUESTS_DIR)/new/run.log 2>&1; code=$$?; \
	    grep -E '$(REQUESTS_LINES)|^ERROR' $(REQUESTS_DIR)/new/run.log; \
	    last=$$(grep -v '^- ' $(REQUESTS_DIR)/new/run.log | tail -1); echo "$$last"; \
	    test $$code -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(REQUESTS_DIR)/new/run.log

# the same bench on the rtl of release 4.1 from git (commit b207055), which must fail it at exactly
# the lines in tests/requests/release_4_1_fails.txt
REQUESTS_FAULT_BASE ?= b207055
REQUESTS_FAULT_EXPECT ?= tests/requests/release_4_1_fails.txt
REQUESTS_FAULT_DIR := $(REQUESTS_DIR)/release

$(REQUESTS_FAULT_DIR)/commit.txt: FORCE
	mkdir -p $(@D)
	git rev-parse --verify --quiet '$(REQUESTS_FAULT_BASE)^{commit}' > $@.new \
	    || { rm -f $@.new; echo "$(REQUESTS_FAULT_BASE) is not in this checkout's history: fetch it or set REQUESTS_FAULT_BASE" >&2; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(REQUESTS_FAULT_DIR)/source/design.json: $(REQUESTS_FAULT_DIR)/commit.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $$(cat $<) design.json rtl | tar -x -m -C $(@D)
	test -s $@

$(REQUESTS_FAULT_DIR)/$(REQUESTS_BINARY): $(REQUESTS_FAULT_DIR)/source/design.json $(BENCH_FILES) $(REQUESTS_FILES)
	$(call build_bench,$(REQUESTS_FAULT_DIR)/source,$(REQUESTS_FILES),+define+CORE_COUNT,$(REQUESTS_FAULT_DIR),$(REQUESTS_TOP))

sim-requests-fails: $(REQUESTS_FAULT_DIR)/$(REQUESTS_BINARY) $(REQUESTS_FAULT_EXPECT)
	$< +period_ns=$(PERIOD_NS) > $(REQUESTS_FAULT_DIR)/run.log 2>&1; code=$$?; \
	    grep -E '$(REQUESTS_LINES).*FAIL$$' $(REQUESTS_FAULT_DIR)/run.log > $(REQUESTS_FAULT_DIR)/failed.txt; \
	    cut -d, -f1 $(REQUESTS_FAULT_DIR)/failed.txt > $(REQUESTS_FAULT_DIR)/failed_names.txt; \
	    grep -v '^#' $(REQUESTS_FAULT_EXPECT) > $(REQUESTS_FAULT_DIR)/expected_names.txt; \
	    if [ $$code -ne 0 ] && grep -q '^BENCH FAIL$$' $(REQUESTS_FAULT_DIR)/run.log \
	        && [ -s $(REQUESTS_FAULT_DIR)/expected_names.txt ] \
	        && cmp -s $(REQUESTS_FAULT_DIR)/failed_names.txt $(REQUESTS_FAULT_DIR)/expected_names.txt; then \
	        echo "pass: the bench fails on $(REQUESTS_FAULT_BASE) at exactly the expected lines"; cat $(REQUESTS_FAULT_DIR)/failed.txt; \
	    else echo "FAIL: the bench's failures on $(REQUESTS_FAULT_BASE) are not those of $(REQUESTS_FAULT_EXPECT) (see $(REQUESTS_FAULT_DIR)/run.log)"; \
	        diff $(REQUESTS_FAULT_DIR)/expected_names.txt $(REQUESTS_FAULT_DIR)/failed_names.txt; exit 1; fi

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

# the RTL against the release whose sources come from git at RELEASE_BASE. RELEASE_SOURCE is the
# checkout under test. RELEASE_UNITS keeps only these units of the top and cuts the others out as black
# boxes, compared at their pins; empty keeps them all, which takes about a minute.
RELEASE_SOURCE ?= .
RELEASE_UNITS ?=
RELEASE_RESET_UNITS ?= dubhe_derotator dubhe_phase_tracker
RELEASE_DIR := $(BUILD_DIR)/release
TOP_UNITS := $(filter-out dubhe_kernel_test,$(UNITS))
release_boxes = $(if $(strip $(1)),$(filter-out $(1),$(TOP_UNITS)))

# the rtl files that a checkout's design.json lists, with its folder
define list_rtl
	python3 -c 'import json, sys; folder = sys.argv[1]; \
	    print("\n".join(folder + "/" + name for name in json.load(open(folder + "/design.json"))["files"]))' \
	    $(1) > $(2)
endef

# $(1) work folder, $(2) units kept
define release_sources
	test -z "$(filter-out $(TOP_UNITS),$(2))" || { echo "not a unit of $(TOP): $(filter-out $(TOP_UNITS),$(2))"; exit 1; }
	git rev-parse --quiet --verify '$(RELEASE_BASE)^{commit}' > /dev/null || \
	    { echo "release base $(RELEASE_BASE) is not a commit of this checkout (a shallow clone needs its history)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/base $(1)/in
	git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(1)/base
	$(call list_rtl,$(1)/base,$(1)/base.f)
	$(call list_rtl,$(abspath $(RELEASE_SOURCE)),$(1)/candidate.f)
endef

# register by register, every register paired with its namesake
.PHONY: equivalence-release equivalence-release-reset
equivalence-release:
	$(call release_sources,$(RELEASE_DIR)/paired,$(RELEASE_UNITS))
	$(call prove_release,$(RELEASE_DIR)/paired,$(call release_boxes,$(RELEASE_UNITS)),release)

# Release 3.1's proofs against release 3.0 (UNHELD_BASE). The held registers of release 3.1 hold where
# release 3.0 loaded a value that nothing reads, which no
# register-by-register proof can pass; sim-assert covers them. UNHELD_PATCH returns them alone to release
# 3.0's loading in a copy of rtl/, so that the release proof on that copy covers every other change.
UNHELD_PATCH := tests/equivalence/unhold.patch
UNHELD_BASE := 106d524
UNHELD_FAULTS := $(wildcard tests/equivalence/faults/*.patch)
UNHELD_DIR := $(BUILD_DIR)/release-unheld

# $(1) work folder, $(2) patches applied in turn to its copy of rtl/
define unheld_source
	rm -rf $(1)
	mkdir -p $(1)/source
	cp -r rtl $(DESIGN_JSON) $(1)/source
	$(foreach patch,$(2),test -s $(patch) && patch -s -N -p1 -F 0 -d $(1)/source < $(patch) \
	    || { echo "$(patch) does not apply cleanly to rtl/"; exit 1; };)
endef

.PHONY: equivalence-release-unheld equivalence-release-unheld-fails
equivalence-release-unheld:
	$(call unheld_source,$(UNHELD_DIR),$(UNHELD_PATCH))
	$(MAKE) --no-print-directory equivalence-release RELEASE_SOURCE=$(UNHELD_DIR)/source RELEASE_DIR=$(UNHELD_DIR) \
	    RELEASE_GOLDEN=gates RELEASE_BASE=$(UNHELD_BASE)

# each patch of tests/equivalence/faults breaks one next-state preserving change on top of the unheld
# copy, and the proof must name the points that differ. At the top it calls such a run undecided rather
# than different, because the classifier's split power registers pair by behaviour and not by name.
equivalence-release-unheld-fails:
	test -n "$(UNHELD_FAULTS)"
	mkdir -p $(UNHELD_DIR)-faults
	status=0; for fault in $(UNHELD_FAULTS); do \
	    name=$$(basename $$fault .patch); folder=$(UNHELD_DIR)-faults/$$name; \
	    $(MAKE) --no-print-directory equivalence-release-unheld UNHELD_DIR=$$folder \
	        UNHELD_PATCH="$(UNHELD_PATCH) $$fault" > $$folder.log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && $(call release_difference,$$folder/paired) > $$folder.found; then \
	        echo "pass $$name"; cat $$folder.found; \
	    else echo "FAIL $$name: exit $$code, no difference named (see $$folder.log)"; status=1; fi; \
	done; exit $$status

# from the resets held for their minimum length, registers free, for changes of registers without reset
equivalence-release-reset:
	$(call release_sources,$(RELEASE_DIR)/reset,$(RELEASE_RESET_UNITS))
	$(call prove_release,$(RELEASE_DIR)/reset,$(call release_boxes,$(RELEASE_RESET_UNITS)),release_reset)

# the derotator and phase tracker after the resets on the unheld copy, with the input stage kept too,
# since its ports and the derotator's differ from release 3.0's and a cut unit takes the base's ports
.PHONY: equivalence-release-unheld-reset
equivalence-release-unheld-reset:
	$(call unheld_source,$(UNHELD_DIR)-reset,$(UNHELD_PATCH))
	$(MAKE) --no-print-directory equivalence-release-reset RELEASE_SOURCE=$(UNHELD_DIR)-reset/source \
	    RELEASE_DIR=$(UNHELD_DIR)-reset RELEASE_RESET_UNITS="dubhe_input_stage dubhe_derotator dubhe_phase_tracker" \
	    RELEASE_BASE=$(UNHELD_BASE)

# the bench on a gate netlist from random two-state starts of the block, one run a case and seed
# (make -j runs them side by side). startup and resets cover power-up and the core reset, in about
# 13 and 22 minutes a run. The workload takes 21 to 27 and passed a netlist whose derotator copies keep
# their power-up value, which both of these fail.
RANDOM_START_NETLIST ?= $(SYNTH_NETLIST)
RANDOM_START_SEEDS ?= 1 2
RANDOM_START_CASES ?= startup resets
RANDOM_START_DIR := build/random-start
RANDOM_START_RUNS := $(foreach case,$(RANDOM_START_CASES),$(addprefix random-start-$(case)-,$(RANDOM_START_SEEDS)))

.PHONY: gate-random-start $(RANDOM_START_RUNS)
gate-random-start: $(RANDOM_START_RUNS)

$(RANDOM_START_RUNS): random-start-%: $(RANDOM_START_NETLIST)
	$(call simulate_random_start,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(RANDOM_START_DIR)/$*)

# the customer's fanout rule, on the synthesized and the placed netlist
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FANOUT_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST)

.PHONY: check-fanout scan-shift own-checks
check-fanout: $(SYNTH_NETLIST)
	status=0; for netlist in $(FANOUT_NETLISTS); do \
	    echo "$$netlist"; python3 signoff/check_fanout.py $$netlist --liberty $(SLOW_LIBERTY) $(FANOUT_FLAGS) || status=1; \
	done; exit $$status

# the same check on a copy in which one coefficient register drives 17 loads, which must fail naming it
FANOUT_BAD_DIR := build/fanout
.PHONY: check-fanout-fails
check-fanout-fails: $(SYNTH_NETLIST)
	mkdir -p $(FANOUT_BAD_DIR)
	python3 signoff/overload_register.py $(SYNTH_NETLIST) $(FANOUT_BAD_DIR)/$(TOP).v --liberty $(SLOW_LIBERTY) \
	    --register 'u_deconv_filter.coef_*' --loads 17 > $(FANOUT_BAD_DIR)/register.txt
	! python3 signoff/check_fanout.py $(FANOUT_BAD_DIR)/$(TOP).v --liberty $(SLOW_LIBERTY) $(FANOUT_FLAGS) \
	    > $(FANOUT_BAD_DIR)/check.txt
	grep -F "fanout: $$(cat $(FANOUT_BAD_DIR)/register.txt) drives 17 loads" $(FANOUT_BAD_DIR)/check.txt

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
	$(MAKE) check-macro-inputs || status=1; \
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

# the SRAM clock lead bounds that the final layout's reads and inputs allow, from its
# make check-clocks report and sign-off's timing (after a run with slack)
.PHONY: lead-window
lead-window:
	python3 flow/lead_window.py --clocks build/pnr/clocks/clocks.txt \
	    --arrivals build/pnr/clocks/arrivals_slow.txt --timing $(SIGNOFF_OUT)/timing

# workload power of a signed-off layout by sign-off's groups, unit, clock network, SRAM
# macro and hold cell, as an RST table and a CSV under build/power, and each register's and
# clock gate's activity in registers.csv. POWER_NEW_OUT adds a second release beside the
# first. Each release's SRAM accesses are counted in the workload run of its own checkout
# (POWER_SOURCE, POWER_NEW_SOURCE).
SIGNOFF_OUT ?= build/signoff/$(TOP)
POWER_SOURCE ?= .
POWER_NEW_OUT ?=
POWER_NEW_SOURCE ?= .
POWER_LABELS ?= "Release 2.1" "Release 3.0"
POWER_DIR := build/power
TYPICAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# one release: sign-off's folder, the checkout and the work folder
define power_release
	rm -rf $(3)
	mkdir -p $(3)
	{ printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SIM_MODELS)); \
	    python3 -c 'import json; design = json.load(open("$(2)/design.json")); \
	    print("\n".join("$(2)/" + name for name in design["files"] + design["bench"]["files"]))'; \
	    echo tests/power/sram_accesses.sv; } > $(3)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	    --top-module $(BENCH_TOP) -Mdir $(3)/obj -f $(3)/files.f \
	    > $(3)/build.log 2>&1 || { tail -30 $(3)/build.log; exit 1; }
	$(3)/obj/V$(BENCH_TOP) +test=workload +case_dir=$(2)/tests/cases +period_ns=$(PERIOD_NS) > $(3)/accesses.log 2>&1
	FLOW_DIR=$(abspath flow) POWER_SIGNOFF=$(abspath $(1)) POWER_LIBERTY=$(TYPICAL_LIBERTY) \
	    POWER_CELLS=$(abspath $(3))/cells.tsv POWER_TRACE=$(abspath $(3))/trace.txt \
	    openroad -no_splash -no_init -threads 4 -exit signoff/power_cells.tcl > $(3)/cells.log 2>&1 \
	    || { tail -20 $(3)/cells.log; exit 1; }
	tail -1 $(3)/cells.log
endef

.PHONY: power-breakdown
power-breakdown:
	$(call power_release,$(SIGNOFF_OUT),$(POWER_SOURCE),$(POWER_DIR)/base)
	$(if $(POWER_NEW_OUT),$(call power_release,$(POWER_NEW_OUT),$(POWER_NEW_SOURCE),$(POWER_DIR)/new))
	python3 signoff/power_breakdown.py --base $(SIGNOFF_OUT) $(POWER_DIR)/base \
	    $(if $(POWER_NEW_OUT),--new $(POWER_NEW_OUT) $(POWER_DIR)/new) --labels $(POWER_LABELS) \
	    --liberty-dir $(KIT_MODELS)/sg13g2_sram/lib --csv $(POWER_DIR)/breakdown.csv --rst $(POWER_DIR)/breakdown.rst \
	    --registers $(POWER_DIR)/registers.csv

# GDS, LEF, Liberty by corner, netlist, SPEF, SDC, the pin order and the clock offsets, under build/handoff,
# with the integration notes' timing tables held to the views
.PHONY: handoff handoff-tables drc-extra
# the integration notes' timing tables are held to the views (0 builds and reads
# back the views without that comparison)
HANDOFF_NOTES_CHECK ?= 1
handoff:
	$(LAYOUT) layout-handoff HANDOFF_NOTES_CHECK=$(HANDOFF_NOTES_CHECK)

# the offsets check seen to fail on a clock-pin relation beyond its limit
.PHONY: handoff-relation-fails
handoff-relation-fails:
	$(LAYOUT) layout-handoff-relation-fails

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

# sign-off's power analysis on the workload and the cases beside it, from a configuration derived for each
# case; POWER_LAYOUT is the folder of a final DEF and GDS, POWER_SYNTH the netlist synthesized for it
# (-j2 at most, since each run rebuilds and simulates the whole final netlist)
POWER_LAYOUT ?= $(LAYOUT_RESULTS)
POWER_SYNTH ?= $(SYNTH_NETLIST)
POWER_CASES ?= workload workload_198 idle workload_100
POWER_FIGURES_DIR := build/power-figures
POWER_RUNS := $(addprefix power-run-,$(POWER_CASES))

# idle's window starts after its register programming, which ends near cycle 2,100
POWER_FROM_NS_idle := 50000

# the workload at the 8 MHz channel's 100.57 MHz, with the bench and the constraints at that period
POWER_TEST_workload_100 := workload
POWER_PERIOD_workload_100 := 9.943
power_test = $(or $(POWER_TEST_$(1)),$(1))

.PHONY: power-figures $(POWER_RUNS)
power-figures: $(POWER_RUNS)
	python3 signoff/power_figures.py $(foreach case,$(POWER_CASES),build/signoff/power-$(case)/report.json)

$(POWER_RUNS): power-run-%:
	test -f tests/cases/$(call power_test,$*).case
	mkdir -p $(POWER_FIGURES_DIR)
	! grep -Eq '^(workload|from_ns|to_ns) *=' $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml signoff/$(TOP).power.toml
	sed -e 's|^layout = .*|layout = "$(POWER_LAYOUT)"|' \
	    -e 's|^synth = .*|synth = "$(POWER_SYNTH)"|' \
	    -e 's|^def = .*|def = "$$layout/6_final.def"|' \
	    -e 's|^gds = .*|gds = "$$layout/6_final.gds"|' $(SIGNOFF_CONFIG) > $(POWER_FIGURES_DIR)/$(TOP)-$*.toml
	$(if $(POWER_PERIOD_$*),python3 signoff/power_clock.py --design $(DESIGN_JSON) --sdc constraints/func.sdc \
	    --period $(POWER_PERIOD_$*) --out-design $(POWER_FIGURES_DIR)/design-$*.json \
	    --out-sdc $(POWER_FIGURES_DIR)/func-$*.sdc && \
	    sed -i -e 's|^design = .*|design = "$(POWER_FIGURES_DIR)/design-$*.json"|' \
	    -e 's|^sdc = \["constraints/func.sdc"\]|sdc = ["$(POWER_FIGURES_DIR)/func-$*.sdc"]|' \
	    $(POWER_FIGURES_DIR)/$(TOP)-$*.toml && \
	    test $$(grep -Ec '^(design = "$(POWER_FIGURES_DIR)/design-$*.json"|sdc = \["$(POWER_FIGURES_DIR)/func-$*.sdc"\])$$' \
	    $(POWER_FIGURES_DIR)/$(TOP)-$*.toml) -eq 2)
	printf '\n[power]\nworkload = "+test=%s"\n' $(call power_test,$*) >> $(POWER_FIGURES_DIR)/$(TOP)-$*.toml
	$(if $(POWER_FROM_NS_$*),printf 'from_ns = %s\n' $(POWER_FROM_NS_$*) >> $(POWER_FIGURES_DIR)/$(TOP)-$*.toml)
	test $$(grep -Ec '^(layout = "$(POWER_LAYOUT)"|synth = "$(POWER_SYNTH)"|def = "\$$layout/6_final.def"|gds = "\$$layout/6_final.gds")$$' \
	    $(POWER_FIGURES_DIR)/$(TOP)-$*.toml) -eq 4
	signoff validate $(POWER_FIGURES_DIR)/$(TOP)-$*.toml
	signoff run $(POWER_FIGURES_DIR)/$(TOP)-$*.toml -j 4 --only power --out build/signoff/power-$*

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

# a metal-only edit of one register's reset value on a routed layout (ECO_BASE, the
# folder of its 6_final.def, .gds and .sdc), which must match the committed digest
# of that layout (ECO_BASE_DIGEST, written by flow/eco/base_digest.py write)
ECO_REGISTER ?=
ECO_REGISTER_WIDTH ?=
ECO_RESET_VALUE ?=
ECO_BASE_DIGEST ?=
.PHONY: eco-metal
eco-metal:
	$(MAKE) -j1 -f flow/eco/metal.mk metal ECO_BASE=$(abspath $(ECO_BASE)) \
	    ECO_BASE_DIGEST=$(abspath $(ECO_BASE_DIGEST)) ECO_HOME=$(ECO_HOME) ECO_REGISTER=$(ECO_REGISTER) \
	    ECO_REGISTER_WIDTH=$(ECO_REGISTER_WIDTH) ECO_RESET_VALUE=$(ECO_RESET_VALUE)

# the block from the netlist to GDS, then sign-off, the own checks and the hand-off;
# a miss in any fails (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=
.PHONY: base-layout signoff-base
signoff: signoff-base

base-layout: $(SYNTH_NETLIST)
	$(LAYOUT) layout-final
	python3 signoff/power_sources.py $(LAYOUT_RESULTS)/6_final.def signoff/$(TOP).power.toml

signoff-base: base-layout
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) layout-hold-report || status=1; \
	$(MAKE) handoff || status=1; exit $$status
