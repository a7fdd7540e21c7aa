r23: STATUS against the result pieces still owed
================================================

Run r23 asked whether ``STATUS`` of release 1.1 can read zero while a result beat is still to
come, and whether the new bit 2 closes that gap. ``make status-probe`` and ``make status-probe-eco``
(commit a560739) build the testbench inside a probe (``tests/probe/status_probe.sv``) that reads
the status register which the register crossing samples, and the ports. For every result piece at
the pins (a value beat, or one half of a derivative beat) the probe looks up the acceptance cycle of
its tag and asks whether a view of ``STATUS`` read zero in any cycle from three cycles after the
acceptance to the piece. Each make target took about 67 seconds. The first probe took a dropped
request's derivative bit a cycle after the router's decision, from the next request at the head, and
counted 35 pieces owed at most in ``drop`` (Design review, G2). The probe now takes the bit with the
decision, and the two targets were run again with it: every figure is unchanged but that one, which
is 20 on both RTLs.

Release 1.1 RTL
---------------

.. list-table::
   :header-rows: 1

   * - run
     - result pieces
     - bit 0 zero ahead of a piece
     - latest, cycles ahead
     - bits 1:0 zero ahead of a piece
     - most pieces owed at once
   * - latency
     - 32
     - 6
     - 3
     - 0
     - 4
   * - derivative
     - 8,192
     - 2
     - 3
     - 0
     - 44
   * - workload
     - 8,192
     - 1
     - 2
     - 0
     - 26
   * - mixed
     - 2,917
     - 2
     - 3
     - 0
     - 21
   * - drop
     - 1,255
     - 2
     - 2
     - 0
     - 20
   * - overtake
     - 152
     - 2
     - 3
     - 0
     - 15
   * - special
     - 1,179
     - 1
     - 2
     - 0
     - 18
   * - registers
     - 1,179
     - 1
     - 2
     - 0
     - 18

Bit 0 is cleared ahead of the last piece of a quad in every run. In the latency run, tag 11 was
accepted in cycle 271, bit 0 read zero from cycle 285 and the request's derivative half reached the
pins in cycle 288. The completion of a quad's last request thus reaches the slot allocator up to
three cycles before that request's last piece leaves the result gather: the completion path is the
faster one. Bits 1:0 together never read zero ahead of a piece in these runs, only because a
primitive was open (bit 1) at each of those moments. Nothing in the interface keeps a primitive open
then, since a waiting quad of a new primitive closes the old one, so ``STATUS`` of release 1.1 can
read zero while a beat is still to come.

Release 1.2 RTL
---------------

With the patch of ``eco/`` applied, the same runs give the same figures for bits 1:0, and bit 2
read zero ahead of no piece in any run (``status probe: PASS`` under ``--expect-bit2``). The same
option fails on release 1.1, where bit 2 always reads zero (``status probe: latency FAIL, bit 2 read
zero while a result piece was still to come``).

The most pieces owed at once, 44 in the derivative run, stay below the tracker's bound of 88
(Goldeye-BCI specification, Request tracker).
