RELEASE_LIBS := $(CELL_LIB) $(MACRO_LIBS)

# the base as a word-level reference (words) or, like the side under test, as generic gates (gates).
# Against the words form eqcheck left the CPE estimator's partial_re undecided after 600 s once its
# shared multiplier's operand was isolated, and it proved the unit in 15 s against the gates form.
RELEASE_GOLDEN ?= words
release_empty :=
release_space := $(release_empty) $(release_empty)

# a paired proof also tries states that reset never reaches, where a read past the end of an array
# would give x on one side only, so both sides are elaborated with such reads giving 0.
# $(1) file stem with its list of rtl files (.f), $(2) black boxes
define elaborate_release
	$(SYNTH) elab --top $(TOP) $(addprefix --lib ,$(RELEASE_LIBS)) $(addprefix --blackbox ,$(2)) --defined \
	    -o $(1).sv -f $(1).f > $(1).elab.log 2>&1 || { tail -20 $(1).elab.log; exit 1; }
	{ echo $(1).sv; $(if $(strip $(2)),grep -E '/($(subst $(release_space),|,$(strip $(2))))\.sv$$' $(1).f;) } > $(1).gates.f
endef

# the base in the form of RELEASE_GOLDEN, the side under test as generic gates, since the checker
# takes no word-level cells as its candidate
# $(1) work folder holding base.f and candidate.f, $(2) black boxes, $(3) job
define prove_release
	test -z "$(filter-out words gates,$(RELEASE_GOLDEN))" || { echo "RELEASE_GOLDEN is words or gates"; exit 1; }
	$(call elaborate_release,$(1)/base,$(2))
	$(call elaborate_release,$(1)/candidate,$(2))
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(RELEASE_LIBS)) $(addprefix --blackbox ,$(2)) \
	    -o $(1)/in/base.v --findings $(1)/in/base.findings -f $(1)/base.gates.f \
	    > $(1)/base.ref.log 2>&1 || { tail -20 $(1)/base.ref.log; exit 1; }
	$(SYNTH) tools/rtl_gates.tcl $(TOP) $(1)/in/candidate.gates.v $(1)/candidate.gates.f "$(MACROS)" "$(2)" \
	    > $(1)/candidate.gates.log 2>&1 || { tail -20 $(1)/candidate.gates.log; exit 1; }
	$(if $(filter gates,$(RELEASE_GOLDEN)),$(SYNTH) tools/rtl_gates.tcl $(TOP) $(1)/in/base.gates.v $(1)/base.gates.f \
	    "$(MACROS)" "$(2)" > $(1)/base.gates.log 2>&1 || { tail -20 $(1)/base.gates.log; exit 1; })
	cp $(CELL_LIB) $(1)/in/cells.lib
	$(foreach macro,$(MACROS),cp $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib $(1)/in/$(macro).lib;)
	cp tools/$(3).yaml $(1)/job.yaml
	$(if $(filter gates,$(RELEASE_GOLDEN)),sed -i "s#\['in/base.v'#['in/base.gates.v'#" $(1)/job.yaml; \
	    grep -q "'in/base.gates.v'" $(1)/job.yaml || { echo "no golden path to replace in tools/$(3).yaml"; exit 1; })
	cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' $(1)/run.log || echo "no verdict in $(1)/run.log"; exit $$status
endef

# the verdict and the points that differ of a finished proof, and failure where it named none
# $(1) work folder
release_difference = { grep -q 'points that differ' $(1)/run.log && grep -h 'Verdict' $(1)/run.log | sed 's/.*Verdict: /  /' \
    && grep -h -m1 'points that differ' $(1)/run.log | sed 's/.*diagnosis: /  /'; }
