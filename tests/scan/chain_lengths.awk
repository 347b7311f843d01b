# Flop count and output parity of each chain in a chain report, as plusargs for the shift benches

function fail(message) {
    printf "%s:%d: %s\n", FILENAME, FNR, message > "/dev/stderr"
    failed = 1
    exit 1
}

NR == 1 {
    if ($0 !~ /^chain +index +clock +inverted +element *$/) {
        fail("not a chain report header")
    }
    next
}

{
    if (NF != 5) {
        fail("expected 5 columns, found " NF)
    }
    chain = $1
    index_in_chain = $2
    inverted = $4
    element = $5
    if (chain !~ /^[0-9]+$/ || chain + 0 >= chains) {
        fail("chain '" chain "' out of range")
    }
    chain += 0
    if (index_in_chain !~ /^[0-9]+$/ || index_in_chain + 0 != rows[chain] + 0) {
        fail("index " index_in_chain " of chain " chain ", expected " rows[chain] + 0)
    }
    if (inverted !~ /^[01]$/) {
        fail("inverted column '" inverted "'")
    }

    # Flops in the row
    # A lockup latch holds none, and a top row u_portP/C/L stands for partition chain C of L flops.
    if (element ~ /^scan_lockup_[0-9]+_[0-9]+$/) {
        flops = 0
        latches[chain]++
    } else if (element ~ /^u_port[0-9]+\/[0-9]+\/[0-9]+$/) {
        split(element, part, "/")
        flops = part[3] + 0
        partitions[chain]++
    } else {
        flops = 1
    }

    length_of[chain] += flops
    parity[chain] = (parity[chain] + flops) % 2
    if (inverted + 0 != parity[chain]) {
        fail("inverted " inverted " after " length_of[chain] " flops of chain " chain)
    }
    rows[chain]++
}

END {
    if (failed) {
        exit 1
    }
    if (NR < 2) {
        printf "%s: no chains\n", FILENAME > "/dev/stderr"
        exit 1
    }
    for (chain = 0; chain < chains; chain++) {
        if (length_of[chain] + 0 == 0) {
            printf "%s: chain %d has no flops\n", FILENAME, chain > "/dev/stderr"
            exit 1
        }
        printf "+scan_length%d=%d\n", chain, length_of[chain]
        printf "+scan_inverted%d=%d\n", chain, parity[chain]
        printf "chain %d: %d flops, %d lockup latches, %d partition chains, inverted %d\n", chain,
            length_of[chain], latches[chain], partitions[chain], parity[chain] > "/dev/stderr"
    }
}
