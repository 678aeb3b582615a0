SIM ?= poppy sim
SCAN_TOP := dubhe_cpe_scan_tb
SCAN_BENCH := tb/dubhe_cpe_scan_tb.sv

# shift mode on the stitched netlist with the kit's cell and SRAM models, four-state from an unknown start.
# The netlist carries no time unit, so one is given here.
define simulate_scan_shift
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SIM_MODELS)) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_DIR)/files.f
	$(SIM) -f $(SCAN_DIR)/files.f --top $(SCAN_TOP) --seed 1 -nospecify --timescale 1ns/1ps -f $(SCAN_DIR)/chains.args \
	    > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
	    grep -E '^(scan:|FATAL)' $(SCAN_DIR)/run.log | head -30; last=$$(tail -1 $(SCAN_DIR)/run.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ]; then echo "scan shift passed"; \
	    else echo "scan shift failed: $$last"; exit 1; fi
endef
