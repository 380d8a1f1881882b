source $::env(TOP_FLOW_DIR)/port_registers.tcl
balance_port_registers eco 0
