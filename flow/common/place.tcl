# Global placement, timing-driven

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

check_constrained
check_macros

global_placement -timing_driven -density $place_density

write_db $::env(FLOW_OUTPUT_DB)
