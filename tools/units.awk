# Cells of a flat netlist by unit, the first level of each instance name
$1 ~ /_ASAP7_75t_|^fakeram/ && $2 !~ /^\(/ {
    name = $2
    sub(/^\\/, "", name)
    unit = "(top)"
    if (index(name, ".")) unit = substr(name, 1, index(name, ".") - 1)
    count[unit]++
    total++
    vt = $1
    if (sub(/.*_ASAP7_75t_/, "", vt)) flavour[vt]++
}
END {
    printf "%-24s %8s\n", "unit", "cells"
    for (unit in count) printf "%-24s %8d\n", unit, count[unit] | "sort -k2 -n -r"
    close("sort -k2 -n -r")
    printf "%-24s %8d\n", "total", total
    for (vt in flavour) printf "Vt %-21s %8d %5.1f%%\n", vt, flavour[vt], 100 * flavour[vt] / total
    if (flavour["SL"] > 0.32 * total) {
        print "SLVT share over 32%"
        exit 1
    }
}
