# Goldeye-BCI

Goldeye-BCI is the barycentric attribute interpolator of one GPU shader core. It takes quads and
primitive setup from the rasterizer on its west edge, announces ready quads and takes varying
requests from the shader on its east edge, and returns perspective-correct FP32 attribute values
and their quad derivatives on two 128-bit result ports. The block is eight identical slices
(`bci_slice`, hardened once and placed eight times) and the top logic of `goldeye_bci`, built on
ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. Each slice stores its primitives' attributes in
four `fakeram_256x64` sub-banks, since the memory release withdrew the 256x128 shape.

<img src="doc/images/goldeye_bci.png" width="800" alt="routed goldeye_bci of release 1.6: eight slices (cells blue, SRAM banks orange), the top's cells (green) along the spine, its fenced port registers in purple at both mouths of the spine, the request router's other cells in cyan along the spine, and the spare islands in red">

The picture shows the routed top of release 1.6 from its merged GDS (`make layout-pictures`,
run r34): the slices' cells in blue and their SRAM banks in orange, drawn from their abstract, the
top's own cells in green along the spine, its fenced port registers in purple at the spine's two
mouths, the request router's other cells in cyan and the top's spare islands in red.
`doc/images/goldeye_bci_1_4.png` shows release 1.4's top, `doc/images/goldeye_bci_1_3.png`
release 1.3's with its port registers, and `doc/images/bci_slice.png` release 1.6's slice with its
41 islands.

## Release 1.6, signed off

Release 1.6 is a new layout of both levels with three changes to the RTL, the constraints and
the testbench, and `IDENT` reads 0x4243_4904:

- A last request no longer waits for a request of its quad that the other port accepted after it.
  Such a request is marked to be dropped, and the router held a last request behind any entry of
  its handle in the other port, marked or not. Two quads whose last requests waited on each other's
  ports that way stopped both request ports for good. The testbench's `last_order` run, which
  `drop` ends with, presents that case in 22 variants and fails on release 1.5 by its watchdog and
  its `DROP_COUNT` check (Goldeye-BCI testbench, Runs).
- `QUADS_IN_FLIGHT` is 4, the planned value, in place of 2. At 2 a slice's five credits did not
  cover a four-quad primitive while a freed credit takes about 40 cycles to return, so four
  requests a quad gave 6.233 pixel-components a cycle and 6.361 cycles a derivative request per
  slice. The testbench's four-request passes, which `workload` and `derivative` end with, give
  8.000 and 6.000 at 4 and at 5, and the top's two new goals on them pass. The interface's
  Throughput section gives the conditions under which the rates hold.
- Hold is timed between `clk` and `reg_clk` in every mode, since the tester pulses both at capture.
  The layout flow delays `reg_clk`'s tree by a chain of 15 buffers to `clk`'s arrival at the
  register crossing, which the crossing's hold needs (Goldeye-BCI specification, Clock arrivals of
  the top). The port budgets of the register port follow `reg_clk`'s mean arrival.

The interface and the specification also state ten corrections: the throughput conditions, the
sign of ddx and ddy, the allocator's start, the transfer rule of the request ports, `reg_req`
during `reg_rst_n`, when `SLICE_ENABLE` applies, the read cycle of `clk` registers, the drop count's
cycle, and the start of `clk` before the first access.

The repair after routing of the top also makes four changes that release 1.6's first layouts
(runs r29 and r33) needed, each traced in the run records:

- A buffer in front of a skid buffer's clock gate trims a lead that the tree stage could not aim:
  the intake's two gates each take one, which brings their registers from 41.6 and 46.6 ps ahead
  of the mean to 16.2 and 21.6 ps on the flow's extraction (Goldeye-BCI specification, Clock
  arrivals of the top; run r32).
- The shift constraints are read once every functional repair is done, and setup is repaired in
  that mode, which only the paths from `scan_en` need: five buffers upsized took `u_slice7`'s pin
  from -139 to +35 ps on the flow's extraction (run r32).
- The leaf buffers of `u_slice1`'s and `u_slice5`'s clock pins are a `BUFx4f_ASAP7_75t_L` in place
  of a `BUFx6f_ASAP7_75t_L`. Sign-off's extraction clocked those two slices' registers 7 to 9 ps
  ahead of the other six, and 16 of them lay up to 0.2 ps outside the slices' window at FF (run
  r33). The flow's own extraction shows only about 3 ps between the slices' clock pins, so the
  two slices are named in `flow/layout.mk` (run r34).
- The input ports' paths are topped up to 4 ps more hold than the rest, since the flow picks the
  port budgets' reference register with both corners loaded and sign-off with one at a time. A
  buffer goes at the endpoint's pin where its setup allows one, and elsewhere the endpoint's scan
  flop takes the size or flavour with the most hold within the setup margins: six request
  registers became `SDFHx4_ASAP7_75t_L`, whose hold time at FF is about 5 ps shorter, and the
  request ports' hold at FF rose from +8.5 to +12.3 ps in flat timing (run r34).

Release 1.6 is signed off at commit 6c46174, whose sign-off limits give the die areas at the
`QUADS_IN_FLIGHT` 4 outlines: the slice at most 14,580 um² and the top at most 152,883 um².
`make signoff SIGNOFF_RELEASE=1` from a clean clone of it with an empty home folder, run r37, took
142 min and rebuilt both levels byte for byte equal to those of run r35 on commit 7b996c8. Both
levels reached SIGNOFF PASS under the release bars, the slice with 30 checks passed and the top
with 31, the record's 24 figures within their tolerance at each. All 28 steps passed, every own
check among them. `make flat-timing` passed in all six mode and corner sessions, with every
register inside its arrival window. The view agreement put every boundary pin within 5 ps of flat
timing in all six mode and corner pairs (worst 4.70 ps of setup and 3.50 ps of hold at SS), and its
fault run was caught. The package differs from run r35's only in the commit that its manifests
name.

