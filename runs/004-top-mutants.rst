Top mutants
===========

The sign-off's mutant check draws from every module that the top's RTL holds, the partition's
included, and runs the top bench alone against each mutant. The first draw, on commit 4239c5a's
bench, caught 18 of 30 and 11 of 20 in control logic (bars 26 and 14)::

    FAIL  mutants      0 of 2 items passed, 2266 s
      fail all: 60 % (at least 85), 18 of 30 caught (3 others proved equivalent)
      fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)

We sorted the survivors by what a port could show.

.. list-table::
   :header-rows: 1

   * - survivors
     - what they change
     - answer
   * - compare engine ``clear[2]``; bank pair ``ring_waits_for_sweep``
     - arm of one port leaves its figures; ring order against a sweep
     - top bench: every port's figures read 0 after its arm; a ring write and read during a sweep
   * - ring node ``ring_ok``; combiner ``next_mask`` and ``hit``; framer ``fix_bad`` and the EoTp
       channel; position ``walk_sp``; unpack ``advance``
     - partition behaviour that the top's traffic did not reach
     - top bench: ring reset with a request right after it on every port, partial words, page wrap,
       a corrected header and an EoTp on another channel mid-frame
   * - clock controller wake and idle terms, gate hold bit, gate enables and test enables
     - a clock gate held open, or a wake term that ``core_idle`` already covers
     - none: power only, no port shows it, and the proof that would set them aside does not finish
       at this size
   * - ``port_write_out`` bit 0 of a 2-bit sum compared with 1
     - nothing (only bit 1 decides)
     - none: equivalent, not settled by the proof
   * - position ``position_row_in``, deskew constant, test enable held high, credit decrement
     - a pixel lost in a pipeline stall; a leading lane overwritten during an rx_valid gap; a port
       woken while its PORT_EN bit is clear
     - top bench: a second one-column round unlike the reference (windows), a lane leading by three
       bytes with rx_valid low every third byte clock (reset_link), a frame held in the link FIFO
       until PORT_EN is set (r1)
   * - position ``area`` step
     - nothing: the area is recomputed in a cycle that always follows the step that changes it
     - none: equivalent, not settled by the proof

The landing checks on a clean clone of commit 13efdfc then gave::

    OPEN  mutants      1 of 2 items passed, 1030 s
      fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

with 16 of 20 in control logic. The remaining gap is listed in ``signoff/pending``. The check took
17 minutes on 8 cores, most of it in the proofs.

With those three runs extended, a sign-off run of bench and mutants on the same draw (commit
026d2d1's bench, 24 minutes on 4 cores) caught 26 of 30 (86.7%, bar 85%) and 16 of 20 in control
logic (80%, bar 70%), so the bar is met and the pending row is gone.

Coverage on the same bench is 98.38% of lines and 96.63% of branches. The four that still survive
in the main draw are two power-only gate mutants, the equivalent write-out sum bit and the clock
mux select held at 0, which acts only in shift mode, where no RTL bench runs.
