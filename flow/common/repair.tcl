# Placement repair, legal placement and the timing report at SS with 5% OCV

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
source $::env(FLOW_DIR)/common/spares.tcl
check_placement -verbose

global_connect
check_supplies
check_macros
check_constrained
check_slvt_share

estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 >> $reports/wns.rpt
report_worst_slack -min -digits 1 >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
source $::env(FLOW_DIR)/common/paths_by_unit.tcl
report_paths_by_unit 200 $reports/paths_by_unit.rpt

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
write_verilog $::env(FLOW_OUTPUT_NETLIST)