| item | release 1.5 (r28) | release 1.6 (r37) |
| --- | --- | --- |
| throughput, four requests a quad in four-quad primitives | 6.233 pixel-components a cycle, 6.361 cycles a derivative request per slice | 8.000, 6.000 (goals 8.0 and 6.0) |
| throughput of the workload, derivative requests, latency | 8.000, 6.000, 14 cycles | 8.000, 6.000, 14 cycles |
| top, setup at SS | +41.7 ps in `func`; +23.9 ps in `shift` (`scan_en` to `u_slice3`) | +27.6 ps in `func`; +76.6 ps in `shift` (`scan_en` to `u_slice7`) |
| top, hold at FF | +1.1 ps | +11.2 ps, the crossing's paths between the clocks included |
| slice, setup at SS / hold at FF | +32.3 / +10.6 ps | +29.2 / +10.9 ps |
| port register skew of the top at SS | within 47.15 ps | 32.5 ps (`u_steering/u_skid.head_data[96]`) |
| slice cells synthesized, placed; cell area | 38,128, 42,867; 6,563 um² | 39,444, 45,307; 7,079 um² |
| top placed cells, cell area | 26,090, 3,382.1 um² | 26,303, 3,468.2 um² |
| die areas, slice and top | 13,927.7 and 147,555 um² (limits 13,930 and 147,560 um²) | 14,579.1 and 152,882 um² (limits 14,580 and 152,883 um²) |
| slice power, its standard cells (estimate) | 21.22 mW, 8.53 mW | 23.13 mW, 10.12 mW (goal at most 10.3 mW) |
| block power at the workload (estimate) | 182.81 mW | 198.34 mW, each slice at the 23.13 mW of its own run (goal at most 242 mW) |
| hold buffers in the top, by the group that they lead into | 2,184: skid data registers 1,425, other port registers 36, register port 104, rest 590, outputs 29 | 2,619: 1,402, 74, 359, 605, 179 (goal 1,119, missed) |
| skid data registers from the reference at SS (least / mean / largest) | -25.7 / -16.6 / -4.5 ps | -36.8 / -29.7 / -16.2 ps (window down to -44 ps) |
| top port paths, flat across both levels | setup +58.0 ps in `func` and +23.5 ps in `shift` at SS, hold +1.1 ps at FF | setup +27.6 ps in `func` at SS, hold +12.3 ps at FF (goals +25 / +8, met); `scan_en` +74.1 ps in `shift` (+77.4 ps through the slice views) |
| clock slew, flat, SS / TT / FF | 56.2 / 47.7 / 45.0 ps | 58.1 / 54.9 / 53.5 ps |
| SLVT share, slice / top | 13.75% / 1.31% | 12.74% / 1.01% |
| static drop over both levels, VDD / VSS (estimate) | 0.921% / 0.936% | 1.113% / 1.103% (limit 2.5%; the top's own 1.004% / 0.992%; the block's 8.5% more power accounts for about 0.07 points of the top's rise, run r35) |
| mutants caught, slice / top | 26 of 30, 17 of 20 / 30 of 30, 19 of 20 | 26 of 30, 17 of 20 / 30 of 30, 19 of 20 |
| `IDENT` | 0x4243_4903 | 0x4243_4904 |

Figures in the table and the lists below come from release run r37 on commit 6c46174 unless they
name another run. Runs r34 (the working tree that became commits cd2ec78 and 7b996c8), r35 (commit
7b996c8) and r37 built the same layouts byte for byte. Release 1.5's come from run r28 on commit
ecfca32.

Open, each a row of `tb/pending` with its figure:

- The top has 2,619 hold buffers against the goal of 1,119 (`top_own:hold_buffers`). The register
  port's grew from 104 to 359 and the outputs' from 29 to 179 with `reg_clk`'s later tree, and the
  skid buffers' by 74 with the intake's lead trimmed. Run r37, commit 6c46174.
- `make bump-sources` gives its generator release 1.5's outline of the top, not release 1.6's
  larger die, so the committed feed points were not redrawn for release 1.6
  (`top_own:bump_map_outline`). On the whole die the generator leaves the 123 VDD points as they
  are and adds 16 VSS points along the north edge, whose pads would overhang the die by 6.5 um.
  The VDD drop does not depend on it; the VSS drop is judged on 16 fewer feed points. Run r37,
  commit 6c46174 (VDD 1.113% and VSS 1.103% over both levels on the committed map); no drop
  analysis was run on the generator's map of the whole die.
- The slice constraints derate the SRAM's cell delays by 10% for its typical-only view, but not
  its 50 ps setup and hold checks, which the constraints' comment names too
  (`levels_own:sram_check_derate`). A 10% check derate would take 5 ps from the SRAM pins' worst
  margins, setup +118.6 ps at SS and hold +28.4 ps at FF (run r37, commit 6c46174); this was
  worked out from the slacks, not run.
- The rows carried from earlier releases stay open, each with its figure and run in `tb/pending`:
  `slice_own:mutant_proof_94`, `slice_own:mutant_proof_99`, `slice_own:mutant_98`,
  `top_own:crosstalk`, `top_own:clock_trunk`, `top_own:bump_map`, `top_own:register_port_clock_stop`,
  `top_own:status_one_cycle_gap`, `top_own:zero_check_mutants`, `top_own:router_loop_rtl`,
  `top_own:review_after_trials`, `levels_own:sampled_drc`, `levels_own:sram_views`,
  `levels_own:spare_tight_paths`, `levels_own:spare_flop_scan`, `levels_own:mask_diff_texts` and
  `levels_own:view_group_search`. The proof row of survivor 99 now also says that its view applies
  only to release 1.0's slice control (commit 61354b3).

Weaknesses, not misses (run r37, commit 6c46174 unless named):

- The slices' earliest register at FF lies 0.7 ps inside its arrival window (-25.3 ps against
  -26 ps), and the two slices with the later leaves are named by hand in `flow/layout.mk` from
  sign-off's extraction of this layout (run r37, commit 6c46174).
- The view agreement's worst difference, 4.70 ps of setup at SS against the 5 ps limit, lies at
  the beat outputs of `u_slice1` and `u_slice5`, the two slices with the later leaves.
- On sign-off's extraction at SS, the register crossing's `reg_clk` registers are clocked at a
  mean of 491 ps against 440 ps for its `clk` registers, where the flow matched them only on its
  tree estimate (520.7 against 516.1 ps). This probably adds to the register port's hold buffers;
  it was not examined.
- The GDS of each level places `fakeram_256x64` by name without a structure of that name, since
  the kit's SRAM has only an abstract (Integration notes, Hand-off package).
- The mutant list does not say which pair of write queue entries survivors 17 and 19 change; the
  specification (Surviving mutants) answers them as a kind, with patches for the pairs (5, 2) and
  (4, 2).

Closed in this release, in run r37 on commit 6c46174 unless named: the die-area goals (14,579.1 and
152,882 um² within 14,580 and 152,883 um²) and with them the top's levels check, the request-port
deadlock (`last_order` passes in sign-off's bench, and fails on release 1.5's commit 3ed9e7a), the
four-request throughput goals (8.000 and 6.000, their row left `tb/pending`), hold between `clk`
and `reg_clk` in both modes (top hold +11.2 ps at FF), the top's hold margin row of release 1.5
(+12.3 ps over every port path at FF in flat timing, against the goal of +8 ps), the shift mode's
`scan_en` setup (+76.6 ps at SS at sign-off, +77.4 ps in `make scan-enable-timing`), the port
register skew (32.5 ps against 47.15 ps), the record's power (198.34 mW, with the slices), the
top's mutant check (30 of 30, 19 of 20) and the package read-back (within 0 ps of sign-off in every
mode and corner). The clock arrival windows at FF (`top_own:clock_arrivals`; 16 slice registers up
to 0.2 ps outside in run r33) now pass: the slices' earliest register lies at -25.3 ps against the
window's -26 ps. The last two lanes of `make signoff` ran two flat sessions each and no session was
stopped (`top_own:release_lanes`).

Scripts of earlier releases that no longer run here stay in the tree outside `make signoff` and
the landing checks: `make fold-diff` compares release 1.5's sources with release 1.4's patched
ones and runs at commit 3ed9e7a.

## Release 1.5

Release 1.5 is the next all-layer base of the block, with release 1.4's function. Release 1.4's
patches are folded into `rtl/` and `tb/`, and `IDENT` reads 0x4243_4903: every layout of the block
now reads a value of its own in bits 7:0, numbered in release order, and the testbench takes the
value that it expects from the design file of the layout that it runs (Goldeye-BCI interface,
Register port). Both levels are laid out again with four changes:

- The top's clock is designed to stated arrivals by register group (Goldeye-BCI specification,
  Clock arrivals of the top). The skid buffers' data registers, which take most of the top's
  inputs, are clocked ahead of the reference arrival by moving each of their eight clock gates to a
  nearby net of the tree, and hold is repaired before routing to no margin and topped up after
  routing. `make flat-timing` measures every group's arrival on the final layout against its
  window and counts the top's hold buffers by the group that they lead into.
- The slice's timing views are written from the parasitics that sign-off extracts from the slice's
  final layout, and `make view-agreement` compares the top's timing through them with flat timing
  on every path through a slice pin.
- `scan_en` is timed in the shift mode of both levels against a tester rule: it changes within
  3 ns after a falling edge of the 10 ns clocks, and the next shift or capture edge comes at least
  one period later (Goldeye-BCI integration notes, Scan). `make scan-enable-timing` times every
  path from `scan_en` at SS.
- The metal revision's patches, configuration and landing lane are retired. Its stage and the mask
  comparison stay as the block's tools for its next metal revision, with the start layout and the
  fix as make variables (integration notes, Making a metal revision).

Its candidate is commit ecfca32, built by `make signoff SIGNOFF_RELEASE=1` from a clean clone in run r28
(102 min). Both levels end SIGNOFF PASS under the release bars: the slice with 30 checks passed
(mutants 26 of 30 and 17 of 20) and the top with 31 (mutants 30 of 30 and 19 of 20), the record
among them. The slice is release 1.3's byte for byte (its GDS carries run r25's checksum). The run
ended "signoff: 28 passed, 1 failed": `make flat-timing` fails on the top's port paths (hold
+1.1 ps at FF and setup +23.5 ps on `scan_en` in `shift`, against the goals of +8 and +25 ps),
while its clock arrival check passes in all six sessions. Every other own check and every fault
target passed.

