# Kit views at one corner, the partition's views and the design at the stage's start

set_thread_count 8

set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]
    }
}
# The SRAM has a typical view only; the SDC derates it.
read_liberty $lib_dir/fakeram_256x128.lib

if {[info exists ::env(FLOW_PORT_LIB)]} {
    read_liberty $::env(FLOW_PORT_LIB)
}

if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $::env(FLOW_PORT_LEF)
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL*}

source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops supply analysis; these are the
# values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
