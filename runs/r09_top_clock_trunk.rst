r09 Planned clock trunk of the top against the tree builder's tree
===================================================================

The top's clock was built two ways on the same slice and the same placed top, and both were
routed to the final database and timed by the sign-off command (``--only timing,clocks``, each in
its own output folder). The first is the tree builder's own tree, as in run r08. The second is the
planned trunk of the specification (Clocking, Clock trunk), written in ``flow/cts/top_trunk.tcl``
and selected by ``goldeye_bci_CLOCK_TRUNK`` in ``flow/layout.mk``: the pin's wire up the middle
channel to a root buffer at the middle of the spine, two balanced branches to branch points
between the column pairs, and a tap buffer at each slice column, with the tree builder building
under each tap and under each clock gate (``-clk_nets``, 73 nets).

Both builds carry the constraints' new clock slew limit and the tree builder's slew aim of 37.5 ps
(run r10). The tree builder's tree was kept.

.. list-table::
   :header-rows: 1

   * - figure, routed top, sign-off timing
     - tree builder's tree (kept)
     - planned trunk
   * - slice clock pins, arrival at SS (8 pins)
     - 221 to 235 ps
     - 238 to 245 ps
   * - slice clock pins, arrival at FF
     - 131 to 144 ps
     - 149 to 155 ps
   * - top registers, mean arrival at SS / FF
     - 389 / 230 ps
     - 439 / 266 ps
   * - top register skew
     - 23.7 ps
     - 160.8 ps
   * - port registers, largest distance from the mean (limit 47.2 ps)
     - 13.1 ps
     - 87.0 ps, clocks check fails
   * - setup slack, func, SS
     - +29.1 ps
     - −42.1 ps, slack check fails
   * - hold slack, func, FF
     - +6.1 ps
     - +7.8 ps
   * - placed standard cells of the top
     - 23,821
     - 27,597

Arrival times count from the clk pin with the 5% late derate and the extracted wires. The slice
itself is the same in both builds.

Cause
-----

Three things limit the planned trunk on this floorplan:

- The channels between the slice columns hold no cells (the floorplan keeps them for wires), so
  the root buffer stands at the spine's mouth and the pin's wire runs 135 um unbuffered up the
  middle channel. In the routed trunk it arrives with 88 ps of slew and 16 ps of wire delay, and
  the root then takes 49 ps. The tree builder's tree has the same wire.
- The tree builder balances each net that ``-clk_nets`` lists on its own. Under the four taps it
  built trees 146 to 195 ps deep (``CTS-0901``, "Latency 49.0 - 224.4 ps, skew 175.3 ps" under the
  first tap), each holding its two slices about 49 ps below the tap and its registers about the
  slices' insertion delay lower. The four depths differ by up to 49 ps, and the top's registers
  spread over 161 ps. Padding the faster taps would also delay the slices on them.
- The tree builder's own tree balances the slices' insertion delay (185 ps at SS in their views)
  against every top register at once, so its registers meet the slices' registers without a
  trunk-level correction.

The worst setup path of the trunk build ends on a request skid buffer register that its tap's
tree clocks early against the mean arrival that the port budgets count from::

    Startpoint: vary1_data[8] (input port clocked by clk)
    Endpoint: u_router/g_port[1].u_skid.spare_data[8]$_DFF_P_
                                 -41.6   slack (VIOLATED)

What would let a trunk win here is a place for repeaters in the middle channel and a tree builder
that balances several nets against each other. Neither is available, so the tree builder's tree
stays, bounded at 25 ps of skew.
