# Goldeye-BCI

Goldeye-BCI is the barycentric attribute interpolator of one GPU shader core. It takes quads and
primitive setup from the rasterizer on its west edge, announces ready quads and takes varying
requests from the shader on its east edge, and returns perspective-correct FP32 attribute values
and their quad derivatives on two 128-bit result ports. The block is eight identical slices
(`bci_slice`, hardened once and placed eight times) and the top logic of `goldeye_bci`, built on
ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. Each slice stores its primitives' attributes in
four `fakeram_256x64` sub-banks, since the memory release withdrew the 256x128 shape.

<img src="doc/images/goldeye_bci.png" width="520" alt="placed goldeye_bci">

The design is **not signed off**: no whole sign-off run has been made yet (clock tree, routing,
GDS and the hand-off views are the next stage of work).

## Targets and results

Figures come from commit 64695a3, the RTL and flow of this stage: testbench runs in Verilator,
and synthesis and placement in run r05 (`runs/`), before the clock tree and routing. The top was
timed with the slice's slow-corner view written from the placed slice, so its boundary figures are
estimates, and so are all timing figures that rest on the SRAMs' single typical view.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock at SS with OCV, slice | 943 ps | WNS +39.5 ps, placed | run r05 |
| clock at SS with OCV, top | 943 ps | WNS +26.7 ps, placed, with the slice's placed timing view | run r05 |
| request pin to first result pin | at most 16 cycles | 14 | testbench `latency` run |
| throughput, plain requests | 8 pixel-components a cycle | 8.000 | testbench `workload` run |
| throughput, derivative requests | at most 6.0 cycles a request per slice | 6.000 | testbench `derivative` run |
| throughput at `QUADS_IN_FLIGHT` 2, 4 and 5 | unchanged | 8.000, 8.000, 8.000 | `scripts/bench_sizes.sh` |
| SLVT share | at most 35% per level | slice 30.2%, top 8.1%, placed | run r05 |
| slice starting utilization | 53% | 53.0% | run r05 |
| plain channels between slices | at most 12 um | 10.0 um | run r05 |
| outline | 2:1, two rows of four | 543.2 by 271.6 um | run r05 |
| static IR drop (estimate) | 1.0% slice, 1.5% top | 0.72% slice, 1.24% top | run r05 |
| no `fakeram_256x128` | none | none | `make check-shape` |
| cells, slice | 26,000 planned, 52,000 limit | 38,128 | synthesis, `QUADS_IN_FLIGHT` = 2 |
| cells, top own logic | 15,000 planned, 30,000 limit | 13,246 | synthesis |
| mutants caught, top | sign-off bars | 30 of 30, 19 of 20 | sign-off mutant check |
| mutants caught, slice | sign-off bars | 26 of 30, 18 of 20 | sign-off mutant check |

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off, required),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and Python 3. `make help` lists the targets.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks (the test command): lock, design and testbench checks and mutants at both levels, synthesis, the slice through global placement, equivalence, early constraint checks, the floorplan and scan check, the withdrawn-shape check, the model and case checks |
| `make technology` | the run-time copy of the kit without the withdrawn shape |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make sim TEST=workload` | one testbench run on the RTL |
| `scripts/bench_sizes.sh` | the workload at `QUADS_IN_FLIGHT` 2, 4 and 5 |
| `scripts/four_state_check.sh` | a short four-state simulation with no unknown control output after reset |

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
