r01 First placement of both levels
==================================

The first synthesized netlists of both levels (slice 35,686 cells with 6,462 registers, top
13,155 cells) were taken through the floorplan, scan flop swap, global placement, repair and
detailed placement. Both levels met the placed-timing target of −47 ps with margin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - outline
     - 113.2 by 113.9 um
     - 524.9 by 262.4 um (2.000:1)
   * - starting utilization
     - 52.9%
     - 8.0% of the free core
   * - placed cells
     - 37,145, SLVT 33.4%
     - 14,819, SLVT 4.8%
   * - WNS / TNS at SS
     - +28.9 ps / 0
     - +19.3 ps / 0 (slice boundary untimed)
   * - static drop (estimate)
     - VDD 0.50%, VSS 0.60%
     - VDD 1.20%, VSS 1.09%

Decisions
---------

Fencing the quad intake, slot allocator and setup steering into the west column and the router
into the east column overflowed global routing at the west end of the spine (8 to 9% of the die
over capacity), and a 60 um spine did not help. Only the register port is now fenced, in the
south-west corner, and global placement spreads the rest along the spine, where routing fits.

Fences are dropped after global placement. With them kept, repair moved cells out and
legalization pulled them back up to 500 um, which cost about 1.5 ns of slack.

Legalization runs before repair. Repair on the unlegalized placement, with cells still inside
blockages, lost about 240 ps.

Repair raised the SLVT share of the slice to 42%. The repair stage now swaps the SLVT cells with
the most slack back to LVT until the share is 34%, then repairs again with SLVT barred.

The slice's M5 straps are at 1.8 um pitch. At 5.4 um the static drop was 1.7% and at 2.7 um 1.0%,
against the slice's share of 1.0%.

Worst paths
-----------

Both worst paths are logic depth rather than wire.

::

  bci_slice   +28.9 ps  u_barycentric/u_reciprocal.reciprocal[6] -> u_mul_b1.product[30]
              clock-to-output 57 ps, 785 ps of logic in 29 cells, 4 ps of wire, setup 40 ps
  goldeye_bci +19.3 ps  u_registers/u_clk_registers.slice_enable[5] -> u_allocator/choice_slot[0]
              758 ps of logic in 33 cells, 54 ps of wire

What was not run: clock tree, hold repair, routing, and the sign-off command's early check on
these databases. The top's drop figure charges each slice's 22.3 mW at one point and assumes bumps
on a 50 um checkerboard, so it is an estimate.
