# Abstract and timing views of the routed partition, one corner per session

source $::env(FLOW_DIR)/common/read_corners.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set top $::env(FLOW_TOP)

# The model is written without the input driver, which would otherwise land in every arc.
set kept {}
set source [open $::env(FLOW_SDC)]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
close $source
set views_sdc $views/${top}_$corner.sdc
set sink [open $views_sdc w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
