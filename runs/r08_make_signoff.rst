r08 make signoff from a clean checkout
======================================

``make signoff`` was run in a fresh clone of commit 0ef8f26, with an empty build folder. It set up
the run-time kit, built both levels from synthesis to GDS, ran the sign-off command whole on the
slice and then on the top, and ran the project's own checks. Both levels gave SIGNOFF PASS, and
every own check passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - run-time kit
     - PASS
     - 4 s
   * - ``bci_slice`` synthesis to GDS and views
     - PASS
     - 115 s
   * - ``goldeye_bci`` synthesis to GDS and views
     - PASS
     - 114 s
   * - sign-off, ``bci_slice``
     - SIGNOFF PASS, 27 checks passed
     - 830 s
   * - sign-off, ``goldeye_bci``
     - SIGNOFF PASS, 29 checks passed
     - 1,919 s
   * - scan shift, 2 slice chains and 20 top chains
     - PASS
     - 114 s
   * - four-state check
     - PASS
     - 2 s
   * - flat timing, port register skew, clock slew, 4 sessions
     - PASS, setup +31.8 ps at SS, hold +2.8 ps at FF
     - 1,154 s
   * - SLVT share and drop per rail
     - PASS, SLVT 22.7% and 1.0%, VDD 1.51% and VSS 1.46% over both levels
     - 4 s
   * - floorplan and scan check
     - PASS
     - 40 s
   * - withdrawn shape
     - PASS
     - 43 s

The whole run took 72 minutes on 15 cores, with ``make signoff`` ending "11 passed, 0 failed".

The layout steps gave the same figures as run r07 to the last digit printed (slice +26.3 ps of
setup and +8.9 ps of hold at the flow's own extraction, top +19.7 and +6.6 ps), and so did both
sign-off runs, whose record check passed against ``runs/signoff.csv``.

::

  bci_slice
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS bci_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

  goldeye_bci
  PASS  ir           2 of 2 items passed, 704 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS goldeye_bci: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone that has no locked copy beside it. It passes in the
working repository (``make lock``) and in the landing checks.

DRC is judged on a sample of 10 um windows on ASAP7. Besides the runs above, partial runs with
other seeds (``--only drc --seed N``) were clean on the same layouts: seeds 2 and 3 on the slice
(36 windows each) and seed 2 on the top (308 windows).
