Integration notes
=================

Goldeye-BCI is delivered as the hard block ``goldeye_bci``: the top logic with eight placed copies
of the hardened partition ``bci_slice``. This page gives what you need to place, connect, time and
verify it in the shader core. The ports and the rules for driving them are in the interface
document (Goldeye-BCI interface).

The delivered layout is release 1.6, a new all-layer base of both levels with ``IDENT``
0x4243_4904 and ``QUADS_IN_FLIGHT`` 4. It is signed off at commit 6c46174: ``make signoff
SIGNOFF_RELEASE=1`` from a clean clone, run r37, gave SIGNOFF PASS at both levels, and every one of
its 28 steps passed. Every figure on this page comes from that run unless another is named. The
release notes list the release's open items (Goldeye-BCI, Release 1.6, signed off).

Hand-off package
----------------

``make package`` writes one folder for each level under ``build/package/``. Release 1.6's package
was written in run r37, and its manifests name commit 6c46174. Each folder holds a
``manifest.txt`` with the commit that the views were built from and a line for every file (size,
SHA-256 and content), and a ``SHA256SUMS`` that ``sha256sum -c`` reads. The GDS is written with
fixed time stamps and the SPEF without a date, so two builds of one commit give the same
checksums.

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
     - ``goldeye_bci_func_slow.sdc`` and one file for each other mode (``func``, ``shift``) and
       corner (``slow``, ``typical``, ``fast``)
     - ``bci_slice_func_slow.sdc`` and the same five others

The netlists hold no taps or fill. Each Liberty view serves both modes, since it is written with
``scan_en`` free and your constraints hold ``scan_en`` in each mode. The SRAM ``fakeram_256x64``
and the standard cells are read from the ASAP7 kit. The SRAM layout is the kit's abstract only, so
both GDS files place ``fakeram_256x64`` by name but hold no structure of that name. Your merge
must supply it, or your layout tools must accept the open reference.

Outline and pins
----------------

The block is 552.96 by 276.48 um (run r37). Signal pins are on M4 and M6 on the east and west
edges and on M5 on the south edge. The abstract blocks every layer from M1 to M9 over the whole
outline, so nothing may be routed across the block.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``quad_valid``, ``quad_data``, ``quad_ready``
     - west, middle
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
     - 282.9 ps, chain 19 1,500 ps
   * - ``clk``, ``rst_n``
     - south, x = 279.1 and 276.6 um
     -
     -
   * - ``reg_clk``, ``reg_rst_n``
     - south, west end
     -
     -

A budget is the longest delay allowed outside the block, counted from the mean clock arrival at
the block's port registers, on the inputs before the pin and on the outputs after it. The shortest
is 0 in both directions. The table gives the budgets of the ``func`` constraints (hand-off SDCs of
run r37). In ``shift`` every port has 3,000 ps, and ``scan_en`` counts from the falling edge of its
clock (see Scan). Every input is driven by at most a ``BUFx4_ASAP7_75t_R`` and every output may see
5 fF. Each hand-off SDC holds one mode at one corner and writes the mean arrival of that corner as
a ``-reference_pin`` on the register whose clock pin is nearest to it in the extracted layout. Read
the SDC of the corner that your session times.

The middle of the east and west edges is the spine's height between the two rows of slices,
y = 121.0 to 155.5 um. The registers behind the quad, setup, request and result pins stand in fences at
the ends of the spine, within 28 um of their pins (27.7 um for the request pins, run r37;
Goldeye-BCI specification, Port registers).

Clocks
------

``clk`` is 943 ps and ``reg_clk`` 5 ns, asynchronous to each other. Each is one pin on the south
edge. ``clk`` enters at the foot of the middle channel, where four rows are kept for the first
clock buffers, and the tree builder's tree serves the top's registers and the eight slices' clock
pins, with the skid buffers' eight clock gates moved to nearby nets of it. The block was closed
with each clock pin driven by a ``BUFx4_ASAP7_75t_R``, and every clock pin inside it stays within
68 ps of transition at SS, 60 ps at typical and 57 ps at FF (at most 58.1, 54.9 and 53.5 ps in
flat timing, run r37). Each hand-off SDC carries the limit of its corner.

