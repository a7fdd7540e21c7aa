r19 release 1.1 candidate: make signoff under the release bars from a clean checkout
====================================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit f89bae9 with an empty home
folder, beside the locked limits, from 23:19 to 00:27 (68 minutes). It built both
levels to GDS, ran ``signoff run --release`` on each level into its own output folder, wrote the
hand-off package of both levels, read the top's package back and ran every own check:
"signoff: 13 passed, 3 failed" (the two sign-off steps and flat timing).

Both levels gave SIGNOFF FAIL under the release bars, each on one item, and flat timing failed on
the clock-path slew at the banks' clock pins. The slice's mutant check
caught 25 of 30 against 26, the item that stands as a ``tool:`` row of ``signoff/pending`` (run
r18, Mutants), and under ``--release`` nothing may stand open. The top's levels check needs the
slice's run to say PASS. Every other sign-off check passed at both levels, and every sign-off
figure equals that of run r18 on the working tree: the build repeats. Release 1.1 is therefore
not signed off, and release 1.0 (commit 61354b3) stays the signed-off release.

The flat-timing failure is the review's fault F2 (Design review, Review of the clock gating
change): at SS the bank gates, sized to ICGx5, drive the banks' clock pins with 70.8 to 72.4 ps of
transition, over the 68 ps clock-path limit, on all 32 banks of the block. Sign-off's own clock
check judges the registers' clock pins at typical only, where the banks see 48.5 ps against 60 ps.
Commit f5528ae sizes the gates to ICGx8DC, which drives 30 fF with 34.8 ps against ICGx5's 56.6 ps
at SS (the kit's LVT view, 40 ps at the gate's clock pin), and run r20 repeats the release run on
it.

Sign-off under the release bars
-------------------------------

``bci_slice`` (signoff 1.6d, times left out):

.. code-block:: text

   PASS  lock, design, placement, size, structure, bench, grid, macros, crossings, coverage,
         equiv, electrical, parasitics, slack, corners, lvs, routing, rtl, gatesim, drc,
         exceptions, clocks, constrained, sdc, power, ir, goals, record   (28 checks)
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         [open: tool: 25 of 30 caught against 26; new survivor 10 ...]
   N/A   frozen, antenna, rebuilt, levels, faults
   figures: power_mw=21.601 standard_cell_power_mw=8.8685 setup_slack_ns=0.031022
            hold_slack_ns=0.010376 die_area_um2=13928 synth_cells=38128
   SIGNOFF FAIL bci_slice (not signed off): 28 passed; failed: mutants

``goldeye_bci``:

.. code-block:: text

   PASS  lock, design, bench, size, structure, equiv, coverage, placement, crossings, gatesim,
         parasitics, electrical, slack, corners, grid, clocks, constrained, exceptions, sdc,
         power, macros, rtl, routing, ir, mutants, lvs, drc, goals, record   (29 checks)
   FAIL  levels       0 of 1 items passed (bci_slice's report says FAIL)
   N/A   frozen, antenna, rebuilt, faults
   figures: power_mw=185.28 setup_slack_ns=0.000299 hold_slack_ns=0.008927
   SIGNOFF FAIL goldeye_bci (not signed off): 29 passed; failed: levels

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - ``make package``, ``make package-readback``
     - pass: the package of both levels, and the top read back from it within 2% of the period
       (table below)
   * - ``make scan-shift``, ``make scan-boundary``
     - pass: every chain shifts, every scan pin timed in both modes at SS and FF
   * - four-state run, ``make mutant-proofs``, ``make mutant-store-reach``
     - pass
   * - ``make flat-timing``
     - fail: func SS setup +0.30 ps, hold +29.4 ps; func FF hold +8.93 ps; shift passes; port
       registers within 36.6 ps of the top's mean at SS (window 47.2 ps); clock-path slew over 73,384
       pins: 72.4 ps at SS on the bank gates' outputs, 32 pins over the 68 ps limit; 48.5 ps at
       typical (limit 60) and 40.3 ps at FF (limit 57) pass
   * - ``make check-levels``, ``make check-floorplan``, ``make check-shape``
     - pass

The package read-back (``make package-readback``) timed the top from the package alone:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - functional, SS
     - +1.3 ps
     - +0.3 ps
     - +34.8 ps
     - +35.5 ps
   * - functional, FF
     - +137.6 ps
     - +133.3 ps
     - +8.7 ps
     - +8.9 ps
   * - shift, SS
     - +5,665.9 ps
     - +5,743.1 ps
     - +34.8 ps
     - +35.5 ps
   * - shift, FF
     - +6,354.8 ps
     - +6,383.6 ps
     - +8.7 ps
     - +8.9 ps

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16, 61354b3)
     - release 1.1 candidate (r19, f89bae9)
   * - block power at the workload
     - 285.14 mW
     - 185.28 mW (goal at most 242)
   * - slice power
     - 34.11 mW
     - 21.60 mW
   * - slice standard cells
     - 12.07 mW
     - 8.87 mW (goal at most 10.3)
   * - slice SRAM banks (estimate)
     - 22.04 mW (12.04 view, 10.00 fixed)
     - 12.73 mW (2.73 view, 10.00 fixed)
   * - slice sequential, clock tree, combinational
     - 5.49, 2.31, 4.24 mW
     - 3.17, 1.45, 4.21 mW
   * - top's own cells
     - 12.26 mW
     - 12.48 mW
   * - slice setup at SS, hold at FF
     - +32.0 ps, +9.6 ps
     - +31.0 ps, +10.4 ps
   * - top setup at SS, hold at FF
     - +6.4 ps, +7.9 ps
     - +0.3 ps, +8.9 ps
   * - static drop, slice and top (VDD)
     - 0.15% and 1.33%
     - 0.13% and 0.85%
   * - die areas
     - 13,927.7 and 147,554.8 um²
     - 13,927.7 and 147,554.8 um²
   * - cells, slice synthesized
     - 38,124
     - 38,128
   * - mutants, slice (all, control)
     - 26 of 30, 18 of 20
     - 25 of 30, 16 of 20
   * - mutants, top
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - release bars
     - PASS at both levels
     - FAIL at both levels (slice mutants, a ``tool:`` item; top levels)

The SRAM share of every power figure rests on the typical-only SRAM view, whose clock-pin energy
ignores ``ce_in``, and on a fixed 2.5 mW a bank, so it is an estimate. The standard cells' saving
does not rest on it.
