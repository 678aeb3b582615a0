SIM ?= poppy sim

# one case of the bench on a gate netlist with the kit's cell and SRAM models, the block in two states
# from a start drawn by the seed; $(1) case, $(2) seed, $(3) run folder
define simulate_random_start
	mkdir -p $(3)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SIM_MODELS)) $(RANDOM_START_NETLIST) $(BENCH_FILES) > $(3)/files.f
	$(SIM) -f $(3)/files.f --top $(BENCH_TOP) --seed $(2) -nospecify --timescale 1ns/1ps \
	    --two-state=random:$(2) --two-state-module $(TOP) +test=$(1) +period_ns=$(PERIOD_NS) \
	    > $(3)/run.log 2>&1; status=$$?; \
	    grep -m 5 '^ERROR' $(3)/run.log; last=$$(tail -n 1 $(3)/run.log); \
	    summary=$$(grep -E '^test ' $(3)/run.log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(3)/run.log; then \
	        echo "pass $(1) seed $(2): $$summary"; else echo "FAIL $(1) seed $(2): $${summary:-$$last}"; exit 1; fi
endef