The timing views give the insertion delay from each clock pin to the earliest and the latest
register inside the block, including the slices' registers, at 10 ps input transition:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - typical
     - FF
   * - ``clk``
     - 401 to 475 ps
     - 303 to 355 ps
     - 246 to 287 ps
   * - ``reg_clk``
     - 479 to 495 ps
     - 354 to 365 ps
     - 280 to 289 ps

These are the rising edge's figures of the hand-off views (run r37). The SS figures rest partly on
the SRAMs' view and are estimates (see Estimates). ``reg_clk``'s tree starts with a chain of 15
buffers that brings its registers to ``clk``'s arrival at the register crossing, since hold is
timed between the two clocks. Its insertion is therefore about 385 ps longer than in release 1.5
(96 to 104 ps at SS, run r28), which a core that balanced ``reg_clk`` to release 1.5's views must
allow for. The intake's two clock gates each stand behind a buffer that trims their registers'
lead, and the clock pins of ``u_slice1`` and ``u_slice5`` have smaller leaf buffers than the other
slices', which brings their registers into the slices' window. The data registers of the top's skid
buffers are clocked 16.2 to 36.8 ps ahead of the mean arrival from which the port budgets count, at
SS in flat timing (run r37; Goldeye-BCI specification, Clock arrivals of the top).

Every clock gate of the block lies inside it: 84 in the top and 64 in each slice (final netlists of
run r37). A slice has four for its SRAM banks, each fed from the register tree through a buffer of
its own, three for the barycentric unit's datapath, five in the slice control, 35 in ``u_buffer``,
nine in ``u_queue`` and eight for the entries of ``u_store``. None of them is at a port, and the
block has no clock output. Each gate's test enable is ``scan_en``, so every gated register is
clocked in shift mode.

Resets
------

Both resets are asynchronous at the pins and enter a two-stage synchronizer in their own domain,
so you may drive them from any source. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``reg_rst_n`` low for at least 4 ``reg_clk`` cycles, with the clocks running. The constraints bound
each reset's wire inside the block to one ``clk`` period and time no hold on it.

Scan
----

In the ``shift`` mode both clocks run in phase at 10 ns with ``scan_en`` high. Chains 0 to 15 run through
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
     - 4,186
     - as shifted in
   * - 16
     - ``clk``
     - 1,022
     - as shifted in
   * - 17
     - ``clk``
     - 1,022
     - as shifted in
   * - 18
     - ``clk``
     - 1,020
     - as shifted in
   * - 19
     - ``reg_clk``
     - 126
     - as shifted in

The lengths are those that ``make scan-shift-top`` traced and shifted through in run r37. Release
1.6 is a new layout of both levels, and the chains are stitched again by the flops' new places, so
every chain holds its flops in a new order and the slices' chains grew from release 1.5's 3,742
flops (run r28). Test patterns of release 1.5 must be regenerated for all twenty chains. The spare
flops of the islands are plain flops and join no chain.

Run both clocks in phase at 10 ns with a 50% duty cycle through shift and capture, and pulse both
at capture. The constraints time hold between the two clocks in every mode, so each register of the
crossing captures the value that the other clock's register held before the pulse. Change
``scan_en`` only while the clocks are low, within 3 ns after a falling edge (5 to 8 ns after the
rising edge). Lower it in the period after the last shift edge, so that the capture edge follows
10 ns after the last shift edge, and raise it in the period after the capture edge. The ``shift``
constraints time this change at both levels. Release 1.6's layout meets it at SS with 77.4 ps to
spare at the ``scan_en`` pin of ``u_slice7`` through the slice's view, the least margin of any pin,
and with 74.1 ps at the clock gate of that slice's bank 0 in flat timing across both levels
(run r37). A tester that changes ``scan_en`` at a rising edge instead can break hold inside the slice.

