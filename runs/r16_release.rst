r16 release 1.0: make signoff under the release bars from a clean checkout
=========================================================================

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 61354b3 with an empty home
folder, beside the locked limits, from 15:38 to 16:41 (63 minutes). It built both levels to GDS,
ran ``signoff run --release`` on each level into its own output folder
(``build/signoff/bci_slice`` and ``build/signoff/goldeye_bci``), wrote the hand-off package of
both levels, read the top's package back and ran every own check: "signoff: 16 passed, 0
failed". Commit 61354b3 is release 1.0.

Sign-off under the release bars
-------------------------------

Both levels gave SIGNOFF PASS with ``release`` set in their reports and no check left unrun. The
lock check, not applicable in r15's clone, compared the project with the locked limits and
passed. The sign-off command's pending list holds nothing of its own checks, so nothing stood
open. The rows of ``signoff/pending`` are the project's own weaknesses, listed below.

``bci_slice`` (signoff 1.6d, times left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``goldeye_bci``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS goldeye_bci: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures against r15
-------------------

Every figure of both reports equals r15's (commit 60602cf) to the last digit except the testbench's
wall time (``rtl_simulation_s``: 16.1 s against 12.3 s for the slice, 14.2 s against 14.9 s for the
top), which follows the machine's load. The commits between them change no RTL, constraint or stage
that comes before the final stage. The final stage now writes the hand-off SDCs without the slow
library's name, and the top's abstract gains its M9 straps as supply pins. The layout, netlists,
SPEF and timing views are byte for byte those of a build of the same flow on r15's databases, and
only the GDS differs, in the time stamps of its structures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - setup slack, func, SS
     - +32.0 ps
     - +6.4 ps
   * - hold slack, func, FF
     - +9.6 ps
     - +7.9 ps
   * - setup slack, shift, SS
     - +6,502 ps
     - +5,778 ps
   * - mean register latency, skew, port registers from the mean
     - 185, 17, 7 ps
     - 385, 33, 17 ps
   * - placed cells
     - 42,474
     - 23,844
   * - power (estimate), static drop
     - 34.1 mW, 0.15%
     - 285.1 mW, 1.33%
   * - DRC, judged markers
     - 0, on 36 of 144 windows
     - 0, on 308 of 1,540 windows

Hand-off package
----------------

``make package`` wrote ``build/package/bci_slice`` (9 files, 125 MB) and
``build/package/goldeye_bci`` (15 files, 295 MB), each with a manifest that names commit
61354b3 and a checksum list that ``sha256sum -c`` passed. The top's GDS places ``bci_slice``
eight times, and its block netlist defines ``goldeye_bci`` and ``bci_slice``.

``make package-readback`` timed the top from the package alone, one fresh session for each mode
and corner: the top netlist with the slices as cells of their views, the top's SPEF, the hand-off
SDC of the mode, and the kit's cells. Every netlist port has a pin of the same direction in the
top's abstract (685 signal pins, 543.24 by 271.62 um). Only the two reset synchronizers' first
stages are unconstrained.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - func, SS
     - +15.2 ps
     - +6.4 ps
     - +31.1 ps
     - +30.9 ps
   * - func, FF
     - +143.2 ps
     - +137.0 ps
     - +8.1 ps
     - +7.9 ps
   * - shift, SS
     - +5,733.7 ps
     - +5,778.2 ps
     - +31.1 ps
     - +30.9 ps
   * - shift, FF
     - +6,388.9 ps
     - +6,404.8 ps
     - +8.1 ps
     - +7.9 ps

The worst func setup path is the same in both (``vary1_data[22]`` into
``u_router/g_port[1].u_skid.head_data[22]``). Sign-off counts the port budgets from
``u_intake/slice_quad_column[6]``, which it picks as nearest the mean arrival from its own
extraction, while the hand-off SDC names ``u_allocator/choice_slot[0]`` from the flow's. That and
the two extractions account for the 8.8 ps. The read-back fails beyond 2% of the period, the
bound of the sign-off record check. It was seen failing on a package whose checksum list no
longer matched a changed SDC, and on one whose request budgets were raised from 613 to 650 ps
("func slow FAIL, setup -21.8 ps against sign-off's +6.4 ps").

The read-back found one fault of the hand-off before this run, fixed in the final stage: the
hand-off SDCs named the slow library in every ``set_driving_cell``, so the fast corner could not
read them (STA-0115). It also met a trap of the timer. In the shift mode the kit's ``ICGx`` views
pass no clock edge with ``SE`` held at 1, which left 3,291 endpoints unconstrained, so the
read-back, like the scan boundary check, reads a copy of the sequential views without that
condition.

Own checks
----------

Flat timing of both levels passed in all six sessions, with the same figures as r15: func setup
+6.37 ps at SS on ``vary1_data[22]``, func hold +7.86 ps at FF, clock slew at all 71,828 clock
pins worst 60.0, 51.5 and 48.3 ps at SS, typical and FF (limits 68, 60 and 57 ps). Scan shift
through all 22 chains, the scan boundary check, the four-state run, the mutant proofs, the store
reach check (least distance 4), SLVT share (20.81% slice, 0.75% top), summed drop per rail (VDD
1.478%, VSS 1.471%, limit 2.5%), the floorplan check and the withdrawn-shape check, which now
also reads the packages, passed.

``scripts/bench_sizes.sh``, run on the same clone after ``make signoff``, gave 8.000
pixel-components a cycle at ``QUADS_IN_FLIGHT`` 2, 4 and 5 ("sizes PASS").

Left open
---------

The own rows of ``signoff/pending`` stand as in r15: the top's +6.4 ps setup margin on the
request inputs, slice mutants 94 and 99 without a proof, the router's noise-cure repeaters with
no crosstalk analysis, no mode timing a change of ``scan_en``, the lost clock trunk, DRC on sampled
windows, the assumed bump map and the SRAMs' typical-only view.

On the worst setup path at SS, two buffers placed by hold repair (``u_router/hold7582`` and
``hold13846``) take 92 ps, and the capture register's clock arrives 43 ps before the reference
register's once the derates are applied (sign-off's path report, func SS). No change at that
cause was tried for this release.
