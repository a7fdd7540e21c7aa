Integration notes
=================

Goldeye-BCI is delivered as the hard block ``goldeye_bci``: the top logic with eight placed copies
of the hardened partition ``bci_slice``. This page gives what you need to place, connect, time and
verify it in the shader core. The ports and the rules for driving them are in the interface
document (Goldeye-BCI interface). Release 1.2 adds ``STATUS`` bit 2, a request is in flight, by a
functional ECO on release 1.1's routed top, with the slice and every port unchanged. Figures are
from run r24, which built release 1.1 and the release 1.2 ECO under the release bars, unless
another run is named. Neither release 1.1 nor 1.2 is signed off (see the README), so release 1.0's
package, built in run r16 from commit 61354b3, is the signed-off one; where they differ, this page
gives release 1.0's figure beside.

Hand-off package
----------------

``make package`` writes one folder for each level under ``build/package/``. Release 1.2's package
was written from its ECO's top by commit da00d6b (see the README for its rebuild). Each folder holds a
``manifest.txt`` with the commit that the views were built from and a line for every file (size,
SHA-256 and content), and a ``SHA256SUMS`` that ``sha256sum -c`` reads.

.. list-table::
   :header-rows: 1

   * - view
     - ``goldeye_bci/``
     - ``bci_slice/``
   * - layout
     - ``goldeye_bci.gds``, merged with the slices' layout and the kit's cells
     - ``bci_slice.gds``
   * - abstract
     - ``goldeye_bci.lef``, ``bci_slice.lef``
     - ``bci_slice.lef``
   * - timing
     - ``goldeye_bci_slow.lib``, ``_typical.lib``, ``_fast.lib``, and the slice's three views
     - ``bci_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``goldeye_bci.v`` with ``bci_slice`` as a module, and ``goldeye_bci_top.v`` with
       ``bci_slice`` as a cell of its views
     - ``bci_slice.v``
   * - parasitics
     - ``goldeye_bci.spef`` of the top, and ``bci_slice.spef`` for each of the eight instances
     - ``bci_slice.spef``
   * - constraints
     - ``goldeye_bci_func.sdc``, ``goldeye_bci_shift.sdc``
     - ``bci_slice_func.sdc``, ``bci_slice_shift.sdc``

The netlists hold no taps or fill. Each Liberty view serves both modes, since it is written with
``scan_en`` free and your constraints hold ``scan_en`` in each mode. The SRAM ``fakeram_256x64``
and the standard cells are read from the ASAP7 kit, and the SRAM layout is the kit's abstract
only, so its cell in the GDS is empty.

Outline and pins
----------------

The block is 543.24 by 271.62 um. Signal pins are on M4 and M6 on the east and west edges and on
M5 on the south edge. The abstract blocks every layer from M1 to M9 over the whole outline, so
nothing may be routed across the block.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``quad_valid``, ``quad_data``, ``quad_ready``
     - west
     - ``clk``
     - 424 ps
   * - ``setup_valid``, ``setup_data``, ``setup_ready``
     - west, middle
     - ``clk``
     - 377 ps
   * - ``vary0_*``, ``vary1_*``, ``vary_handle_valid``, ``vary_handle``
     - east, middle
     - ``clk``
     - 613 ps
   * - ``result0_*``, ``result1_*``
     - east, middle
     - ``clk``
     - 472 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - south, west end
     - ``reg_clk``
     - 2,500 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``clk``, chain 19 on ``reg_clk``
     - 283 ps, chain 19 1,500 ps
   * - ``clk``, ``rst_n``
     - south, x = 268.1 and 266.0 um
     -
     -
   * - ``reg_clk``, ``reg_rst_n``
     - south, west end
     -
     -

A budget is the longest delay allowed outside the block, counted from the mean clock arrival at
the block's port registers, on the inputs before the pin and on the outputs after it. The shortest
is 0 in both directions. Every input is driven by at most a ``BUFx4_ASAP7_75t_R`` and every output
may see 5 fF. The hand-off SDCs write the mean arrival as a ``-reference_pin`` on the register
whose clock pin was nearest to it in the final layout (``u_allocator/choice_slot[0]$_DFF_P_``).

Clocks
------

