# Timing model at one corner and, at SS, the abstract of a routed level, as the partition's views are made

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
set top $::env(FLOW_TOP)
set views $::env(FLOW_VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Kit and SRAM views at the corner, and the partition's own
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    # FF has a second, later SIMPLE file; the earlier one matches the slow corner's release.
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(FLOW_PORT_LIB)]} {
    read_liberty $::env(FLOW_PORT_LIB)
}

read_db $::env(FLOW_INPUT_DB)

# The model is written without the input driver, which would otherwise land in every arc.
set kept {}
set source [open $::env(FLOW_SDC)]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
close $source
set model_sdc $::env(FLOW_WORK)/${top}_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
