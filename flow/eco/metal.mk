METAL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PROJECT_DIR ?= $(abspath $(dir $(METAL_MAKEFILE))../..)
include $(PROJECT_DIR)/tools/pnr.mk
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# the base layout's folder, the digest that it must match, the work folder and
# the register belong to each edit, so none has a default
METAL_INPUTS = ECO_BASE ECO_BASE_DIGEST ECO_HOME ECO_REGISTER ECO_REGISTER_WIDTH ECO_RESET_VALUE
$(foreach name,$(METAL_INPUTS),$(if $(strip $($(name))),,$(error metal: $(name) is not set. \
  A metal-only edit names the folder of the base layout's 6_final.def, .gds and .sdc (ECO_BASE), \
  the committed digest of that layout (ECO_BASE_DIGEST), its work folder (ECO_HOME), and the \
  register, its width and its new reset value (ECO_REGISTER, ECO_REGISTER_WIDTH, ECO_RESET_VALUE))))
METAL_BASE_FILES = $(addprefix $(ECO_BASE)/,6_final.def 6_final.gds 6_final.sdc)
$(foreach file,$(METAL_BASE_FILES) $(ECO_BASE_DIGEST),$(if $(wildcard $(file)),,$(error metal: no file $(file))))

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# the bits of the register that reset to 1 are stored inverted in their flops
export ECO_REGISTER ECO_REGISTER_WIDTH ECO_RESET_VALUE

# spares: inverting gates of the clusters, released from their ties
export ECO_SPARE_PATTERN = spare_*
export ECO_SPARE_MASTERS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1
export ECO_TIE_MASTERS = sg13g2_tielo sg13g2_tiehi
export ECO_SCAN_PINS = SCD
# the output gate drives the register's net to every load, so it is the first
# kind in this order with one free this close (um) to the flop; a NAND2 with its
# inputs joined pulls up as two inverters and down as half of one
export ECO_OUTPUT_MASTERS = sg13g2_inv_2 sg13g2_inv_1 sg13g2_nand2_1
export ECO_OUTPUT_REACH = 100

# layers: the edit routes on Metal2 and Metal3 and reaches pins on Metal1;
# wire of the changed nets on the held layers stays where it is, and those
# layers are blocked around the edit but for that wire and a margin, which
# is above the layers' spacing and below a wire's or a cut's width plus spacing
export ECO_HELD_LAYERS = Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
export ECO_BLOCKED_LAYERS = Via3 Metal4 Via4 Metal5
export ECO_HOLE_MARGIN = 0.35
export ECO_REGION_MARGIN = 50
export ECO_ROUTING_LAYERS = Metal2-Metal3
export ECO_BOTTOM_LAYER = Metal2
export ECO_TOP_LAYER = Metal5
ECO_THREADS = 4

# masks that the edit may change
ECO_MASKS = Metal1 Via1 Metal2 Via2 Metal3

METAL_WORK = $(ECO_HOME)/metal
ECO_LAYOUT_HOME = $(ECO_HOME)/pnr
ECO_FINAL = $(ECO_LAYOUT_HOME)/results/ihp-sg13g2/dubhe_cpe/eco
METAL_SCRIPTS = $(PROJECT_DIR)/flow/eco
METAL_RUN = $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit
.DELETE_ON_ERROR:

# Each stage depends on a stamp of the settings that it reads and the sha256 of
# its input files, rewritten only when that text changes, so that a date alone
# redoes nothing.
# $(1) stage, $(2) input files, $(3) names of settings
define metal_stamp
$(METAL_WORK)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) \
		&& { $$(foreach name,$(3),echo '$$(name)=$$(strip $$($$(name)))';) sha256sum $(2); } > $$@.new \
		&& { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }
endef

# the digests and the mask comparison read GDS with KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the base must be the committed layout, shape for shape, before anything is edited
$(eval $(call metal_stamp,base,$(METAL_BASE_FILES) $(ECO_BASE_DIGEST) $(METAL_SCRIPTS)/base_digest.py,))
$(METAL_WORK)/base.txt: $(METAL_WORK)/base.sha256
	$(KLAYOUT_PYTHON) $(METAL_SCRIPTS)/base_digest.py check --digest $(ECO_BASE_DIGEST) --def $(ECO_BASE)/6_final.def \
		--gds $(ECO_BASE)/6_final.gds > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# the edit and the route of the changed nets
EDIT_SETTINGS = OPENROAD_EXE ECO_LEFS ECO_REGISTER ECO_REGISTER_WIDTH ECO_RESET_VALUE ECO_SPARE_PATTERN \
	ECO_SPARE_MASTERS ECO_TIE_MASTERS ECO_SCAN_PINS ECO_OUTPUT_MASTERS ECO_OUTPUT_REACH ECO_HELD_LAYERS ECO_BLOCKED_LAYERS ECO_HOLE_MARGIN \
	ECO_REGION_MARGIN ECO_ROUTING_LAYERS ECO_BOTTOM_LAYER ECO_TOP_LAYER ECO_THREADS
$(eval $(call metal_stamp,edit,$(METAL_WORK)/base.sha256 $(ECO_BASE)/6_final.def $(METAL_SCRIPTS)/metal_edit.tcl $(ECO_LEFS),$(EDIT_SETTINGS)))
$(METAL_WORK)/routed.def: $(METAL_WORK)/edit.sha256 | $(METAL_WORK)/base.txt
	ECO_BASE_DEF=$(ECO_BASE)/6_final.def ECO_EDIT_LIST=$(METAL_WORK)/edits.csv ECO_NET_REPORT=$(METAL_WORK)/nets.csv \
		ECO_ROUTE_REPORT=$(METAL_WORK)/routes.csv ECO_ROUTE_DRC=$(METAL_WORK)/route_drc.rpt ECO_ROUTED_DEF=$@ \
		$(METAL_RUN) $(METAL_SCRIPTS)/metal_edit.tcl > $(METAL_WORK)/edit.log 2>&1 \
		|| { tail -20 $(METAL_WORK)/edit.log; exit 1; }
	grep '^eco:' $(METAL_WORK)/edit.log

# the edit list alone, from the base before anything changes
$(METAL_WORK)/plan.csv: $(METAL_WORK)/edit.sha256 | $(METAL_WORK)/base.txt
	ECO_PLAN_ONLY=1 ECO_BASE_DEF=$(ECO_BASE)/6_final.def ECO_EDIT_LIST=$@ \
		$(METAL_RUN) $(METAL_SCRIPTS)/metal_edit.tcl > $(METAL_WORK)/plan.log 2>&1 \
		|| { tail -20 $(METAL_WORK)/plan.log; exit 1; }

# the base DEF with the changed nets put in; cells, pins and every other net as they were
$(eval $(call metal_stamp,splice,$(METAL_WORK)/edit.sha256 $(METAL_SCRIPTS)/splice_def.py,))
$(METAL_WORK)/spliced.def: $(METAL_WORK)/splice.sha256 | $(METAL_WORK)/routed.def
	python3 $(METAL_SCRIPTS)/splice_def.py $(ECO_BASE)/6_final.def $(METAL_WORK)/routed.def $(METAL_WORK)/nets.csv $@

# database, netlist, constraints and GDS of the edited layout
ECO_LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(ECO_LAYOUT_HOME) FLOW_VARIANT=eco SDC_FILE=$(PROJECT_DIR)/flow/layout.sdc NUM_CORES=$(ECO_THREADS)
$(eval $(call metal_stamp,finish,$(METAL_WORK)/splice.sha256 $(METAL_SCRIPTS)/metal_finish.tcl $(ECO_BASE)/6_final.sdc \
	$(PROJECT_DIR)/flow/config.mk $(METAL_MAKEFILE),OPENROAD_EXE FLOW_HOME))
# the DEF is copied last, so that it is newer than the database, as in the base's results
$(ECO_FINAL)/6_final.gds: $(METAL_WORK)/finish.sha256 | $(METAL_WORK)/spliced.def
	mkdir -p $(@D)
	ECO_FINAL_DEF=$(METAL_WORK)/spliced.def ECO_FINAL_ODB=$(ECO_FINAL)/6_final.odb ECO_FINAL_NETLIST=$(ECO_FINAL)/6_final.v \
		$(METAL_RUN) $(METAL_SCRIPTS)/metal_finish.tcl > $(METAL_WORK)/finish.log 2>&1 \
		|| { tail -20 $(METAL_WORK)/finish.log; exit 1; }
	cp $(ECO_BASE)/6_final.sdc $(ECO_FINAL)/6_final.sdc
	cp $(METAL_WORK)/spliced.def $(ECO_FINAL)/6_final.def
	mkdir -p $(ECO_LAYOUT_HOME)/logs/ihp-sg13g2/dubhe_cpe/eco $(ECO_LAYOUT_HOME)/reports/ihp-sg13g2/dubhe_cpe/eco
	$(ECO_LAYOUT) do-gds > $(METAL_WORK)/gds.log 2>&1 || { tail -20 $(METAL_WORK)/gds.log; exit 1; }

# the masks that changed, layer by layer, against the base's GDS
$(eval $(call metal_stamp,masks,$(METAL_WORK)/finish.sha256 $(METAL_SCRIPTS)/changed_masks.py,ECO_MASKS))
$(METAL_WORK)/changed_masks.csv: $(METAL_WORK)/masks.sha256 | $(ECO_FINAL)/6_final.gds
	$(KLAYOUT_PYTHON) $(METAL_SCRIPTS)/changed_masks.py --old $(ECO_BASE)/6_final.gds --new $(ECO_FINAL)/6_final.gds --out $@ \
		--allowed $(ECO_MASKS) --threads $(ECO_THREADS)

# the worst setup path at the slow corner and hold path at the fast corner
# through each spare of the edit, on sign-off's parasitics (SIGNOFF_OUT)
SIGNOFF_OUT ?=
LIBERTY_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
LIBERTY_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
SPEF_slow = slow_1p08V_125C.spef
SPEF_fast = fast_1p32V_m40C.spef
CHECK_slow = setup
CHECK_fast = hold
.PHONY: metal-paths
metal-paths: | $(ECO_FINAL)/6_final.gds
	test -n "$(SIGNOFF_OUT)" || { echo "metal: SIGNOFF_OUT names no sign-off folder"; exit 1; }
	$(foreach corner,slow fast,PATHS_LIBS="$(LIBERTY_$(corner))" ECO_FINAL_DEF=$(ECO_FINAL)/6_final.def \
		PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$(SPEF_$(corner)) PATHS_SDC=$(PROJECT_DIR)/constraints/func.sdc \
		PATHS_CHECK=$(CHECK_$(corner)) PATHS_CORNER=$(corner) PATHS_TABLE=$(METAL_WORK)/paths_$(corner).tsv \
		ECO_EDIT_LIST=$(METAL_WORK)/edits.csv openroad -exit $(METAL_SCRIPTS)/edit_paths.tcl \
		> $(METAL_WORK)/paths_$(corner).log 2>&1 || { tail -5 $(METAL_WORK)/paths_$(corner).log; exit 1; };)
	{ cat $(METAL_WORK)/paths_slow.tsv; tail -n +2 $(METAL_WORK)/paths_fast.tsv; } | column -t -s "$$(printf '\t')"

# a picture of the edit's area with the changed nets' wire
ECO_IMAGE ?= $(METAL_WORK)/edit.png
IMAGE_RESOLUTION ?= 0.16
.PHONY: metal-image
metal-image: | $(ECO_FINAL)/6_final.gds
	QT_QPA_PLATFORM=offscreen ECO_FINAL_DEF=$(ECO_FINAL)/6_final.def ECO_NET_REPORT=$(METAL_WORK)/nets.csv \
		ECO_IMAGE=$(ECO_IMAGE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -exit $(METAL_SCRIPTS)/edit_image.tcl

.PHONY: FORCE metal metal-base metal-plan metal-edit metal-layout metal-masks
FORCE:
metal-base: $(METAL_WORK)/base.txt
metal-plan: $(METAL_WORK)/plan.csv
metal-edit: $(METAL_WORK)/routed.def
metal-layout: $(ECO_FINAL)/6_final.gds
metal-masks: $(METAL_WORK)/changed_masks.csv
metal: metal-plan metal-masks
