# Netlist copy in which two flops, named as in the chain report, trade their scan inputs

function bare(name) {
    gsub(/\\/, "", name)
    return name
}

function scan_input(line) {
    start = index(line, ".SI(")
    if (start == 0) {
        return ""
    }
    rest = substr(line, start + 4)
    return substr(rest, 1, index(rest, ")") - 1)
}

BEGIN {
    wanted[bare(first)] = 1
    wanted[bare(second)] = 2
}

# Instance header: cell, instance name, opening parenthesis
/^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ {
    name = bare($2)
    current = (name in wanted) ? wanted[name] : 0
}

# The netlist comes twice: the first reading finds the two nets, the second writes the copy
FNR == NR {
    if (current && scan_input($0) != "") {
        net[current] = scan_input($0)
    }
    next
}

{
    if (current && scan_input($0) != "") {
        line = $0
        start = index(line, ".SI(")
        other = current == 1 ? net[2] : net[1]
        $0 = substr(line, 1, start + 3) other substr(line, start + 4 + length(net[current]))
        swapped++
    }
    print
}

END {
    if (net[1] == "" || net[2] == "" || swapped != 2) {
        printf "swap_scan_inputs: scan inputs of %s and %s not found\n", first, second > "/dev/stderr"
        exit 1
    }
    printf "swap_scan_inputs: %s takes %s, %s takes %s\n", first, net[2], second, net[1] > "/dev/stderr"
}
