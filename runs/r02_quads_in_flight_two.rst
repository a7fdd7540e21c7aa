r02 Placement with QUADS_IN_FLIGHT = 2
======================================

This run placed both levels after three changes to the RTL: a buffer entry for every slice credit
with three credits beyond ``QUADS_IN_FLIGHT``, a three-entry derivative half queue, and
``QUADS_IN_FLIGHT`` set to 2, the value nearest the planned slice size. The floorplan scripts size
the slice from its synthesized cell area at 53% utilization, so the outlines grew with the netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - slice synthesized instances
     - 35,686 (first netlist)
     - 38,237
   * - slice outline
     - 113.2 by 113.9 um
     - 117.9 by 118.3 um
   * - die
     - 524.9 by 262.4 um
     - 542.2 by 271.1 um (2.000:1)
   * - slice WNS / TNS at SS, placed
     - +28.9 / 0 ps
     - +43.7 / 0 ps
   * - top WNS / TNS at SS, placed
     - +19.3 / 0 ps
     - +47.5 / 0 ps
   * - SLVT share, placed
     - 33.4% slice, 4.8% top
     - 26.8% slice, 5.1% top
   * - static drop (estimate)
     - VDD 0.50%, VSS 0.60% slice; 1.20%, 1.09% top
     - VDD 0.61%, VSS 0.67% slice; 1.17%, 1.20% top

The floorplan and scan check passed every item at both levels: utilization 53.0%, keep-outs,
pin edges (376 slice and 685 top pins), macro orientations, channels of 10.03, 9.98 and 9.98 um,
the 2.000:1 aspect, routing layers, and chains (two slice chains of 3,742 flops, top chains 16
to 18 on ``clk`` and 19 on ``reg_clk`` with 126 flops).

::

  bci_slice  +43.7 ps  u_control/lane_d1[14] -> u_lane/u_product1.product[29]
             the lane multiplier's partial-product tree of full adders, all SLVT

The top was placed without a timing view of the slice (none is written before the slice is
routed), so paths into and out of the slices are not timed at the top in this run. Clock tree,
hold, routing and the sign-off command's whole run were not run. The drop figures come from the
flow's own analysis at 10% activity with assumed bump positions and are estimates.
