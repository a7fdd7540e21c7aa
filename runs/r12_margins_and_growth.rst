r12 Margins and cell growth, read at the cause
==============================================

This run reads the layouts and sign-off runs of run r08 and explains three figures: the flat hold
slack at FF, which is 4.5 ps below the top's own sign-off figure, the growth of the top's own
cells from 13,683 at synthesis to 23,910 placed, and the share of the setup margin at SS that the
clock trees take under the 5% derates. The reading changed nothing; every session named below
read r08's files, and the experiments ran copies of the stage scripts in a scratch folder. The
changes that followed, and their figures, are at the end.

Flat hold at the request inputs
-------------------------------

Flat timing at FF reads +2.76 ps of hold on ``vary0_data[23]`` into
``u_router/g_port[0].u_skid.spare_data[23]``, while the top's own sign-off reads +8.15 ps on
the same path. The top's worst hold in sign-off, +7.33 ps, is on another path (``reg_wdata[24]``
into ``u_registers/write_data[24]``), which flat timing reads exactly alike. The same path was
reported with the full clock paths in three sessions at FF: the sign-off session's own
``hold.rpt``, a flat session with the sign-off constraints, and a flat session in which the
constraints name the reference pin that the top's sign-off chose.

.. list-table::
   :header-rows: 1

   * - figure (ps, FF)
     - top's sign-off
     - flat, sign-off constraints
     - flat, top's reference pin
   * - reference pin of the port delays
     - ``u_router/g_port[1].u_skid.head_data[4]``
     - ``u_slice4/u_store/g_entry[7].data[90]``
     - ``u_router/g_port[1].u_skid.head_data[4]``
   * - mean register latency that the pin stands for
     - 224.43, the top's 2,858 registers
     - 219.85, all 62,730 registers and 32 SRAM clock pins
     - 224.43
   * - early arrival at the reference pin
     - 208.67
     - 203.29
     - 208.67
   * - data arrival at the D pin
     - 252.60
     - 247.21
     - 252.60
   * - late arrival at the capture clock pin
     - 236.94
     - 236.94
     - 236.94
   * - hold slack of the path
     - +8.15
     - +2.76
     - +8.15
   * - worst hold slack of the session
     - +7.33
     - +2.76
     - +7.33

