r32: the skid buffers' lead trimmed and scan_en repaired on the routed top
==========================================================================

Release 1.6's layout of run r29 failed two sign-off items at the top, each traced in r29's
record: the shift mode's path from ``scan_en`` to ``u_slice7``'s pin (-93.3 ps at SS, 20 buffers
of the electrical repair that no timing repair sees, since the functional mode holds ``scan_en``
at 0), and the skew of the intake's earliest data register (47.3 ps against 47.15 ps, from a
lead that the tree stage could not aim closer than 46 ps, run r31). Both are now mended in the
repair after routing (``flow/route/eco.tcl``), so the top keeps r29's placement, tree and routes
up to that stage. Both levels were laid out from the working tree in a build of its own on
2026-12-26 from 17:54 to 18:18, twice for the top's last stages; the slice came out byte for
byte equal to r29's and r30's.

Changes to the repair after routing
-----------------------------------

- On the routed wires, a ``BUFx2_ASAP7_75t_L`` goes in front of each skid buffer's clock gate
  whose registers lead the mean of the top's ``clk`` registers by more than 30 ps at SS, and
  stays while they still lead by 15 ps or more.
- Once every functional repair is done, the shift constraints are read, the functional case
  analysis on ``scan_en`` is lifted (it outlives a new reading of the constraints) and setup is
  repaired to +10 ps in that mode; the functional constraints are then read again for the
  stage's reports.

The first layout kept a buffer only where it brought the registers nearer the aim. The intake's
spare gate took one (46.6 to 18.1 ps on the flow's extraction), but its head gate stayed at
41.6 ps, since one buffer gave 16.2 ps, 13.8 ps from the aim against 11.6 ps without. The rule
above keeps it:

.. code-block:: text

   eco: u_intake/u_skid.u_head_gate.u_cell registers 41.6 ps ahead of the mean with 0 buffers, 16.2 ps with one more
   eco: u_intake/u_skid.u_spare_gate.u_cell registers 46.6 ps ahead of the mean with 0 buffers, 21.6 ps with one more
   eco: u_router/g_port\[0\].u_skid.u_head_gate.u_cell registers 18.1 ps ahead of the mean, behind 0 buffers
   eco: u_steering/u_skid.u_head_gate.u_cell registers 28.0 ps ahead of the mean, behind 0 buffers
   eco: shift mode, worst setup slack -139.1 ps, at u_slice7/scan_en
       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -139.135 |     -168.4 |      2 | u_slice7/scan_en
   final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   35.408 |        0.0 |      0 | u_slice7/scan_en
   eco: 380 cells added, sized or moved, 706 nets to route again
   eco: repaired, worst setup slack 7.0 ps, total negative slack 0.0 ps, worst hold slack 4.0 ps, 0 routing violations

The shift repair upsized five buffers of the ``scan_en`` net. The flow's shift budget counts the
top's 20 ps port margin, so +35.4 ps there is about +55 ps before that margin. The repair after
routing inserted 291 hold buffers against r29's 221, for the intake's inputs behind the later
gates.

Working-tree sign-off
---------------------

A whole run of the top with ``--record`` on this layout (the slice's run of r30 on the equal
slice GDS beside it) rewrote the top's rows of ``runs/signoff.csv``: setup +28.5 ps, hold
+8.5 ps, power 198.33 mW with each slice at the 23.13 mW of its own run, cell area 3,467.75 um²,
wire 502,850 um. It passed every check but levels and goals, whose failures are open rows, and
three rows that nothing fails under any more:

.. code-block:: text

   setup/shift/SS   0.073931 ns (at least 0), scan_en to u_slice7/scan_en
   port_skew/func/SS/clk   0.031654 ns (at most 0.04715), u_steering/u_skid.head_data[96]$_DFF_P_/CLK
                           at 0.4172, mean 0.4488; 0 of 788 port registers over
   fail pending/power_mw: nothing fails under the pending row goldeye_bci:record:power_mw: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL goldeye_bci (not signed off): 25 passed; failed: slack, clocks, record; open: levels, goals

The three rows were removed. Own checks on the same outputs:

- ``make scan-enable-timing``: PASS at both levels; ``u_slice7`` +74.4 ps and ``u_slice3``
  +122.8 ps, the other slices +421 to +648 ps, the top's own pins +754.9 ps. Its fault run
  (a 7 ns tester period) was caught at both levels.
- ``make flat-timing``: port margins PASS in all six sessions (func setup +28.5 ps at SS, hold
  +8.5 ps at FF), port skew PASS (31.7 ps at SS), clock slew PASS (58.1, 54.9 and 53.5 ps). The
  arrival windows FAIL in the two FF sessions only: 16 slice registers lie up to 0.2 ps outside
  the slices' window, the worst 14.2 ps off the target at
  ``u_slice5/u_queue/g_entry[3].column[3]``. The skid buffers' data registers lie 17.2 to 35.9 ps
  ahead of the reference at SS, inside their window of 0 to 44 ps (r29: 17.3 to 52.2 ps, 92
  outside). The top has 2,619 hold buffers (r29: 2,549): 1,402 into the skid buffers' data
  registers, 74 into other port registers, 359 into the register port, 605 into the rest and
  179 into outputs.
- A view agreement run beside the sign-off was stopped after three minutes: four of its flat sessions
  beside flat-timing's three and the sign-off's own left 7 GB of the machine's 47 free, and each
  flat session peaked at 5.7 GB. ``make signoff`` now runs it with three sessions.

Not checked
-----------

The slice was not signed off again, since its GDS is byte for byte r30's. The release run from a
clean clone (run r33) rebuilds both levels and runs every check.
