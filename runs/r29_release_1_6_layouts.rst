r29: layouts of release 1.6, the register crossing's hold and the skid buffers' lead
===================================================================================

Release 1.6 changes the request router (a last request no longer waits for a request accepted
after it), sets ``QUADS_IN_FLIGHT`` to 4 and times hold between ``clk`` and ``reg_clk`` in every
mode. Both levels were laid out from the working tree in a build of its own on 2026-12-26 between
10:30 and 12:20, six times for the top, each from the tree stage on unless said. The figures below
are the flow's own, on its extraction with both corners loaded and with the top's port margins
taken out.

``QUADS_IN_FLIGHT``
-------------------

The slice was laid out at 4 and at 5 side by side before the testbench's four-request figures
were in. Both closed, so the value was chosen on throughput alone: 4 holds 8.000 pixel-components
a cycle and 6.000 cycles a derivative request per slice with four requests a quad, as 5 does.

.. list-table::
   :header-rows: 1

   * - ``QUADS_IN_FLIGHT``
     - slice cell area
     - setup at SS
     - hold
   * - 4
     - 10,025 um², 69% utilization
     - +30.7 ps
     - +10.6 ps
   * - 5
     - 10,241 um², 69%
     - +29.5 ps
     - +10.7 ps

Hold between the clocks
-----------------------

With the crossing's hold exception dropped, the first top layout found every path from a
``reg_clk`` register into ``u_registers/u_clk_registers`` short by up to 269 ps after the tree
(``slice_enable[0]``), since ``clk``'s tree reaches those registers about 360 ps later at SS.
Hold repair then took 2,665 buffers at the tree stage and still missed by 106 ps
(``drop_count[11]``), and 3,864 in all by the end of the routed repair, for a top of 28,813 cells
against release 1.5's 26,090.

.. code-block:: text

   [INFO RSZ-0046] Found 623 endpoints with hold violations.
       0 | ... | -268.872 | -28971.150 | u_registers/u_clk_registers.slice_enable\[0\]$_SDFFE_PP1P_/D
   final | ... | -106.356 |  -1687.510 | u_registers/u_clk_registers.drop_count\[11\]$_SDFF_PP0_/D

The fix delays ``reg_clk``'s tree as a whole: a chain of ``BUFx4_ASAP7_75t_L`` at its root, one
buffer at a time until the mean arrival of its registers at SS reaches ``clk``'s mean at the
crossing's registers. It took 14 buffers (475.5 ps against 472.0 ps), after which the worst hold
slack after the tree was -90.9 ps instead of -268.9 ps and the top had 26,657 cells.

The skid buffers' lead
----------------------

That layout's request inputs missed hold by 63 ps at the tree stage, from ``vary0_data[5]`` into
``u_router/g_port[0].u_skid.spare_data[5]``, with 18 ps of setup, and ended at +9.9 ps of setup
against the +25 ps goal. Two causes were found in the path report:

- The port budgets' reference register was ``u_steering/u_skid.head_data[0]``, a skid buffer
  register, chosen when the constraints were read after the tree. Its gate was then moved about
  30 ps earlier, and the budgets moved with it.
- Each gate aimed at a lead of 30 ps over its own arrival, so a gate that the tree had clocked
  late kept its registers late.

The gates now aim their registers 30 ps ahead of the mean arrival of ``clk``'s registers, and the
constraints are read again after the moves. The next layout closed hold at the tree stage
(+0.1 ps) and ended with the request ports at +34.0 ps of setup and +15.1 ps of hold.

Reading the constraints again also changes the slice, whose repair after the tree then gives
+22.8 ps of setup instead of +30.7 ps on the flow's extraction, and 12.7% SLVT instead of 15.7%;
the cause was not found. A layout that read them again only at the top kept the slice as before,
but its top tree left ``vary0_valid`` into ``u_tracker/accepted[0]`` 38 ps short of hold after the
tree repair, and the request ports ended at +20.3 ps of setup and -2.6 ps of hold. The constraints
are therefore read again at both levels.

.. list-table::
   :header-rows: 1

   * - top layout
     - hold after the tree, after its repair
     - request ports, setup / hold
     - cells
   * - crossing timed, no chain
     - -268.9, -106.4 ps
     - not judged
     - 28,813
   * - chain of 14 at ``reg_clk``
     - -90.9, -62.8 ps
     - +9.9 / (repaired after routing) ps
     - 26,657
   * - lead from the mean, constraints read again at both levels
     - -82.3, +0.1 ps
     - +34.0 / +15.1 ps
     - 26,415
   * - the same, read again at the top only
     - -65.6, -38.4 ps
     - +20.3 / -2.6 ps
     - 26,217
   * - the layout signed off (top synthesized on the final slice views, chain of 15)
     - -59.8, -22.7 ps
     - +30.1 / +11.4 ps
     - 26,231

The last layout is the one that the working-tree sign-off judged and the release run rebuilds.

Working-tree sign-off
---------------------

Whole sign-off runs of the slice and the top with ``--record`` on that layout wrote
``runs/signoff.csv``. The slice's mutant check first failed at 25 of 30 (83.3%, against 85%): the
draw on the new RTL took ``u_barycentric.u_mul_by``'s NaN detection of its coefficient stuck at 0,
which no case reached, since the special case puts NaN only in C coefficients. The testbench's
``special`` run now ends with ``nan_planes`` (a NaN in one A or B coefficient), and a mutant run
of the slice on it caught 26 of 30. The top failed two items:

.. code-block:: text

   fail setup/shift/SS: -0.093346 ns (at least 0), scan_en to u_slice7/scan_en
   fail port_skew/func/SS/clk: 0.047287 ns (at most 0.04715),
        u_intake/u_skid.spare_data[24]$_DFF_P_/CLK at 0.4009, mean 0.4482

``scan_en`` reaches ``u_slice7``'s pin through 20 buffers of the electrical repair along the
steering (990 ps at SS), since the functional mode holds it at 0 and no repair times it, and the
port budget's reference register arrives at 501 ps. The intake's data registers, aimed 30 ps ahead
of the mean on the tree's estimate, came out up to 47.3 ps ahead after routing.

Two fixes were tried on the same placement and dropped:

- Global routing read the shift constraints after its repairs and repaired setup there. It took
  the ``scan_en`` paths from -139.7 to +165.5 ps (+479.9 ps without a limit on the cells it
  changes), but the functional constraints, read again afterwards, chose another budget reference,
  and the routed top ended with the request ports at +3.6 ps of setup (-0.2 ps in the first try).
- The skid buffers' gates aimed their earliest register, not their mean, at 25 ps ahead. The
  estimate put the intake's earliest register 47.1 ps ahead instead, so the aim did not hold.

Neither was kept, and both misses stand open in ``tb/pending`` with their figures.

Not checked
-----------

The flow's figures rest on its own extraction with both corners loaded; sign-off's are in the
release record. The effect of reading the constraints twice on the slice's repair was measured,
not explained. Whether the top's request inputs keep their window on another tree is not known:
the two trees of this run that differed only in the slice gave +11.4 and -2.6 ps of hold there.
