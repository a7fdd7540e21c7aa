Integration notes
=================

Goldeye-BCI is delivered as the top level ``goldeye_bci`` with eight placed copies of the
hardened partition ``bci_slice``. This page lists what you need to place it in the shader core.
The ports and the rules for driving them are in the interface document (Goldeye-BCI interface).

Outline and pins
----------------

The block is 543.2 by 271.6 um. Pins are on M4 to M7.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``quad_*``, ``setup_*`` (rasterizer)
   * - east
     - ``vary0_*``, ``vary1_*``, ``vary_handle*``, ``result0_*``, ``result1_*`` (shader)
   * - south
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_*``

M8 and M9 carry power only. The block's supply mesh runs on M7 to M9, and the bumps or the
core's grid must feed it from M9.

Clocks, resets and budgets
--------------------------

``clk`` is 943 ps and ``reg_clk`` 5 ns, asynchronous to each other. Both resets are asynchronous
at the pins and synchronized inside, so you may drive them from any source. Hold ``rst_n`` low for
at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clocks
running. The block's port budgets leave outside it 424 ps for the quad intake, 377 ps for the
setup stream, 613 ps for the varying requests and their ready outputs, 472 ps for the results and
half the period for the register port, counted from the mean clock arrival at the block's port
registers. Every input is driven by at most a ``BUFx4_ASAP7_75t_R`` and every output may see 5 fF.

Scan
----

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. Chains 0 to 15 run through
the slices (slice s, chain c on ``scan_in[2s + c]`` and ``scan_out[2s + c]``), chains 16 to 18
through the top's ``clk`` flops and chain 19 through its ``reg_clk`` flops. No chain mixes the
clocks. Every scan flop drives the next one's scan input from its inverting output, so a chain
inverts its data when it holds an odd number of flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - data at ``scan_out``
   * - 0 to 15
     - ``clk``
     - 3,742
     - as shifted in
   * - 16, 17
     - ``clk``
     - 953
     - inverted
   * - 18
     - ``clk``
     - 952
     - as shifted in
   * - 19
     - ``reg_clk``
     - 126
     - as shifted in

Supply
------

The top's static drop of 1.32% (run r07) assumes bumps in a 50 um checkerboard, VDD and VSS
alternating, each with a 16 um pad over the M9 straps. Replace ``signoff/goldeye_bci.bumps.toml``
with feed points from the package's bump map (``make bump-sources`` writes the assumed ones) and
run the sign-off again.

Hand-off views
--------------

``make final`` writes the views of each level to ``build/LEVEL/final/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``LEVEL.gds``, ``LEVEL.def``
   * - abstract
     - ``LEVEL.lef``, every layer that the level uses blocked
   * - timing
     - ``views/LEVEL_slow.lib``, ``views/LEVEL_typical.lib``, ``views/LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v``, without taps and fill
   * - parasitics
     - ``LEVEL.spef``
   * - constraints
     - ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, as the final stage read them in each mode, and
       ``flow/constraints/LEVEL.sdc`` with both modes

Each timing view is written in a session of its own with that corner's libraries, from the
constraints without driving cells. Each timing view serves both modes, since it is written with
``scan_en`` free and the level above holds ``scan_en`` by case analysis in each mode. The SRAM has a typical timing view only, so every timing
view's SRAM-related arcs are estimates.