The data path (``rebuffer3984``, ``rebuffer6293``, 12.70 and 23.41 ps), the capture clock path,
the 8 ps uncertainty and the library hold time agree to 0.01 ps in all three sessions. The
parasitics, derates and CRPR therefore play no part in the difference. The whole 5.39 ps comes
from the reference pin::

  top's sign-off
    0.2082 ^ clkbuf_leaf_0_u_router__00971_/Y (BUFx6f_ASAP7_75t_L)
    0.2087 ^ u_router/g_port[1].u_skid.head_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.2087 v input external delay
    0.0081   slack (MET)

  flat, sign-off constraints
    201.05 ^ u_slice4/clkbuf_leaf_3_u_store__01657_/Y (BUFx12f_ASAP7_75t_L)
    203.29 ^ u_slice4/u_store/g_entry[7].data[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    203.29 v input external delay
      2.76   slack (MET)

The constraints count every port budget from ``at_mean_arrival``, which takes the register
whose latency lies nearest the mean over all registers that the timer sees. In the top's
sign-off the slices are timing views, so the mean covers the top's own registers. In the flat
netlist it also covers the 59,872 registers inside the slices, whose mean at FF is 219.63 ps,
and the reference moves 4.58 ps earlier at the mean and 5.38 ps earlier on the early arrival of
the chosen pin.

The sign-off figure is the true one. The integration notes (section "Clocks, resets and
budgets") count the budgets from the mean clock arrival at the block's port registers, and the
817 port registers of ``clk`` have a mean latency of 224.24 ps at FF, 0.19 ps from the top's
mean and 4.39 ps from the flat mean. The flat session with the top's reference pin gives +8.15
and +7.33 ps, the sign-off figures to the last digit.

Under 10 ps, flat timing at FF lists 14 spare entries of the request skid buffers
(``vary0_data`` bits 23, 9, 15, 20, 16, 18, 12, 19, 10, 22 and 13, ``vary1_data`` bits 10, 17
and 8, from +2.76 ps), ``reg_wdata`` bits 24 and 17 (+7.33 and +9.83 ps, as in sign-off) and two
scan paths in every slice (+9.49 and +9.88 ps). With the top's
reference the spare entries lie at +8.15 ps and up, against the flow's own final report of
+8.7 ps on the same path.

The flat check should count the budgets from the same register as the top's sign-off. The
proposed change to ``scripts/flat_timing.sh`` makes, for each session, a run-time copy of the
top's constraints in which each ``at_mean_arrival`` call is replaced by the reference pin that
the top's sign-off run wrote into ``timing/MODE/CORNER/effective.sdc``, and fails the session
when no pin is found there::

  # Count port budgets from the top's own registers, as the top's sign-off does
  # In the flat netlist the slices' registers join the mean and move the reference 4.6 ps early.
  cp "$sdc" "$dir/top_reference.sdc"
  effective=$top_out/timing/$mode/$corner/effective.sdc
  for clock in clk reg_clk; do
    pin=$(grep -o -m1 "clock \[get_clocks {$clock}\] .*-reference_pin \[get_pins {[^}]*}\]" "$effective" \
      | sed 's/.*-reference_pin \[get_pins {\([^}]*\)}\]/\1/')
    if [[ -z $pin ]]; then
      echo "flat_timing: $mode $corner FAIL, no reference pin of $clock in $effective"
      return 1
    fi
    sed -i "s|\[at_mean_arrival $clock\]|[list -clock $clock -reference_pin [get_pins {$pin}]]|" \
      "$dir/top_reference.sdc"
  done

placed in ``run_session`` before the timer starts, which then gets
``SDC_FILE=$dir/top_reference.sdc``. The snippet was tried on r08's four sign-off sessions and
gave the pins ``u_router/g_port[0].u_skid.head_data[23]`` and ``u_registers/scratch[17]`` at
SS, and the pins of the table above at FF. The flat session with the substituted pin was run by
hand (the third column above), not through the script.

If the flat reading were to bind instead, the 14 spare entries would need about 7 ps more. A
general margin is costly: ``ECO_HOLD_MARGIN`` at 10 ps made the ECO insert 396 hold buffers for 7
endpoints, and at 15 ps 999 buffers for 121 endpoints, with setup falling from +19.7 to +14.9 ps
(flow extraction). A scripted ECO that puts one ``BUFx2_ASAP7_75t_R`` in front of each of the
14 D pins by ``insert_buffer -load_pins``, with ``-buffer_name spare_hold_N`` and ``-net_name
spare_hold_net_N``, routed in the ECO's own incremental way, added 14 cells and left 0 routing
violations and +19.8 ps of setup. A flat session at FF on the flow's extraction (the top's SPEF
from the flow, the slice's from sign-off, sign-off constraints) read the worst spare entry at
+4.36 ps on r08 and, after this ECO, the 14 buffered entries above +20.9 ps, the worst spare
entry at +9.32 ps (``vary0_data[21]``, not buffered) and the worst hold at +7.05 ps on
``reg_wdata[24]``.

Note also that the timer credits no common clock path between a reference pin and a capture
register. On this path the two share the clock tree down to ``clkbuf_5_3__f_clk`` (142.88 ps
early, 162.51 ps late), so 19.6 ps of the required hold delay comes from the derates and the
two pin loads of one shared path. Both analyses carry it alike.

Cell growth at the top
----------------------

``scripts/cell_breakdown.tcl`` sorts every instance of a database by the name that its step
gave it, by master and by connection, and compares each synthesis cell with the synthesis
netlist. The flow's steps name their cells as follows: port buffers ``inputN`` and ``outputN``
(``buffer_ports``), repeaters ``load_slewN`` and ``max_lengthN`` (``repair_design``), timing
buffers ``rebufferN`` (timing-driven global placement and ``repair_timing``), rebuilt logic
``remapN`` (``repair_timing``), hold buffers ``holdN``, clock buffers ``clkbuf_*`` (the tree
builder) and ``sram_clock_buffer_N`` (the clock tree stage), taps ``TAP_TAPCELL_ROW_*`` and end
caps ``PHY_EDGE_ROW_*``. The top's count at each stage:

.. list-table::
   :header-rows: 1

   * - class
     - synthesis
     - global placement
     - placement repair
     - clock tree
     - global route
     - ECO (final)
   * - synthesis cells, unchanged
     - 13,614
     - 8,261
     - 7,459
     - 7,560
     - 5,781
     - 5,780
   * - synthesis flops swapped to scan
     - 
     - 2,984
     - 2,984
     - 2,984
     - 2,984
     - 2,984
   * - synthesis cells, threshold changed
     - 
     - 2,068
     - 2,617
     - 2,149
     - 3,649
     - 3,649
   * - synthesis cells, resized
     - 
     - 301
     - 318
     - 623
     - 857
     - 858
   * - clock gates
     - 68
     - 68
     - 68
     - 68
     - 68
     - 68
   * - logic rebuilt by timing repair
     - 
     - 
     - 176
     - 260
     - 320
     - 320
   * - timing repair buffers
     - 
     - 4,206
     - 3,577
     - 2,991
     - 2,871
     - 2,871
   * - repeaters of electrical repair
     - 
     - 
     - 821
     - 739
     - 5,303
     - 5,329
   * - hold buffers
     - 
     - 
     - 
     - 643
     - 1,151
     - 1,151
   * - port buffers, inputs and outputs
     - 
     - 
     - 599
     - 599
     - 597
     - 597
   * - clock tree buffers
     - 
     - 
     - 
     - 303
     - 303
     - 303
   * - tie cells
     - 1
     - 
     - 
     - 
     - 
     - 
   * - cells of the level
     - 13,683
     - 17,888
     - 18,619
     - 18,919
     - 23,884
     - 23,910
   * - cell area (um²)
     - 
     - 2,490
     - 2,565
     - 2,664
     - 3,152
     - 3,152

Taps (1,197), end caps (3,800) and fill are counted apart. The slice grows from 38,124 standard
cells at synthesis to 42,929: 1,903 hold buffers, 2,205 timing buffers, 1,077 cells of rebuilt
logic, 464 clock buffers, 375 port buffers and 5 repeaters.

Repeaters (5,329, of which 4,564 come at global routing)
   The global-route stage's ``repair_design`` finds 4,909 nets into the slices or over them
   that it wants sharper edges on, and inserts 5,093 buffers in 4,923 nets. By source, 2,110
   sit on the slices' ``beat_data`` outputs into the result gather (768 nets, median span
   146 um), 494 on the setup broadcast ``write_data`` (128 nets, 418 um), 420 in the gather
   logic and 312 in the router. These are the router's own cures against coupling noise on nets
   into and over hardened blocks, not slew or load repairs. The same stage run on r08's clock
   tree database with the router's noise cures turned off inserted 3 buffers in its
   ``repair_design``. With the slew and load margins removed instead (``repair_design`` alone)
   it inserted 6,856, so the margins are not the cause. Removing the 1,295 ``beat_data``
   repeaters from the final layout left 17 slew violations under the placement estimate (598 ps
   on ``u_gather/_2576_/A3``), and a plain ``repair_design`` put back 358 of them. No limit of
   the specification or of sign-off asks for noise cures, and sign-off has no crosstalk
   analysis, so with the cures off that risk is unmeasured, not removed.

Timing repair buffers (2,871)
   Timing-driven global placement keeps its own repair (17% more area by its own report),
   4,206 buffers of which 1,263 sit on ``beat_data`` and 731 on ``write_data``. They serve
   setup. With ``global_placement -keep_resize_below_overflow 0`` the top ended with 24,988
   cells (7,206 repeaters, 2,010 hold buffers) and +8.1 ps of setup against +19.7, so dropping
   them costs more later.

Hold buffers (1,151 at the top, 1,903 in the slice)
   At the top, 547 delay input ports: ``setup_data`` 326, ``quad_data`` 159, the register port
   45, ``vary*_data`` 17. They follow from ``set_input_delay -min 0``, which the locked limits
   require (``input_ns = [0.0, ...]``: the minimum is at most 0), from the 8 ps hold
   uncertainty, and from the uncredited common clock path described above. 328 delay scan
   inputs, 189 register-to-register data paths, 85 the slices' ``ready_handle`` and
   ``done_handle`` outputs and 2 ``vary_handle``. The scan inputs are the avoidable share. Of
   the slice's 7,482 scan connections, the 3,089 between flops on one leaf clock net need no hold buffer, while 1,290
   of the 3,461 connections between flops behind different clock gates (or between a gated and
   an ungated flop) need 1,300 hold buffers. At the top the figures are 0 of 1,313 and 271 of
   1,105 (299 buffers). The chains are stitched by place alone, before the tree is built.

Port buffers (597)
   Sign-off's electrical check asks for a buffer at each port that switches, and the router's
   repair settings keep them. ``buffer_ports`` inserted 225 input and 374 output buffers at
   placement, and the 18 unread quad bits got none. Timing repair later put its own buffers
   between some ports and their port buffer (the ``vary0_data[23]`` path enters
   ``rebuffer3984`` first). Letting the repairs drop port buffers at global routing changed
   nothing.

Clock tree (303) and synthesis cells
   The tree has 287 ``clk`` and 16 ``reg_clk`` buffers. Of the 13,683 synthesized cells, 5,780
   are unchanged, 2,984 were swapped to scan flops, 3,649 changed threshold, 858 were resized
   and the 68 clock gates stayed. The remaining 344, a tie cell among them, were rebuilt into
   320 cells or removed.

Experiments on the top's layout, each from r08's databases through the ECO, timed by the flow's
own extraction (``eco:`` lines) and, for the noise cures, in one-corner timer sessions on the
flow's SPEF with the slice's timing view:

.. list-table::
   :header-rows: 1

   * - change from r08
     - cells
     - setup, flow
     - hold, flow
     - routing violations
   * - none (r08)
     - 23,910
     - +19.7 ps (SS session +21.70)
     - +6.6 ps (FF session +7.05)
     - 0
   * - noise cures off from global routing on
     - 20,027 (2,758 um²)
     - +15.9 ps (SS session +21.96)
     - +7.3 ps (FF session +7.69)
     - 0
   * - the same from placement repair on
     - 19,741
     - +0.2 ps
     - +8.8 ps
     - 0
   * - ``-keep_resize_below_overflow 0`` in global placement
     - 24,988
     - +8.1 ps
     - +9.7 ps
     - 0
   * - ``ECO_HOLD_MARGIN`` 10
     - 24,306
     - +19.6 ps
     - +12.7 ps
     - 0
   * - 14 buffers before the spare entries
     - 23,898 (the ECO's own repair left out)
     - +19.8 ps
     - +6.6 ps (flat FF, flow SPEF: +7.05, was +4.36)
     - 0

The proposal for the growth is to turn the router's noise cures off from the global-route stage
on, which saves 3,883 cells (16%) and 394 um² (12.5%) at equal timing in the one-corner
sessions. It is a setting of the router alone, so it belongs with the router's repair settings
in the tools folder. Turned off from placement repair on, it cost 19.5 ps of setup at the flow's
extraction, so it must not be read before the global-route stage. For the scan
inputs, the chains could be stitched gate by gate: within each chain, the flops behind one clock
gate are taken as one run, in place order, and the runs are joined in the order of their
centres, so that a chain crosses from one gate's branch to another about once per gate instead
of at every third flop. That change was not tried.

Clock latency and skew at SS
----------------------------

Sign-off's timing sessions run with CRPR on (``sta::crpr_enabled`` is 1, in on-chip variation
analysis). The worst setup paths of each level were timed again in the sign-off setting, then
without the derates on clock paths (``set_timing_derate -clock -early 1.0 -late 1.0``), then
without any derate. The clock's share is the slack gained by the first step. The skew is the
launch latency less the capture latency with no derate.

.. list-table::
   :header-rows: 1

   * - path at SS
     - slack
     - launch and capture latency, derated
     - CRPR credit
     - clock derate after CRPR
     - skew, no derate
     - data derate
   * - slice, ``u_control/lane_d1[3]`` to ``u_lane/u_product1.product[12]``
     - +31.8 ps
     - 213.4 and 169.2 ps
     - 7.0 ps
     - 14.6 ps
     - 25.2 ps
     - 39.5 ps
   * - slice, mean of the 12 worst
     - 
     - 
     - 
     - 13.8 ps
     - 25.3 ps
     - 39.0 ps
   * - top, ``vary0_valid`` to ``u_router/g_port[0].u_skid.in_ready``
     - +33.6 ps
     - 400.5 (reference pin) and 360.8 ps
     - 0
     - 38.1 ps
     - 1.6 ps
     - 9.4 ps
   * - top, ``u_router/g_port[1].u_skid.head_data[0]`` to ``u_router/g_dispatch[2].dispatched[5]``
     - +35.7 ps
     - 403.3 and 360.8 ps
     - 19.4 ps
     - 23.0 ps
     - 4.3 ps
     - 39.7 ps

At the slice, the 185 ps of latency cost about 14 ps of the 31.8 ps margin through the derates,
and the skew of the worst paths, 25 ps (the capture registers in ``u_lane`` are reached earlier
than ``u_control``), costs more than that. At the top, a register path loses 23 ps to the
derates on 374 ps of latency and little to skew. The input paths from the request ports lose
38 ps, more than their remaining margin of 33.6 ps, because the timer credits no common path
between the reference pin and the capture register. Eight of the top's twelve worst setup paths
are such input paths. The 19 and 38 ps of skew that sign-off reports are its own measure over
all registers. On the worst paths the skew against setup is 12 to 30 ps at the slice and 1 to
26 ps at the top, a clock gate's enable check left out.

What was run and what was not
-----------------------------

Run: the timer at FF on the flat netlists of r08 with two sets of constraints, and on two
flat netlists with the flow's top SPEF (r08 and the spare-entry ECO), the sign-off databases of
both levels at SS in three derate settings, the breakdown script on both levels' final
databases and on the top's stage databases, the removal of the ``beat_data`` and
``write_data`` repeaters under the placement estimate, and nine runs of copied stage scripts on
the top from r08's databases (three of the global-route stage alone, one from global routing
through the final stage, two from the floorplan through the ECO, three of the ECO alone). Not run:
sign-off on any experiment, the flat check on the noise-cure layout, any change to the slice's
flow, and the gate-by-gate stitching. The one-corner figures of the experiments rest on the
flow's extraction, which read 21.70 ps of setup on r08 where sign-off read 33.64 ps.

