r27: development trials of the top's clock arrivals, hold repair and router loop
================================================================================

These trials ran on 2026-12-25 from 21:20 to 22:15, before release 1.5's recorded runs, to choose
how the top's tree is built, where its hold is repaired and where the router's loop is placed
(Goldeye-BCI specification, Clock arrivals of the top and Router loop). Each trial laid out the
top from its detailed placement (or from its floorplan, where the floorplan changed) on release
1.3's netlist and the slice views of run r26, with copies of the stage scripts edited for the
trial; the copies were not kept. The figures come from the router's own extraction of the trial's
final layout, read one corner per session, not from sign-off. Hold buffers are the top's cells
named by repair as hold buffers, at any level of the top's hierarchy (release 1.3's final layout
has 2,846 of them by this count, of which 2,637 carry a top-level name).

.. list-table::
   :header-rows: 1

   * - trial
     - lead of the skid buffers' data registers
     - hold repaired
     - router loop
     - hold buffers
     - hold after the last repair
   * - r26 (release 1.3)
     - none
     - at the tree, global routing and after routing
     - free
     - 2,846
     - met
   * - t1
     - 30 ps, built by the tree builder as skew
     - at every stage
     - free
     - 2,125
     - met
   * - t5
     - 30 ps, as t1
     - after routing only
     - free
     - 1,328
     - met
   * - t6
     - 30 ps, as t1, steering's write registers too
     - after routing only
     - free
     - 1,494
     - -34.4 ps
   * - t7
     - 40 ps, as t1
     - after routing only
     - free
     - 2,458
     - met
   * - t8
     - none
     - after routing only
     - free
     - 1,881
     - met
   * - t9
     - 20 ps, as t1
     - after routing only
     - free
     - 2,437
     - -6.4 ps
   * - t10
     - 30 ps, as t1, west ports only
     - after routing only
     - free
     - 2,268
     - -17.5 ps
   * - t11
     - 30 ps, as t1, port hold margin 4 ps
     - after routing only
     - free
     - 1,255
     - met
   * - t12
     - 30 ps, as t1
     - after routing only
     - region beside the east fence
     - 2,132
     - -4.5 ps
   * - t13
     - gates moved one level up the tree
     - after routing only
     - region beside the east fence
     - 1,371
     - -9.7 ps
   * - t15
     - gates moved one level up the tree
     - after routing only
     - in the east fence
     - 1,383
     - met
   * - t17
     - 30 ps, as t1
     - after routing only
     - in the east fence
     - 2,896
     - -33.2 ps
   * - t20, t21
     - gates moved one level up, through a BUFx4 or BUFx6f
     - after routing only
     - in the east fence
     - 2,421, 2,112
     - -6.6, -7.4 ps
   * - t22
     - gates moved to the tree net nearest a 20 ps lead within 60 um
     - after routing only
     - in the east fence
     - 1,865
     - met
   * - t24
     - as t22, 30 ps within 150 um
     - after routing only
     - in the east fence
     - 1,614
     - met
   * - t25
     - as t22, 34 ps within 150 um
     - after routing only
     - in the east fence
     - 1,444
     - met

Findings:

- Built as skew by the tree builder (t1, t5 to t12, t17), the lead came out within 3 ps of its
  setting, but the tree builder delayed the rest of the tree to make it, by 0 to 25 ps, and
  spread the rest's registers differently from one setting to the next. The hold buffers then
  ranged from 1,255 to 2,896 for small changes of the setting or of the placement.
- On the same tree, repairing hold only after routing took 1,328 hold buffers where repairing at
  every stage took 2,125 (t5 against t1). Before routing, the estimates put the tree 13 to 16%
  later than routed (FF: 290.7 ps at the tree and 298.6 ps at global routing against 256.7 ps
  routed, in t1) and its clock wires' capacitance 18% higher at global routing (1,560 fF against
  1,323 fF routed). In t1 the global routing stage added 291 hold buffers on result outputs that
  kept 44.5 ps of hold slack after routing.
- Moving each skid buffer's clock gate one level up its branch (t13, t15) made its registers lead
  by 23 to 39 ps on the tree's estimate but about 50 ps after routing (t15: 345.9 ps against
  396.4 ps at SS), and its earliest register came 54 ps ahead of the mean of all registers, past
  sign-off's window of 47 ps for port registers. A buffer between the new tap and the gate (t20,
  t21) took the whole lead away.
- Choosing any net of the free tree near the gate (t22 to t25) gave finer steps. t25 (34 ps within
  150 um) led by 29 ps on average at SS (367.2 ps against 396.3 ps for the rest) and 15 ps at FF,
  with its earliest register 43 ps ahead of the mean of all registers at SS, and took 1,444 hold
  buffers: 1,053 leading into the skid buffers' data registers, 49 into the other port
  registers, 84 into the register port, 210 into the rest and 48 into outputs.
- A region for the router loop's cells beside the east fence (t12, t13) raised the loop's worst
  setup slack at detailed placement from +95.2 to +111.5 ps, but it pushed the request registers
  up to 36 um from their pins, and after routing the request inputs kept hold misses that repair
  could not mend, since their paths are short of setup too. Put into the east fence itself (t15,
  t25), the loop cells left the request registers within 30 um of their pins; in t15 the loop's
  worst path no longer appeared among the top's three worst register paths at SS (the worst was
  +32.0 ps, in the router's half ages).

Three further trials ran on the placement of release 1.5's first full layout (slice views from
sign-off's extraction, the loop cells in the east fence), with the gates moved one at a time to a
30 ps lead within 60 um:

.. list-table::
   :header-rows: 1

   * - trial
     - hold repaired
     - hold buffers
     - hold after the last repair
     - request ports, setup at SS / hold at FF
   * - dev1
     - input paths before routing to no margin, the rest after routing
     - 2,185, and 2,200 with 14 more at endpoint pins
     - -23.1 ps, and -13.0 ps after the 14 (``vary1_valid`` into ``u_router/g_port[1].u_skid.in_ready``: +1.9 ps of hold
       and +24.3 ps of setup, against budgets without the flow's margins)
     - missed
   * - t33
     - at every stage, 10 ps before routing
     - 2,733
     - met
     - +31.7 / +13.7 ps
   * - t34
     - at every stage, no margin before routing
     - 2,227
     - met
     - +31.9 / +13.7 ps

The flow takes t34's settings: the gates moved one at a time to a 30 ps lead within 60 um, hold
repaired at every stage but to no margin before routing, and the loop cells in the east fence.
Hold repaired after routing alone (t5 to t25) took 1,255 to 1,444 hold buffers where it closed,
and left the request inputs unmended in 9 of its 17 trials.
