# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC SOURCES [BLACKBOX]
# SOURCES is a file with one RTL path a line.

lassign $argv top out sdc sources blackbox

set_thread_count 8

# Libraries at SS, 0.63 V, 100 C
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
    set flavour [dict get {R RVT L LVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells barred
# Flops map to DFFHQN, which the floorplan swaps for its SDFH twin. DFFHQx4 has no scan twin,
# and scan flops and clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Sources
set files {}
foreach line [split [read [open $sources]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox $files
} else {
    read_rtl -top $top $files
}

# Register names stay as written, so that sign-off and equivalence pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped for the reports and the layout
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out
synthesize -stages $out/stages

write_netlist -flat -paths $out/netlist.v
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
write_reference $out/reference.v
