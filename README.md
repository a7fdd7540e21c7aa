# Goldeye-BCI

Goldeye-BCI is the barycentric attribute interpolator of one GPU shader core. It takes quads and
primitive setup from the rasterizer on its west edge, announces ready quads and takes varying
requests from the shader on its east edge, and returns perspective-correct FP32 attribute values
and their quad derivatives on two 128-bit result ports. The block is eight identical slices
(`bci_slice`, hardened once and placed eight times) and the top logic of `goldeye_bci`, built on
ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. Each slice stores its primitives' attributes in
four `fakeram_256x64` sub-banks, since the memory release withdrew the 256x128 shape.

<img src="doc/images/goldeye_bci.png" width="520" alt="routed goldeye_bci">

Both levels are signed off. `make signoff`, run from a clean checkout of commit 60602cf (run r15
in `runs/`), built the slice and the top to GDS, gave SIGNOFF PASS from the installed `signoff`
command at both levels, and passed every own check: scan shift through all 22 chains, the
four-state run, the mutant proofs and store reach check, flat timing of both levels at SS, typical
and FF in both modes with port register skew and the clock-path slew limit, the scan boundary check, the SLVT share and the summed static drop per rail, the floorplan check and the
withdrawn-shape check. The RTL is frozen from commit d7b5888: after it, an RTL change needs a
reason from a report, a review or a failing test.

Three things rest on assumptions and are stated with the figures below: the SRAMs have a single
typical timing view, so their paths, power and drop are estimates; the top's drop assumes a bump
map (50 um checkerboard, 16 um pads) until the package's exists; and DRC is judged, as the
sign-off command does on ASAP7, on a sample of 10 um windows (36 of the slice's 144 and 308 of the
top's 1,540; two further slice samples and one further top sample were clean too).

## Closed and open

Closed in this stage, each with its run record in `runs/` and every figure from run r15 (`make
signoff` from a clean checkout of commit 60602cf) unless another run is named:

- Clock trunk of the top: planned in the specification, built by `flow/cts/top_trunk.tcl`, and
  beaten by the tree builder's tree, which is kept (r09: register skew 160.8 ps against 23.7 ps,
  setup −42.1 ps against +29.1 ps).
- Clock-path slew limit at both levels (68 ps SS, 60 typical, 57 FF), judged at every clock pin,
  flat: worst 60.0, 51.5 and 48.3 ps (r10, r15).
- Slice views that carry `scan_en` for both modes, a hand-off SDC per mode, and every scan pin
  across the slice boundary timed in both modes (r11, r15).
- Thin margins and growth read at the cause: flat hold now counts from the top's own reference
  register (+7.86 ps at FF), and the slice's chains are stitched by clock branch (596 hold
  buffers in place of 1,903) (r12, r15).
- Every surviving mutant and the unreached line answered by a proof, a reach check or a bench
  check (r13).
- Landing checks in three lanes: 9 min 21 s on a quiet machine, 10 min 29 s beside `make signoff`
  (r14).

Open, each a row of `signoff/pending` with its figure:

- The top's setup margin is +6.4 ps (r15, against +33.6 ps in r08). Its worst paths are the
  request inputs into the skid buffers, whose slack moved between +0.5 and +44.1 ps across the
  layouts of this stage.
- Slice mutants 94 and 99 are argued, not proved. The proof of 99 gave no answer after 406 s.
- The router's noise-cure repeaters (4,564 at the top) are kept, and crosstalk is not measured.
- No mode times a change of `scan_en`.
- DRC is judged on sampled windows, the top's drop rests on an assumed bump map, and the SRAM
  figures are estimates.

## Targets and results

