# RTL of the top as single-bit cells, for the ECO's comparison of register cones
# ECO_ARGS: a file with one source a line, the top, the JSON to write
yosys -import

lassign [split $::env(ECO_ARGS)] sources top out
set files {}
foreach line [split [read [open $sources]] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
}

read_slang --top $top {*}$files
hierarchy -top $top
yosys proc
flatten
opt_clean
simplemap
opt_clean
write_json $out
