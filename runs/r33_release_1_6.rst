r33: release 1.6 from a clean clone
===================================

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 0d23afe with an empty home
folder, from 19:12 to 21:31 on 2026-12-26 (138 min 39 s). It is the first release run with the steps side by
side (the slice's sign-off beside the top's layout, the own checks that read no sign-off output
beside the top's sign-off, and the others in two lanes), and the first to run every step to its
end since release 1.5.

Layouts
-------

Both levels came out byte for byte equal to the working-tree layouts of run r32 (final DEF and
GDS checksums): the slice's also equal to runs r29 and r30, the top's with the lead trim and the
shift repair after routing.

Sign-off under the release bars
-------------------------------

.. code-block:: text

   SIGNOFF FAIL bci_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
     fail die_area_um2: 14579 (at most 13930) [open: ...]
   SIGNOFF FAIL goldeye_bci (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt
     fail bci_slice: build/signoff/bci_slice/report.json says FAIL [open: ...]
     fail die_area_um2: 1.5288e+05 (at most 1.4756e+05) [open: ...]

Each failure is an open row of ``tb/pending``, and the release bars let nothing stay open. Every
other check passed at both levels, with the record's figures within their tolerance:

- slice: setup +29.2 ps at SS, hold +10.9 ps at FF, power 23.13 mW, mutants 26 of 30 and 17 of
  20 (one proved equivalent, one set aside);
- top: setup +28.5 ps in ``func`` and +73.9 ps in ``shift`` at SS (``scan_en`` to
  ``u_slice7``), hold +8.5 ps at FF, port skew 31.7 ps against 47.15 ps
  (``u_steering/u_skid.head_data[96]``), power 198.33 mW with each slice at 23.13 mW, 26,303
  placed cells of 3,467.75 um², mutants 30 of 30 and 19 of 20; DRC on the sampled windows and
  LVS passed.

Own checks
----------

25 of the 26 own steps passed in the run. Among them:

- the package read-back: every mode and corner within 0 ps of sign-off (func +28.5 / +31.4 ps at
  SS, shift +73.9 ps of setup at SS, hold +8.5 ps at FF);
- ``make scan-enable-timing``: ``u_slice7`` +74.4 ps, the least of any pin; its fault run caught
  at both levels;
- the view agreement, for the first time to its end: every boundary pin within 5 ps of flat
  timing in all six mode and corner pairs (worst 4.43 ps of setup and 3.44 ps of hold at SS,
  16 pin checks crossed by no path in either session in ``func``), and views from the router's
  own extraction failed it in four pairs (worst 10.56 ps), so its fault run was caught;
- ``make check-levels``: SLVT 12.74% in the slice and 1.01% in the top, static drop over both
  levels 1.113% on VDD and 1.103% on VSS (an estimate; limit 2.5%);
- the spare reports, the power breakdown, the floorplan, scan shift and
  boundary, four-state, status, mutant proof and withdrawn-shape checks.

``make flat-timing`` failed. Its three sessions ran beside three of the view agreement's, each
grew to about 9.4 GB, and the kernel stopped two of them when the 47 GB of the machine ran out:

.. code-block:: text

   scripts/flat_timing.sh: line 94: 21516 Killed   SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner ...
   Out of memory: Killed process 21516 (sta) total-vm:9319328kB, anon-rss:9271064kB
   flat_timing: FAIL in 2 of 6 sessions

It was run again alone on the same build from 21:31 to 21:56, with nothing else on the machine,
and failed only its arrival windows at FF, as in run r32:

.. code-block:: text

   clock_arrivals: func FF FAIL, 16 slice registers more than 14 ps off their target,
                   worst 14.2 ps at u_slice5/u_queue/g_entry[3].column[3]$_DFF_P_
   clock_arrivals: FAIL in 2 of 6 sessions
   flat_timing: PASS in 6 sessions
   port_skew: PASS in 6 sessions
   clock_slew: PASS in 6 sessions
   port_margins: PASS in 6 sessions

Port margins: setup +28.5 ps at SS, hold +8.5 ps at FF; port skew 31.7 ps; 2,619 hold buffers in
the top. ``make signoff`` now runs two flat sessions in each of its last two lanes (about 38 GB at
the peak); no whole release run has used that yet.

Step times
----------

.. code-block:: text

   technology           PASS (6 s)
   layout-slice         PASS (897 s)
   signoff-slice        FAIL (1714 s)     beside layout-top
   layout-top           PASS (1270 s)
   signoff-top          FAIL (3067 s)     beside package ... withdrawn-shape (1,549 s in all)
   view-agreement       PASS (1855 s)     beside package-readback ... spare-report-fault
   package-readback     PASS (118 s)
   flat-timing          FAIL (1267 s)
   clock-arrivals-fault PASS (601 s)
   scan-enable-timing   PASS (196 s)
   scan-boundary        PASS (415 s)
   signoff: 25 passed, 3 failed

The landing checks ran beside it on a clean clone of the same commit with an empty home folder:
"29 passed, 0 failed" in 27 min 50 s, slower than alone while the release run shared the
machine.
