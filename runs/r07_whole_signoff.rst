r07 Whole sign-off runs of both levels
=======================================

Both levels were built to GDS with the fixes of run r06, and each was given a whole sign-off run
with ``--record``, the slice first. The slice was signed off. The top failed three checks, each a
fault of its sign-off configuration, which partial runs then passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF FAIL, 26 passed, failed structure, crossings and ir
   * - setup slack, func, SS
     - +31.8 ps
     - +33.6 ps
   * - hold slack, func, FF
     - +9.5 ps
     - +7.3 ps
   * - setup slack, shift, SS
     - +6,584 ps
     - +6,008 ps
   * - placed cells (no fill or taps), SLVT share
     - 42,929, 22.7%
     - 23,910, 1.0%
   * - cell area
     - 6,507 um²
     - 3,152 um² of its own
   * - signal wire
     - 229,862 um
     - 498,574 um
   * - router violations, DRC markers judged
     - 0, 0 (36 of 144 windows)
     - 0, 0 (308 of 1,540 windows)
   * - mean register latency, skew, port registers off the mean
     - 185, 19, 9 ps
     - 374, 38, 15 ps
   * - largest clock pin slew (typical)
     - 31.2 ps
     - 25.5 ps
   * - power at the workload (estimate, banks at 2.5 mW)
     - 34.0 mW
     - 284.0 mW, the slices at 34.0 mW each
   * - static drop (estimate)
     - 0.19%
     - 12.04%, then 1.32% with bump feed points

The SLVT shares are the flow's own counts at the final stage. Timing figures that rest on the
SRAMs' single typical view, power and drop are estimates.

Report lines
------------

::

  bci_slice
  PASS  slack        36 of 36 items passed, 189 s
  PASS  clocks       10 of 10 items passed, 586 s
  PASS  drc          3 of 3 items passed, 466 s
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 537 s
  PASS  ir           2 of 2 items passed, 845 s
  SIGNOFF PASS bci_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  goldeye_bci
  FAIL  structure    5 of 6 items passed, 40 s
          fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input":
          quad_data[46], quad_data[47], quad_data[48], quad_data[49], quad_data[50] and 13 more
  FAIL  crossings    5 of 6 items passed, 197 s
          fail reset/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
  FAIL  ir           0 of 2 items passed, 679 s
          fail drop/VDD: 11.662 % (at most 1.5), 81.6 mV at load_slew10246 (254.205, 122.31)
          fail drop/VSS: 12.043 % (at most 1.5), 84.3 mV at u_steering/load_slew13155 (328.374, 125.82)
          note: static, with ideal supplies: VDD over its 50 pin shapes on M8; VSS over its 50 pin shapes on M8
  PASS  drc          3 of 3 items passed, 1703 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s

Diagnosis and fixes
-------------------

The reserved quad bits 63:46 are ignored by the interface, so nothing reads them. The top's
configuration now allows them as unread inputs, with that reason.

The reset crossing entry for the shift mode matched nothing, since sign-off searches the shift
mode only for its scan chains. The entry was removed; the functional entry names both resets.

The drop analysis fed the top only at its 50 supply pin shapes on M8 at the die's edges, which no
package does. The top's configuration now gives feed points on the M9 straps under bumps in a
50 um checkerboard with 16 um pads, the same assumption as the flow's own drop estimate, written
by ``scripts/bump_sources.py`` from the final DEF. A partial run (``--only
ir,structure,crossings``) on the same layout then passed all three checks, with a drop of 1.32%
against the top's share of 1.5%. With the slice's 0.19%, the two levels add to 1.51% of the 2.5%
per rail.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists from these runs, each slice instance with
the slice's SPEF by path, under the top's constraints. All four sessions passed, in 19 minutes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - port registers off the top's mean (window 47.2 ps)
   * - func, SS
     - +31.8 ps
     - +4.2 ps
     - 0 outside
   * - func, FF
     - +144.1 ps
     - +2.8 ps
     - 0 outside, worst 13.4 ps
   * - shift, SS
     - +6,007.8 ps
     - +4.2 ps
     - 0 outside
   * - shift, FF
     - +6,484.0 ps
     - +2.8 ps
     - 0 outside

Flat hold at FF is 2.8 ps, on the top's request inputs into the skid buffers' spare entries,
against 7.3 ps at the top's own sign-off. At FF the registers of all levels arrive at 209 to
241 ps. The constraints set no clock-path transition limit, so the clock slew script had nothing
to judge beyond sign-off's own clock check.
