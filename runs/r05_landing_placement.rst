r05 Placement of both levels on the landing RTL
================================================

Both levels were synthesized and placed again after the last RTL change of this stage (the quad
queue's head selected by comparison) and the testbench's final cases. The figures in the README
come from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - synthesized instances
     - 38,128
     - 13,246 of its own
   * - outline
     - 117.5 by 118.5 um, 53.0% starting utilization
     - 543.2 by 271.6 um, 2.000:1, channels 10.03, 9.98 and 9.98 um
   * - WNS / TNS at SS, detailed placement
     - +39.5 / 0 ps
     - +26.7 / 0 ps, with the slice's placed timing view
   * - placed standard cells, SLVT share
     - 39,678, 30.2%
     - 18,538, 8.1%
   * - static drop (estimate)
     - VDD 0.72%, VSS 0.67%
     - VDD 1.19%, VSS 1.24%

::

  bci_slice  +39.5 ps  u_barycentric/u_reciprocal.reciprocal[14] -> u_barycentric/u_mul_b1.product[25]

The floorplan and scan check passed every item at both levels, and the global placement gate found
no unconstrained endpoint, misplaced macro or open supply pin. The slice's placed netlist proved
equal to the RTL. Not run: clock tree, hold, routing and the whole sign-off run.
