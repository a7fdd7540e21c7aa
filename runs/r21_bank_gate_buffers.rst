r21 bank gate buffers: flat clock slew met, and make signoff under the release bars
===================================================================================

Run r20 left flat timing failing on clock-path slew at SS: the two ICGx8DC gates of banks 0 and 1
hung straight on one register leaf's input net, and their 5.7 fF clock pins took that net, its
driver and its five leaves to 72.2 to 76.3 ps against the 68 ps limit. Commit 07e74dd feeds each
bank gate through a BUFx6f of its own from the same leaf input, as release 1.0 fed each bank
through a BUFx12f, so the leaf's input net sees 1.2 fF a bank. Nothing else changed: the RTL,
constraints and every other stage are those of run r20.

Layout and sign-off in the working tree
---------------------------------------

The layouts of both levels were rebuilt from the clock tree stage of the slice (``make final``,
3 minutes). In an own session on the routed slice (DEF and SPEF, SS, the kit's views) the bank
gates' clock pins see 16.7 to 17.6 ps, their outputs 40.2 ps and the banks' clock pins 30.2 ps;
the banks are reached at 242 to 253 ps from the slice clock pin, about 10 ps later than in run
r18, through the added buffer.

Whole sign-off runs of each level with ``--record`` (slice 13 minutes, top 30 minutes) gave
SIGNOFF OPEN: the slice on its mutant ``tool:`` item, the top on levels, every other check passed.
They wrote ``runs/signoff.csv`` (commit f1fc4a9), since the top's setup margin moved by more than
the record check's 2% of the period.

make signoff under the release bars
-----------------------------------

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit f1fc4a9 with an empty home folder,
beside the locked limits, from 03:29 to 04:32 (63 minutes). It built both levels to GDS, ran
``signoff run --release`` on each level into its own output folder, wrote the hand-off package of
both levels, read the top's package back and ran every own check: "signoff: 14 passed, 2 failed",
the two sign-off steps. Every sign-off figure equals that of the working-tree runs above.

``bci_slice`` (signoff 1.6d, times left out):

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, bench, macros, crossings, coverage,
         equiv, parasitics, electrical, corners, slack, lvs, routing, drc, gatesim, exceptions,
         constrained, clocks, sdc, rtl, power, ir, goals, record   (28 checks)
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's
               idle pins, unused reads or order of words, or scan mode
         note: survivor 10 (all): rtl/lib/bci_clock_gate.sv:12:
               u_store.u_banks.g_bank[0].u_sram.u_gate.enable_latched stuck at 1
   N/A   frozen, antenna, rebuilt, levels, faults
   figures: power_mw=21.627 standard_cell_power_mw=8.8942 setup_slack_ns=0.033809
            hold_slack_ns=0.010088 die_area_um2=13928 synth_cells=38128
   SIGNOFF FAIL bci_slice (not signed off): 28 passed; failed: mutants

``goldeye_bci``:

.. code-block:: text

   PASS  29 checks, among them slack, clocks, power, ir, mutants, lvs, drc, goals, record
         setup/func/SS 0.03833 ns, vary1_valid to u_router/g_port[1].u_skid.in_ready$_SDFF_PP0_/D
         hold/func/FF  0.004418 ns, vary1_data[13] to u_router/g_port[1].u_skid.spare_data[13]$_DFF_P_/D
         port_skew/func/SS/clk 0.014664 ns (at most 0.04715), mean 0.4153
   FAIL  levels       0 of 1 items passed (bci_slice's report says FAIL)
   N/A   frozen, antenna, rebuilt, faults
   figures: power_mw=185.17 setup_slack_ns=0.03833 hold_slack_ns=0.004418 synth_cells=13209
   SIGNOFF FAIL goldeye_bci (not signed off): 29 passed; failed: levels

Survivor 10 is the ``tool:`` row of runs r18 to r20: sign-off's own rule would set it aside, as it
set aside 12 others, but its analysis does not finish on the slice. Under ``--release`` nothing
may stand open, and the top's levels check needs the slice's run to pass, so release 1.1 is not
signed off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - ``make flat-timing``
     - pass: func SS setup +33.81 ps (a slice's reciprocal into its multiplier), hold +16.90 ps;
       func FF hold +4.42 ps (a request input into a skid buffer); shift passes; port registers
       within 37.3 ps of the top's mean of 415.3 ps at SS (window 47.2 ps); clock-path slew over
       73,466 pins: 56.1 ps at SS (limit 68), 40.8 ps at typical (60) and 38.2 ps at FF (57)
   * - ``make package``, ``make package-readback``
     - pass (table below)
   * - ``make scan-shift``, ``make scan-boundary``, four-state run, ``make mutant-proofs``,
       ``make mutant-store-reach``
     - pass
   * - ``make check-levels``, ``make check-floorplan``, ``make check-shape``
     - pass: SLVT 21.75% of the slice and 0.63% of the top (limit 35%), drop VDD 0.966% and VSS
       0.959% over both levels (limit 2.5%), channels and outline, no withdrawn shape

The RTL is that of run r20, whose ``scripts/bench_sizes.sh`` figures (8.000 pixel-components a
cycle at ``QUADS_IN_FLIGHT`` 2, 4 and 5) stand; the script was not run again.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - functional, SS
     - +39.1 ps
     - +38.3 ps
     - +20.7 ps
     - +16.9 ps
   * - functional, FF
     - +148.9 ps
     - +149.2 ps
     - +10.2 ps
     - +4.4 ps
   * - shift, SS
     - +5,928.7 ps
     - +5,967.1 ps
     - +20.7 ps
     - +16.9 ps
   * - shift, FF
     - +6,455.7 ps
     - +6,468.1 ps
     - +10.2 ps
     - +4.4 ps

The top's margins
-----------------

The top's RTL, constraints and settings are those of run r20, but its layout starts again from the
floorplan whenever the slice's views change, and the added buffers moved the slice's timing views
slightly. Its worst setup path moved from a request data input (+5.5 ps, r20) to
``vary1_valid`` into the skid buffer's ``in_ready`` (+38.3 ps), and its worst hold at FF fell from
+9.3 to +4.4 ps, on request data inputs into the skid buffers, whose budgets are the locked
minimum of zero. No fix at the cause was made, and the better setup figure is not claimed as
one: across runs r18 to r21 the same top gave +0.3 to +38.3 ps of setup.

Release 1.0 against the release 1.1 candidate
---------------------------------------------

Power is from the sign-off power check at the workload; ``make power-breakdown`` splits it by class.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16, 61354b3)
     - release 1.1 candidate (r21, f1fc4a9)
   * - block power at the workload
     - 285.14 mW
     - 185.17 mW (goal at most 242)
   * - slice power
     - 34.11 mW
     - 21.63 mW
   * - slice standard cells
     - 12.07 mW
     - 8.89 mW (goal at most 10.3)
   * - slice SRAM banks (estimate)
     - 22.04 mW (12.04 view, 10.00 fixed)
     - 12.73 mW (2.73 view, 10.00 fixed)
   * - slice sequential, clock tree, clock gates, combinational
     - 5.49, 2.31, 0.02, 4.24 mW
     - 3.17, 1.44, 0.04, 4.24 mW
   * - top's own cells
     - 12.26 mW
     - 12.15 mW
   * - slice setup at SS, hold at FF
     - +32.0 ps, +9.6 ps
     - +33.8 ps, +10.1 ps
   * - top setup at SS, hold at FF
     - +6.4 ps, +7.9 ps
     - +38.3 ps, +4.4 ps
   * - worst clock-path slew at SS, flat
     - 60.0 ps
     - 56.1 ps (limit 68)
   * - static drop, slice and top (VDD)
     - 0.15% and 1.33%
     - 0.12% and 0.85%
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
3.18 mW a slice (26.3%), does not rest on it.
