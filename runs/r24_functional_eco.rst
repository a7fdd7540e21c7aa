r24: release 1.2, the functional ECO of STATUS bit 2, under the release bars
============================================================================

Release 1.2 adds ``STATUS`` bit 2 (a request is in flight) to release 1.1's routed top as a
functional ECO (Goldeye-BCI specification, Request tracker). ``make signoff SIGNOFF_RELEASE=1`` ran
on a clean clone of commit da00d6b with an empty home folder, beside the locked limits, from 09:24
to about 11:20 on 2026-12-25. It built release 1.1's two levels, ran ``signoff run --release`` on
each, synthesized the patched top, ran the ECO stage on release 1.1's routed top, ran the sign-off
command on the ECO's configuration under the release bars, wrote and read back the release 1.2
package and ran every own check on release 1.2.

Release 1.1, rebuilt
--------------------

Both levels' final DEFs, the slice's LEF and its three timing views equal run r21's byte for byte,
so the base flow rebuilds release 1.1 exactly (slice layout 154 s, top 195 s). Both levels gave
the verdicts of run r21:

.. code-block:: text

   bci_slice    FAIL mutants   all: 83.333 % (at least 85), 25 of 30 caught, survivor 10 (bank 0's
                               clock gate latch stuck at 1), its set-aside analysis unfinished (tool: row)
   goldeye_bci  FAIL levels    bci_slice's report says FAIL; 29 checks passed

The ECO stage
-------------

The stage (``flow/eco.mk``, ``flow/eco/``, ``scripts/eco_cones.py``) took 70 s with its views
and GDS. It reads the patched top's synthesis (13,292 cells) and release 1.1's routed database.

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - registers patched
     - 14 new (``status[2]``, ``drop_derivative[1:0]``, the tracker's ``accepted[1:0]``,
       ``accepted_derivative[1:0]`` and ``pieces[6:0]``), all swapped to ``SDFHx1``; 1 changed,
       ``cross_read_data[2]``, which keeps its clock gate
   * - cones copied
     - 75 gates from 22 leaves in the start layout (4 input ports and 18 registers), a buffer
       ``eco_leaf_N`` at each leaf's driver
   * - cells removed
     - 3, the old cone of ``cross_read_data[2]`` (``u_registers/_1291_`` to ``_1293_``)
   * - placement
     - 111 new cells placed with every start cell locked, at most 75.5 um from their aim; worst
       setup then −435.8 ps on the tracker's adder, repaired on the ECO's own cells to +2.2 ps
   * - routing
     - 194 nets routed again after placement and 18 after the routed repair, 0 violations;
       198 nets in all by the stage's list
   * - scan
     - ``status[2]`` into chain 17 and the other 13 flops into chain 18, each between two
       neighbouring flops, no new port
   * - flow timing after extraction
     - setup +17.8 ps at SS, +146.3 ps at FF; hold +16.0 ps at SS, +7.1 ps at FF

Cells added: 14 flops, 75 cone gates, 22 leaf buffers and 23 repair cells, 134 in all. The
stage's 198 nets are those whose pins changed: the new cells' nets, the leaf nets, the seven clock
leaf nets that took new flops, and the scan and scan-enable nets of the two chains. Sign-off counts
723 nets rerouted, since the detailed router also moves the wires of neighbouring nets to make
room, and counts every net whose wiring differs from the start.

Sign-off of the ECO
-------------------

``goldeye_bci-eco`` (signoff 1.6d, 2,119 s):

.. code-block:: text

   PASS  lock design bench size structure equiv placement crossings coverage electrical parasitics
         slack corners frozen gatesim grid macros exceptions clocks constrained sdc power rtl
         routing mutants ir lvs drc goals faults record   (31 checks)
         frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes; except allows
                 3 placement and 14 clock-tree changes
         goals:  cells_moved 0 (at most 0), cells_resized 0 (0), cells_added 134 (178),
                 cells_removed 3 (3), power_mw 185.03 (242), latency 14 (16), throughput 8 and 6
         faults: half_not_counted, set_late and drop_not_paid each fail the bench
         setup/func/SS 0.032253 ns, vary0_data[10] to u_tracker/accepted_derivative[0]$_DFF_P_/D
         hold/func/FF  0.004864 ns
         mutants 30 of 30 and 19 of 20; coverage lines 99.918 %, branches 99.474 %
         ir drop VDD 0.849 %, VSS 0.844 %
   FAIL  levels       bci_slice's report says FAIL
   N/A   antenna, rebuilt

Own checks on release 1.2
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - package and read-back
     - PASS; func setup +17.8 ps at SS (sign-off +32.3 ps), hold +10.0 ps at FF (+4.9 ps)
   * - ``equiv-eco``, ``equiv-eco-fault``
     - EQUIVALENT in 9 s; release 1.1's top NOT-EQUIVALENT to the patched RTL in 16 s
   * - ``status-probe-eco``
     - PASS, bit 2 read zero ahead of no result piece in eight runs
   * - scan shift
     - slice PASS; top PASS, 20 chains, chain 17 954 flops non-inverting, chain 18 965 flops
       inverting
   * - four-state, mutant proofs, store reach
     - PASS
   * - flat timing across both levels
     - PASS in 6 sessions (764 s): func setup +32.25 ps at SS, hold +4.86 ps at FF; clock-path
       slew 56.1 / 40.8 / 38.2 ps at SS / TT / FF over 73,480 pins (limit 68 ps at SS); port
       registers within 37.3 ps of the top's mean of 415.4 ps (window 47.2 ps)
   * - scan boundary
     - PASS in every session, 81 scan pins constrained or held
   * - levels
     - PASS: SLVT 21.75% of the slice, 0.64% of the top; VDD drop 0.965% and VSS 0.959% over both
       levels
   * - floorplan, withdrawn shape
     - PASS

The run ended "signoff: 20 passed, 3 failed" in 111 minutes, the three being the sign-off steps
of the slice, the top and the ECO, each on the slice's mutant item alone. Every sign-off figure
of the ECO equals that of the working-tree run that recorded ``runs/signoff.csv`` (commit
c274e1b), and the record check passed. The layout picture ``doc/images/goldeye_bci_eco.png`` was
drawn from this run's GDS and DEF with ``make eco-picture``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r21, r24's base)
     - release 1.2 (r24)
   * - top's placed cells, standard cells
     - 24,119
     - 24,250 (+134 added, −3 removed, 0 moved or resized)
   * - top's cell area
     - 3,126.1 um²
     - 3,141.6 um²
   * - setup at SS (sign-off)
     - +38.3 ps
     - +32.3 ps, on the ECO's new path
   * - hold at FF (sign-off)
     - +4.4 ps
     - +4.9 ps
   * - flat timing, setup at SS / hold at FF
     - +33.8 / +4.42 ps
     - +32.25 / +4.86 ps
   * - block power at the workload (estimate)
     - 185.17 mW
     - 185.03 mW
   * - static drop, VDD over both levels
     - 0.966%
     - 0.965%
   * - clock pin slew at typical, top
     - 27.6 ps
     - 33.8 ps
   * - ``[frozen]``
     -
     - ports, pins, pin order, outline, placement and clock tree unchanged but for the 3 removed
       cells and the 14 new sinks; 723 nets rerouted
