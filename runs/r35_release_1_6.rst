r35: release 1.6 from a clean clone, with the later leaves and the port hold top-up
====================================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 7b996c8 with an empty home
folder, from 01:39 to 04:15 on 2026-12-27 (155 min 38 s). It is the first whole release run with two
flat sessions in each of the last two lanes (commit e5b03c3).

Layouts
-------

Both levels came out byte for byte equal to the working-tree layouts of run r34 (final DEF, GDS
and timing views): the slice's also equal to runs r29, r30 and r33, the top's with the later
leaves at ``u_slice1`` and ``u_slice5`` and the six request registers resized by the port hold
top-up.

Sign-off under the release bars
-------------------------------

.. code-block:: text

   SIGNOFF FAIL bci_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
     fail die_area_um2: 14579 (at most 13930) [open: ...]
   SIGNOFF FAIL goldeye_bci (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt
     fail bci_slice: build/signoff/bci_slice/report.json says FAIL [open: ...]
     fail die_area_um2: 1.5288e+05 (at most 1.4756e+05) [open: ...]

Each failure is an open row of ``tb/pending``, and the release bars let nothing stay open. Every
other check passed at both levels, with the record's figures within their tolerance (record 24 of
24 at both levels):

- slice: setup +29.2 ps at SS, hold +10.9 ps at FF, power 23.13 mW (standard cells 10.12 mW),
  static drop 0.110% on VDD and 0.111% on VSS, mutants 26 of 30 and 17 of 20;
- top: setup +27.6 ps in ``func`` (``vary0_data[6]`` into ``u_router/g_port[0].u_skid.spare_data[6]``)
  and +76.6 ps in ``shift`` at SS (``scan_en`` to ``u_slice7``), hold +11.2 ps at FF (a scan path
  out of the resized ``u_router/g_port[1].u_skid.spare_valid``), port skew 32.5 ps against
  47.15 ps (``u_steering/u_skid.head_data[96]``), power 198.34 mW with each slice at 23.13 mW,
  static drop 1.004% on VDD and 0.992% on VSS, cell area 3,468.22 um², mutants 30 of 30 and 19 of
  20, faults 7 of 7; DRC on the sampled windows and LVS passed.

Own checks
----------

All 26 own steps passed, among them:

- ``make flat-timing``, two sessions at a time in its lane, no session stopped: every part passed
  in all six mode and corner sessions. Port margins: setup +27.58 ps at SS (``vary0_data[6]``),
  hold +12.26 ps at FF (``vary1_valid`` into ``u_router/g_port[1].u_skid.spare_valid``, +8.50 ps
  in r33). The slices' registers lie -25.3 to -6.9 ps from the reference at FF, inside the window
  of -26 to +2 ps (r33: -26.2 ps, 16 outside), with ``u_slice1`` and ``u_slice5`` at -19.3 and
  -19.5 ps on average. The skid buffers' data registers lie 16.2 to 36.8 ps ahead of the reference
  at SS. Clock slew 58.1, 54.9 and 53.5 ps at SS, typical and FF. 2,619 hold buffers in the top
  (port_gated 1,402, port_free 74, register_port 359, rest 605, output 179), as in r33.
- ``make clock-arrivals-fault``: caught.
- ``make scan-enable-timing``: ``u_slice7`` +77.4 ps through the views' checks, the least of any
  pin; the slice's 8,436 pins +964.8 ps and the top's 3,274 +761.7 ps; its fault run (a 7 ns
  tester period) caught at both levels.
- the view agreement: every boundary pin within 5 ps of flat timing in all six mode and corner
  pairs (worst 4.70 ps of setup and 3.50 ps of hold at SS); views from the router's own extraction
  failed it in all six (worst 11.14 ps), so its fault run was caught.
- ``make package-readback``: every mode and corner passed; func setup +27.6 ps at SS and hold
  +11.2 ps at FF, as at sign-off.
- ``make check-levels``: SLVT 12.74% in the slice and 1.01% in the top; static drop over both
  levels 1.113% on VDD and 1.103% on VSS (an estimate; limit 2.5%). The slice's own drop is 0.110%
  and 0.111%, the top's 1.004% and 0.992%. Release 1.5 gave 0.921% and 0.936% over both
  levels; its top's own drop was not recorded, but release 1.4, of the same power (182.55 mW), gave
  0.833% for the top of 0.920% over both levels on VDD. Taking that as release 1.5's, the top's
  own VDD drop rose by 0.17 points. The block's power rose by 8.5% (182.81 to 198.34 mW), which at
  the same grid and feed points accounts for about 0.07 of them; the rest was not examined.
- the spare reports and their fault, the power breakdown, the floorplan, scan shift and boundary,
  four-state, status, mutant proof, equivalence and withdrawn-shape checks.

The top's drop analysis reads feed points drawn for release 1.5's outline (``top_own:bump_map_outline``):
``make bump-sources`` gives its generator 543.24 by 271.62 um, where release 1.6's die is 552.96 by
276.48 um. On the whole die the generator gives the same 123 VDD points and 136 VSS points in
place of 120; the 16 new ones lie along the north edge, where their pads would overhang the die.
No drop analysis was run on that map.

Step times
----------

.. code-block:: text

   technology           PASS (6 s)
   layout-slice         PASS (925 s)
   signoff-slice        FAIL (1345 s)     beside layout-top
   layout-top           PASS (878 s)
   signoff-top          FAIL (3269 s)     beside package ... withdrawn-shape
   view-agreement       PASS (3434 s)     beside package-readback ... spare-report-fault
   package-readback     PASS (139 s)
   flat-timing          PASS (2161 s)
   clock-arrivals-fault PASS (821 s)
   scan-enable-timing   PASS (309 s)
   scan-boundary        PASS (337 s)
   signoff: 26 passed, 2 failed

The landing checks ran beside it on a clean clone of the same commit with an empty home folder,
at a lower priority: "29 passed, 0 failed" in 32 min 0 s. The release run took 17 min longer than
r33, mostly in the two-session lanes (view agreement 57 min against 31) and the top's DRC.
