r26: release 1.4, the metal revision of release 1.3 through the top's spares, under the release bars
=====================================================================================================

Release 1.4 changes the register port of release 1.3's routed top through its spare cells, in V1
to M4 alone: ``SLICE_ENABLE`` ignores a write whose bits 7:0 are clear, and ``IDENT`` reads
0x4243_4902 (Goldeye-BCI interface, Register port; Goldeye-BCI specification, Metal revision of
release 1.4). ``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 859898b with an
empty home folder, beside the locked limits, from 18:16 to 20:03 on 2026-12-25 (106 min 25 s). A first
start of the same run, 40 minutes earlier, failed the top's faults check when the disk filled
while the faults' copies of the project were written. It was stopped, old build folders were
removed, and the run started again from a fresh clone.

Before it, whole working-tree sign-off runs of the slice, the top and the revised top, each with
``--record``, ended SIGNOFF PASS and wrote ``runs/signoff.csv`` (commit 7b193c4). This run rebuilt
release 1.3 byte for byte (``make metal-start-check``: the top's final DEF, database and GDS and the
slice's GDS carry run r25's checksums, recorded in ``flow/metal/release_1_3.sha256``), and the
revision's final DEF, netlist and GDS byte for byte equal to those of the working-tree runs.

Verdicts
--------

.. code-block:: text

   bci_slice        SIGNOFF PASS   30 passed; mutants 26 of 30 (86.7%), control 17 of 20 (85%)
   goldeye_bci      SIGNOFF PASS   31 passed, the record among them
   goldeye_bci-eco  SIGNOFF PASS   32 passed: frozen, goals (cells added, removed, moved and
                                   resized 0, nets rerouted 26 of 36), equiv, rtl, faults 6 of 6,
                                   record 22 of 22
   signoff: 40 passed, 0 failed

The slice's mutant check catches mutants 10 and 106 since the RAM model that sign-off simulates
(``tb/models/fakeram_256x64_checked.sv``) fails on a bank clock edge whose chip enable is low. Its
survivors are 16, 17, 20 and 21 of the whole draw and 94, 98 and 99 of control logic. The top's
levels check follows the slice's verdict and passes with it.

Revision
--------

``make metal-map`` took eleven spares, eight of island i04 and three of island i00, and island
i00's TIEHI. ``make metal-layout`` connected them on release 1.3's routed top (580 nets and cells
held from repair before and after the edits) and routed with no violation. ``make metal-wires``:
26 nets rerouted, layers changed M2, M3, M4, V1, V2 and V3.

``make mask-diff`` on the merged GDS against release 1.3's:

.. code-block:: text

   M1 drawing                  19/0     0.000000         0      0  no       same
   M2 drawing                  20/0     0.358650       330      0  yes      differs
   V1 drawing                  21/0     0.028512        88      0  yes      differs
   V2 drawing                  25/0     0.035964       111      0  yes      differs
   M3 drawing                  30/0     4.679910       219      0  yes      differs
   V3 drawing                  35/0     0.014688        34      0  yes      differs
   M4 drawing                  40/0     1.089840        52      0  yes      differs
   mask diff: PASS, ... differs from ... only on M2 V1 V2 M3 V3 M4 of goldeye_bci
   mask-diff-fault: caught, a base layer differs with one cell moved by one site

Every other layer, the slice's cell and the SRAM's cell are the same. The columns are the XOR area
in um2 and the polygons of the difference.

Paths through the used spares on sign-off's parasitics (``make metal-paths``, functional mode):

.. list-table::
   :header-rows: 1

   * - spares
     - setup at SS
     - hold at FF
   * - ``spare_i04_nand2_0`` to ``_2``, ``spare_i04_nor2_0``, ``_2``, ``spare_i04_ao21_1``,
       ``spare_i04_inv_2`` (zero detection)
     - +451.5 to +467.0 ps against the 943 ps crossing bound
     - not timed: a crossing from ``reg_clk`` to ``clk``
   * - ``spare_i04_ao21_0`` (``keep``)
     - +439.8 ps
     - not timed, as above
   * - ``spare_i00_inv_2``, ``spare_i00_nor2_2`` (``IDENT`` bit 0)
     - +691.2 ps
     - +91.8 and +86.3 ps
   * - ``spare_i00_ao22_1`` (``IDENT`` bit 1)
     - +664.4 ps
     - +85.4 ps

Own checks of the revision
--------------------------

- ``make metal-points``: exactly the ten expected points differ between release 1.3's synthesis
  and the patched RTL's (1,040 of the 1,197 points shown equal by random patterns only).
- ``make metal-compare``: exactly the ten points differ between the two routed netlists, every
  other point structurally equal; ``metal-compare-fault``: caught, a point beyond the fix differs.
- ``make metal-scan-shift``: 20 of 20 chains shift through the revised netlist.
- ``make metal-spare-report``: the eleven used spares listed; the free spares reach every register
  within 34.9 um of each type (bound 40 um).
- ``make metal-package``: the slice's 13 files carry release 1.3's checksums;
  ``make metal-package-readback``: within 5 ps of sign-off in both modes at all three corners
  (func SS +26.3 / +23.5 ps, func FF +159.6 / +10.1 ps).
- ``make metal-flat-timing``: flat timing, port skew, clock slew and the port margins pass in six
  sessions; port paths setup +34.8 ps at SS and hold +14.3 ps at FF, clock-path slew at most 49.5, 42.0 and 40.9 ps at SS, typical and FF (limits 68, 60 and 57 ps).
- ``make metal-levels``: SLVT 13.75% in the slice and 1.79% at the top (limit 35%), static drop over both levels 0.920% on VDD and 0.935% on VSS (limit 2.5%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r25)
     - release 1.4 (r26)
   * - top setup at SS / hold at FF
     - +26.3 / +10.1 ps
     - +26.3 / +10.1 ps
   * - top cell area, placed cells
     - 3,415.4 um2, 26,841
     - the same
   * - top wire length
     - 493,966 um
     - 494,261 um
   * - block power at the workload (estimate)
     - 182.55 mW
     - 182.55 mW
   * - top static drop (sign-off)
     - 0.833%
     - 0.833%
   * - ``IDENT``
     - 0x4243_4901
     - 0x4243_4902