Spare cells
-----------

Both levels carry islands of spare cells for fixes made in metal only. Every island holds the
same 20 RVT cells: two ``DFFHQNx1``, two ``AO22x1``, two ``AO21x1``, three ``NAND2x1``, three
``NOR2x1``, four ``INVx1``, two ``BUFx2`` and a ``TIEHIx1`` and ``TIELOx1`` pair. Every input is tied
low through the island's ``TIELO``, the outputs are open, and the flops' clock and data are tied
low, so the spares neither switch nor join a scan chain.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - where
     - area
     - farthest register from each cell type
   * - ``bci_slice``
     - 41
     - over the cell area north of the banks and in the channels between them
     - 80.1 um2, 1.1% of the standard cells
     - 18.3 um (bound 20 um)
   * - ``goldeye_bci``
     - 29
     - along the spine, near its south and north edges, and in both columns
     - 56.7 um2, 1.6% of the standard cells
     - 35.9 um (bound 40 um)

The table gives the spare reports of run r37. Cells are named ``spare_iNN_<kind><n>``
(``spare_i03_nand2_0``), and an island's tie nets ``spare_iNN_lo`` and ``spare_iNN_hi``. A metal
change cuts the net at the load that changes, wires the load to a spare's output and the spare's
inputs to the nets that the fix needs in place of the low tie, and leaves the rest of the island as
it is. Keep the wire to a spare within the bound, and run a tap of a distant signal through a
``BUFx2`` at least every 100 um. The spares' leakage is in every power figure on this page
(0.08 uW a slice and 0.06 uW at the top, typical corner, run r37). The design review works three
fixes through the islands of release 1.3 (Goldeye-BCI design review, Review of the spare-cell plan
(release 1.3)).

Identity of each layout
-----------------------

Every layout of the block reads its own ``IDENT`` value. Bits 31:8 read 0x4243_49 in every
release, and bits 7:0 number the layouts in release order, whether a layout is an all-layer base
or a metal revision: releases 1.0 to 1.3 share 0x01, release 1.4 (a metal revision of release 1.3)
reads 0x02, release 1.5 (an all-layer base with release 1.4's function) reads 0x03, and release 1.6
(an all-layer base) reads 0x04. Every later
layout takes the next unused number, and a metal revision changes the bits through the tie cells
of its spare islands. A number is never used twice, and a later layout never reads a lower one, so
a driver can test a feature by comparing bits 7:0 with the first layout that has it. The
testbench takes the value that it expects from the design file of the layout that it runs, and a
run without it fails.

Metal revision, release 1.4
---------------------------

Release 1.4 is the first metal revision of release 1.3. It is made through the top's spare cells
on release 1.3's routed top, and every base layer, M1, V4 and each layer above it are release 1.3's.
The slice is unchanged, and its package files carry release 1.3's checksums.

.. list-table::
   :header-rows: 1

   * - layer
     - in release 1.4
   * - base layers (well, fin, Gate, GCut, Active, selects, LIG, LISD, V0, SDT, threshold layers)
     - unchanged
   * - M1
     - unchanged
   * - V1, M2, V2, M3, V3, M4
     - changed: the new masks of the revision
   * - V4, M5 and every layer above
     - unchanged

``make mask-diff`` compares every layer of the merged top GDS with release 1.3's and gives the
area of each difference. The changes lie within 15.1 by 37.6 um in the south-west corner of the
top, near the register port and spare islands i00 and i04.

For software, ``IDENT`` reads 0x4243_4902 in release 1.4 and 0x4243_4901 in releases 1.0 to 1.3,
and a write to ``SLICE_ENABLE`` whose bits 7:0 are all clear is ignored from release 1.4 on
(Goldeye-BCI interface, Register port). A driver that must run on several releases reads
``IDENT`` and writes zero to ``SLICE_ENABLE`` only when bits 7:0 are 0x02 or more.

The scan chains and their order are release 1.3's, and no spare flop is used. The eleven spare
gates now in the logic are combinational and lie between scan flops: the zero detection of the
write data (``spare_i04_nand2_0`` to ``_2``, ``spare_i04_ao21_0`` and ``_1``, ``spare_i04_inv_2``,
``spare_i04_nor2_0`` and ``_2``) and the read data's ``IDENT`` bits (``spare_i00_inv_2``,
``spare_i00_nor2_2``, ``spare_i00_ao22_1``). Generate the test patterns again from the release 1.4
netlist, so that they cover these gates and the changed connections.

