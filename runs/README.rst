Runs
====

Each row is one run of the flow or of the testbench that decided something. The records beside
this file give the failing paths or report lines, the diagnosis, the fix that followed and the
figures before and after. Timing figures are at SS with 5% derates and the specification's
uncertainty. Figures that depend on the SRAMs' single abstract timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - r01
     - ``bci_slice``
     - detailed placement
     - +28.9
     - 0
     - not run
     - 5 gcell edges (free tracks left)
     - not run
     - see record
     - `r01_first_placement.rst`
   * - r01
     - ``goldeye_bci``
     - detailed placement
     - +19.3
     - 0
     - not run
     - 814 gcell edges (free tracks left)
     - not run
     - see record
     - `r01_first_placement.rst`
   * - r02
     - ``bci_slice``
     - detailed placement
     - +43.7
     - 0
     - not run
     - not judged
     - not run
     - 9,081 (66% of the core)
     - `r02_quads_in_flight_two.rst`
   * - r02
     - ``goldeye_bci``
     - detailed placement
     - +47.5
     - 0
     - not run
     - not judged
     - not run
     - see record
     - `r02_quads_in_flight_two.rst`
   * - r03
     - ``bci_slice``
     - global placement
     - +6.6
     - 0
     - not run
     - not judged
     - not run
     - as r02
     - `r03_placement_gate.rst`
   * - r04
     - ``goldeye_bci``
     - detailed placement
     - +35.4
     - 0
     - not run
     - not judged
     - not run
     - 18,339 cells
     - `r04_top_with_slice_view.rst`
   * - r05
     - ``bci_slice``
     - detailed placement
     - +39.5
     - 0
     - not run
     - not judged
     - not run
     - 39,678 cells
     - `r05_landing_placement.rst`
   * - r05
     - ``goldeye_bci``
     - detailed placement
     - +26.7
     - 0
     - not run
     - not judged
     - not run
     - 18,538 cells
     - `r05_landing_placement.rst`
   * - r06
     - ``bci_slice``
     - GDS, whole sign-off (FAIL)
     - +34.1
     - 0
     - +9.1 ps
     - not read
     - 141 V1.S.3 markers, 0 router violations
     - 6,491 um²
     - `r06_first_routing.rst`
   * - r06
     - ``goldeye_bci``
     - GDS
     - -43.5 (own extraction)
     - -95.7
     - +6.2 ps (own extraction)
     - not read
     - 22 router violations, then 0
     - not read
     - `r06_first_routing.rst`
   * - r07
     - ``bci_slice``
     - GDS, whole sign-off (PASS)
     - +31.8
     - 0
     - +9.5 ps
     - none short of tracks
     - 0
     - 6,507 um²
     - `r07_whole_signoff.rst`
   * - r07
     - ``goldeye_bci``
     - GDS, whole sign-off (FAIL: structure, crossings, ir)
     - +33.6
     - 0
     - +7.3 ps
     - 2,506 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 3,152 um² of its own
     - `r07_whole_signoff.rst`
   * - r08
     - both
     - GDS, ``make signoff`` from a clean checkout (PASS at both levels)
     - +31.8 slice, +33.6 top
     - 0
     - +9.5 ps slice, +7.3 ps top
     - as r07
     - 0
     - as r07
     - `r08_make_signoff.rst`
   * - r09
     - ``goldeye_bci``
     - GDS twice, sign-off timing and clocks only (planned trunk against the tree builder's tree)
     - +29.1 tree builder's, −42.1 trunk
     - 0 tree builder's, see record for the trunk
     - +6.1 ps, +7.8 ps
     - not judged
     - not run
     - see record
     - `r09_top_clock_trunk.rst`
   * - r11
     - ``goldeye_bci``
     - timing only, on the r08 databases with views that carry ``scan_en``
     - +33.6
     - 0
     - +7.3 ps
     - not run
     - not run
     - not run
     - `r11_shift_through_hierarchy.rst`
   * - r13
     - both
     - testbench and proofs only (mutant survivors)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `r13_mutant_survivors.rst`
   * - r12
     - both
     - reading of r08, then stage experiments on copies (margins and cell growth)
     - see record
     - see record
     - see record
     - not judged
     - 0 routing violations in every experiment
     - see record
     - `r12_margins_and_growth.rst`
   * - r10
     - both
     - GDS, flat clock slew at three corners
     - see record
     - 0
     - see record
     - not judged
     - 0
     - see record
     - `r10_clock_slew_limit.rst`
   * - r14
     - both
     - landing checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `r14_landing_checks.rst`
   * - r15
     - both
     - GDS, ``make signoff`` from a clean checkout (PASS at both levels)
     - +32.0 slice, +6.4 top
     - 0
     - +9.6 ps slice, +7.9 ps top
     - not judged
     - 0
     - 6,522 um² slice, 3,132 um² top
     - `r15_make_signoff.rst`
   * - r16
     - both
     - GDS, ``make signoff`` under the release bars from a clean checkout (release 1.0, PASS at both levels)
     - +32.0 slice, +6.4 top
     - 0
     - +9.6 ps slice, +7.9 ps top
     - not judged
     - 0
     - 6,522 um² slice, 3,132 um² top
     - `r16_release.rst`
   * - r17
     - both
     - power breakdown of release 1.0 from r16's sign-off power check (nothing rebuilt)
     - as r16
     - 0
     - as r16
     - not judged
     - not run
     - as r16
     - `r17_power_breakdown.rst`
   * - r18
     - both
     - GDS, clock gating of release 1.1, whole sign-off in the working tree (OPEN: slice mutants, top levels)
     - +31.0 slice, +0.3 top
     - 0
     - +10.4 ps slice, +8.9 ps top
     - not judged
     - 0
     - 6,545 um² slice, 3,133 um² top
     - `r18_clock_gating.rst`
   * - r19
     - both
     - GDS, ``make signoff`` under the release bars from a clean checkout of f89bae9 (FAIL: slice mutants, top levels, flat clock slew at the banks)
     - +31.0 slice, +0.3 top
     - 0
     - +10.4 ps slice, +8.9 ps top
     - not judged
     - 0
     - 6,545 um² slice, 3,133 um² top
     - `r19_release_candidate.rst`
   * - r20
     - both
     - GDS, ``make signoff`` under the release bars from a clean checkout of f5528ae, the release 1.1 candidate (FAIL: slice mutants, top levels, flat clock slew on the bank gates' tree net)
     - +31.2 slice, +5.5 top
     - 0
     - +10.2 ps slice, +9.3 ps top
     - not judged
     - 0
     - 6,508 um² slice, 3,150 um² top
     - `r20_release_candidate.rst`
   * - r21
     - both
     - GDS, bank gates fed through buffers of their own, whole sign-off in the working tree, then ``make signoff`` under the release bars from a clean checkout of f1fc4a9, the release 1.1 candidate (FAIL: slice mutants, a ``tool:`` item, and top levels; flat timing passes)
     - +33.8 slice, +38.3 top
     - 0
     - +10.1 ps slice, +4.4 ps top
     - not judged
     - 0
     - 6,520 um² slice, 3,126 um² top
     - `r21_bank_gate_buffers.rst`
   * - r22
     - ``bci_slice``
     - RTL, sequential equivalence of release 1.1 against release 1.0 with the open tools (the slice and its barycentric unit EQUIVALENT; a narrowed window and a bad bank gate found different)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r22_sequential_equivalence.rst`
   * - r23
     - ``goldeye_bci``
     - RTL, STATUS probe in the testbench runs on release 1.1 and on the release 1.2 patch (bit 0 reads zero up to three cycles ahead of a result piece; bit 2 never)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r23_status_analysis.rst`
   * - r24
     - ``goldeye_bci``
     - release 1.2: release 1.1 rebuilt byte for byte and the functional ECO of STATUS bit 2 on its routed top, signed off under the release bars (only levels fails, on the slice's tool: row)
     - +32.3
     - 0
     - +4.9 ps at FF
     - none
     - 0 judged
     - 3,141.6
     - `r24_functional_eco.rst`
   * - r25
     - both
     - release 1.3: both levels laid out again with spare-cell islands and the top's port registers fenced at their pins, signed off under the release bars (only the slice's mutant tool: row and the top's levels, which follows it, fail)
     - +26.3
     - 0
     - +10.1 ps at FF
     - none
     - 0 judged
     - 3,415.4
     - `r25_release_1_3.rst`
   * - r26
     - both
     - release 1.4: release 1.3 rebuilt byte for byte and signed off, the metal revision of SLICE_ENABLE and IDENT through eleven top spares on V1 to M4, its top signed off; all three SIGNOFF PASS under the release bars
     - +26.3
     - 0
     - +10.1 ps at FF
     - none
     - 0 judged
     - 3,415.4
     - `r26_release_1_4.rst`
   * - r27
     - ``goldeye_bci``
     - development trials of the top's clock arrivals, hold repair and router loop, each routed from placement or floorplan with copies of the stage scripts; their figures on the router's extraction
     - see record
     - 0
     - closed in 9 of 17 trials with hold repaired after routing only, in every trial with it before routing too
     - none
     - not run
     - see record
     - `r27_clock_trials.rst`
   * - r28
     - both
     - release 1.5: release 1.4 folded into the sources, the skid buffers' data registers clocked ahead, the slice views from sign-off's extraction, scan_en timed in shift; both SIGNOFF PASS under the release bars
     - +23.9 (+41.7 in func)
     - 0
     - +1.1 ps at FF
     - none
     - 0 judged
     - 3,382.1
     - `r28_release_1_5.rst`
   * - r29
     - both
     - release 1.6's layouts in the working tree: QUADS_IN_FLIGHT 4 against 5, hold timed between the clocks and reg_clk's tree delayed to clk's, the skid buffers' lead from the mean; working-tree sign-off with the record; two trials at the top dropped
     - -93.3 in shift (scan_en); func as in the record
     - 0
     - see record
     - none
     - 0 judged
     - 7,079.1 slice, 3,382.1 top in the record
     - `r29_release_1_6_layouts.rst`
   * - r30
     - both
     - release 1.6 from a clean clone of 2a7ace4 under the release bars: layouts equal to r29's; neither level signed off (die areas, the top's scan_en setup, port skew, levels, record and a mutant run stopped by the sign-off command)
     - -93.3 (+30.3 in func)
     - -93.3
     - +8.2 ps at FF
     - none
     - 0 judged
     - 7,079.1 slice, 3,461.2 top
     - `r30_release_1_6.rst`
   * - r31
     - ``goldeye_bci``
     - final (flow only): buffers in front of the intake's gates at the tree stage; dropped, the request ports lost 10 ps of setup
     - -0.4 (flow)
     - -0.4 (flow)
     - -1.0 ps (flow)
     - none
     - 0 (router)
     - not judged
     - `r31_gate_buffers_at_the_tree.rst`
   * - r32
     - ``goldeye_bci``
     - release 1.6's top with the lead trimmed and scan_en repaired after routing; working-tree sign-off with the record
     - +28.5 (func), +73.9 in shift
     - 0
     - +8.5 ps at FF
     - none
     - 0 judged
     - 3,467.8
     - `r32_release_1_6_eco.rst`
   * - r33
     - both
     - release 1.6 from a clean clone of 0d23afe under the release bars: layouts equal to r32's; both levels fail only their die-area goals (and the top its levels check with them); every own step ran, make flat-timing failed on two sessions stopped for memory and was run again alone
     - +28.5 (func), +73.9 in shift
     - 0
     - +8.5 ps at FF
     - none
     - 0 judged
     - 7,079.1 slice, 3,467.8 top
     - `r33_release_1_6.rst`
   * - r34
     - ``goldeye_bci``
     - later leaves at u_slice1 and u_slice5 and a port hold top-up by scan flop size after routing; flat timing at SS and FF passed in both modes; working-tree sign-off with the record
     - +27.6 (func), +76.6 in shift
     - 0
     - +11.2 ps at FF
     - none
     - 0 judged
     - 3,468.2
     - `r34_late_leaves_port_hold.rst`
   * - r35
     - both
     - release 1.6 from a clean clone of 7b996c8 under the release bars: layouts equal to r34's; both levels fail only their die-area goals (and the top its levels check with them); every own step passed, make flat-timing in all six sessions
     - +27.6 (func), +76.6 in shift
     - 0
     - +11.2 ps at FF
     - none
     - 0 judged
     - 7,079.1 slice, 3,468.2 top
     - `r35_release_1_6.rst`
   * - r37
     - both
     - release 1.6 from a clean clone of 6c46174 under the release bars, with the die-area limits at the QUADS_IN_FLIGHT 4 outlines: layouts equal to r35's; SIGNOFF PASS at both levels (30 and 31 checks); all 28 steps passed
     - +27.6 (func), +76.6 in shift
     - 0
     - +11.2 ps at FF
     - none
     - 0 judged
     - 7,079.1 slice, 3,468.2 top
     - `r37_release_1_6_signoff.rst`
