r34: later leaves at two slices and a port hold top-up on the routed top
=========================================================================

Run r33's release build failed one own check: ``make flat-timing``'s arrival windows at FF, where
16 registers of ``u_slice5`` (and ``u_slice1``) lay up to 0.2 ps outside the slices' window of
12 ps ahead of the reference within 14 ps. Sign-off's extraction put those two slices' registers
20.3 and 20.4 ps ahead of the reference on average at FF, against 11.6 to 13.4 ps for the other
six. The flow's own extraction shows their clock pins only about 3 ps ahead of the others' mean,
so the repair after routing could not have found them by its own timing. Each slice's clock pin
has a leaf ``BUFx6f_ASAP7_75t_L`` of its own.

Scratch trial
-------------

A scratch layout (not committed) of r32's top gave those two leaves a ``BUFx4f_ASAP7_75t_L`` in
the repair after routing. ``make flat-timing`` at SS and FF on its sign-off extraction put every
register inside its window, but the request ports' hold at FF fell from +8.5 to +7.6 ps against
the goal of +8 ps:

.. code-block:: text

   r33:     clock network delay 254.29 ps at the reference pin u_allocator/entry_valid[52]
            u_router/g_port[1].u_skid.spare_valid$_SDFF_PP0_/D  310.37  318.87    8.50 (MET)
   scratch: clock network delay 253.40 ps at the reference pin u_allocator/g_slice[5].g_entry[2].quad_handle[0]
            u_router/g_port[1].u_skid.spare_valid$_SDFF_PP0_/D  310.39  317.99    7.60 (MET)

The path and its capture clock were unchanged to within 0.02 ps; only the port budgets'
reference register had changed. Sign-off picks the register nearest the mean arrival with one
corner loaded, and the smaller leaves had moved that mean. The flow, which picks it with both
corners loaded, read the same path at +5.12 ps over its 8 ps margin in both layouts, so it saw
nothing to repair. The path is also its register's worst setup path, +31.8 ps over the flow's
port budget at SS, and a ``BUFx2_ASAP7_75t_R`` at the register's pin costs about 28 ps there.
Every cell before the last gate also lies on the skid buffer's ``in_ready`` path, +10.6 ps over
the flow's budget, so no cell of the path can be slowed either. A probe on the scratch layout
tried the register's other scan flops:

.. code-block:: text

   SDFHx1_ASAP7_75t_R   hold 5.12 setup 31.83 (flow, over the port margins)
   SDFHx2_ASAP7_75t_R   hold 5.28 setup 34.21
   SDFHx3_ASAP7_75t_R   hold 4.08 setup 34.13
   SDFHx4_ASAP7_75t_R   hold 10.41 setup 20.30
   SDFHx1_ASAP7_75t_L   hold 5.24 setup 35.66
   SDFHx2_ASAP7_75t_L   hold 5.32 setup 35.74

Changes to the repair after routing
-----------------------------------

- The leaf buffers of ``u_slice1``'s and ``u_slice5``'s clock pins take ``BUFx4f_ASAP7_75t_L``
  before any repair (``goldeye_bci_ECO_LATE_LEAVES``, ``goldeye_bci_ECO_LATE_LEAF_CELL``).
- After the hold repair, every input port's path under ``ECO_HOLD_MARGIN`` plus 4 ps
  (``goldeye_bci_ECO_PORT_HOLD_EXTRA``, 9 ps over the port margin in all) takes a buffer at its
  endpoint's pin where the endpoint's setup allows one, and otherwise the scan flop size or
  flavour (``SDFHx1`` to ``SDFHx4``, RVT or LVT) with the most hold for which its own setup and
  the setup and hold of what it launches stay within the flow's margins.

Layout
------

