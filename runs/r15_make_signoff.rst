r15 make signoff from a clean checkout with the changes of runs r09 to r14
===========================================================================

``make signoff SIGNOFF_RECORD=1`` ran on a clean clone of commit 60602cf with an empty home
folder. It built both levels to GDS, signed both off and passed every own check ("signoff: 14
passed, 0 failed"), in about 60 minutes. Each level's sign-off run recorded its figures, which
moved with the changes of this stage, into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bci_slice``
     - ``goldeye_bci``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func, SS (r08)
     - +32.0 ps (+31.8)
     - +6.4 ps (+33.6)
   * - hold slack, func, FF (r08)
     - +9.6 ps (+9.5)
     - +7.9 ps (+7.3)
   * - setup slack, shift, SS
     - +6,502 ps
     - +5,778 ps
   * - mean register latency, skew, port registers from the mean
     - 185, 17, 7 ps
     - 385, 33, 17 ps
   * - clock pin slew at typical (sign-off)
     - 27.1 ps
     - 26.1 ps
   * - placed cells (r08)
     - 42,474 (42,929)
     - 23,844 (23,910)
   * - power (estimate), static drop
     - 34.1 mW, 0.15%
     - 285.1 mW, 1.33%
   * - die area (goal)
     - 13,927.7 um² (at most 13,930)
     - 147,554.8 um² (at most 147,560)

Own checks: flat timing of both levels in both modes at SS, typical and FF passed (worst func
setup +6.37 ps at SS on ``vary1_data[22]``, worst func hold +7.86 ps at FF on ``reg_wdata[6]``,
budgets counted from the top's own reference register), port register skew passed, and the clock
slew at all 71,828 clock pins passed in every session (worst 60.0 ps at SS against 68, 51.5 ps at
typical against 60, 48.3 ps at FF against 57). The scan boundary check, scan shift, four-state
run, mutant proofs, store reach check, SLVT share (20.81% slice, 0.75% top), summed drop per rail
(VDD 1.478%, VSS 1.471%, limit 2.5%), floorplan check and withdrawn-shape check passed.

The top's setup margin is thinner than in r08. Its worst paths are the request inputs into the
skid buffers, whose budgets count from a reference register with no common-path credit (run
r12); their slack moved between +0.5 and +44.1 ps over the layouts of this stage as the tree and
placement changed, and this layout gave +6.4 ps.
