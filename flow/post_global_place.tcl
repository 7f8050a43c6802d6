# After global placement: stitch the chains, then check the constraints
source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS_DIR)/check_constraints.tcl
