# Fill, final checks, extracted timing at both corners and the hand-off files

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/timing_reports.tcl
set reports $::env(FLOW_REPORTS)

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_slvt_share

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "finish: $antennas antenna violations"
drt::check_drc -output_file $reports/final_drc.rpt

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
write_verilog $::env(FLOW_OUTPUT_NETLIST)

# Extraction drops the router's patches, so it comes after the database is written
# The kit has one set of rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT_SPEF)
read_spef -corner slow $::env(FLOW_OUTPUT_SPEF)
read_spef -corner fast $::env(FLOW_OUTPUT_SPEF)
write_timing_reports $reports final
