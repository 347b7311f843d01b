# Liberty at one corner, a level's final netlist and its parasitics, for a timing session

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
# The kit's Liberty has output pins with timing groups, which the timer passes by.
suppress_message STA 1212

set corner $::env(FLOW_CORNER)
set top $::env(FLOW_TOP)

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hand-off read: $name names no file"
    }
    if {![file readable $::env($name)]} {
        error "hand-off read: $::env($name) is missing"
    }
    return $::env($name)
}

# Abstracts, so that the SRAM and the partition are known as blocks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$top eq "dtrig_top"} {
    read_lef [input_file FLOW_PORT_LEF]
}

# Kit cells, the sequential ones from the run-time copy with the clock gates' conditions dropped
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $::env(FLOW_SEQ_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    # FF has a second, later SIMPLE file; the earlier one matches the slow corner's release.
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
}
# The SRAM has a typical view only; the SDC derates it.
read_liberty $lib_dir/fakeram_256x128.lib
if {$top eq "dtrig_top"} {
    read_liberty [input_file FLOW_PORT_LIB]
}

read_verilog [input_file FLOW_NETLIST]
link_design $top
read_spef [input_file FLOW_SPEF]

# Every driver with loads must have its wire in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set section ""
foreach line [split $annotation \n] {
    set word [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $word -> count part]} {
        set section [expr {$part eq "" ? "bare" : "partial"}]
    } elseif {$word ne "" && $section ne ""} {
        set pin [get_pins -quiet $word]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $word]}]
        if {$section eq "partial" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
            lappend bare $word
        }
    }
}
if {[llength $bare]} {
    error "hand-off read: [llength $bare] drivers lack their wire in [file tail $::env(FLOW_SPEF)], such as [lrange $bare 0 2]"
}