| item | release 1.4 (r26) | release 1.5 (r28) |
| --- | --- | --- |
| hold buffers in the top, by the group that they lead into | 2,846: data registers of the skid buffers 2,061, other port registers 29, register port 89, rest 663, outputs 4 | 2,184: 1,425, 36, 104, 590, 29 (goal 1,119, missed) |
| clock arrival from the reference at SS, mean (least to largest) | skid data registers -4.0 (-12.3 to +4.2) ps, other port registers +3.2 ps, rest +0.4 (-14.9 to +17.4) ps, slices' registers -23.7 ps | -16.6 (-25.7 to -4.5) ps, +5.2 ps, -0.8 (-19.4 to +23.0) ps, -27.0 ps |
| the same at FF | -2.3, +3.3, -0.3, -10.5 ps | -9.4 (-15.4 to -2.6), +3.4, -0.6, -13.2 ps |
| top, setup at SS | +26.3 ps (the router loop) | +41.7 ps in `func` (the router loop); +23.9 ps in `shift`, from `scan_en` to `u_slice3`, timed for the first time |
| top, hold at FF | +10.1 ps | +1.1 ps (`vary1_valid` into a request skid buffer's `head_valid`) |
| slice, setup at SS / hold at FF | +32.3 / +10.6 ps | +32.3 / +10.6 ps |
| top port paths, flat across both levels | setup +34.8 ps at SS, hold +14.3 ps at FF | setup +58.0 ps in `func` and +23.5 ps in `shift` (`scan_en`) at SS, hold +1.1 ps at FF (goals +25 / +8, missed) |
| slice views against flat timing, worst difference at any slice pin | views from the router's extraction: up to 9.10 ps (SS), 251 pins over 5 ps | views from sign-off's extraction: within 2.04 ps on setup and 1.29 ps on hold at every corner in both modes, 0 pins over 5 ps; views from the router's extraction of the same slice fail, up to 9.06 ps at SS (230 pins over 5 ps) |
| `scan_en` margin at SS | not timed | +23.9 ps at `u_slice3`'s pin through the view's check (+29.1 to +661.0 ps at the other slices), +713.3 ps to the top's own scan flops and gates, +960.4 ps inside the slice; hold +4,983 ps and more |
| block power at the workload (estimate) | 182.55 mW | 182.81 mW |
| top cell area, placed cells | 3,415.4 um², 26,841 | 3,382.1 um², 26,090 |
| clock-path slew, flat, SS / TT / FF | 49.5 / 42.0 / 40.9 ps | 56.2 / 47.7 / 45.0 ps (limits 68 / 60 / 57 ps) |
| SLVT share, slice / top | 13.75% / 1.79% | 13.75% / 1.31% |
| static drop over both levels, VDD / VSS | 0.920% / 0.935% | 0.921% / 0.936% |
| `IDENT` | 0x4243_4902 | 0x4243_4903 |

The figures of release 1.4's layout in the hold buffer, clock arrival and view rows were measured
in this release's development on run r26's build, with the same scripts (run r27). The latency of 14 cycles and the throughputs of 8.000 and
6.000 hold (bench figures in both sign-off runs), as do the die areas, the absence of
`fakeram_256x128`, the spare islands' reach, scan shift through every chain (`make
scan-shift-slice`, `scan-shift-top`), the package read back within 5 ps of sign-off at every corner
in both modes (`make package-readback`), and the landing checks: "29 passed, 0 failed" in 10 min
5 s on a clean clone of a8e8446 with an empty home folder, the top's faults lane among them.

Open, each a row of `tb/pending` with its figure (run r28, commit ecfca32, unless another is named):

- The top has 2,184 hold buffers against the goal of 1,119 (`top_own:hold_buffers`). The derates
  on a tree of about 400 ps open a hold window of about 40 ps at SS and 24 ps at FF on every input,
  the lead of the skid buffers' data registers is bounded by sign-off's window for port registers
  (47 ps) and by how closely the tree can be aimed, and hold repaired after routing alone, which
  took 1,255 to 1,444 buffers in development trials, left request inputs unmended in 9 of 17 of
  them (run r27).
- The top's hold slack is +1.1 ps at FF, under release 1.4's +10.1 ps and the port goal of +8 ps
  (`top_own:hold_margin`). The flow's routed repair read +13.2 ps on that request input in a
  session that loads both corners, where a one-corner session on the same parasitics read -0.1 ps;
  the cause was not isolated.
- The router's loop was not moved at its cause (`top_own:router_loop_rtl`). Gathered at the east
  fence by placement, it took the request inputs' window between their setup and hold goals
  (run r27), and no RTL restructure was made. Its worst path is +41.7 ps at SS, above the slice's
  +32.3 ps, because its endpoint no longer carries the request input's hold buffers.
- The shift mode's path from `scan_en` to `u_slice3` has +23.9 ps of setup at SS and now sets the
  top's setup figure (`top_own:shift_scan_en_setup`), and the port paths' setup goal of +25 ps is
  missed there by 1.5 ps in flat timing.
- The review of release 1.5 came after routed development trials (`top_own:review_after_trials`),
  and the view agreement's group search was shown exact on samples only
  (`levels_own:view_group_search`).
- No mutant of the top's draw lands on the zero detection of `SLICE_ENABLE` writes
  (`top_own:zero_check_mutants`); its faults do.
- The rows carried from release 1.4, each with its figure there.

Closed by this release: `top_own:scan_en_change` (the shift mode times `scan_en`),
`levels_own:view_parasitics` (the views come from sign-off's extraction and agree with flat timing
within 5 ps), and the metal revision's rows that no longer apply: `eco_own:points_random` and
`eco_own:frozen_m1_except` went with the revision's configuration and steps,
`eco_own:ident_base_revision` is settled by the identity rule, and `eco_own:bound_after_trials`
recorded how release 1.4's bound was set. `eco_own:mask_diff_texts` stays as
`levels_own:mask_diff_texts` with the mask comparison.

## Release 1.4, signed off

Release 1.4 rebuilds from commit 859898b, whose patches, revision configuration and landing lane
release 1.5 retires.

Release 1.4 is the first metal revision of release 1.3. It changes two things of the register port
for software (Goldeye-BCI interface, Register port). `SLICE_ENABLE` ignores a write whose bits 7:0
are all clear, so that a power-down sequence that writes zero while primitives still arrive no
longer stalls the core. `IDENT` reads 0x4243_4902, and its bits 7:0 now give the layout revision
(0x01 for an all-layer base, one more for each metal revision). The change is made through the
top's spare cells on release 1.3's routed top. Every cell, the clock tree, the pins and every base
layer, M1, V4 and each layer above it are release 1.3's, and the slice is not changed.

<img src="doc/images/goldeye_bci_1_4_corner.png" width="400" alt="south-west corner of the revised top, 32 by 42 um: the register port's cells (green), spare islands i00 (bottom left) and i04 (top) in purple with the used spares in red, and the first SRAM bank (orange)">

The close-up shows the corner of the top that the revision changes, 32 by 42 um (`make
metal-picture`, from the layout of run r26): the register port's cells in green, spare islands
i00 and i04 in purple with the used spares in red, and the first SRAM bank of a slice in orange.

Its candidate is commit 859898b, built by `make signoff SIGNOFF_RELEASE=1` from a clean clone in
run r26 (106 min). The run rebuilt release 1.3 at both levels, checked that the top's final DEF,
database and GDS and the slice's GDS carry run r25's checksums, and signed both levels off. It then
synthesized the patched RTL, made the metal revision, signed off the revised top, compared its
netlist and masks with release 1.3's, and wrote and read back the package of release 1.4. All three
sign-off runs end SIGNOFF PASS under the release bars, the first since release 1.0. The slice's
mutant check now catches 26 of 30, since the RAM model that sign-off simulates fails on a bank that
is clocked with its chip enable low (Goldeye-BCI specification, Verification). The run ended
"signoff: 40 passed, 0 failed".

| item | release 1.3 (r25) | release 1.4 (r26) |
| --- | --- | --- |
| sign-off under the release bars | not signed off: slice mutants 25 of 30, the top's levels follows | slice, top and revised top SIGNOFF PASS; slice mutants 26 of 30 and 17 of 20 |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| spare cells used | | 11 of the top's 580: 8 of island i04 (3 NAND2, 2 AO21, 2 NOR2, 1 INV) and 3 of island i00 (INV, NOR2, AO22), and island i00's TIEHI as a tie; no spare flop |
| nets rerouted | | 26 (bound 36), each one that the mapping names |
| changed masks | | V1, M2, V2, M3, V3, M4 (XOR area 0.029, 0.359, 0.036, 4.680, 0.015 and 1.090 um²); base layers, M1, V4 and above and the slice's cell unchanged |
| top wire length | 493,966 um | 494,261 um (M2 +7, M3 +243, M4 +45 um) |
| changed paths, setup at SS | | through the zero detection +439.8 ps against the 943 ps crossing bound; through the `IDENT` bits +664.4 and +691.2 ps |
| changed paths, hold at FF | | through the `IDENT` bits +85.4 to +91.8 ps; the crossing into `SLICE_ENABLE` has no hold check, as before |
| top, setup at SS / hold at FF | +26.3 / +10.1 ps | +26.3 / +10.1 ps |
| top port paths, flat across both levels | setup +34.8 ps at SS, hold +14.3 ps at FF | the same |
| clock-path slew, flat, SS / TT / FF | 49.5 / 42.0 / 40.9 ps | the same (limits 68 / 60 / 57 ps) |
| block power at the workload (estimate) | 182.55 mW | 182.55 mW |
| static drop over both levels, VDD / VSS | 0.920% / 0.935% | the same |
| SLVT share, slice / top | 13.75% / 1.79% | the same |
| `IDENT` | 0x4243_4901 | 0x4243_4902 |

- The fix is written by hand on the routed top's own names (`flow/metal/release_1_4.fix`). `make
  metal-map` gives each gate the nearest free spare of its type, `make metal-layout` connects them
  on release 1.3's routed top and routes the changed nets on M2 to M4 beside the held wires, and the
  top's final stage, views and GDS follow (Goldeye-BCI specification, Metal revision of release
  1.4). Taken from island i00, two branches moved their nets' M5 trunks to M3 and M4, so the
  zero detection takes island i04, and no net changes a layer outside V1 to M4.
- Sign-off of the revised top: its own configuration (`signoff/goldeye_bci_eco.toml` of commit
  859898b, retired in release 1.5 with the patches and the landing lane) freezes
  release 1.3's routed top but for V1 to M4, with no cell added, removed, moved or resized and at
  most 36 nets rerouted. Sign-off's `frozen` check counts the lower pad of each new VIA12 as an M1
  change, so the 23 nets that it names are excepted, with that reason; `make mask-diff` shows M1 of
  the merged GDS unchanged. `equiv` proves the routed netlist equal to the resynthesized patched
  RTL, and `rtl` to the patched RTL.
- `make metal-points` and `make metal-compare` find exactly the ten changed logic points (the
  eight `slice_enable` loads and bits 0 and 1 of the read data) between release 1.3's synthesis
  and the patched RTL's and between the two routed netlists; a netlist with one more connection
  changed fails (`make metal-compare-fault`). `make mask-diff` compares every layer of the merged
  GDS with release 1.3's, and one cell moved by a site fails it (`make mask-diff-fault`).
- The patched testbench (`eco/tb.patch`) checks `IDENT`'s new value in every run that reads it,
  and a `revision` run at the end of `registers` writes zero during traffic and behind a waiting
  header and single bits after it. Three faults of the change fail it (`tests/cases/eco_faults`),
  in sign-off's faults check and in the landing checks' new lane.
- The scan chains and their order are release 1.3's (`make metal-scan-shift`: 20 of 20 chains),
  and the free spares still reach every register of the top within 34.9 um of each type (`make
  metal-spare-report`). The package of release 1.4 reads back within 5 ps of sign-off at all three
  corners in both modes, and its slice files carry release 1.3's checksums.
- The review before the release run (Design review, Review of the metal revision) found three
  cases, each fixed: M1 under the new vias, a check of the start's checksums, and the hold marks of
  the islands' tie nets.
- Landing checks: "33 passed, 0 failed" in 13 min 57 s on a clean clone of 4dd3dd2 with an empty home folder, the new lane on release 1.4's patched sources (bench, faults, mutants, coverage) among them.

Open, each a row of `tb/pending` with its figure (run r26, commit 859898b, unless another is named):

- The slice's control survivor 98 (bank 1's chip enable held high): 17 of 20 control mutants
  caught, the bar 14; no check at the macro's pins can tell its idle reads from due ones, and a
  `bind` in a bench file, which could see more, is refused by sign-off's design check
  (bench/inside). The store sub-bank unit test catches it.
- `make metal-points` shows 1,040 of the 1,197 logic points of the two syntheses equal on random
  patterns only; the ten changed points and the routed comparison are exact.
- `IDENT` cannot tell the all-layer releases 1.0 to 1.3 apart (all read 0x4243_4901).
- Sign-off's `frozen` check excepts 23 nets on M1, since it counts each new VIA12's lower pad;
  their other layers rest on `make mask-diff` (M1, V4 and above unchanged) and `make metal-wires`.
- No mutant of the patched sources' draw lands on the zero detection (30 of 30 and 19 of 20
  caught); only the three faults of `tests/cases/eco_faults` exercise it.
- The mask comparison checks texts cell by cell, not in the flattened top.
- The bound of 36 rerouted nets and the review of the revision came after routed development
  trials of the stage, not before its first routed run; the stage's recorded runs (commit 7b193c4
  and r26) came after both.
- The rows carried from release 1.3, each with its figure there.

Each release rebuilds from a clone of its commit:

| release | commit | command, from a clean clone with `build` linked to an empty folder |
| --- | --- | --- |
| 1.6 | 6c46174 | `make signoff SIGNOFF_RELEASE=1` (the package of release 1.6 is `build/package`; run r37, whose layouts equal those of commit 7b996c8) |
| 1.5 | ecfca32 | `make signoff SIGNOFF_RELEASE=1` (the package of release 1.5 is `build/package`) |
| 1.4 | 859898b | `make signoff SIGNOFF_RELEASE=1` (release 1.3's two levels, then the metal revision on its routed top; the package of release 1.4 is `build/metal/package`) |
| 1.3 | 62f9d8c | `make signoff SIGNOFF_RELEASE=1` |
| 1.2 | da00d6b | `make signoff SIGNOFF_RELEASE=1` (release 1.1's two levels, then the ECO on its routed top) |
| 1.1 | f1fc4a9 | `make signoff SIGNOFF_RELEASE=1` |
| 1.0 | 61354b3 | `make signoff SIGNOFF_RELEASE=1` |

## Release 1.3, not signed off at its commit

Run r26 rebuilt release 1.3's two levels byte for byte from the head of main and signed both off
under the release bars, with the bank clock check of release 1.4's sign-off configuration. Run r25,
below, is release 1.3's own record.

Release 1.3 is the next full-layer base of the block, on the RTL of release 1.2. Release 1.2's
patches are folded into `rtl/` and `tb/`, which the sign-off command's lock holds, and both
levels are laid out again with two additions:

- Islands of spare cells in both levels, so that a fix after tapeout can be made in metal only
  (Goldeye-BCI specification, Spare cells). Each island holds 20 RVT cells chosen for the fixes
  that this logic would take. They are placed at the floorplan, fixed, with every input tied low
  and no spare flop in a scan chain, so that every register lies within 20 um (slice) or 40 um
  (top) of each cell type, the reach that a metal connection has inside the period at SS.
- The top's port registers at their pins (Goldeye-BCI specification, Port registers). The request
  skid buffers, ready, handle and result registers are fenced at the spine's east end and the
  quad and setup skid buffers at its west end, beside their pins, and the flow repairs the port
  paths with 20 ps of setup and 8 ps of hold beyond their budgets.

Its candidate is commit 62f9d8c, built by `make signoff SIGNOFF_RELEASE=1` from a clean clone in
run r25 (69 minutes), which built both levels byte for byte equal to the working-tree layouts that
recorded the sign-off figures, ran the sign-off command on each under the release bars, wrote
and read back the package and ran every own check. Like releases 1.1 and 1.2 it is not signed
off, for the same reason alone: the slice's mutant check stands as a `tool:` row (run r25 tried
it again: 25 of 30, against 26), and the top's levels check follows the slice's verdict. The run
ended "signoff: 23 passed, 2 failed", the two being these sign-off steps. Later commits change
only documents, the run record, the layout pictures and `tb/pending`.

Closed, with figures from run r25 (figures that rest on the SRAMs' typical-only view are
estimates):

| item | release 1.2 (r24) | release 1.3 (r25) |
| --- | --- | --- |
| slice placed cells | 42,629 | 42,867, of them 780 spares (42,087 without) |
| top placed cells | 24,250 | 26,841, of them 580 spares (26,261 without) |
| slice standard-cell area | 6,520.4 um² | 6,563.3 um², 76.2 of it spares |
| top standard-cell area | 3,141.6 um² | 3,415.4 um², 56.7 of it spares |
| die areas | 13,927.7 and 147,554.8 um² | the same |
| setup at SS / hold at FF, slice | +33.8 / +10.1 ps | +32.3 / +10.6 ps |
| setup at SS / hold at FF, top | +32.3 / +4.9 ps | +26.3 / +10.1 ps |
| top port paths, flat across both levels | setup +32.3 ps at SS, hold +4.9 ps at FF | setup +34.8 ps at SS, hold +14.3 ps at FF (goals +25 and +8 ps) |
| port registers' farthest distance to their pins (request, result, quad, setup) | 201.9, 111.9, 65.1, 81.2 um | 21.9, 20.2, 15.6, 21.1 um |
| block power at the workload (estimate) | 185.03 mW | 182.55 mW |
| slice power, its standard cells | 21.63 mW, 8.89 mW | 21.22 mW, 8.53 mW (goal at most 10.3 mW) |
| spares' leakage, typical corner | | 0.08 uW a slice, 0.06 uW at the top |
| static drop over both levels, VDD | 0.965% | 0.920% |
| SLVT share, slice / top | 21.75% / 0.64% | 13.75% / 1.79% |
| package read back, func setup at SS | +17.8 ps (sign-off +32.3 ps) | +26.3 ps (sign-off +26.3 ps) |

- Sign-off: the slice passes every check but its mutant `tool:` row (28 passed), and the top every
  check but levels (30 passed, among them LVS, DRC, the record and the three `STATUS` faults). No
  check needed an entry for the spares. The top's worst setup path, +26.3 ps at SS, is not a port
  path but a loop from a request skid buffer through the router's logic in the spine and back,
  which the fence at the east end lengthens.
- Spare report (`make spare-report`): slice 39 islands, worst register 18.0 um from a spare of
  each type against 20 um; top 29 islands, 34.9 um against 40 um. With a quarter of each die's
  islands left out, the report fails (`make spare-report-fault`).
- Three metal fixes were worked through the islands of the routed layouts (Design review, Review
  of the spare-cell plan, `make spare-fixes` on the working-tree layouts,
  byte for byte those of r25): an inverted allocator condition costs 47 ps of a
  412.6 ps path, an added term in a slice's gate enable 91 ps, and a `STATUS` bit from a distant
  register needs three spare buffers as repeaters.
- `STATUS` bit 2 in every `clk` cycle (`make check-status-edges`: 126,126 cycles, 432 rises and
  430 falls), the router's half grants (`make check-high-half`: 2,074 high halves) and a power
  controller that stops `clk` on bit 2 (`make power-rule`) are checked beside the locked bench,
  each with a fault that it must find (33,239, 764 and 33 errors), all in r25 (commit 62f9d8c).
- The package carries sign-off's parasitics and one SDC for each mode and corner, each with its
  clock-path slew limit, reads back within 5 ps of sign-off at all three corners, and its block
  netlist is linked on its own. Its GDS has fixed time stamps, and a second build of both GDS and
  of the package in run r25's clone gave the same checksums.
- Every target of release 1.2 holds, listed in the run record: flat timing and its clock-path
  slew limits, latency 14 cycles, throughput 8.000 and 6.000, the die areas, no
  `fakeram_256x128`, scan shift through all 20 chains, and the landing checks: "28 passed, 0
  failed" in 10 min 25 s on a clean clone of 6ec51b3 with an empty home folder, the three added
  checks with their faults and the spare report among them.

Open, each a row of `tb/pending`:

- The release bars, for the slice's mutant `tool:` row (25 of 30 against 26 in r25, commit
  62f9d8c), as in releases 1.1 and 1.2, and the top's levels check, which follows it.
- A fix through an island at the distance bound needs 140 ps of setup slack in the slice and
  210 ps in the top, which 7.0% (1,087 of 15,477) and 21.6% (1,779 of 8,233) of their endpoints
  lack, by placement estimates on r25's layouts; a register that a fix builds from a spare flop
  sits on no scan chain.
- The register port starts an access only after the previous acknowledge has crossed back, about
  three `clk` edges after `reg_ack` falls, so a controller keeps `clk` that long after a read; no
  committed run accesses a register while `clk` is stopped. No run reaches the one clear cycle of
  bit 2 between two requests but the tracker's unit test (0 such cycles in the 13 runs of r25).
- The slice's timing views rest on the router's own extraction, which gave 9% more capacitance
  than sign-off's on release 1.2's top, and the rows carried over from releases 1.0 to 1.2 stand
  with their figures.

The patches, the ECO configuration and the landing checks' ECO lane of release 1.2 are retired.
The functional-ECO stage (`flow/eco/`, `scripts/eco_cones.py`) stays as the block's tool for its
next functional change, with the patches (`ECO_PATCHES`) and the start database (`ECO_START_DB`)
as inputs.

Release 1.3 is also built by the head of main, which runs release 1.4 on it.

## Release 1.2, not signed off

<img src="doc/images/goldeye_bci_eco.png" width="800" alt="routed goldeye_bci of release 1.2: the ECO's added cells in red">

The picture of release 1.2 marks the 134 cells and flops that the ECO added to release 1.1's
routed top in red (`make eco-picture` at commit da00d6b, from the layout of run r24).

The make targets and files named in this section and in those of releases 1.1 and 1.0 are those
of each release's commit; the pending list then stood in `signoff/pending`, and it is now
`tb/pending`.

Release 1.2 adds bit 2 to `STATUS` (0x11): a request is in flight. A power controller that stops
`clk` of an idle block needs a register that reads clear only when no result beat is still to
come. Run r23 found that bit 0 of release 1.1 (a quad is in flight) clears up to three `clk`
cycles before a quad's last result beat, because the completion of its last request reaches the
slot allocator before that request's last beat leaves the gather. Bit 2 follows each request from
the third cycle after its acceptance to the cycle after its last result beat, or until its drop is
counted, and the power controller's rule rests on it (Goldeye-BCI interface, Requests in flight).

The block is frozen, so the change is a functional ECO. `rtl/`, `tb/` and the base flow stay as
released, and `rtl/` is locked beside the testbench. The RTL and testbench changes are the patches
`eco/rtl.patch` and `eco/tb.patch`, which make applies to copies. A scripted stage takes the
patched top's synthesis into release 1.1's routed top: it copies the fan-in cones of the 14 new
flops and of the one changed register, places only the new cells with every start cell locked,
routes incrementally, fills, extracts and writes the views, the merged GDS and the package. The
slice's database and views are release 1.1's, byte for byte.

Its candidate is commit da00d6b, built by `make signoff SIGNOFF_RELEASE=1` from a clean clone in
run r24, which rebuilt release 1.1 byte for byte, signed it off, built the ECO on it, signed that
off and ran the own checks on release 1.2. Later commits add the tracker's unit test, the design
review and the documents, and change no built file. Like release 1.1 it is not signed off, for the
same reason alone.

Closed, with figures from run r24 on commit da00d6b and, for release 1.1, run r21 on commit
f1fc4a9 (figures that rest on the SRAMs' typical-only view are estimates):

| item | release 1.1 (r21) | release 1.2 (r24) |
| --- | --- | --- |
| top's placed cells | 24,119 | 24,250 (134 added, 3 removed, 0 moved or resized) |
| nets rerouted | | 198 by the ECO stage, 723 counted by sign-off |
| setup at SS, top | +38.3 ps | +32.3 ps, on the new path from `vary0_data[10]` into the tracker |
| hold at FF, top | +4.4 ps | +4.9 ps |
| flat timing, both levels | setup +33.8 ps, hold +4.42 ps | setup +32.25 ps at SS, hold +4.86 ps at FF |
| block power at the workload (estimate) | 185.17 mW | 185.03 mW (goal at most 242 mW) |
| static drop over both levels, VDD | 0.966% | 0.965% |
| SLVT share, slice / top | 21.75% / 0.63% | 21.75% / 0.64% |
| package read back, func setup at SS | +39.1 ps (sign-off +38.3 ps) | +17.8 ps (sign-off +32.3 ps) |
| mutants caught, top | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| coverage, top, lines and branches | 99.9% / 99.7% | 99.9% / 99.5% |

- The ECO's sign-off configuration (`signoff/goldeye_bci_eco.toml`) includes the locked top
  limits and keeps release 1.1's ports, pins, pin order, outline, placement and clock tree but
  for the ECO's flops and the changed register's three old cells (`[frozen]`: 0 changes). Its
  goals bound the cells added at twice the 89 cells of the patched netlist's cones (134 added),
  and allow no start cell moved or resized. Every other check but levels passes (31 checks, r24,
  commit da00d6b).
- The ECO's routed netlist is proved equal to the patched RTL by the equivalence tool (`make
  equiv-eco`, 9 s), which finds release 1.1's routed top different from it (`make
  equiv-eco-fault`, 16 s), both in r24 (commit da00d6b). Release 1.1's routed top is proved equal
  to its own RTL (`make equiv-top`, commit a560739).
- The patched bench reads `STATUS` at random times in four runs and compares every bit with its
  model within the read's sampling window, and a sweep at the end of `registers` puts 45 reads
  between a derivative last request's value beat and its half, with bit 2 set in each while bit
  0 already read clear. Release 1.1 fails six runs of it, and each of three deliberate tracker
  faults fails the bench (sign-off's fault check, r24, commit da00d6b) and the tracker's unit test
  (`make eco-unit-test-faults`: `set_late` 10 errors, `drop_not_paid` 11,690, `half_not_counted`
  14,017, commit f54bb97).
- Scan: the new flops join chains 17 and 18 between existing flops, with no new port, and `make
  eco-scan-shift` shifts through every chain (chain 17 954 flops, chain 18 965). The scan pins
  across the slice boundary pass (`make eco-scan-boundary`, 81 pins). Both in r24.
- A review worked six cases through the change (Design review, Review of the request tracker) and
  found no functional fault. Three of its four low findings are fixed in the documents and the
  probe (commits dcde31f and feadf17, run r23 rerun: 20 pieces owed at most in `drop`, not 35).
  The fourth, the bench's blindness to one-cycle edges of bit 2, stays open.
- The landing checks run the ECO configuration's lock, design, bench, mutants and coverage, its
  case check and the tracker's unit test in a fourth lane: "29 passed, 0 failed" in 12 min 34 s on
  a clean clone of 9da0bd7.

Open, each a row of `signoff/pending`:

- The release bars, as in release 1.1. The slice's mutant check stands as a `tool:` row (run r24
  tried it again, with the same 25 of 30, commit da00d6b), and the levels checks of the top and of
  the ECO follow the slice's verdict (rows `goldeye_bci:levels` and `goldeye_bci-eco:levels`). The store sub-bank unit test catches the survivor in its place. No design,
  layout or bench was changed to remove that mutant.
- The bench does not see bit 2 rise or fall one cycle early: such trackers passed each of eight
  runs in the review. Only the tracker's unit test checks the edges (1,481 and 1,134 errors).
- The tracker pays a derivative beat's high half by `resultN_hi_valid`, which is exact because the
  router never grants a high half without a low one (2,006 beats with a high half in the
  `derivative` run, Design review T2). No assertion checks that.
- No run stops `clk` after a read of bit 2 clear. The power controller's rule rests on the timing
  argument of the review (about four `clk` cycles to spare) and the bench's timed reads (96 in the
  sweep, 16 of them in a cycle in which bit 2 changes).
- The top's margins move with its layout (setup +38.3 ps in r21, +32.3 ps in r24 on the ECO's
  new path), and the rows carried over from releases 1.0 and 1.1 stand.
- Release 1.0 (commit 61354b3) was not rebuilt for this release. Its base flow files are
  unchanged since release 1.1, whose rebuild in r24 was byte for byte.

## Release 1.1, released, not signed off

Release 1.1 recovers power by clock gating (Goldeye-BCI specification, Clock gating for power),
with run r17's breakdown of release 1.0 as its reason. Each SRAM bank is clocked only in the
cycles that read or write it, the barycentric unit's datapath only while a quad is in it, and the
slice control's pass operands and held pixels only when they load. No port, latency or cycle of
any port changes, and the top's RTL is unchanged. Release 1.1 is commit f1fc4a9 as built by
`make signoff SIGNOFF_RELEASE=1` from a clean clone in run r21, released but not signed off: the
slice's mutant check stands as a `tool:` row of `signoff/pending`, the top's levels check follows
the slice's verdict, and the store sub-bank unit test (`make unit-tests`) catches the survivor in
its place. Release 1.0 below stays the signed-off release. Its RTL is locked, and run r24 rebuilt
its routed databases byte for byte from a clean clone.

Closed, with figures from run r21 on commit f1fc4a9 (figures that rest on the SRAMs' typical-only
view are estimates):

- The slice takes 21.63 mW at the workload against 34.11 mW, and its standard cells 8.89 mW
  against 12.07 mW (goal at most 10.3 mW), which rests on no SRAM figure. The SRAM share falls
  from 22.04 to 12.73 mW, an estimate from the view's clock-pin energy and a fixed 2.5 mW a bank.
- The block takes 185.17 mW against 285.14 mW (goal at most 242 mW), an estimate by its SRAM
  share. The top's own cells take 12.15 mW.
- The slice gives setup +33.8 ps at SS and hold +10.1 ps at FF, the top +38.3 ps and
  +4.4 ps (+6.4 ps and +7.9 ps in release 1.0).
- Flat timing across both levels passes, with every one of 73,466 clock pins within the clock-path
  slew limit (56.1 ps worst at SS against 68 ps). Each bank gate is fed through a buffer of its
  own (commit 07e74dd), after the gates broke the limit in runs r19 and r20.
- Latency 14 cycles, throughput 8.000 and 6.000 (8.000 at `QUADS_IN_FLIGHT` 2, 4 and 5, run r20
  on the same RTL), die areas, static drop (VDD 0.12% in a slice, 0.85% at the top), DRC and LVS,
  every other sign-off check, the package and its read-back (func setup +39.1 ps at SS against
  sign-off's +38.3 ps), scan shift and boundary, and every own check.
- The slice RTL of release 1.1 is proved equal to release 1.0's in the functional mode, every
  output in every cycle, clock gates read as enables, by a sequential proof with the open tools,
  which stand in where the equivalence tool gave no answer (`make equiv-sequential-slice`, 23
  minutes; `make equiv-sequential-slice-fault` finds a bank gate that loses writes different; run
  r22, commit 73876ee). Both sides start from all zeros. The barycentric unit alone is proved in
  about a minute (`make equiv-sequential`, `make equiv-sequential-fault`, commit 3c70ec9), and the
  bank and control gates unit by unit by the equivalence tool (run r18, commits 9fac00c and
  65f9c0d). The landing checks do not run these targets, since they
  read release 1.0 from the repository's history.
- The power breakdown of release 1.0 (run r17, commit 43dfda0), the review of the clocking change
  (design review, commit 6551195) and the unit tests (`make unit-tests`, commit 6551195).

Open, each a row of `signoff/pending` with its figure:

- The release bars. The slice's mutant check caught 25 of 30 against 26: the new survivor, bank
  0's gate stuck open, changes only that bank's clock in idle cycles, which sign-off's rule sets
  aside, but its analysis stops at its time limit. It stands as a `tool:` row of
  `signoff/pending`, which `--release` does not allow, and it holds the top's levels check. The
  store sub-bank unit test (`make unit-tests`) catches it (runs r19 to r21, commits f89bae9 to
  f1fc4a9).
- The top's margins move with its layout: setup +38.3 ps and hold +4.4 ps at FF in run r21
  (commit f1fc4a9), setup +5.5 ps in run r20 (commit f5528ae), with no change to the top's RTL,
  constraints or settings, and no fix at the cause.
- The rows carried over from release 1.0 below stand as listed there.

## Release 1.0

Release 1.0 is commit 61354b3. `make signoff SIGNOFF_RELEASE=1`, run from a clean clone of
that commit with an empty home folder (run r16 in `runs/`), built both levels to GDS, gave SIGNOFF
PASS from the installed `signoff` command at both levels under the release bars
(`signoff run --release`, each level in its own output folder), wrote the hand-off package of
both levels, read the top's package back in fresh sessions, and passed every own check. The RTL
is frozen from commit d7b5888.

Closed in this release:

- The hand-off package of each level (`make package`): GDS, LEF, Liberty at SS, typical and FF
  for both modes, netlist, SPEF and the SDC of each mode, with a manifest of checksums and the
  commit. The top's GDS holds the slices' layout (8 placements), and its block netlist holds
  `bci_slice` as a module (r16, commit 61354b3).
- The package read back as a new user would (`make package-readback`): the top's netlist, SPEF,
  abstract and the slice's views with the hand-off SDCs, timed in both modes at SS and FF, within
  2% of the period of sign-off: func setup +15.2 ps at SS against sign-off's +6.4 ps, hold +8.1 ps
  at FF against +7.9 ps (r16, table in the integration notes).
- The top's abstract gives its M9 straps as supply pins, and the hand-off SDCs no longer name the
  slow library, which had stopped the fast corner from reading them.
- Both levels pass the release bars, with nothing on the sign-off command's pending list (r16:
  slice 29 checks passed, top 30).
- Everything closed before this release stands, each with its record and commit in `runs/` (r01
  to r15). Among them are the clock-path slew limit (r10, commit e211b90), slice views that serve
  both modes and the scan pins timed across the slice boundary (r11, commit 54b259b), flat hold
  counted from the top's own reference register and the slice's chains stitched by clock branch
  (r12, commits 38aa117 and 694e5a9), and the answers to the surviving mutants (r13, commit
  5ce4f3a).

Open or estimated, each a row of `signoff/pending` (none of them a sign-off check) with its figure,
run and commit:

- The top's setup margin is +6.4 ps at SS (r16, commit 61354b3, as in r15). Its worst paths are
  the request inputs into the skid buffers, whose budgets count from a reference register with no
  common-path credit. On the worst one, two buffers placed by hold repair take 92 ps and the
  capture clock arrives 43 ps before the reference's with the derates applied (r16). The slack
  moved between +0.5 and +44.1 ps across the layouts of run r12 (commit 25932e7), and no fix at
  the cause was found.
- Slice mutants 94 and 99 are argued, not proved. The equivalence proof of 99 gave no answer
  after 406 s (run r13, commit 5ce4f3a).
- The router's noise-cure repeaters (4,564 at the top, run r12, commit 25932e7) are kept, and
  crosstalk is not measured, since sign-off has no crosstalk analysis.
- No mode times a change of `scan_en`. The slice views ask about 1.1 ns at SS between the last
  shift edge and capture (run r11, commit 54b259b).
- The planned clock trunk lost to the tree builder's tree: 160.8 ps of register skew and
  −42.1 ps of setup against 23.7 ps and +29.1 ps (run r09, commit ac2c35e).
- The hand-off SDCs carry only the SS clock-path slew limit of 68 ps. The integration notes give
  60 ps at typical and 57 ps at FF (r16).
- The GDS of each build differs in its structures' time stamps, so its checksum does not repeat
  between builds (1,120 bytes of the top's GDS, r16). The other package files repeat byte for
  byte.
- The package's block netlist was not linked on its own in the read-back (r16). Flat timing
  reads the same two netlists.
- Estimates (r16, commit 61354b3): the SRAMs have a single typical timing view, so their paths,
  power and drop are estimates (10% derate on the SRAM cells); the top's drop of 1.33% assumes a
  bump map (50 um checkerboard, 16 um pads) until the package's exists; and DRC is judged, as the
  sign-off command does on ASAP7, on a sample of windows (36 of the slice's 144 and 308 of the
  top's 1,540, 0 judged markers).

## Targets and results

Figures come from run r16 (`runs/`), `make signoff SIGNOFF_RELEASE=1` from a clean checkout of
release 1.0's commit 61354b3, on the RTL frozen at d7b5888, unless a row names a later run. Every
figure of run r16 equals that of run r15. The release sections above give each later release's
figures.
Sign-off figures are from the installed `signoff` command. Timing that rests on the SRAMs' single
typical view, power and static drop are estimates.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock at SS with OCV, slice | 943 ps | setup +32.0 ps, hold at FF +9.6 ps | sign-off, r16 |
| clock at SS with OCV, top | 943 ps | setup +6.4 ps, hold at FF +7.9 ps, slices by their views | sign-off, r16 |
| flat timing across both levels | no negative slack | setup +6.4 ps at SS, hold +7.9 ps at FF (func); both modes pass | `make flat-timing`, r16 |
| scan shift at 10 ns | setup and hold met | slice +6,502 ps, top +5,778 ps | sign-off, r16 |
| request pin to first result pin | at most 16 cycles | 14 | testbench `latency` run, in sign-off r16 |
| throughput, plain requests | 8 pixel-components a cycle | 8.000 | testbench `workload` run, in sign-off r16 |
| throughput, derivative requests | at most 6.0 cycles a request per slice | 6.000 | testbench `derivative` run, in sign-off r16 |
| throughput at `QUADS_IN_FLIGHT` 2, 4 and 5 | unchanged | 8.000, 8.000, 8.000 | `scripts/bench_sizes.sh` on the release commit, r16 |
| throughput with four requests a quad in four-quad primitives, at the delivered `QUADS_IN_FLIGHT` of 4 | 8 pixel-components a cycle; at most 6.0 cycles a derivative request per slice | 8.000; 6.000 (at `QUADS_IN_FLIGHT` 2, 6.233 and 6.361) | testbench four-request passes, in sign-off, release 1.6 (r35) |
| SLVT share | at most 35% per level | slice 20.8%, top 0.75% | `make check-levels`, r16 |
| static IR drop per rail (estimate) | 2.5%: slice 1.0%, top 1.5% | VDD 1.478%, VSS 1.471% over both levels | sign-off and `make check-levels`, r16 |
| port registers off the mean clock arrival | 5% of the period or 30 ps | slice 7 ps, top 17 ps | sign-off, r16 |
| clock pin slew, typical corner | at most 60 ps | slice 27.1 ps, top 26.1 ps | sign-off, r16 |
| clock-path slew at every clock pin, flat | 68 ps SS, 60 typical, 57 FF | 60.0, 51.5, 48.3 ps | `make flat-timing`, r16 |
| slice starting utilization | 53% | 53.0% | `make check-floorplan`, r16 |
| plain channels between slices | at most 12 um | 10.0 um | `make check-floorplan`, r16 |
| outline | 2:1, two rows of four | 543.2 by 271.6 um | `make check-floorplan`, r16 |
| release bars | SIGNOFF PASS under `--release`, nothing open | PASS at both levels (release 1.6: PASS at both levels, r37 on commit 6c46174) | sign-off, r16 and r37 |
| die area | slice at most 14,580 um², top at most 152,883 um² (13,930 and 147,560 um² up to release 1.5) | 14,579.1 and 152,882 um² (release 1.6, r37); 13,927.7 and 147,554.8 um² (r16) | sign-off goals, r16 and r37 |
| hand-off package read back | timed from the package, within 2% of the period of sign-off | func setup +15.2 / +143.2 ps, hold +31.1 / +8.1 ps at SS / FF; shift passes | `make package-readback`, r16 |
| DRC and LVS | no marker beyond a stock block's | 0 judged markers (on the sampled windows), LVS clean | sign-off, r16 |
| no `fakeram_256x128` | none | none | `make check-shape`, r16 |
| cells, slice | 26,000 planned, 52,000 limit | 38,124 synthesized, 42,474 placed | sign-off, r16 |
| cells, top own logic | 15,000 planned, 30,000 limit | 13,154 synthesized, 23,844 placed | sign-off, r16 |
| coverage | 90% of lines and branches | slice 100% / 100%, top 99.9% / 99.7% | sign-off coverage check, r16 |
| mutants caught, top | sign-off bars | 30 of 30, 19 of 20 | sign-off mutant check, r16 |
| mutants caught, slice | sign-off bars | 26 of 30, 18 of 20 | sign-off mutant check, r16 |

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off, required),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and Python 3. `make help` lists the targets.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks (the test command): lock, design and testbench checks, mutants and coverage at both levels, the top's faults (STATUS, `SLICE_ENABLE` and `IDENT`), the unit tests and the tracker's faults, the STATUS case check, the added checks of `STATUS` bit 2 with their faults, synthesis, the spare report on the slice's placement, the slice through global placement, equivalence, early constraint checks, the floorplan and scan check, the withdrawn-shape check, the model and case checks |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_RELEASE=1` applies the release bars, `SIGNOFF_RECORD=1` records the figures), the package and its read-back, and the project's own checks below; steps that read nothing another running step writes run side by side in lanes, in about 142 min (run r37) |
| `make eco-source`, `make eco-synth`, `make eco-final eco-views eco-gds`, `make equiv-eco` | the functional-ECO stage for a later change: its patches (`ECO_PATCHES`, `ECO_NEW_FILES`) applied to copies in `build/eco/src`, their synthesis, the ECO on the routed top (`ECO_START_DB`) with views and merged GDS, and its equivalence with the patched RTL |
| `make equiv-top` | the routed top's netlist against its RTL, the slices as black boxes |
| `make unit-test-faults` | the request tracker's unit test on each fault of `tests/cases/status`, each of which it must fail |
| `make status-probe` | `STATUS` against the result pieces still owed in the bench's runs |
| `make check-status-edges`, `make check-high-half`, `make power-rule` | `STATUS` bit 2 against the interface's rule in every `clk` cycle, the router's half grants, and a power controller model that stops `clk`, each beside the locked bench; each has a fault target (`-faults`, `-fault`) that must fail |
| `make spare-report`, `make spare-report-fault` | the spare islands of each final layout and every register's distance to each cell type, and the same with a quarter of the islands left out, which must fail |
| `make metal-start-check`, `make metal-points`, `make metal-final metal-views metal-gds`, `make metal-wires` | a metal revision of a released top, its inputs given as make variables (integration notes, Making a metal revision): the start's checksums, the change points of the patched synthesis, the revision on the start's routed top with its views and GDS, and the changed wires by layer |
| `make metal-compare`, `make mask-diff` (each with `-fault`) | the revised netlist's logic points and its merged GDS layer by layer against the start's |
| `make metal-spare-report`, `make metal-scan-shift`, `make metal-package`, `make metal-package-readback`, `make metal-paths`, `make metal-flat-timing`, `make metal-levels`, `make metal-picture` | the revised top's spares, scan shift, package and read-back, paths through the used spares on sign-off's parasitics, flat timing, levels and pictures |
| `make spare-fixes` | three metal-only fixes worked through the islands of the routed levels, timed at SS |
| `make technology` | the run-time copy of the kit without the withdrawn shape |
| `make synth`, `make place`, `make final` | synthesis, placement, and the clock tree, routing, ECO, GDS and hand-off views of both levels |
| `make scan-shift` | shift through every scan chain of the routed netlists |
| `make flat-timing` | flat timing of both routed levels at SS, typical and FF in both modes, with port register skew, the slew at every clock pin, the clock arrival of each register group against its window and the top's hold buffers by group (`make clock-arrivals-fault` must fail) |
| `make view-sources`, `make view-agreement` (each with `-fault`) | the slice views' parasitics against the slice's sign-off, and the top through the slice views against flat timing at every slice pin |
| `make scan-enable-timing` (`-fault`) | every path from `scan_en` to a scan flop, clock gate or slice pin at SS against the tester's rule |
| `make fold-diff` (`-fault`) | release 1.5's `rtl/` and `tb/` against release 1.4's patched sources, of which only the `IDENT` lines may differ; it runs at commit 3ed9e7a and is left out of `make signoff` |
| `make scan-boundary` | every scan pin of the top and the slices timed in both modes |
| `make mutant-proofs`, `make mutant-store-reach` | the answers to the surviving mutants |
| `make cell-breakdown` | cells of each final layout by purpose |
| `make check-levels` | SLVT share per level and the two levels' static drops added per rail |
| `make package` | the hand-off package of each level in `build/package/`, with manifest and checksums |
| `make package-readback` | the top's package timed in fresh sessions in both modes at SS and FF, against sign-off |
| `make layout-pictures` | the layout pictures in `doc/images/`, from the merged GDS |
| `make sim TEST=workload` | one testbench run on the RTL |
| `make unit-tests` | the unit tests of the barycentric unit, the reciprocal, the FP32 operators, the store's sub-banks and the request tracker |
| `make equiv-release` | the slice RTL against release 1.0's in the functional mode, clock gates as enables (`RELEASE_FILES` takes files from the release on the candidate side) |
| `make equiv-release-banks`, `make equiv-release-control` | the store's sub-banks and the slice control alone against release 1.0's |
| `make power-breakdown` | power by unit and class from each level's sign-off run, and the RTL's register classes |
| `scripts/bench_sizes.sh` | the workload at `QUADS_IN_FLIGHT` 2, 4 and 5 |
| `scripts/four_state_check.sh` | a short four-state simulation with no unknown control output after reset |

The hand-off views of each level are written to `build/LEVEL/final/`, and `make package` gathers
them into `build/package/LEVEL/` with a manifest that names the commit: GDS, LEF, a Liberty view
for each corner, netlist, SPEF and the SDC of each mode. The integration notes list the contents.

`build/` should be a link to a folder outside the checkout. Nothing built is committed.

## Documents

- `doc/interface.rst`: ports, registers and every rule you need to drive the block.
- `doc/specification.rst`: units, arithmetic, pipeline, floorplan, clocking and sizes.
- `doc/memory_change.rst`: the withdrawn 256x128 shape and the four-bank store.
- `doc/design_review.rst`: the plan review's cases and what covers them.
- `doc/integration.rst`: notes for chip integration.
- `tb/README.rst`, `tests/cases/README.rst`: the testbench and its cases.
- `runs/README.rst`: the table of runs and their records; run r37 records release 1.6's sign-off, r35 its release run before the die-area limits were raised, r33 its first release run, r34 and r32 its top's repairs after routing, r29 its layouts, r28 release 1.5, r26 release 1.4 and r25 release 1.3.
- `tools/README.rst`: the tools, their versions and which tool runs each step.
