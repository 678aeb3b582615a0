export OPENROAD_EXE := $(shell command -v laypnr)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/dubhe_cpe.v