Changes that followed
---------------------

Flat hold
   ``scripts/flat_timing.sh`` now counts the port budgets of each flat session from the reference
   pin that the top's own sign-off chose in the same mode and corner, read from its
   ``effective.sdc``, and fails the session when there is none (seen failing on a top folder
   without timing reports). The sign-off figure is the true one, so no ECO was added for the
   spare entries.

Hold buffers on scan inputs
   The slice's chains are stitched clock branch by clock branch (``SCAN_ORDER`` in
   ``flow/layout.mk``). With the constraints and flow of this stage, the place-only order gave
   44,424 slice cells and the grouped order 42,474, with 596 hold buffers in all, setup +32.0 ps
   and hold +9.6 ps at sign-off (timing only). The top keeps the place order. Grouped there too,
   its 299 scan hold buffers fell, but its request input paths came out of routing with +0.5 ps
   of setup at sign-off against +17.3 ps with the place order, on the same slice.

Repeaters of electrical repair
   They stay. They are the router's cure for coupling noise on the nets into and over the slices,
   an electrical need that sign-off does not analyse, so turning the cure off would leave that
   risk unmeasured. The 3,883 cells that it would save are recorded above.

Hold buffers on input ports
   They stay. They follow from the locked input budgets' zero minimum delay.

Routed ECO
   The ECO now repairs setup up to the flow's 10 ps margin where it was below it, not only where
   it was negative.

Clock latency and skew
   The top keeps the tree builder's tree (run r09), so the latency and skew figures above and
   their cost through the derates stand before and after the trunk study. The final figures are
   in the record of the run that signed off this stage.

