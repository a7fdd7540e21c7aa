r18 clock gating for power: layouts, sign-off and the release equivalence
=========================================================================

This run built the clock gating of release 1.1 (specification, Clock gating for power), whose
reason is run r17, through both levels to GDS, signed both levels off as a whole in the working
tree, and compared the slice RTL with release 1.0's. Layout and sign-off ran on this machine
with the thread counts of the ``Makefile`` (``THREADS=8`` for the slice, 4 and 8 for the top).

Layouts
-------

Three slice layouts were built, each through GDS and the hand-off views in about two minutes,
and the top once on L1 and once on L3.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup at SS after the ECO (router's timer)
     - hold at FF
     - result
   * - L1
     - clock gates of commit 7f3006e, bank gates hung on the nearest register leaf
     - +29.8 ps
     - +11.7 ps
     - sign-off's power check failed: its workload run on the final netlist gave NaN from cycle 77
       (``value beat of tag 0 ... seen 7fc00000...``). Banks 0 and 1 hung on
       ``clkbuf_leaf_13_u_barycentric__02304_``, a leaf behind the barycentric front gate, so they
       were clocked only in that window.
   * - L2
     - the clock tree stage takes only leaves of the free tree (commit 7a20ed1)
     - +32.0 ps
     - +11.7 ps
     - power 21.567 mW at the workload, clocks and electrical pass (partial sign-off)
   * - L3
     - the held-pixel gate enabled by the held passes only, not every lane result (its duty fell
       from 0.949 to 0.475)
     - +21.5 ps
     - +10.5 ps
     - whole sign-off below

On L3 the four bank clock pins see 48.7 to 48.8 ps of slew at SS and are reached at 231 to 245 ps
from the slice clock pin, their gates' clock pins at 178 to 190 ps, and the slice's port registers
at a mean of 205 ps (own timing of the routed DEF and SPEF at SS, and sign-off's clock check).
Release 1.0 reached the port registers at 185 ps: the barycentric gates, each with about 700
flops behind it, deepened the balanced tree by about 20 ps.

Whole sign-off in the working tree
----------------------------------

``signoff run signoff/bci_slice.toml --out build/signoff/bci_slice --record`` on L3 (commit
6551195 with the pending row below) took 18 minutes beside other runs: SIGNOFF OPEN, 27 checks
passed, open: mutants, not applicable: frozen, antenna, rebuilt, levels, faults and record (the
run wrote ``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      (every run on the synthesis and final netlists, from three seeds and ones)
   OPEN  mutants      1 of 2 items passed
         all fail 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         control pass 80 % (at least 70), 16 of 20 caught
   PASS  goals        2 of 2 items passed
         die_area_um2 pass 13928 (at most 13930)
         standard_cell_power_mw pass 8.8685 (at most 10.3)
   figures: power_mw=21.601 setup_slack_ns=0.031022 hold_slack_ns=0.010376

``signoff run signoff/goldeye_bci.toml --out build/signoff/goldeye_bci --record`` on the top's
layout over L3 took 43 minutes beside other runs: SIGNOFF OPEN, 28 checks passed, open: levels
(the slice's run says OPEN), not applicable: frozen, antenna, rebuilt, faults and record.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS pass 0.000299 ns (at least 0), vary1_data[6] to u_router/g_port[1].u_skid.head_data[6]$_DFF_P_/D
         hold/func/FF  (worst hold over the corners +8.9 ps)
   PASS  clocks       port registers 15.6 ps off a mean of 417.5 ps at SS
   PASS  power        185.3 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 0.848 %, drop/VSS 0.843 % (at most 1.5)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       bci_slice: build/signoff/bci_slice/report.json says OPEN
   PASS  goals        power_mw pass 185.28 (at most 242), die_area_um2 pass 1.4755e+05
   figures: power_mw=185.28 setup_slack_ns=0.000299 hold_slack_ns=0.008927

The top's setup margin fell from +6.4 ps (release 1.0) to +0.3 ps, on the same kind of path, a
request input into a skid buffer, which lies wholly in the top. The router's timer had given the
top +23.1 ps over L1's slice and +1.0 ps over L3's. The slices' registers are now reached about
20 ps later behind their clock pins, and the top's tree, balanced against them, moved with them.
The block's power, 185.28 mW, is the eight slices' 172.81 mW and the top's own 12.48 mW (12.26 mW
in release 1.0).

Power, release 1.0 against L3
-----------------------------

``bci_slice`` at the workload, func mode, TT, from each run's sign-off power check (mW):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (r16)
     - L3
   * - SRAM banks, view (estimate)
     - 12.04
     - 2.73
   * - SRAM banks, fixed 2.5 mW a bank (estimate)
     - 10.00
     - 10.00
   * - sequential
     - 5.49
     - 3.17
   * - clock tree
     - 2.31
     - 1.45
   * - clock gates
     - 0.02
     - 0.04
   * - combinational
     - 4.24
     - 4.21
   * - slice total
     - 34.11
     - 21.60
   * - standard cells (total less macros)
     - 12.07
     - 8.87

The SRAM share rests on the typical-only SRAM view, whose clock-pin energy ignores ``ce_in``,
and on a fixed 2.5 mW a bank, so it is an estimate: a compiled macro would save most of it by its
chip enable alone. The standard cells' saving, 3.20 mW a slice (26.5%), does not depend on it.

By unit on L3 (``scripts/power_breakdown.py``):

.. code-block:: text

   unit                  total    macro     seq   gate   tree    comb  flops  gated clk duty Q chg/cyc
   u_store               3.849    2.733   0.683  0.018  0.002   0.414   1393   1120    0.204    0.0207
   u_lane                2.713    0.000   0.663  0.000  0.000   2.050    359      0    1.000    0.1418
   (level)               2.127    0.000   0.000  0.000  1.427   0.701      0      0    0.000    0.0000
   u_barycentric         1.463    0.000   0.797  0.003  0.010   0.653   2303   2237    0.212    0.0157
   u_control             0.945    0.000   0.726  0.005  0.010   0.204    779    388    0.570    0.0488
   u_buffer              0.381    0.000   0.189  0.011  0.002   0.179   2029   1920    0.058    0.0011
   u_queue               0.123    0.000   0.112  0.003  0.001   0.007    621    558    0.117    0.0031

The new gates' enables are high in these shares of the workload's cycles: front 0.169, middle
0.216, back 0.157, pass operands 0.237, held pixels 0.475, banks 0.181 to 0.212, and each bank
sees exactly those edges (0.181 to 0.212 a cycle, against 1.000 in release 1.0).

Mutants
-------

The slice's draw of 30 now holds mutant 10, bank 0's gate latch stuck open, which clocks that
bank in idle cycles and changes nothing else. Sign-off's rule sets such a mutant aside ("all it
changes is a RAM's pins while idle"), but its analysis of 10 stopped at its 16 s CPU limit
(``mutants/proofs/spread10.log`` at frame 9 after 12.8 s), and 10 counts as a survivor: 25 of
30 against a bar of 26. The same happens to control mutants 98 (a bank's chip enable stuck on) and
106 (a bank gate's test enable inverted), which that draw's bar still allows. ``patience = 4`` in
the slice's configuration did not raise that limit and was taken out again. The item stands as a
``tool:`` row of ``signoff/pending``. The store sub-bank unit test (``make unit-tests``) counts
each bank's edges against its enabled cycles and fails on all three mutants, applied by hand to
copies of the RTL: 10 and 106 by clocking banks in idle cycles, 98 by enabling bank 1 in every
cycle. The top's mutant check passed (30 of 30 and 19 of 20 as before, survivor 90).

Equivalence with release 1.0
----------------------------

``make equiv-release`` compares the slice RTL with release 1.0's in the functional mode:
the reference is the release's RTL, the candidate a netlist of the current RTL, both with every
bank built from ``flow/equivalence/fakeram_256x64.v`` (a model that holds its read data in an idle
cycle, where the simulation model leaves it unknown), and clock gates are read as enables. The
unit jobs ``make equiv-release-banks`` and ``make equiv-release-control`` compare one unit each in
the same way. Only exit 0 counts as a pass, and each budget is 1,800 s.

.. list-table::
   :header-rows: 1

   * - attempt
     - compared
     - outcome
   * - 1
     - the whole slice, banks from the simulation model, mode replace
     - no answer (exit 2) after 1,331 s: "no relation between the registers was found"; 256
       points differed under the name pairing, the banks' read data that the simulation model
       leaves unknown in idle cycles
   * - 2
     - the barycentric unit alone, both releases wrapped so that the data outputs show only while
       their valid is high, mode replace
     - no answer (exit 2) after 1,661 s, no relation found
   * - 3
     - as 2, mode settled with 24 ticks unseen
     - no answer (exit 2) after 849 s, no relation found and no trace that parts the designs
   * - 4
     - the slice with the release's barycentric unit on the candidate side (bank and control
       gates alone), holding bank model, synthesis stages as hints
     - no answer (exit 2) at the budget: 403 compare points not decided
   * - 5
     - as 4 with the release's store files too (the control gates alone)
     - stopped without an answer after 1,440 s
   * - 6
     - as 5 with the banks as boxes of the SRAM view on both sides (by hand, not a target)
     - stopped without an answer after about 1,150 s
   * - 7
     - ``make equiv-release-banks``: the sub-banks with their gates, each side in the current
       ports
     - equivalent (exit 0) in about 2 minutes; not equivalent (exit 1) with a bank gate enabled by
       the write enable alone
   * - 8
     - ``make equiv-release-control``: the slice control with its operand and hold gates
     - equivalent (exit 0) in under a minute; not equivalent (exit 1) with the hold gate leaving
       out the ddx pass
   * - 9
     - as 2, with the candidate's synthesis stages as hints
     - no answer (exit 2) after 1,682 s, no relation found

The bank gates and the control's gates are therefore proved equal to release 1.0 unit by unit.
The slice as a whole and its barycentric unit are not. The equivalence tool's own account of
attempt 2 (see the equivalence log excerpts of run r18, in the tools folder) is that its relation
lacks pairings for some registers: the gated registers of the barycentric unit hold where release
1.0 loads words that no output takes, so no register of the candidate equals its partner in every
cycle, and a proof needs an invariant on the quad timing
that the tool did not find. The equivalence of the release 1.1 slice RTL with release 1.0's is
therefore not proved, and stands as a failure in ``signoff/pending``
(``slice_own:release_equivalence``). What stands in its place for the barycentric unit, none of it
a proof: the locked testbench's twelve runs on the RTL and, in sign-off, on the synthesis and
final netlists from four starts each; and the barycentric unit test, which fails when any window
is narrowed by two cycles.
