# Top global placement, timing-driven at SS with the partition's timing model

source $::env(FLOW_DIR)/dtrig_top/read.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

check_constrained
check_macros

set_routing_layers -signal $min_routing_layer-$max_routing_layer


global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