Making a metal revision
-----------------------

A metal revision of the top changes only the spare cells' connections and the wires and vias from
V1 to M4 of a released routed top. The make targets of the revision stage take their inputs from
the command line, and none of them has a default, so a target that lacks one stops with a line
that names it (``metal: give METAL_FIX on the make command line``).

.. list-table::
   :header-rows: 1

   * - variable
     - what you give
   * - ``METAL_START``
     - the build folder that holds the released layout, with ``goldeye_bci/final`` and
       ``goldeye_bci/synth`` of the top and ``bci_slice/final`` of the slice
   * - ``METAL_START_SUMS``
     - the SHA-256 checksums of the start's files (final DEF, database and GDS of the top, GDS of
       the slice), each path relative to ``METAL_START``
   * - ``METAL_FIX``
     - the fix, written by hand as gates of the spare types and connections on the start's names
   * - ``METAL_POINTS``
     - the logic points that the fix changes, one a line
   * - ``ECO_PATCHES``
     - the patches of ``rtl/`` and ``tb/`` that give the same change, for the resynthesis that
       ``make metal-points`` compares
   * - ``METAL_SLICE_SUMS``
     - the checksums of the start's slice package files
   * - ``METAL_SIGNOFF``
     - the output folder of the revised top's own sign-off run
   * - ``METAL_PICTURE``, ``METAL_WINDOW``
     - the name of the pictures in ``doc/images`` and the close-up's window in um
   * - ``METAL``
     - the revision's build folder, ``build/metal`` unless you give another one inside the build
       folder

Run the targets in this order. Each prints its progress and ends with a pass or fail line.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks or builds
   * - ``make metal-start-check``
     - every start file carries its checksum from ``METAL_START_SUMS``, so that the revision fits
       the masks of the released layout; every layout stage below runs it first
   * - ``make eco-synth``, ``make metal-points``
     - the resynthesized patched RTL differs from the start's synthesis in exactly the points of
       ``METAL_POINTS``
   * - ``make metal-final metal-gds metal-wires metal-views``
     - the fix mapped onto the nearest free spares within the spare distance bound, connected and
       routed on M2 to M4, then the final layout, its GDS and views; ``metal-wires`` fails on a
       changed wire or via outside V1 to M4
   * - sign-off of the revised top
     - its own configuration, with the top's locked limits, a ``[frozen]`` table on the start's
       DEF and the bounds of a metal revision (no cell added, removed, moved or resized)
   * - ``make metal-compare``
     - the revised routed netlist differs from the start's in exactly the points of
       ``METAL_POINTS``
   * - ``make metal-compare-fault``
     - the same comparison on a copy of the revised netlist with one more connection moved, which
       must fail
   * - ``make mask-diff``
     - the merged GDS differs from the start's only on V1 to M4, with the slice's cell unchanged
   * - ``make mask-diff-fault``
     - the same comparison on a copy with one standard cell moved by a site, which must fail on a
       base layer
   * - ``make metal-scan-shift``, ``make metal-spare-report``
     - shift through every chain of the revised top, and the used and free spares
   * - ``make metal-package``, ``make metal-package-readback``, ``make metal-paths``
     - the package, whose slice files must keep ``METAL_SLICE_SUMS``, read back against the
       sign-off run, and the worst paths through each used spare
   * - ``make metal-flat-timing``, ``make metal-levels``
     - flat timing across both levels and the levels' SLVT share and drops, on the revised top's
       sign-off run

