SIM ?= poppy sim
XCHECK_TOP := dubhe_cpe_xcheck_tb
XCHECK_BENCH := tb/dubhe_cpe_xcheck_tb.sv
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_DIR ?= $(SIM_DIR)/xcheck

# control outputs known after both resets, in four states from an unknown start
define check_four_state
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SIM_MODELS)) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	$(SIM) -f $(XCHECK_DIR)/files.f --top $(XCHECK_TOP) --seed 1 +period_ns=$(PERIOD_NS) \
	    > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	    grep -E '^(ERROR|xcheck:)' $(XCHECK_DIR)/run.log | head -20; last=$$(tail -1 $(XCHECK_DIR)/run.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ]; then echo "four-state check passed"; \
	    else echo "four-state check failed: $$last"; exit 1; fi
endef
