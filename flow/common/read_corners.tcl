# Kit views and the design at the stage's start: the slow and fast corners, or FLOW_CORNER alone

set_thread_count 8

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# SS at 0.63 V and 100 C for setup, FF as well for hold
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER) $::env(FLOW_CORNER)]
} else {
    set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
set lib_dir $platform/lib/NLDM
foreach {corner kit_corner} $corners {
    foreach flavour {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
        # FF has a second, later SIMPLE file; the earlier one matches the slow corner's release.
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2*.lib.gz]] 0]
        }
    }
    # The SRAM has a typical view only; the SDC derates it.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    # The top reads the partition's own view at each corner.
    if {[info exists ::env(FLOW_PORT_VIEWS)]} {
        read_liberty -corner $corner $::env(FLOW_PORT_VIEWS)/dtrig_port_${kit_corner}.lib
    }
}

read_db $::env(FLOW_INPUT_DB)

# Cells barred from repair and sizing, as in the placement stages
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL*}

source $platform/setRC.tcl
