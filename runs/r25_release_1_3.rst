r25: release 1.3, spare-cell islands and the top's port registers at their pins, under the release bars
=======================================================================================================

Release 1.3 is a new full-layer base on the RTL of release 1.2, which is folded into ``rtl/`` and
``tb/`` (commit 21d0c72). Both levels carry islands of spare cells (Goldeye-BCI specification,
Spare cells), and the top's port registers are fenced beside their pins (Goldeye-BCI
specification, Port registers). ``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit
62f9d8c with an empty home folder, beside the locked limits, from 13:13 to 14:23 on 2026-12-25
(69 min 26 s). It built both levels to GDS, ran ``signoff run --release`` on each, wrote and read back
the package and ran every own check.

Before it, whole working-tree sign-off runs of the same layouts (the slice's, then the top's with
``--record``) found no check that the spares or the fences break, and wrote ``runs/signoff.csv``
(commit 4d73af9). This run rebuilt both levels' final DEFs, the slice's LEF and its timing views
byte for byte equal to those runs' layouts.

Verdicts
--------

.. code-block:: text

   bci_slice    FAIL mutants   all: 83.333 % (at least 85), 25 of 30 caught, survivor 10 (bank 0's
                               clock gate latch stuck at 1), its set-aside analysis unfinished (tool: row)
   goldeye_bci  FAIL levels    bci_slice's report says FAIL
   signoff: 23 passed, 2 failed    (the two sign-off steps, each on that item alone)

Every other check passed at both levels: the slice 28, the top 30, among them
LVS, DRC, gate-level simulation, equivalence, the three ``STATUS`` faults and the record. No
configuration names a spare cell: the sign-off command took the tied-off spares in every check,
so no entry and no ``tool:`` row was needed for them.

The testbench's figures in both sign-off runs hold the targets: 14 cycles from a request to its
first result beat (at most 16), 8.000 pixel-components a cycle on plain requests and 6.000 cycles
a derivative request per slice.

Spare cells
-----------

