# Abstract and timing views of the placed partition, one corner per session

source $::env(FLOW_DIR)/dtrig_top/read.tcl

# The model is written without the input driver, which would otherwise land in every arc.
set kept {}
set source [open $::env(FLOW_SDC)]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
close $source
set views_sdc $::env(FLOW_VIEWS)/dtrig_port_$corner.sdc
set sink [open $views_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $views_sdc

estimate_parasitics -placement
write_timing_model -library_name dtrig_port_$corner -cell_name dtrig_port $::env(FLOW_VIEWS)/dtrig_port_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/dtrig_port.lef
}
