source $::env(TDF_FLOW_DIR)/scan_stitch.tcl
source $::env(TDF_FLOW_DIR)/spares.tcl
