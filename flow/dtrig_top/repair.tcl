# Top placement repair, legal placement and the timing report at SS with 5% OCV

source $::env(FLOW_DIR)/dtrig_top/read.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -signal -layer $signal_wire_layer

# SRAM read data
# The SRAMs' read data nets meet their slew, load and timing limits unbuffered, but repair cuts
# every long net into pieces of about 30 um, which put over 4,000 buffers on them. They are
# kept as routed from the SRAM pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_pair*.u_ram [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
        }
    }
}

# A fanout limit of the flow's own makes repair build trees for the wide nets, the core reset among
# them, which it otherwise buffered as one long chain across the die.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
# Test input trees, repaired once more with their case values lifted (settings)
dict for {port value} $test_inputs {
    unset_case_analysis [get_ports $port]
}
repair_design
dict for {port value} $test_inputs {
    set_case_analysis $value [get_ports $port]
}
detailed_placement

# Setup repair here sizes cells only. With ideal clocks it also buffered thousands of long paths,
# which the repairs after the clock tree meet with sizing and far fewer buffers.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffering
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
report_paths_by_unit 400 $reports/paths_by_unit.rpt

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
write_verilog $::env(FLOW_OUTPUT_NETLIST)