Figures come from run r15 (`runs/`), `make signoff` from a clean checkout of commit 60602cf on
the RTL frozen at d7b5888. Sign-off
figures are from the installed `signoff` command. Timing that rests on the SRAMs' single
typical view, power and static drop are estimates.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock at SS with OCV, slice | 943 ps | setup +32.0 ps, hold at FF +9.6 ps | sign-off, r15 |
| clock at SS with OCV, top | 943 ps | setup +6.4 ps, hold at FF +7.9 ps, slices by their views | sign-off, r15 |
| flat timing across both levels | no negative slack | setup +6.4 ps at SS, hold +7.9 ps at FF (func); both modes pass | `make flat-timing`, r15 |
| scan shift at 10 ns | setup and hold met | slice +6,502 ps, top +5,778 ps | sign-off, r15 |
| request pin to first result pin | at most 16 cycles | 14 | testbench `latency` run |
| throughput, plain requests | 8 pixel-components a cycle | 8.000 | testbench `workload` run |
| throughput, derivative requests | at most 6.0 cycles a request per slice | 6.000 | testbench `derivative` run |
| throughput at `QUADS_IN_FLIGHT` 2, 4 and 5 | unchanged | 8.000, 8.000, 8.000 | `scripts/bench_sizes.sh` |
| SLVT share | at most 35% per level | slice 20.8%, top 0.75% | `make check-levels`, r15 |
| static IR drop per rail (estimate) | 2.5%: slice 1.0%, top 1.5% | VDD 1.478%, VSS 1.471% over both levels | sign-off and `make check-levels`, r15 |
| port registers off the mean clock arrival | 5% of the period or 30 ps | slice 7 ps, top 17 ps | sign-off, r15 |
| clock pin slew, typical corner | at most 60 ps | slice 27.1 ps, top 26.1 ps | sign-off, r15 |
| clock-path slew at every clock pin, flat | 68 ps SS, 60 typical, 57 FF | 60.0, 51.5, 48.3 ps | `make flat-timing`, r15 |
| slice starting utilization | 53% | 53.0% | `make check-floorplan` |
| plain channels between slices | at most 12 um | 10.0 um | `make check-floorplan` |
| outline | 2:1, two rows of four | 543.2 by 271.6 um | `make check-floorplan` |
| DRC and LVS | no marker beyond a stock block's | 0 judged markers (on the sampled windows), LVS clean | sign-off, r15 |
| no `fakeram_256x128` | none | none | `make check-shape` |
| cells, slice | 26,000 planned, 52,000 limit | 38,124 synthesized, 42,474 placed | sign-off, r15 |
| cells, top own logic | 15,000 planned, 30,000 limit | 13,154 synthesized, 23,844 placed | sign-off, r15 |
| coverage | 90% of lines and branches | slice 100% / 100%, top 99.9% / 99.7% | sign-off coverage check |
| mutants caught, top | sign-off bars | 30 of 30, 19 of 20 | sign-off mutant check |
| mutants caught, slice | sign-off bars | 26 of 30, 18 of 20 | sign-off mutant check |

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off, required),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and Python 3. `make help` lists the targets.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks (the test command): lock, design and testbench checks, mutants and coverage at both levels, synthesis, the slice through global placement, equivalence, early constraint checks, the floorplan and scan check, the withdrawn-shape check, the model and case checks |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks below |
| `make technology` | the run-time copy of the kit without the withdrawn shape |
| `make synth`, `make place`, `make final` | synthesis, placement, and the clock tree, routing, ECO, GDS and hand-off views of both levels |
| `make scan-shift` | shift through every scan chain of the routed netlists |
| `make flat-timing` | flat timing of both routed levels at SS, typical and FF in both modes, with port register skew and the slew at every clock pin |
| `make scan-boundary` | every scan pin of the top and the slices timed in both modes |
| `make mutant-proofs`, `make mutant-store-reach` | the answers to the surviving mutants |
| `make cell-breakdown` | cells of each final layout by purpose |
| `make check-levels` | SLVT share per level and the two levels' static drops added per rail |
| `make package` | the hand-off package of each level in `build/package/`, with manifest and checksums |
| `make package-readback` | the top's package timed in fresh sessions in both modes at SS and FF, against sign-off |
| `make layout-pictures` | the layout pictures in `doc/images/`, from the merged GDS |
| `make sim TEST=workload` | one testbench run on the RTL |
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
- `runs/README.rst`: the table of runs and their records.
- `tools/README.rst`: the tools, their versions and which tool runs each step.