``clk`` is 943 ps and ``reg_clk`` 5 ns, asynchronous to each other. Each is one pin on the south
edge. ``clk`` enters at the foot of the middle channel, where four rows are kept for the first
clock buffers, and the tree builder's tree serves the top's registers and the eight slices' clock
pins. A planned trunk along the spine was built and lost to it (run r09). The block was closed with
each clock pin driven by a ``BUFx4_ASAP7_75t_R``, and every clock pin inside it stays within 68 ps
of transition at SS, 60 ps at typical and 57 ps at FF. The hand-off SDCs carry the SS limit.

The timing views give the insertion delay from each clock pin to the earliest and the latest
register inside the block, including the slices' registers, at 10 ps input transition:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - typical
     - FF
   * - ``clk``
     - 353 to 426 ps
     - 268 to 319 ps
     - 219 to 258 ps
   * - ``reg_clk``
     - 68 to 75 ps
     - 51 to 57 ps
     - 41 to 47 ps

The mean arrival at the top's ``clk`` port registers is 415 ps at SS (sign-off). The SS figures rest partly on the SRAMs' view and are estimates (see Estimates).
Release 1.0 gave 349 to 401 ps for ``clk`` and 78 to 90 ps for ``reg_clk`` at SS, and a mean of
385 ps. The clock gates of release 1.1 deepen each slice's tree by about 20 ps, and the top's
tree and its ``reg_clk`` branch moved with the top's new layout.

The clock gates of release 1.1 lie inside the slices. None of them is at a port, and the block
has no clock output. Each gate's test enable is ``scan_en``, so every gated register is clocked
in shift mode as before. Each slice holds 52 clock gates: one for each of its four SRAM banks,
three for the barycentric unit's datapath, two in the slice control, and the 43 of release 1.0.
Each bank gate is fed from the register tree through a buffer of its own.

Resets
------

Both resets are asynchronous at the pins and enter a two-stage synchronizer in their own domain,
so you may drive them from any source. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``reg_rst_n`` low for at least 4 ``reg_clk`` cycles, with the clocks running. The constraints bound
each reset's wire inside the block to one ``clk`` period and time no hold on it.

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
   * - 16
     - ``clk``
     - 953
     - inverted
   * - 17
     - ``clk``
     - 954 (953 in release 1.1)
     - as shifted in (inverted in release 1.1)
   * - 18
     - ``clk``
     - 965 (952 in release 1.1)
     - inverted (as shifted in in release 1.1)
   * - 19
     - ``reg_clk``
     - 126
     - as shifted in

The ECO of release 1.2 put its 14 new flops into existing ``clk`` chains, each between two
neighbouring flops of release 1.1, with no new port: ``STATUS`` bit 2's register into chain 17, and
the request tracker's 11 flops and the router's two drop flags into chain 18. Test patterns of
release 1.1 for chains 17 and 18 must be regenerated, since both chains changed length and
polarity.

No sign-off mode times a change of ``scan_en`` itself. Allow about 1.1 ns at SS between the last
shift edge and the capture edge (run r11).

Stopping the clock
------------------

A power controller may stop ``clk`` of an idle block by the rule of the interface (Goldeye-BCI
interface, Requests in flight): hold every input port, then read ``STATUS``, and once a read
returns bit 2 clear, no result beat follows and ``clk`` may stop. ``reg_clk`` keeps running for
the register port. Bits 0 and 1 do not enter the rule, since an idle block keeps its newest
primitive open. Bit 0 of release 1.1 is no substitute: it clears up to three ``clk`` cycles before
a quad's last result beat (run r23). Every flop keeps its state while ``clk`` is stopped, and no
reset is needed when it starts again.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its grid has rails on M1 and M2
and straps on M7, M8 and M9. The M8 and M9 straps are 2.0 um wide at a 10.8 um pitch, and the
abstract gives the M9 straps as the ``VDD`` and ``VSS`` pins. M8 and M9 carry no signal.

The static drop of 0.85% at the top and 0.12% in a slice (0.97% summed on ``VDD`` against a limit
of 2.5%; 1.48% in release 1.0) assumes bumps in a 50 um checkerboard, ``VDD`` and ``VSS`` alternating, each a 16 um pad
over the M9 straps. Once the package's bump map exists, replace ``signoff/goldeye_bci.bumps.toml``
with its feed points (``make bump-sources`` writes the assumed ones) and run the sign-off again.

