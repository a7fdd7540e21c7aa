r11 Scan shift across the slice boundary
========================================

The top is timed with each slice as a macro, by the slice's timing view of the corner. The views
were written in the functional mode with ``scan_en`` held at 0, which raised the question of what
the top's shift mode times at the slices' scan pins. ``scripts/scan_boundary.sh`` answers it: it
reads the top's final netlist and SPEF with the slice views at one corner and mode, reports every
scan pin of the top and of the eight slices as timed, held by case analysis or unconstrained, with
the worst setup and hold slack through it, and fails on an unconstrained pin. With
``--free-scan-en`` it takes ``scan_en`` out of the case analysis, so that its own arcs are timed.

All runs below read the databases of run r08 (netlists, SPEF and slice views) with the
project's constraints. Neither level's layout was rebuilt.

Before
------

With the views of run r08 and the constraints as they stand, all four sessions (``func`` and
``shift`` at SS and FF) passed, and every slice ``scan_in`` and ``scan_out`` pin was timed. The
views already hold the setup and hold checks of ``scan_in`` and the clock-to-output arcs of
``scan_out``, since a scan flop's scan input checks and its output do not depend on ``scan_en``.
The top's sign-off of run r08 lists the same endpoints (``u_slice5/scan_in[1]`` at +6,531 ps in
``shift`` at SS, for example).

``scan_en`` was the gap. The view had no arc on it, and the top holds it in both modes, so a
change of ``scan_en`` was timed nowhere across the boundary. With ``scan_en`` free, the check
failed on all eight slice pins:

::

  scan_boundary: shift slow: scan_en              timed         setup  5926.6 ps  hold    76.8 ps
  scan_boundary: shift slow: u_slice0/scan_en     unconstrained setup       none  hold       none
  ...
  scan_boundary: shift slow FAIL, 8 of 81 scan pins unconstrained: u_slice0/scan_en u_slice1/scan_en
  u_slice2/scan_en u_slice3/scan_en u_slice4/scan_en u_slice5/scan_en u_slice6/scan_en u_slice7/scan_en

Fix
---

The view script now takes ``scan_en`` out of the case analysis after reading the slice's
constraints and before writing each view. The top still holds ``scan_en`` by its own case
analysis in each mode, so one view a corner serves both. Pin by pin, with each table template
resolved, 375 of the 376 pins of each new view equal those of run r08 at all three corners. Only
``scan_en`` changed, and it gained a setup and a hold check against ``clk``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``scan_en`` setup check
     - ``scan_en`` hold check
   * - slow
     - 772 to 888 ps
     - 124 to 205 ps
   * - typical
     - 523 to 590 ps
     - 84 to 147 ps
   * - fast
     - 385 to 439 ps
     - 66 to 117 ps

The view script also names the corner to the constraints (``SIGNOFF_CORNER``) and keeps its own
corner in a variable that the constraints don't set. The constraints' new clock slew limit sets
``corner`` by that name, and with it the old script wrote the slow view as ``bci_slice_SS.lib``.

The final stage now writes the constraints of each mode, ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``, in place of ``LEVEL.sdc``. It reads the shift constraints first, writes them,
then replaces them by the functional ones with ``set_mode func`` and times on as before. Run on
the ECO databases of run r08, both levels gave the same netlist, SPEF and slack as r08, the
functional file equalled r08's ``LEVEL.sdc`` and the shift file equalled one written by a
session that read the shift constraints alone.

After
-----

With the new views, all four sessions passed with ``scan_en`` held, and all four passed with it
free. The worst slack through the scan pins, the same with the old and the new views:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - slice ``scan_in``, setup / hold
     - slice ``scan_out``, setup / hold
     - top ``scan_in`` and ``scan_out``, setup / hold
   * - func, SS
     - +189.9 / +137.6 ps
     - +147.6 / +253.2 ps
     - +147.6 / +106.3 ps
   * - func, FF
     - +404.4 / +61.1 ps
     - +400.6 / +125.0 ps
     - +376.0 / +39.8 ps
   * - shift, SS
     - +6,529.8 / +137.6 ps
     - +6,487.5 / +253.2 ps
     - +5,957.4 / +106.3 ps
   * - shift, FF
     - +6,744.3 / +61.1 ps
     - +6,740.5 / +125.0 ps
     - +6,464.6 / +39.8 ps

With ``scan_en`` free in ``shift``, the slice ``scan_en`` pins are timed:

.. list-table::
   :header-rows: 1

   * - corner
     - slice ``scan_en``, setup / hold
     - top ``scan_en``, setup / hold
   * - SS
     - +5,207.3 / +187.7 ps
     - +5,207.3 / +76.8 ps
   * - FF
     - +6,079.0 / +100.8 ps
     - +6,079.0 / +37.3 ps

A partial sign-off of the top (``--only timing``, a copy of the top's configuration that names the
new slice views and the database and constraints of run r08) passed all eight timing checks and
gave the figures of run r08 at every mode and corner, since both modes hold ``scan_en``. It read
four more slice arcs than r08 and listed the same 16,317 slack items in each session.

::

  PASS  slack        36 of 36 items passed, 247 s
          note: timed by the project's Liberty views as given, not flat: bci_slice
  PASS  constrained  19 of 19 items passed, 519 s
  figures: period_ns=0.943 setup_slack_ns=0.033635 hold_slack_ns=0.007329 timed_endpoints=16228
  SIGNOFF PARTIAL goldeye_bci (not signed off): 8 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - top sign-off figure
     - r08
     - new views
   * - setup, func, SS
     - +33.6 ps
     - +33.6 ps
   * - hold, func, FF
     - +7.3 ps
     - +7.3 ps
   * - setup, shift, SS
     - +6,007.8 ps
     - +6,007.8 ps
   * - hold, shift, FF
     - +7.3 ps
     - +7.3 ps

Not checked
-----------

Neither mode times a change of ``scan_en``, before or after. The check's ``--free-scan-en``
sessions time it, but no sign-off does. Timed alone with ``scan_en`` free, the slice misses hold
on its ``scan_en`` by up to 21.6 ps at SS against its own budget of 0 ps outside, which the top's
``scan_en`` buffering covers (+187.7 ps at the slice pins). ``func`` sessions with ``scan_en``
free report setup misses of up to 2.2 ns on ``scan_en``, which has no functional-cycle
requirement. The slice itself, the top's layout and flat timing were not rerun.