The two comparisons and their faults read only the files that you name and never start a layout.
``make metal-compare`` and ``make metal-compare-fault`` take the netlists from
``METAL_OLD_NETLIST`` and ``METAL_NEW_NETLIST`` (by default the start's and the revision's final
netlists), and ``make mask-diff`` and ``make mask-diff-fault`` take the files from ``MASK_OLD`` and
``MASK_NEW`` (by default the start's and the revision's merged GDS).

Sign-off's frozen check counts the lower pad of each new VIA12 as an M1 change, so the revised
top's configuration must except the nets whose pins the fix changes, with that reason, and
``make mask-diff`` then shows that the merged M1 is unchanged. ``make mask-diff`` compares only the
top's own texts after flattening, so a moved instance of a cell that holds only texts is not seen.

Release 1.4 was the first metal revision, made on release 1.3's layout. It stays rebuildable from
commit 859898b, whose ``make signoff`` runs the whole stage with its inputs fixed, its patches in
``eco/`` and its sign-off configuration in ``signoff/goldeye_bci_eco.toml``. Given to this stage,
its inputs are the following, with a build folder that holds release 1.3's layout. The fix, the
points and the two checksum files stay in ``flow/metal/`` as the example.

.. code-block:: sh

   make metal-final METAL_START=build METAL_START_SUMS=flow/metal/release_1_3.sha256 \
       METAL_FIX=flow/metal/release_1_4.fix METAL_POINTS=flow/metal/release_1_4.points \
       METAL_SLICE_SUMS=flow/metal/release_1_3_slice_package.sha256 \
       METAL_SIGNOFF=build/signoff/goldeye_bci_eco METAL_PICTURE=goldeye_bci_1_4 METAL_WINDOW=0,0,32,42

Releases 1.5 and 1.6 are new all-layer bases, so they are built by the layout stages and not by
this one. Release 1.6's ``IDENT`` reads 0x4243_4904, and the next layout of the block, a metal
revision or a new base, takes 0x05 in bits 7:0 (Goldeye-BCI interface, Register port).

Stopping the clock
------------------

A power controller may stop ``clk`` of an idle block by the rule of the interface (Goldeye-BCI
interface, Requests in flight): hold every input port, then read ``STATUS``, and once a read
returns bit 2 clear, no result beat follows and ``clk`` may stop. ``reg_clk`` keeps running for
the register port. Bits 0 and 1 do not enter the rule, since an idle block keeps its newest
primitive open. Bit 0 is no substitute: it clears up to three ``clk`` cycles before a quad's last
result beat (status probe, run r37). Every flop keeps its state while ``clk`` is stopped, and no
reset is needed when it starts again.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its grid has rails on M1 and M2
and straps on M7, M8 and M9. The M8 and M9 straps are 2.0 um wide at a 10.8 um pitch, and the
abstract gives the M9 straps as the ``VDD`` and ``VSS`` pins. M8 and M9 carry no signal.

The static drop is 1.004% on ``VDD`` and 0.992% on ``VSS`` in the top's own grid and 0.110% and
0.111% in a slice, which gives 1.113% and 1.103% over both levels against a limit of 2.5%
(run r37). These figures are estimates (see Estimates). They assume bumps in a 50 um checkerboard,
``VDD`` and ``VSS`` alternating, each a 16 um pad over the M9 straps.

