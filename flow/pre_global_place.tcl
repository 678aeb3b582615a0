source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/capture_registers.tcl
