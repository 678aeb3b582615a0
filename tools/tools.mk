SYNTH := gatesyn
SIM := poppy sim
PNR_EXE := $(shell command -v laypnr)
EQUIV := eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# netlist, cell counts and the stages that guide the equivalence proof
define synthesize
	$(SYNTH) tools/synth.tcl $(TOP) constraints/func.sdc $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f "$(MACROS)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# stitching rewires the scan outputs, so they leave both sides of the proof.
# The checker refuses inputs in its own folder or behind a link, hence the copies.
define prove_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(CELL_LIB) $(EQUIV_DIR)/in/cells.lib
	$(foreach macro,$(MACROS),cp $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib $(EQUIV_DIR)/in/$(macro).lib;)
	cp tools/eqcheck.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' $(EQUIV_DIR)/run.log; exit $$status
endef

# four-state run of the bench, one per plusargs entry
define simulate_four_state
	status=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	    log=$(SIM_DIR)/four_state_$$name.log; \
	    $(SIM) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed 1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    code=$$?; last=$$(tail -1 $$log); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass $$args"; else echo "FAIL $$args: $$last"; status=1; fi; \
	done < $(SIM_DIR)/runs.txt; exit $$status
endef

# one unit alone, with the block's script and a unit clock (size table)
define synthesize_unit
	mkdir -p $(UNIT_SIZE_DIR)/$(1)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(UNIT_SIZE_DIR)/$(1) $(SYNTH_DIR)/rtl.f "$(MACROS)" \
	    > $(UNIT_SIZE_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(UNIT_SIZE_DIR)/$(1)/synth.log; exit 1; }
endef
