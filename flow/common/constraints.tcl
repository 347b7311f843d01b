# Read the mode's constraints and stop on any that match nothing

proc read_checked_sdc {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "constraints: $message"
    }
    set missing [regexp -all -line {not found|matched no|no objects|match nothing} $log]
    if {$missing} {
        error "constraints: $missing lines of $file match nothing"
    }
}

read_checked_sdc $::env(FLOW_SDC)

# Larger hold uncertainty at some registers, for repair only. The settings' hold_guard gives
# register name patterns and the hold uncertainty in ps at their clock pins. Sign-off and the
# checks read the constraints alone.
proc guard_hold {} {
    global hold_guard
    if {![info exists hold_guard]} {
        return
    }
    foreach {pattern uncertainty} $hold_guard {
        set clock_pins [get_pins -quiet $pattern/CLK]
        if {[llength $clock_pins] == 0} {
            error "constraints: hold guard $pattern matches no register"
        }
        set_clock_uncertainty -hold $uncertainty $clock_pins
        puts "constraints: hold uncertainty $uncertainty ps at [llength $clock_pins] registers $pattern"
    }
}
