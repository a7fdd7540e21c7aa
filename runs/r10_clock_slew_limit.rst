r10 Clock slew limit in the constraints
=======================================

Until this run neither level's constraints limited the slew on clock paths, so the project's
clock slew check had no limit to judge. Both constraint files now set ``set_max_transition
-clock_path`` by sign-off corner: 68 ps at SS, 60 ps at typical and 57 ps at FF, derived in the
specification (Clocking, Clock slew) from the sign-off's 60 ps at typical and the spread of the
SS and FF slews against typical at the routed slice's 8,503 clock pins (SS 1.13 to 1.46 times,
FF 0.77 to 0.96 times). ``make flat-timing`` reads the slew at every clock pin of both levels,
flat, in both modes at SS, typical and FF.

Derivation
----------

The slice of run r08 was timed at each corner in a session of its own with its sign-off SPEF,
and the slew at every clock pin was read. The worst pins:

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - typical
     - FF
   * - ``clkbuf_leaf_0_u_queue__0622_/A`` (end of a long leaf wire)
     - 56.5 ps
     - 49.3 ps
     - 47.0 ps
   * - ``clkbuf_leaf_1_clk/A``
     - 50.8 ps
     - 44.9 ps
     - 43.2 ps
   * - ``u_buffer/g_entry[3].u_diff_gate.u_cell/GCLK`` (buffer edge)
     - 48.0 ps
     - 32.8 ps
     - 25.1 ps

A first set of limits scaled 60 ps by the clock buffers' own Liberty ratios (SS 85 ps, FF 45 ps).
The FF limit then failed the first pin above (47.0 ps), whose slew comes from its wire and
hardly falls from typical to FF, so the limits were taken from the measured spread instead.

The tree builder's aim
----------------------

With the limit in the constraints and no ``-max_slew``, the tree builder aims at the limit
(``LPN-0154``: "aim at a slew of 52.4 ps at the registers (set_max_transition -clock_path ...)")
in place of its own 37.5 ps. That gave slower edges and more latency:

.. list-table::
   :header-rows: 1

   * - tree, routed
     - aim 37.5 ps (r08)
     - aim 52.4 ps
   * - slice latency span (``CTS-0901``)
     - 199.1 to 215.9 ps
     - 232.6 to 242.7 ps
   * - top latency span (``CTS-0901``)
     - 218.0 to 422.3 ps
     - 243.0 to 471.6 ps

The clock tree options now give ``-max_slew 37.5`` at both levels, and the constraints' limit
stays a ceiling.

The clk pin's wire
------------------

The first flat run with the limits (both levels rebuilt with the limits and the tree builder's
own aim, sign-off timing and clock runs of both levels, then ``scripts/flat_timing.sh``) passed
flat timing and port skew in all six sessions and failed the clock slew check at SS in both
modes::

  clock_slew: func SS: 71922 clock pins read, worst 79.4 ps at clkbuf_0_clk/A, 2 over the limit
  clock_slew: func SS FAIL, 2 clock pins over the limit, first clkbuf_0_clk/A 79.4 ps (clk)

The two pins were the top's ``clk`` port (68.4 ps) and the input of the tree's first buffer
(79.4 ps): the port's BUFx4 driver, as the locked limits give it, drove the 135 um wire up the
middle channel, which holds no cells, to the spine. At typical the same pin read 59.6 ps, just
inside sign-off's 60 ps. The top's floorplan now opens four short rows beside the clk pin at the
foot of the channel, left out of the slices' blockages, and the tree builder puts its first
buffer there. With that buffer at the pin, the port's wire is 2.3 fF, and the long wire is driven
by a BUFx12f of the tree.

The figures of the signed-off layout are in the record of run r15.
