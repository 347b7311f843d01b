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