The top's feed points are still drawn for release 1.5's outline of 543.24 by 271.62 um, an open
item of release 1.6 (``top_own:bump_map_outline``). Drawn for the whole die, the checkerboard keeps
the same 123 ``VDD`` points and adds 16 ``VSS`` points along the north edge, whose pads would
overhang the die by 6.5 um. The ``VDD`` drop therefore stands, and the ``VSS`` drop was judged on
120 feed points where the die allows 136. No drop analysis was run on the points of the whole die.
Once the package's bump map exists, replace ``signoff/goldeye_bci.bumps.toml`` with its feed points
(``make bump-sources`` writes the assumed ones, still for release 1.5's outline) and run the
sign-off again.

Timing the block
----------------

Read the kit's cells of one corner, the block's or the slices' timing views of the same corner,
the netlist, the SPEF and the SDC of the mode and corner, one corner a session. The package's
parasitics are extracted from the final layout as sign-off extracts them, and its constraints are
resolved against them, so the read-back gives sign-off's slacks. ``make package-readback`` first
links ``goldeye_bci.v`` with the kit's cells and the SRAM view alone and fails on any unresolved
cell. It then times both modes at all three corners from the package alone and fails when any
slack lies more than 5 ps from sign-off's. Run r37 read back:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - functional, SS
     - +27.6 ps
     - +27.6 ps
     - +31.4 ps
     - +31.4 ps
   * - functional, typical
     - +107.9 ps
     - +107.9 ps
     - +20.3 ps
     - +20.3 ps
   * - functional, FF
     - +149.9 ps
     - +149.9 ps
     - +11.2 ps
     - +11.2 ps
   * - shift, SS
     - +76.6 ps
     - +76.6 ps
     - +31.4 ps
     - +31.4 ps
   * - shift, typical
     - +631.1 ps
     - +631.1 ps
     - +20.3 ps
     - +20.3 ps
   * - shift, FF
     - +924.9 ps
     - +924.9 ps
     - +11.2 ps
     - +11.2 ps

The worst setup path at SS runs from the request input ``vary0_data[6]`` into the spare data
register of the first request port's skid buffer (``u_router/g_port[0].u_skid.spare_data[6]``).
In ``shift`` the worst setup path at every corner ends at the ``scan_en`` pin of ``u_slice7``. In
flat timing across both levels every port path has at least +27.6 ps of setup at SS in ``func``
and +12.3 ps of hold at FF in both modes (run r37).

Two traps were met. In the shift mode the kit's ``ICGx`` views, read by OpenSTA, pass no clock
edge when ``SE`` is held at 1, which leaves every gated register untimed. The read-back therefore
reads a copy of the sequential views without the enable condition on the ``CLK`` to ``GCLK`` arc.
A session that loads several corners at once gives the fast view the slow clock-to-output, which
hides hold misses, so the views are written one corner a session and should be read so too.

Power
-----

At the testbench's workload (func mode, typical corner, routed parasitics), each slice takes
23.13 mW and the block 198.34 mW: 185.06 mW in the eight slices, each counted at its own sign-off
figure, and 13.28 mW in the top's own cells. The slice's standard cells take 10.12 mW. Its four
SRAM banks take 13.01 mW: 3.01 mW from the SRAM view's clock-pin energy, spent only in the cycles
that read or write a bank, and a fixed 2.5 mW a bank. The SRAM share is an estimate, since the
typical-only view's clock-pin energy ignores ``ce_in``: a compiled macro would save most of it by
its chip enable alone, with or without the bank gates. The spares' leakage is in every figure. The
figures come from the sign-off power checks and the power breakdown of run r37.

Estimates
---------

The SRAM ``fakeram_256x64`` has a typical timing view only, which stands in at every corner. The
slice constraints derate its cell delays by 10% (0.90 early, 1.10 late) in place of the 5% of the
other cells, for the missing corners, so every figure on a path through an SRAM, the slices' power
and their static drop are estimates. DRC is judged on the windows that the sign-off command samples
on ASAP7, not on the whole layout.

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
       ``build/bci_slice/final/``; the timing views are written from sign-off's extraction of the
       final layout, kept in ``build/bci_slice/extraction`` (Goldeye-BCI specification, Slice
       timing views)
   * - ``make final-top``
     - the same for the top, which reads the slice's views, in ``build/goldeye_bci/final/``
   * - ``make package``
     - both packages from those, with manifests and checksums
   * - ``make signoff``
     - all of the above, sign-off of both levels, the package read-back and the project's own
       checks
