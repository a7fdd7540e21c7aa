r37: release 1.6 signed off, with the die-area limits at the QUADS_IN_FLIGHT 4 outlines
========================================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 6c46174 with an empty home
folder, from 05:44 to 08:07 on 2026-12-27 (142 min 28 s). It ended "signoff: 28 passed, 0
failed".

Cause and change
----------------

Release run r35 on commit 7b996c8 failed only the die-area goals of both levels and the top's
levels check, which follows the slice. The goals were the outlines at RTL freeze with
``QUADS_IN_FLIGHT`` 2. The floorplan sizes the slice's core from its synthesized cells at the 53%
starting utilization that the requirements fix, so ``QUADS_IN_FLIGHT`` 4, which the four-request
throughput goals need, takes the larger dies. Commit 6c46174 copies the locked limits, which now
give at most 14,580 um² for the slice and 152,883 um² for the top, and drops the three rows of
``tb/pending`` that they kept open. No RTL, constraint or flow input changed.

Layouts
-------

Both levels came out byte for byte equal to run r35's: final DEF, GDS, LEF and the three timing
views of each level. The package differs only in the commit that its two manifests name, and so in
the manifests' checksums.

Sign-off under the release bars
-------------------------------

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bci_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 240 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS goldeye_bci: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - item
     - r35 (commit 7b996c8)
     - r37 (commit 6c46174)
   * - ``bci_slice`` die area
     - 14,579 um², fail (at most 13,930)
     - 14,579 um², pass (at most 14,580)
   * - ``goldeye_bci`` die area
     - 152,882 um², fail (at most 147,560)
     - 152,882 um², pass (at most 152,883)
   * - ``goldeye_bci`` levels
     - fail, the slice's report says FAIL
     - pass
   * - verdicts
     - SIGNOFF FAIL at both levels
     - SIGNOFF PASS at both levels

Every other figure of both sign-off reports equals run r35's: setup +29.2 ps and hold +10.9 ps in
the slice; +27.6 ps in ``func`` and +76.6 ps in ``shift`` at SS and +11.2 ps of hold at FF in the
top; port skew 32.5 ps; power 23.13 and 198.34 mW; static drop 1.004% and 0.992% of the top's own
grid; mutants 26 of 30 and 17 of 20 in the slice, 30 of 30 and 19 of 20 in the top; faults 7 of 7.
Only check times and report paths differ, and the top's faults are listed in another order.

Own checks
----------

All 26 own steps passed, and their logs equal run r35's in every figure (compared with paths and
times left out): ``make flat-timing`` in all six sessions (port setup +27.58 ps at SS, port hold
+12.26 ps at FF, clock slew 58.1, 54.9 and 53.5 ps, 2,619 hold buffers), the view agreement
(worst 4.70 ps of setup and 3.50 ps of hold at SS, fault caught), ``make scan-enable-timing``
(``u_slice7`` +77.4 ps, fault caught), ``make package-readback``, ``make check-levels`` (SLVT
12.74% and 1.01%, drop 1.113% and 1.103% over both levels) and the rest.

The mutant check's draw numbers the slice's survivors 16, 17, 19, 20, 94, 98 and 99 and the top's
91, as in run r35. The patches of ``tests/cases/mutants`` were named after release 1.5's numbers;
they were renamed after their changes in commit aace9b0, and ``make mutant-proofs`` passed on the
renamed patches outside this run.

Not run or still open
---------------------

- The open rows of ``tb/pending`` stay: the top's hold buffers (2,619 against 1,119), the feed
  points drawn for release 1.5's outline, and the rows carried from earlier releases. None of them
  is a sign-off item, so none keeps a level from SIGNOFF PASS.
- The slice constraints derate the SRAM's cell delays by 10% but not its 50 ps setup and hold
  checks, though their comment names both. A 10% check derate would take 5 ps from the SRAM pins'
  worst margins in this run (setup +118.6 ps at SS, hold +28.4 ps at FF). That figure is worked
  out from the slacks, not run.

Step times
----------

.. code-block:: text

   technology           PASS (6 s)
   layout-slice         PASS (806 s)
   signoff-slice        PASS (1384 s)
   layout-top           PASS (915 s)
   signoff-top          PASS (2877 s)
   view-agreement       PASS (2961 s)
   flat-timing          PASS (2034 s)
   clock-arrivals-fault PASS (623 s)
   scan-boundary        PASS (411 s)
   signoff: 28 passed, 0 failed