Both levels were laid out from the working tree that became commit cd2ec78, in a build of its
own on 2026-12-27 from 00:02 to 00:14 (the top's stages from the floorplan on, 12 min). The slice
came out byte for byte equal to r29's, r30's and r33's (final DEF, GDS and timing views). The
top's repair after routing:

.. code-block:: text

   eco: clkbuf_leaf_2_clk, the leaf of u_slice1's clock pin, from BUFx6f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   eco: clkbuf_leaf_3_clk, the leaf of u_slice5's clock pin, from BUFx6f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   eco: port hold 3.2 ps at u_router/g_port[1].u_skid.spare_valid$_SDFF_PP0_/D, from vary1_valid, SDFHx1_ASAP7_75t_R as SDFHx4_ASAP7_75t_L: hold 8.6 ps, setup 31.1 ps, launched setup 189.0 ps and hold 11.1 ps
   eco: port hold 5.8 ps at u_router/g_port[0].u_skid.head_data[0]$_DFF_P_/D, from vary0_data[0], SDFHx1_ASAP7_75t_R as SDFHx4_ASAP7_75t_L: hold 9.0 ps, setup 36.4 ps, ...
   eco: port endpoints under 9 ps of hold: 0 mended by a buffer, 6 by their register's cell, 0 left
   eco: shift mode, worst setup slack -139.1 ps, at u_slice7/scan_en
   eco: shift mode repaired, worst setup slack 35.4 ps, worst hold slack 8.9 ps
   eco: 391 cells added, sized or moved, 739 nets to route again
   eco: repaired, worst setup slack 8.2 ps, total negative slack 0.0 ps, worst hold slack 8.6 ps, 0 routing violations

Six request registers took ``SDFHx4_ASAP7_75t_L``: the spare valid and head fresh registers of
port 1 and four head data registers of port 0. The flow's worst hold after the stage rose from
4.0 to 8.6 ps, its worst setup from 7.0 to 8.2 ps.

Flat timing
-----------

``scripts/flat_timing.sh --corners 'SS FF'`` on this layout's sign-off extraction, both modes
(00:18 to 00:29), passed every part in all four sessions:

.. code-block:: text

   clock_arrivals: func FF: slice         66976 registers,  -25.3 /  -14.8 /   -6.9 ps from the reference (least / mean / largest), target -12 within 14 ps, 0 outside
   clock_arrivals: func FF: u_slice1 registers at -19.3 ps from the reference on average
   clock_arrivals: func FF: u_slice5 registers at -19.5 ps from the reference on average
   port_margins: func FF: vary hold 12.26 ps from vary1_valid to u_router/g_port[1].u_skid.spare_valid$_SDFF_PP0_/D
   port_margins: func SS PASS, setup 27.58 ps, hold 43.69 ps over every port path
   clock_arrivals: func SS: port_gated      444 registers,  -36.8 /  -29.7 /  -16.2 ps from the reference (least / mean / largest), target -22 within 22 ps, 0 outside
   clock_arrivals: func SS: 2619 hold buffers in the top: port_gated 1402, port_free 74, slice 0, register_port 359, rest 605, output 179
   flat_timing: PASS in 4 sessions

The slices' earliest register now lies 0.7 ps inside the window at FF. Clock slew read 58.1 ps at
SS and 53.5 ps at FF, the same as r33.

Working-tree sign-off
---------------------

A whole run of the top with ``--record`` on this layout (00:30 to 01:38; the slice's run of r33 on
the equal slice GDS beside it) rewrote the top's rows of ``runs/signoff.csv``: setup +27.6 ps,
hold +11.2 ps, power 198.34 mW with each slice at its own 23.13 mW, cell area 3,468.22 um², wire
502,906 um. It passed every check but levels and goals, whose failures are open rows:

.. code-block:: text

   setup/func/SS   0.027577 ns (at least 0), vary0_data[6] to u_router/g_port[0].u_skid.spare_data[6]$_DFF_P_/D
   hold/func/FF    0.011199 ns (at least 0), u_router/g_port[1].u_skid.spare_valid$_SDFF_PP0_/QN to u_router/g_port[1].u_skid.head_valid$_SDFF_PP0_/SI
   setup/shift/SS  0.076601 ns (at least 0), scan_en to u_slice7/scan_en
   port_skew/func/SS/clk   0.032496 ns (at most 0.04715), u_steering/u_skid.head_data[96]$_DFF_P_/CLK at 0.4172, mean 0.4497; 0 of 788 port registers over
   PASS  drc          3 of 3 items passed, 3666 s
   SIGNOFF OPEN goldeye_bci (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

The top's worst hold is now a scan path out of the resized spare valid register (+11.2 ps, against
+8.5 ps in r33 on the request input into it). The shift mode's ``scan_en`` path gained 2.7 ps.
Setup lost 0.9 ps on the request data path that was already the worst (+28.5 ps in r33).

Not checked
-----------

The slice was not signed off again, since its GDS is byte for byte r33's. No other own check ran
on this build beside the flat timing above; the release run from a clean clone (run r35)
rebuilds both levels and runs every check.