``make spare-report`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - islands, cells
     - 39, 780 (78 flops)
     - 29, 580 (58 flops)
   * - spare area, share of the standard cells
     - 76.2 um2, 1.15% of 6,623.6 um2
     - 56.7 um2, 1.59% of 3,561.3 um2
   * - farthest register from a spare of each type (bound)
     - 18.0 um, from a ``DFFHQN`` (20 um)
     - 34.9 um, from an ``AO21`` (40 um)
   * - placed cells with and without the spares (sign-off)
     - 42,867 and 42,087
     - 26,841 and 26,261
   * - cell area with and without the spares (sign-off)
     - 6,563.3 and 6,487.1 um2
     - 3,415.4 and 3,358.7 um2
   * - spares' leakage, typical and SS
     - 0.075 and 1.023 uW
     - 0.056 and 0.761 uW

The spares' leakage at the typical corner, at which sign-off prices power, is under 0.001 mW at
either level, so power is the same with and without them to the reported digits: the slice 21.22
mW with 8.53 mW in its standard cells, the block 182.55 mW. ``make spare-report-fault`` left out
the islands of the south-west quarter of each die and the report failed as it must (slice 283
registers past the bound, top 461). The scan tracer sets aside the 78 spare flops of the slice and
the 58 of the top, each because its clock and data sit on its island's low tie, and flat timing
sets aside their 682 clock pins across both levels for the same reason; a spare flop clocked by
``clk`` fails the trace.

Port paths
----------

Each stage of the top's flow reports the worst path through each interface's ports, against the
budgets alone (the flow's port margins taken back out), and the farthest distance from a port's
pin to the registers it meets first. Placement stages time with ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - request ports, setup / hold
     - result ports
     - quad ports
     - setup ports
     - register port
   * - global placement
     - +89.2 / +0.1 ps, 22.0 um
     - +244.4 / +101.2 ps, 19.9 um
     - +268.2 / −3.9 ps, 15.4 um
     - +314.7 / −2.4 ps, 21.0 um
     - +921.2 / −7.0 ps, 17.7 um
   * - detailed placement
     - +104.4 / +29.3 ps, 21.9 um
     - +234.1 / +117.8 ps, 20.2 um
     - +257.8 / +26.3 ps, 15.6 um
     - +301.8 / +28.4 ps, 21.1 um
     - +895.9 / +19.8 ps, 17.8 um
   * - after the tree and its repair
     - +30.1 / −40.1 ps
     - +197.5 / +45.6 ps
     - +67.9 / +23.5 ps
     - +126.3 / +23.2 ps
     - +901.7 / +18.9 ps
   * - final, extracted
     - +29.8 / +13.7 ps
     - +221.1 / +47.6 ps
     - +104.3 / +44.8 ps
     - +142.5 / +41.9 ps
     - +901.8 / +18.6 ps
   * - sign-off's parasitics, flat, setup at SS / hold at FF
     - +34.8 / +14.3 ps
     - +234.8 / +57.7 ps
     - +114.4 / +44.9 ps
     - +151.9 / +38.2 ps
     - +881.7 / +19.0 ps

Hold on the request inputs is repaired after the tree: their data registers sit behind the skid
buffers' clock gates, which the tree clocks later than the reference register, and standing
beside the pins they have little wire to spare. The last row is ``make flat-timing``'s port check,
which holds every port path to +25 ps of setup at SS and +8 ps of hold at FF and passed in both
modes (scan ports +164.1 / +23.8 ps). The worst path of the top in sign-off, +26.3 ps at SS, is
not a port path: it starts and ends in a request skid buffer, from its head entry's data register
through the router's logic in the spine and back, which the fence at the east end lengthens.

Release 1.2's layout, timed the same way on sign-off's parasitics in one session with both
corners, had its port registers up to 201.9 um from the request pins, 111.9 um from the result
pins, 65.1 um from the quad pins, 81.2 um from the setup pins and 47.8 um from the register port's.
The same flat port check on release 1.2's sign-off outputs fails, as it must on a layout that
misses the goals: hold +4.86 ps at FF on ``vary1_data[13]`` into a skid buffer's spare entry,
against +8 ps. Per interface it gave setup at SS and hold at FF of +32.3 / +4.9 ps on the request
ports (setup on ``vary0_data[10]`` into the tracker), +128.1 / +83.1 ps on the result ports,
+151.2 / +11.3 ps on the quad ports, +168.0 / +8.5 ps on the setup ports and +858.2 / +9.8 ps on
the register port.

Hand-off
--------

The package read back within 5 ps of sign-off in both modes at all three corners:

.. code-block:: text

   readback: mode   corner   setup ps  sign-off   hold ps  sign-off
   readback: func   slow        +26.3     +26.3     +23.5     +23.5
   readback: func   typical    +120.6    +120.6     +14.7     +14.7
   readback: func   fast       +159.6    +159.6     +10.1     +10.1
   readback: shift  slow      +5897.6   +5897.6     +23.5     +23.5
   readback: shift  typical   +6251.0   +6251.0     +14.7     +14.7
   readback: shift  fast      +6441.7   +6441.7     +10.1     +10.1
   readback: PASS

The block netlist ``goldeye_bci.v`` linked alone with the kit's cells and the SRAM view
(8 ``bci_slice`` modules and 369,809 leaf cells, none unresolved). Each hand-off SDC carries its corner's clock-path slew limit
(68, 60 and 57 ps). After the run, both levels' GDS were deleted and built again in the same
clone by ``make package``, and the package was then written once more with the clone's tree clean:
both GDS came out byte for byte equal to the run's, and both packages' ``SHA256SUMS`` equal the
run's, manifest included. An earlier second build had differed in the manifest alone, which noted
uncommitted changes, since the layout pictures had just been drawn into the clone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - outcome in this run
   * - ``make equiv-top``
     - the routed top, spares included, EQUIVALENT to its RTL, slices as black boxes, 9 s
   * - ``make status-probe``
     - PASS: bit 2 never read zero while a piece was owed
   * - ``make check-status-edges``, ``-faults``
     - 126,126 ``clk`` cycles, 432 rises and 430 falls of bit 2, no error; ``set_late`` (33,239
       errors), an early fall (430) and an early rise (432) each caught
   * - ``make check-high-half``, ``-fault``
     - 2,074 high halves, each with its low half; a router granting one alone caught (764)
   * - ``make power-rule``, ``-fault``
     - PASS with the controller on bit 2; on bit 0, 33 errors of the rule
   * - ``make scan-shift-slice``, ``scan-shift-top``
     - 2 and 20 chains shift in two runs each, spare flops set aside
   * - four-state, mutant proofs, store reach
     - PASS
   * - ``make flat-timing``
     - setup +26.30 ps at SS and hold +10.07 ps at FF in func, shift passes; 72,290 clock pins,
       worst 49.5 ps at SS, 42.0 at typical, 40.9 at FF; port registers at most 33.9 ps off the
       top's mean at SS; every port path +34.8 ps of setup at SS and +14.3 ps of hold at FF
   * - ``make scan-boundary``
     - 81 scan pins, PASS in every session
   * - ``make check-levels``
     - SLVT 13.75% in the slice and 1.79% in the top; static drop 0.920% (VDD) and 0.935% (VSS)
       over both levels
   * - ``make spare-report``, ``-fault``
     - as above
   * - ``make power-breakdown``
     - slice standard cells 8.53 mW, the top's own cells 12.80 mW
   * - ``make check-floorplan``, ``make check-shape``
     - PASS; 2,998 scan flops of the top on chains, no instance or view of ``fakeram_256x128``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r24)
     - release 1.3 (r25)
   * - placed cells, slice / top
     - 42,629 / 24,250
     - 42,867 / 26,841 (42,087 / 26,261 without spares)
   * - standard-cell area, slice / top
     - 6,520.4 / 3,141.6 um2
     - 6,563.3 / 3,415.4 um2 (6,487.1 / 3,358.7 without spares)
   * - die area, slice / top
     - 13,927.7 / 147,554.8 um2
     - the same
   * - setup at SS, slice / top
     - +33.8 / +32.3 ps
     - +32.3 / +26.3 ps
   * - hold at FF, slice / top
     - +10.1 / +4.9 ps
     - +10.6 / +10.1 ps
   * - top port paths, setup at SS / hold at FF (flat)
     - +32.3 / +4.9 ps
     - +34.8 / +14.3 ps
   * - port registers' farthest distance from their pins
     - 201.9 um
     - 21.9 um
   * - block power, slice power, slice standard cells
     - 185.03, 21.63, 8.89 mW
     - 182.55, 21.22, 8.53 mW
   * - static drop over both levels, VDD / VSS
     - 0.965% / 0.97%
     - 0.920% / 0.935%
   * - SLVT share, slice / top
     - 21.75% / 0.64%
     - 13.75% / 1.79%
   * - hold buffers in the top's final layout
     - 1,119
     - 2,637

The top gained 2,591 cells: the 580 spares and 1,518 more hold buffers among them. Of the 2,637
hold buffers of release 1.3, 1,704 lead into the data registers of the three skid buffers at the
ports (1,134 setup steering, 304 request, 266 quad intake), whose registers now stand beside their
pins and whose clock gates put them later than the reference register, so their inputs' hold is
paid in buffers rather than in wire.
