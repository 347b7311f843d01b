# Parasitics of the final layout for the hand-off, from its DEF, with the kit's via resistances

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(FLOW_PORT_LEF)]} {
    read_lef $::env(FLOW_PORT_LEF)
}
read_def $::env(FLOW_INPUT_DEF)

# The kit's RC settings give each cut's resistance in kohm, and the extractor reads the cut layer's
# own figure in ohm, which the LEF leaves at 0.
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $settings
if {!$cuts} {
    error "parasitics: no via resistance in $platform/setRC.tcl"
}
puts "parasitics: $cuts cut layers take the kit's via resistance"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT_SPEF)
