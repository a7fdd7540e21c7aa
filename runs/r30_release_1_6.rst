r30: release 1.6, a new layout of both levels for the router's drop marks, QUADS_IN_FLIGHT 4 and hold between the clocks
=========================================================================================================================

Release 1.6 changes the request router so that a last request no longer waits for a request of its
quad that the other port accepted after it, sets ``QUADS_IN_FLIGHT`` to 4 so that four requests a
quad keep the block's throughput, and times hold between ``clk`` and ``reg_clk`` in every mode, with
``reg_clk``'s tree delayed to ``clk``'s arrival at the register crossing (Goldeye-BCI
specification, Request router, Barycentric buffer and Clock arrivals of the top). ``make signoff
SIGNOFF_RELEASE=1`` ran on a clean clone of commit 2a7ace4 with an empty home folder, beside the
locked limits, on 2026-12-26 from 13:53. It was stopped at 17:03 (190 min), during ``make view-agreement``,
to land the release within the working day, so the checks after it did not run in this run. The landing checks ran on a
clean clone of the same commit at the same time, which slowed the first layouts.

The run rebuilt both levels byte for byte equal to the working-tree layouts of run r29 (final DEF
and GDS of each level), whose whole sign-off runs wrote ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   bci_slice        SIGNOFF FAIL   29 passed, the record among them; failed: goals (die area)
                                   mutants 26 of 30 (86.7%), control 17 of 20 (85%)
   goldeye_bci      SIGNOFF FAIL   25 passed; failed: mutants (the command stopped before its
                                   first bench), slack, clocks, levels, goals, record
   own steps up to the stop: 14 passed, 2 failed (package-readback, flat-timing)

Both levels fail only on items of ``tb/pending``, which the release bars count as failures:

- the die areas, 14,579 um² for the slice against 13,930 um² and 152,882 um² for the top against
  147,560 um². The limits are the outlines at RTL freeze with ``QUADS_IN_FLIGHT`` 2, and the slice
  keeps the requirements' starting utilization of 53%, so the larger buffer grows it;
- the top's levels check, which wants a passing run of the slice;
- the top's shift setup from ``scan_en`` to ``u_slice7``'s pin, -93.3 ps at SS;
- the top's port register skew, 47.3 ps at ``u_intake/u_skid.spare_data[24]`` against 47.15 ps.

Timing
------

.. code-block:: text

   goldeye_bci  setup  func SS +30.3  TT +110.0  FF +151.3 ps   shift SS -93.3  TT +538.8  FF +874.2 ps
                hold   func SS +31.4  TT  +20.5  FF   +8.2 ps   shift the same
   bci_slice    setup  func SS +29.2  TT +132.4  FF +174.8 ps   shift SS +964.9 ps
                hold   func SS +29.4  TT  +16.8  FF  +10.9 ps

The top's worst functional path at SS is on the request ports, whose setup and hold goals (+25 and
+8 ps) both hold now, at +30.3 and +8.2 ps over every port path (``make flat-timing``). Hold between
the clocks is met without an exception: the register crossing's paths need no more than the
routine repair once ``reg_clk``'s tree, 15 buffers longer, reaches its registers with ``clk``.

Own checks
----------

In the run, up to the stop:

.. code-block:: text

   package              PASS      equiv-top            PASS      status-probe         PASS
   status-edges         PASS      high-half            PASS      power-rule           PASS
   scan-shift-slice     PASS      scan-shift-top       PASS      four-state           PASS
   mutant-proofs        PASS      mutant-store-reach   PASS      clock-arrivals-fault PASS
   package-readback     FAIL      flat-timing          FAIL

The package read back at every corner and mode within 0 ps of sign-off and fails only on the
shift mode's -93.3 ps at SS. ``make flat-timing`` fails on the arrival windows in all six
sessions (the intake's data registers lead by up to 52.2 ps, against a window that ends at 44 ps
at SS), on the port skew and on ``scan_en`` in shift at SS. Its port paths in ``func`` hold their
goals, +30.3 ps of setup at SS and +8.2 ps of hold at FF, the clock-path slew is 58.1 / 54.9 /
53.5 ps at SS / TT / FF, and the top has 2,549 hold buffers. The view agreement had checked the
views' parasitics (``view-sources`` passed and its fault was caught) when the run was stopped.

Not reached in this run: the view agreement itself and its fault, ``scan-enable-timing``,
``scan-boundary``, ``check-levels``, ``spare-report``, ``power-breakdown``, ``spare-report-fault``,
``check-floorplan`` and ``check-shape``. The same targets ran on the byte-equal layouts of run r29
in its build: ``scan-enable-timing`` fails at ``u_slice7``'s pin (-92.3 ps; the slice +964.8 ps,
the top's own 3,274 pins +587.9 ps), and ``scan-boundary``, ``spare-report`` (slice worst register
18.3 um from a spare, top 35.9 um), ``spare-report-fault``, ``power-breakdown``, ``check-floorplan``
and ``check-shape`` pass. ``check-levels`` passed there on the working-tree sign-off reports (SLVT
12.74% and 1.01%), whose top drop left out the slices, so no drop of release 1.6 over both levels is
given here. The view agreement did not finish there either.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r28)
     - release 1.6 (r30)
   * - throughput, four requests a quad in four-quad primitives
     - 6.233 pixel-components a cycle, 6.361 cycles a derivative request
     - 8.000, 6.000
   * - top hold buffers by group (skid data, other port, register port, rest, outputs)
     - 2,184: 1,425, 36, 104, 590, 29
     - 2,549: 1,328, 74, 359, 609, 179
   * - skid data registers from the reference at SS (least / mean / largest)
     - -25.7 / -16.6 / -4.5 ps
     - -52.2 / -34.0 / -17.3 ps
   * - top placed cells, cell area
     - 26,090, 3,382.1 um²
     - 26,231, 3,461.2 um²
   * - slice placed cells, cell area
     - 42,867, 6,563.3 um²
     - 45,307, 7,079.1 um²
   * - slice power and its standard cells (estimate)
     - 21.22, 8.53 mW
     - 23.13, 10.12 mW
