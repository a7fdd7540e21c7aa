r04 Top placement with the slice's timing view
==============================================

Run r02 placed the top without a timing view of the slice, so the paths into and out of the slices
were not timed, and the new global placement gate (run r03) found 114 unconstrained endpoints at
the top: the top's flops fed by slice outputs and the scan outputs that pass through the slices.
The slice's abstract stage now also writes its slow-corner timing view from the placed slice, with
the constraints read without driving cells (a driving cell would be counted into every arc of the
view), and the top's layout reads it.

.. list-table::
   :header-rows: 1

   * - figure
     - r02, no slice view
     - r04, slice view
   * - unconstrained endpoints at the top
     - 114
     - 0 (the reset synchronizers' first stages, bounded by set_max_delay, aside)
   * - top WNS at global placement
     - −546.1 ps
     - −602.3 ps
   * - top WNS / TNS after repair and detailed placement
     - +47.5 / 0 ps
     - +35.4 / 0 ps
   * - top standard cells placed
     - 14,984
     - 18,339
   * - top SLVT share
     - 5.1%
     - 9.5%

Repair added about 3,300 buffers and resized cells on the spine's long paths between the east and
west columns and the slice pins. The worst path after repair is a bounded register crossing:

::

  +115.5 ps  u_registers/cross_index[2] (reg_clk) -> u_registers/u_clk_registers.drop_count[10] (clk)
             path delay group, bounded by set_max_delay of one clk period

The view is an estimate of the routed slice: it is written at placement with estimated wires.
Only the slow corner's view is written, so hold at the slice boundary is not judged at the top yet.
