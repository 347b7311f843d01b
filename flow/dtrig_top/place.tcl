# Top global placement, timing-driven at SS with the partition's timing model

source $::env(FLOW_DIR)/dtrig_top/read.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

check_constrained
check_macros

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -signal -layer $signal_wire_layer

# Bank pairs are placed without regions. Regions from SRAM centre to SRAM centre spread each
# pair's logic over both strips and its channel, and the long nets inside the pairs then took
# thousands of repair buffers.
# Timing-driven placement keeps none of the buffers that it tries at its intermediate steps, since
# they were sized for cells that later moved. Repair after placement buffers the final nets.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
