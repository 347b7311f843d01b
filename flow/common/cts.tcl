# Clock trees, then setup and hold repair against the propagated clocks

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# Input port buffers
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $::env(FLOW_REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.rpt

# Setup repair takes out no buffers, so that the port and chain head buffers stay.
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt_share

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing_reports.tcl
write_timing_reports $reports cts

write_db $::env(FLOW_OUTPUT_DB)
