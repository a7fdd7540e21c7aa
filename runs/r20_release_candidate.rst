r20 release 1.1 candidate: make signoff under the release bars from a clean checkout
====================================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit f5528ae, which sizes the bank
clock gates to ICGx8DC after run r19, with an empty home folder, beside the locked limits, from
00:32 to 01:36 (64 minutes), with the landing checks beside it for its first 14
minutes. It built both levels to GDS, ran ``signoff run --release`` on each level into its own
output folder, wrote the hand-off package of both levels, read the top's package back and ran every
own check: "signoff: 13 passed, 3 failed" (the two sign-off steps and flat timing).

Flat timing failed again on clock-path slew at SS, now on the register tree net that feeds the
bank gates (below). Both levels gave SIGNOFF FAIL under the release bars, each on one item, as in
run r19: the slice's
mutant check (25 of 30 caught against 26, the ``tool:`` item of run r18) and the top's levels
check, which needs the slice's run to say PASS. Every other sign-off check passed at both levels,
and the record check found every main figure within 2% of run r18's. Release 1.1 is therefore not
signed off, and release 1.0 (commit 61354b3) stays the signed-off release. Commit f5528ae is the
release 1.1 candidate.

Sign-off under the release bars
-------------------------------

``bci_slice`` (signoff 1.6d, times left out):

.. code-block:: text

   PASS  lock, design, placement, size, structure, bench, grid, macros, crossings, coverage,
         equiv, electrical, parasitics, slack, corners, lvs, routing, rtl, gatesim, drc,
         exceptions, clocks, constrained, sdc, power, ir, goals, record   (28 checks)
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         control pass: 80 % (at least 70), 16 of 20 caught
   N/A   frozen, antenna, rebuilt, levels, faults
   figures: power_mw=21.576 standard_cell_power_mw=8.8428 setup_slack_ns=0.031167
            hold_slack_ns=0.010242 die_area_um2=13928 synth_cells=38128
   SIGNOFF FAIL bci_slice (not signed off): 28 passed; failed: mutants

``goldeye_bci``:

.. code-block:: text

   PASS  lock, design, bench, size, structure, equiv, coverage, placement, crossings, gatesim,
         parasitics, electrical, slack, corners, grid, clocks, constrained, exceptions, sdc,
         power, macros, rtl, routing, ir, mutants, lvs, drc, goals, record   (29 checks)
   FAIL  levels       0 of 1 items passed (bci_slice's report says FAIL)
   N/A   frozen, antenna, rebuilt, faults
   figures: power_mw=185.03 setup_slack_ns=0.00549 hold_slack_ns=0.00929 synth_cells=13199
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
   * - ``make scan-shift``, ``make scan-boundary``, four-state run, ``make mutant-proofs``,
       ``make mutant-store-reach``
     - pass
   * - ``make flat-timing``
     - fail: func SS setup +5.49 ps, hold +26.7 ps; func FF hold +9.29 ps; shift passes; port
       registers pass; clock-path slew over 73,506 pins: 56.8 ps at typical (limit 60) and
       48.3 ps at FF (limit 57) pass, but at SS 64 pins exceed 68 ps, 8 in each slice: the output
       of ``clkbuf_5_0__f_clk`` (72.2 ps), the inputs of the five leaf buffers it drives
       (72.7 to 73.3 ps) and the clock pins of the gates of banks 0 and 1 (75.9 and 76.3 ps)
   * - ``make check-levels``, ``make check-floorplan``, ``make check-shape``
     - pass: SLVT 20.39% of the slice and 1.13% of the top (limit 35%), drop VDD 0.977% and VSS
       0.972% over both levels (limit 2.5%), channels and outline, no withdrawn shape
   * - ``scripts/bench_sizes.sh`` on the working tree of the same RTL
     - 8.000 pixel-components a cycle at ``QUADS_IN_FLIGHT`` 2, 4 and 5

The ICGx8DC gates fixed the bank pins themselves, which now see at most 48.3 ps at FF and less
at SS than the leaf net before them, but both gates of banks 0 and 1 hang on the input net of the
same leaf buffer, and their larger clock pins load that net, which an upper tree buffer drives,
beyond the limit. The fix planned and not yet run is to give each bank gate its own buffer on the
leaf net, as release 1.0 gave each bank, or to hang the two gates on different leaves.

The package read-back (``make package-readback``) timed the top from the package alone:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - functional, SS
     - +10.9 ps
     - +5.5 ps
     - +35.3 ps
     - +35.1 ps
   * - functional, FF
     - +138.1 ps
     - +135.8 ps
     - +8.9 ps
     - +9.3 ps
   * - shift, SS
     - +5,670.9 ps
     - +5,742.9 ps
     - +35.3 ps
     - +35.1 ps
   * - shift, FF
     - +6,352.7 ps
     - +6,378.2 ps
     - +8.9 ps
     - +9.3 ps

Release 1.0 against the release 1.1 candidate
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16, 61354b3)
     - release 1.1 candidate (r20, f5528ae)
   * - block power at the workload
     - 285.14 mW
     - 185.03 mW (goal at most 242)
   * - slice power
     - 34.11 mW
     - 21.58 mW
   * - slice standard cells
     - 12.07 mW
     - 8.84 mW (goal at most 10.3)
   * - slice SRAM banks (estimate)
     - 22.04 mW (12.04 view, 10.00 fixed)
     - 12.73 mW (2.73 view, 10.00 fixed)
   * - slice sequential, clock tree, clock gates, combinational
     - 5.49, 2.31, 0.02, 4.24 mW
     - 3.18, 1.46, 0.04, 4.16 mW
   * - top's own cells
     - 12.26 mW
     - 12.42 mW
   * - slice setup at SS, hold at FF
     - +32.0 ps, +9.6 ps
     - +31.2 ps, +10.2 ps
   * - top setup at SS, hold at FF
     - +6.4 ps, +7.9 ps
     - +5.5 ps, +9.3 ps
   * - static drop, slice and top (VDD)
     - 0.15% and 1.33%
     - 0.13% and 0.85%
   * - die areas
     - 13,927.7 and 147,554.8 um²
     - 13,927.7 and 147,554.8 um²
   * - mutants, slice (all, control)
     - 26 of 30, 18 of 20
     - 25 of 30, 16 of 20
   * - mutants, top
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - latency, throughput
     - 14 cycles, 8.000 and 6.000
     - 14 cycles, 8.000 and 6.000
   * - release bars
     - PASS at both levels
     - FAIL at both levels (slice mutants, a ``tool:`` item; top levels)

The SRAM share of every power figure rests on the typical-only SRAM view, whose clock-pin energy
ignores ``ce_in``, and on a fixed 2.5 mW a bank, so it is an estimate. The standard cells' saving,
3.23 mW a slice (26.7%), does not rest on it.
