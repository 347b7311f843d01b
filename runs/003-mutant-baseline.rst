Mutant baseline on the sign-off's RTL reader
============================================

The first ``signoff run signoff/dtrig_port.toml --only lock,design,bench,mutants`` failed before any
mutant was drawn::

    ERROR mutants      0 of 1 items passed, 46 s
      with no mutant on, run test=workload of dtrig_port_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL: video workload: 3 window ends missing (first: count 1024 of 1024)

The same bench passed on the RTL in both simulators, so one module read differently. We read each
partition module alone with the same reader, simulated it among the RTL of the others, and ran
the workload. Only ``port_fifo_write`` failed (9 errors). Its entry store wrote
``storage[37*write_bin[5:0] +: 37]``, an indexed part-select on the left-hand side with a computed
base. We rewrote it as one always block per entry, selected by the pointer, which means the same
and reads the same in every tool. The workload then passed on the reader's version, and the
synthesized netlist stayed equivalent to the RTL.

The indexed part-select reads on the FIFO's read side and elsewhere use loop indices or read only,
and passed the same test.
