r06 First clock trees, routing and sign-off run
================================================

Both levels were taken from placement through the clock tree, global and detailed routing, the
timing ECO on the routed layout and the GDS merge, and the slice was given a whole sign-off run.
The run found eight faults in the flow and one in the RTL. Each was mended before run r07.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - stage reached
     - GDS, whole sign-off run
     - GDS after the pin fix, no sign-off run
   * - setup / hold slack, sign-off (SS / FF, extracted)
     - +34.1 / +9.1 ps
     - not run
   * - setup slack, the flow's own extraction
     - +27.0 ps
     - -43.5 ps (TNS -95.7 ps)
   * - router violations
     - 0
     - 22, then 0 after the pin fix
   * - cell area
     - 6,491 um²
     - not read
   * - power at the workload
     - 33.7 mW (estimate: SRAM power is the specification's 2.5 mW a bank)
     - not run

The slice's sign-off verdict was FAIL, with 23 checks passed and these failed:

::

  FAIL  electrical   fail port_buffers: 36 ports meet logic with no buffer or pad between:
                     beat_data[100], beat_data[101], beat_data[102], beat_data[103], beat_data[104] and 31 more
  FAIL  drc          fail rule/V1.S.3: 141 of 'Min. corner-to-corner spacing between two V1 instances'
                     at (47.05, 98.80) in bci_slice ... ; stock blocks have none
  FAIL  clocks       fail slew/func/TT: 66.64 ps (at most 60), u_barycentric/u_mul_ax.product[19]$_DFF_P_/CLK;
                     61 of 7484 pins over
  FAIL  gatesim      fail synth/test=drop: ... ERROR cycle 5286: every request tag is in use
  ERROR record       runs/signoff.csv has no row for bci_slice

Faults and fixes
----------------

Parasitics not timed. The ECO and final stages extracted the routed wires, but the timer kept
its placement estimate until the parasitics were written and read back as SPEF. The first ECO
therefore repaired against estimates (it resized 9,459 cells and reported hold at -9.6 ps on
wires it had not seen). Every stage after routing now writes the SPEF and reads it back. The
slice then read +27.0 ps of setup and +9.1 ps of hold at its own extraction, against +34.1 and
+9.1 ps at sign-off.

Port delays from an ideal clock. The stages after the tree read the constraints without
marking the tree as built, so port delays counted from time zero rather than from the mean
register arrival. Global routing then showed -140.3 ps of setup and -202.8 ps of hold and added
2,508 hold buffers. Each stage after the tree now marks it built before it sources the
constraints, and the same route showed +15.8 ps of setup and -11.9 ps of hold before repair.

SRAM clock pins on a register leaf. Two banks were hung on one register leaf net
(``clknet_leaf_58_clk``, 33 flops), and each bank's clock pin loads 25 fF. The leaf's slew at
the typical corner reached 66.6 ps against sign-off's 60 ps. Each bank now has a buffer of its
own, fed from the input of the nearest register leaf buffer, and the clock check passed all ten
items in a partial run on the next layout.

V1 corner spacing. The slice's grid joined its M1 rails straight to the M5 straps, and each
lone stack's V1 broke the deck's corner spacing against signal vias beside it. Rails on M2 over
the M1 rails, as the kit's own grid has, cleared the rule in a partial run on the next layout.
The top's grid got the same rails.

Ports without a buffer. Outputs such as ``beat_data[100]`` were driven straight from an AND-OR
gate. Placement repair now puts a buffer on every port.

Scan enable slew. Once the ports were buffered, 33 scan enable pins showed a slew of up to
330.8 ps against the 320 ps limit at SS in a partial run. The electrical repair after the tree,
after global routing and in the ECO skipped the net, because the constraints hold ``scan_en``
constant. These repairs now lift that case analysis while they run, as placement repair did.

South pins on the top's VSS via stacks. The top's bottom row has its VSS rail on the die edge,
and the grid joins it to every M7 VSS strap through M5. Ten register port pins on M5 shorted to
these stacks (22 router violations, and extraction stopped with RCX-0577). The pin placement now
keeps the south pins 0.5 um clear of each VSS strap's centre.

Clock gate enable from a port. At the top, ``vary0_valid`` reached the enable of the request
skid buffer's spare clock gate through four gates, and the gate's clock comes about 100 ps
before the registers'. The clock gating check failed by 43.5 ps after routing. The spare entry
is now clocked on every push (RTL change in the skid buffer): its data only counts once
``spare_valid`` is set, which takes a push in the same cycle, so the late pop left the enable.
The twelve testbench runs passed on the changed RTL.

Repair stopped short. On the same layout, setup repair reported that further steps gained less
than they cost (RSZ-9933) with 43.5 ps still missing. The router's repair price was raised, and
the next top layout ended at +19.7 ps of setup at its own extraction.

Not mended here: the gate-level ``drop`` run. It ran while the testbench was being changed,
and is judged again in run r07.