Timing the block
----------------

Read the kit's cells of one corner, the block's or the slices' timing views of the same corner,
the netlist, the SPEF and the SDC of the mode, one corner a session. ``make package-readback``
does this for the top in fresh sessions from the package alone (``make eco-package-readback`` for release 1.2) and compares the figures with the
sign-off run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - functional, SS
     - +17.8 ps
     - +32.3 ps
     - +19.0 ps
     - +17.4 ps
   * - functional, FF
     - +152.8 ps
     - +148.2 ps
     - +10.0 ps
     - +4.9 ps
   * - shift, SS
     - +5,928.3 ps
     - +5,966.9 ps
     - +19.0 ps
     - +17.4 ps
   * - shift, FF
     - +6,455.4 ps
     - +6,468.1 ps
     - +10.0 ps
     - +4.9 ps

These are release 1.2's figures. Release 1.1's package read back with setup +39.1 ps at SS
(sign-off +38.3 ps) and hold +10.2 ps at FF (+4.4 ps), run r21. In release 1.2 the worst setup
path at SS is the ECO's own, from ``vary0_data[10]`` into the tracker's registered derivative
bit, and it reads 14.5 ps worse from the package's SPEF than in sign-off's own extraction, against
the read-back's bound of 18.9 ps (2% of the period).
Release 1.0's package read back with setup +15.2 ps at SS (sign-off +6.4 ps) and hold +8.1 ps at
FF (+7.9 ps), run r16.

The figures differ because sign-off extracts the layout itself and picks its own reference
register for the port budgets, while the package carries the flow's SPEF and names the flow's
reference register. The read-back fails when the two lie more than 2% of the period apart.

Two traps were met. In the shift mode the kit's ``ICGx`` views, read by OpenSTA, pass no clock
edge when ``SE`` is held at 1, which leaves every gated register untimed. The read-back therefore
reads a copy of the sequential views without the enable condition on the ``CLK`` to ``GCLK`` arc.
A session that loads several corners at once gives the fast view the slow clock-to-output, which
hides hold misses, so the views are written one corner a session and should be read so too.

Power
-----

At the testbench's workload (func mode, typical corner, routed parasitics), each slice takes
21.63 mW and the block 185.03 mW in release 1.2 (185.17 mW in release 1.1), against 34.11 mW and
285.14 mW in release 1.0. The slice's
standard cells take 8.89 mW, against 12.07 mW. Its four SRAM banks take 12.73 mW: 2.73 mW from
the SRAM view's clock-pin energy, now spent only in the cycles that read or write a bank (18 to
21% of the workload's cycles), and a fixed 2.5 mW a bank. The SRAM share is an estimate, since
the typical-only view's clock-pin energy ignores ``ce_in``: a compiled macro would save most of
it by its chip enable alone, with or without the bank gates. The top's own cells take 12.01 mW in
release 1.2 (12.15 mW in release 1.1, 12.26 mW in release 1.0). The figures come from the sign-off
power checks of runs r21 and r24.

Estimates
---------

The SRAM ``fakeram_256x64`` has a typical timing view only, which stands in at every corner. The
slice constraints derate its delays and checks by 10% (0.90 early, 1.10 late) in place of the
missing corners, so every figure on a path through an SRAM, the slices' power and their static
drop are estimates. DRC is judged on the windows that the sign-off command samples on ASAP7, not
on the whole layout.

Rebuilding the views
--------------------

Every view is built from a clean checkout by make, with the tools listed in the tools document
(Tools):

.. list-table::
   :header-rows: 1

   * - command
     - what it builds
   * - ``make technology``
     - the run-time copy of the kit without the withdrawn SRAM shape
   * - ``make final-slice``
     - the slice to GDS, with its LEF, timing views, netlist, SPEF and mode SDCs in
       ``build/bci_slice/final/``
   * - ``make final-top``
     - the same for the top, which reads the slice's views, in ``build/goldeye_bci/final/``
   * - ``make package``
     - both packages from those, with manifests and checksums
   * - ``make signoff``
     - all of the above, sign-off of both levels, the package read-back and the project's own
       checks
