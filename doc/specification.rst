Goldeye-BCI specification
=========================

Goldeye-BCI is the barycentric attribute interpolator of one shader core. It is built as eight
identical slices, hardened once as the partition ``bci_slice`` and placed eight times
(``u_slice0`` to ``u_slice7``), and the shared top logic of ``goldeye_bci``. The block closes on
ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The ports and registers are specified in the
interface document (Goldeye-BCI interface); this document specifies the units behind them, the
arithmetic, the floorplan and the clocking.

Arithmetic
----------

Every value is IEEE 754 binary32. Each operation below is one rounding step, defined as follows.

1. An input whose exponent field is zero is read as a zero of its sign, for every rule below
   (a denormal times an infinity is invalid, and a negative denormal counts as −0).
2. If an input is a NaN, or the operation is invalid (0·∞, or the sum of two infinities of
   opposite sign), the result is the quiet NaN 0x7FC0_0000.
3. Otherwise the exact result is rounded to 24 significant bits, to nearest with ties to even, as
   if the exponent range were unbounded.
4. A rounded magnitude of 2^128 or more becomes an infinity of the result's sign. A nonzero exact
   result whose rounded magnitude is below 2^-126 becomes a zero with the exact result's sign.
5. An exact zero sum is +0, unless both addends are −0. A product or a reciprocal carries the
   exclusive OR of the input signs.

The operations are the product ``mul(a, b)``, the sum ``add(a, b)``, the difference
``sub(a, b) = add(a, −b)`` and the reciprocal ``rcp(a) = 1/a``, each rounded by the rules above. The
reciprocal of a zero is an infinity of its sign and that of an infinity is a zero of its sign. The
reference model implements exactly these rules with exact rational arithmetic, so that the RTL is
held to the last bit.

Barycentric unit
~~~~~~~~~~~~~~~~

For a quad at (column, row), let X = 2·column + 0.5 and Y = 2·row + 0.5 (both exact in binary32).
For each of the three planes P = (A, B, C) of the quad's primitive:

- AX = mul(A, X), BY = mul(B, Y), v0 = add(add(AX, BY), C)
- AB = add(A, B)
- v1 = add(v0, A), v2 = add(v0, B), v3 = add(v0, AB)

This gives q_p (plane of 1/w), s_p (plane of b1/w) and t_p (plane of b2/w) at the four pixels
p = 0 to 3. Then, for each pixel:

- w_p = rcp(q_p)
- b1_p = mul(s_p, w_p), b2_p = mul(t_p, w_p)

and for the quad:

- dxb1 = sub(b1_1, b1_0), dyb1 = sub(b1_2, b1_0)
- dxb2 = sub(b2_1, b2_0), dyb2 = sub(b2_2, b2_0)

FP32 lane
~~~~~~~~~

A request for component c with words (a0, d1, d2) gives, for each pixel p,

    value_p = add(add(a0, mul(b1_p, d1)), mul(b2_p, d2))

and the value beat holds value_p for covered pixels and +0.0 for the others. A derivative request
also gives

    ddx = add(add(+0, mul(dxb1, d1)), mul(dxb2, d2))
    ddy = add(add(+0, mul(dyb1, d1)), mul(dyb2, d2))

so the two extra lane passes reuse the lane with a0 forced to +0. ddx and ddy are −0 only where
rule 4 flushes a negative last sum to zero.

Pipeline and latency
--------------------

A request is counted from the cycle in which it is accepted at its port (cycle 0). Cycle numbers
below are the cycle that a register holds the request's data, and D is the cycle of the dispatch
register.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 1
     - request input register (skid buffer head)
     - top, east
   * - 2 = D
     - quad table, schedule, dispatch register
     - top, east
   * - D + 1
     - slice input register
     - slice pins
   * - D + 2
     - store address, sampled by the SRAMs; buffer entry found by handle
     - slice
   * - D + 3
     - store data register after the bank select; b1, b2 of pixel 0
     - slice
   * - D + 4 to D + 8
     - FP32 lane, five stages, pixel 0 leaves at D + 8
     - slice
   * - D + 11
     - beat register at the slice pins, pixel 3 written straight into it
     - slice
   * - D + 12 = 14
     - result register at the pins
     - top, east

An uncontended request therefore reaches the result pins 14 cycles after it is accepted, against
the limit of 16. A derivative request runs pixels 0 to 3 in lane cycles 0 to 3 and its ddx and ddy
passes in lane cycles 4 and 5, so its ddx leaves the lane at D + 12 and ddy at D + 13. The
constants of this table stand in the package ``bci_pkg`` (``LANE_STAGES``,
``VALUE_BEAT_OFFSET`` = 11, ``HALF_READY_OFFSET`` = 13), and the router reserves its result slots
from them.

Top units
---------

Quad intake
~~~~~~~~~~~

The intake registers ``quad_valid`` and ``quad_data`` in a two-entry skid buffer behind the
registered ``quad_ready``. The head quad is compared with the oldest open primitive. A different
tag closes that primitive and removes it from the open list, one primitive a cycle. An equal tag
lets the quad be accepted when its handle (the intake count modulo 64) is free and its slice holds
a credit. An accepted quad takes the handle, one credit of the slice, and one count on the slot,
and is sent to the slice.

Slot allocator
~~~~~~~~~~~~~~

Each slice has 32 slots. The open list holds up to eight primitives (tag, slice, slot) in arrival
order. Each slice has one credit entry for every quad it can hold (``SLICE_CREDITS``), and an
entry in use holds the handle and slot of one quad in flight. A slot is in use while an open
primitive or a credit entry names it, so it is free exactly when it is closed and has no quad in
flight. At most ``SLICE_CREDITS`` + 8 of the 32 slots can be in use, so every enabled slice always
has a free slot. A setup header takes the lowest free slot of the next enabled slice, in
round-robin order from the slice after the last one used, starting at slice 0 after reset, and
waits while the open list is full
or no slice is enabled. A completion names its handle, which is matched within its own slice, and
frees that credit entry and with it the handle and the slot's hold.

Setup steering
~~~~~~~~~~~~~~

The steering registers the setup stream in a two-entry skid buffer. A header is held until the
allocator gives it a slot; its beat (words 0 and 1) and the primitive's data beats are then sent
to the slice's write port, each when the steering holds a write credit of that slice. The slice
returns a credit when a beat has left its write queue. The beat count follows from n in the header.

Request router
~~~~~~~~~~~~~~

The router registers each request port in a two-entry skid buffer behind its registered ready.
Its quad table holds, for each handle, the slice and a ready bit; a slice's ready message sets the
bit and the handle is announced on ``vary_handle`` (one a cycle, lowest pending handle first). The
dispatch of a last request clears the bit, so a later request of that handle is dropped.

Each cycle the router may dispatch the head request of each port. A request is dispatched when:

- its handle is ready (otherwise it is dropped and counted),
- its slice's lane is free: a plain request holds the lane for 4 cycles, a derivative request for 6,
- no other request is dispatched to its slice in the same cycle (port 0 and port 1 take priority in
  turn),
- for a derivative request, its slice holds fewer than three derivative halves not yet given a
  slot,
- for a last request, no earlier request of its handle is held in the other port.

A port's value beats always use that port's result bus, so the bus slot in cycle D + 11 is free
for every dispatched request, and derivative halves take the positions that value beats leave.
Requests behind a last request on its own port are younger, so they do not hold it. A request is
judged at acceptance: it is dropped if its handle was not announced when it entered the skid
buffer, or if a last request of that handle was accepted before it or in the same cycle on the
other port. A last request that is itself dropped frees nothing and drops no later request. A
request judged to be dropped is marked until it leaves its port, and a marked request holds no last
request, so requests accepted after a last request never hold it. The ready bit of a handle is
set two cycles after its announcement, before any request for it can arrive.

A derivative half enters its slice's half queue at D + 13. The router grants halves from its own
grant register, which, like the dispatch register, reaches the slice input register one cycle
later; the slice's beat register carries the oldest half one cycle after that. A grant in cycle G
thus puts the half on the bus in cycle G + 2, and the router may grant a half from G = D + 12 on.
Each cycle the router gives the free half slots of cycle G + 2, two to a bus beat (low, then high),
to the oldest granted-ready halves of any slices. A half slot is free when no value beat is
reserved there. A slice sends at most one beat a cycle, so a half is not given a cycle in which its
slice sends a value beat.

Result gather
~~~~~~~~~~~~~

Each slice drives one beat output, zero while not valid, with the bus that the router reserved.
The gather ORs the slices' beats onto the two buses and registers them at the east pins. A half
granted to the high position is sent by its slice in bits 127:64 with its tag on the high tag.

Register port
~~~~~~~~~~~~~

The register port holds ``IDENT`` and ``SCRATCH`` in the ``reg_clk`` domain. An access to a ``clk``
register is held in ``reg_clk`` flops without reset (address, write flag, write data) and crosses by
a four-phase request and acknowledge, each through a two-stage synchronizer. The ``clk`` side
performs the access when it sees the request high and its acknowledge low, captures read data in
flops without reset, and raises its acknowledge. The ``reg_clk`` side raises ``reg_ack`` when the
synchronized acknowledge rises and drops its request when ``reg_req`` falls. Only the request,
acknowledge and control flops reset. A reset of ``clk`` alone clears the acknowledge while the
request is still high, so the access is performed again after reset and acknowledged once. A reset
of ``reg_clk`` alone drops the request, so the ``clk`` side finishes at most one access and drops its
acknowledge; the ``reg_clk`` side starts no new crossing until the synchronized acknowledge is low.

The ``clk`` side loads ``SLICE_ENABLE`` only when one of the eight write data bits is set. The OR
of the crossed write data joins the register's load condition, so a write of zero completes and is
acknowledged but leaves the register as it was. ``IDENT`` bits 7:0 carry the layout revision, 0x04
in release 1.6 (Goldeye-BCI interface, Register port).

Request tracker
~~~~~~~~~~~~~~~

The tracker sets ``STATUS`` bit 2 from a count of the result pieces still owed.
Each accepted request owes its value beat, and a derivative request also its half of a
derivative beat. The tracker registers the two ports' transfers and their derivative bits, since
the request inputs already carry the top's tightest paths, and adds one or two pieces for each
transfer a cycle later. It takes off one piece for each ``resultN_valid`` and one for each
``resultN_hi_valid`` at the pins, and one or two for each request that the router drops, by the
router's registered drop flag and the dropped request's derivative bit. Bit 2 is set while the count
is not zero, and reaches ``STATUS`` through the status register, so it rises three cycles after the
transfer and falls two cycles after the last piece is at the pins. A derivative beat never carries a
high half without a low one, since the router fills a bus beat's halves low first.

The count is 7 bits wide, from the most pieces that can be owed at once:

.. list-table::
   :header-rows: 1

   * - place
     - requests
     - pieces
   * - port skid buffers, two entries each
     - 4
     - 8
   * - value beats of one slice, dispatch register to result pins (D to D + 12), one dispatch in
       four cycles at most
     - 4
     - 4
   * - derivative halves of one slice, dispatch to result pins
     - 4
     - 4
   * - all eight slices
     -
     - 64
   * - the block
     -
     - 72

A half reaches the pins three cycles after its grant, so every half of a slice that is owed in
cycle T was either not yet granted in cycle T − 3, which holds for three halves at most
(``HALF_QUEUE_DEPTH``), or dispatched after it, which one derivative dispatch in six cycles allows
once. The tracker asserts in simulation that the next count never falls below zero and never
exceeds 88, a bound from an earlier count of this table that took the halves' result register
twice, and that still lies below the 128 of 7 bits. The most pieces seen owed at once in the
testbench runs are 44, in the derivative run (run r37).

Slice units
-----------

Slice ports
~~~~~~~~~~~

``bci_slice`` has these ports, all on the edge that faces the spine. Every input is registered at
the slice pins, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - group
     - port
     - direction
     - description
   * - clock
     - ``clk``, ``rst_n``
     - in
     - clock; synchronous reset, already synchronized by the top
   * - quads
     - ``quad_valid``, ``quad_handle[5:0]``, ``quad_slot[4:0]``, ``quad_column[12:0]``,
       ``quad_row[12:0]``, ``quad_coverage[3:0]``
     - in
     - an accepted quad for this slice
   * - setup writes
     - ``write_valid``, ``write_slot[4:0]``, ``write_beat[3:0]``, ``write_last``,
       ``write_data[127:0]``
     - in
     - a setup beat; beat 0 carries words 0 and 1 in bits 127:64, beat k words 4k − 2 to 4k + 1
   * - setup writes
     - ``write_credit``
     - out
     - one beat has left the write queue
   * - requests
     - ``request_valid``, ``request_handle[5:0]``, ``request_component[3:0]``,
       ``request_derivative``, ``request_last``, ``request_tag[11:0]``, ``request_bus``
     - in
     - a dispatched request and the bus of its value beat
   * - halves
     - ``half_valid``, ``half_bus``, ``half_high``
     - in
     - a grant: the beat register carries the oldest derivative half in the next cycle, on this
       bus and position
   * - results
     - ``beat_valid``, ``beat_bus``, ``beat_kind``, ``beat_high``, ``beat_tag[11:0]``,
       ``beat_data[127:0]``
     - out
     - one result beat or half beat, zero while not valid
   * - completions
     - ``done_valid``, ``done_handle[5:0]``
     - out
     - a quad's buffer entry is free
   * - ready
     - ``ready_valid``, ``ready_handle[5:0]``
     - out
     - a quad's barycentrics are in the buffer and its setup is complete
   * - scan
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - two scan chains, stitched after placement

The top delays ``request_*`` by one register (D to D + 1) and ``half_*`` likewise, and takes
``beat_*`` from the slice's register into the result register. The fixed offsets of the pipeline
table hold for every slice, whatever its distance from the east edge.

Attribute store
~~~~~~~~~~~~~~~

The store holds 32 slots of 64 words in four ``fakeram_256x64`` macros, the sub-banks. For the
word address a = slot·64 + word, the line is a[10:3], the sub-bank a[2:1] and the word within the
sub-bank's 64 bits a[0]. A window of up to eight consecutive words that starts on an even word, or
of up to seven from any word, reads in one cycle: sub-bank k reads line L when the window's first
word lies at or before the sub-bank's words in line L, and line L + 1 otherwise, as in the
interleaved program memory of "Design of an 8051 core with pipeline structure based on ASIC"
(section 1.2). A lane read (words 9 + 3c to 11 + 3c) touches two sub-banks, the planes (words 0 to
8) take two windows, and a setup beat writes two sub-banks (beat 0 one).

Lane reads have priority, then barycentric reads, then writes from the write queue. A read takes,
for each word, the newest data of the write queue when the queue holds that word, and the SRAM's
otherwise, as in the forwarding of the same paper (section 1.3). The write queue holds eight beats
and returns a credit as each beat leaves it. The credit loop from the setup steering through the
slice's input register, the queue and the credit register back to the steering takes about six
cycles, so four beats held the setup stream to two thirds of a beat a cycle, below the rate that
the workload's throughput needs. The read data, after the bank select and forwarding,
is registered at once, so the fetch latency from the address sampled by the SRAM to the data
register is one cycle.

Quad queue and barycentric unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quad queue holds every accepted quad whose barycentrics have not started, up to the slice's
credits, since all of a slice's quads can arrive before their primitive's planes. The barycentric
unit takes the head quad as soon as its primitive's planes are in the store or the write queue (beat
2 accepted), gives it the lowest free buffer entry, reads the planes in two windows, and writes the
quad's 12 words into the entry, one pixel a cycle. The buffer has an entry for every credit, so the
head never waits for one. The unit evaluates each plane's products once at pixel 0 and shares one
reciprocal unit over the four pixels. It accepts a new quad every four cycles at most, and the queue
holds the planes and the quad's fields stable until the next start, because the unit reads them up
to two cycles after it starts. Pixels leave the unit 14 cycles after the start and the differences
21 cycles after it. The unit feeds the sum A + B straight from one adder into the next, so it relies
on ``ADD_LATENCY`` being 2.

The reciprocal unit takes one operand a cycle and returns rcp(a), correctly rounded,
``RCP_LATENCY`` (4) cycles later. It forms a linear seed for each 1/64 of the significand, refines
it with one multiply and decides the rounding exactly from the remainder at the midpoint.

Barycentric buffer
~~~~~~~~~~~~~~~~~~

The buffer has one entry for each credit of the slice, ``SLICE_CREDITS`` = ``QUADS_IN_FLIGHT`` +
``QUEUE_DEPTH`` with ``QUEUE_DEPTH`` = 3, which gives 5 to 8 entries for ``QUADS_IN_FLIGHT`` from 2
to 5. Each entry holds a handle, the coverage, the slot, b1_p and b2_p for four pixels and the four
differences (12 words). Any entry can hold any quad, and a request finds its entry by handle. The
slice sends a ready message for an entry once it is written and the primitive's last setup beat has
been accepted into the write queue, one entry a cycle. A last request frees its entry after its
final read of the entry: pixel 3 for a plain request, the ddy pass for a derivative request. The
completion then goes to the allocator, which returns the credit. Entries are numbered in three
bits, so ``SLICE_CREDITS`` must not exceed 8.

Intake is in order, so a slice that has used all its credits holds up the quads of every slice
behind the next quad for it. The credits beyond ``QUADS_IN_FLIGHT`` let a slice take the quads of
its next primitive while it still serves a four-quad primitive, early enough that they are
computed and announced before its lane runs dry. With two such credits at ``QUADS_IN_FLIGHT`` = 2,
the next primitive's last quad would enter only as the current primitive ends, and the sustained
workload falls to 7.0 pixel-components a cycle. Three hold it at 8.0 for every ``QUADS_IN_FLIGHT``
from 2 to 5.

The credits also bound the rate of quads with few requests. A freed credit comes back as an
announced quad only after the completion has gone west, the next quad has passed in-order intake
and the spine, and its barycentrics are computed, about 40 cycles. The delivered
``QUADS_IN_FLIGHT`` of 4 gives seven credits, which keep a slice's lane busy with four requests a
quad in primitives of up to four quads: 8.000 pixel-components a cycle with plain requests and
6.000 cycles a derivative request per slice (the testbench's four-request passes). At
``QUADS_IN_FLIGHT`` = 2 the five credits need about eight requests a quad, and four requests a quad
give 6.23 pixel-components a cycle and 6.36 cycles a derivative request.

Slice control and derivatives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice control takes a request from its input register, finds the entry and the words, runs
the lane for four or six cycles, and assembles the value beat in the beat register. Pixels 0 to 2
are held in the beat register, and pixel 3 is taken from the lane's output register through one
AND-OR level in the cycle of the beat, so the beat reaches the pins at D + 11. This is the one
slice output that is not taken straight from a register, and the slice's output budget allows for
it. The ddx and
ddy of a derivative request go into a three-entry half queue, and the oldest leaves when the router's
half grant names its cycle.

Quads, slots and handles
------------------------

1. A setup header takes a slot and joins the open list. The slot stays open until a quad with a
   different tag reaches the head of intake while the primitive is the oldest open one.
2. A quad takes its handle, a credit of its primitive's slice and a count on its slot, and is sent
   to the slice. It reaches the slice's pins no earlier than its primitive's header beat, so that
   the slot's flags for planes and setup belong to its own primitive and not to the slot's
   previous one.
3. The slice queues the quad, gives it a buffer entry and computes its barycentrics as soon as the
   planes are in, and sends the ready message once its primitive's setup is complete.
4. The router announces the handle and dispatches its requests. A last request frees the entry
   after its final read; the completion frees the handle, the credit and the slot's count.
5. A slot is written again only when it is closed and its count is zero.

Every state that a request can reach leads on to completion, since a request is either dispatched
or dropped, and the shader only requests announced quads.

Resets, scan and clock gating
-----------------------------

Each reset passes a two-stage synchronizer (``bci_reset_sync``) in its own domain. The top
registers the synchronized ``clk`` reset once more before the slices, so each slice leaves reset
one cycle after the top; intake and setup readiness wait for it. Every flop resets synchronously,
and flops that hold only data (pipeline words, SRAM write data, crossing data) have no reset.

Every flop is a scan flop and every clock gate (``bci_clock_gate``) has its test enable on
``scan_en``. The slice has two chains and the top passes them to ``scan_in[15:0]`` and
``scan_out[15:0]`` (slice s, chain c at 2s + c). The top's own ``clk`` flops form chains 16 to 18,
and its ``reg_clk`` flops chain 19, so no chain mixes the two clocks. Scan ports stand in the RTL
with their outputs tied low, and chains are stitched after the first global placement.

Clock gating for power (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds clock gates where the power of release 1.0 went to registers and banks that are
clocked at every edge while they hold (run r17). No port, latency or cycle of any port changes,
and every new gate is a ``bci_clock_gate`` with its test enable on ``scan_en``.

- Each SRAM bank is clocked through a gate inside ``bci_sram_256x64``, enabled by the bank's chip
  enable (read or write enable of the bank), the same signal that drives ``ce_in``. The gate's
  latch passes the enable of cycle k to the edge that ends cycle k, the edge at which the macro
  samples ``ce_in``, so the bank sees every edge at which it reads or writes, with the same
  address, data and write enable as before. An idle cycle now gives the bank no edge, so its read
  data holds where the macro's model leaves it unknown; the store takes a bank's read data only in
  the cycle after a read of that bank, and forwarded words from the write queue replace it where
  they match, as before. In shift mode ``scan_en`` opens every bank gate, as the free clock did.
- The barycentric unit's datapath is clocked in three groups, each through one gate whose enable
  is an OR over the quad timing register ``quad_age`` and ``in_valid`` (``quad_at``, in cycles
  from the start):

  .. list-table::
     :header-rows: 1

     * - group
       - registers
       - captures a quad's data in cycles
       - clocked in cycles
     * - front
       - pixel centres, plane lines ``a_line``, ``b_line``, ``c_line``, the plane products and
         both adders of v0
       - 0 to 8
       - 0 to 9
     * - middle
       - the three pixel-sum units, the reciprocal, ``s_line``, ``t_line``, the b1 and b2
         multipliers
       - 5 to 16
       - 4 to 17
     * - back
       - ``negated_b1_0``, ``negated_b2_0``, ``b2_line``, ``diff_a``, ``diff_b``, the difference
         adder, ``diff_line``
       - 14 to 20
       - 13 to 21

  A group's registers load, outside its window, words that no output takes: ``pixel_b1`` and
  ``pixel_b2`` are read only while ``pixel_valid`` is high (cycles 14 to 17) and the differences
  only while ``diff_valid`` is (cycle 21), and each of those words was captured inside its group's
  window. ``quad_age``, the quad fields ``quad_info`` and the pixel valid and index stay on the
  free clock. Quads overlap in the unit, up to one start every four cycles; the windows of
  overlapping quads join, so each group is clocked through the union. Narrowing the front window
  to end at cycle 7, or the back window to end at cycle 19, fails the unit test
  (``tests/unit/bci_barycentric_tb.sv``), which sends quads with gaps of up to 45 cycles so that
  every window closes between quads.
- The slice control's pass operands ``lane_d1``, ``lane_d2`` and ``lane_a0`` are clocked through
  one gate enabled at a request's first pass or its ddx pass, the two cycles in which any of them
  loads, and the held pixels ``hold_first`` and ``hold_second`` through one enabled by
  ``lane_out_valid``, which each of their load conditions contains. The load conditions stay
  inside, so each register takes the same value in every cycle as in release 1.0.

The lane, the store's slot flags, the slice's port input registers and the top are left as they
were; run r17 gives the reasons.

The bank gates sit in the bank clock's place in the tree: each bank's gate is taken off the clock
net while the tree is built and hung, through a BUFx6f of its own, on the input of the register
leaf buffer nearest the bank's clock pin, where release 1.0 hung its bank buffer. The gate is
sized up to ICGx8DC so that it alone drives the bank's 25 fF clock pin, and the buffer keeps the
gate's 5.7 fF clock pin off the leaf's input net. The other new gates are sinks of the register tree, and the tree builder
builds and balances the leaves behind each of them.

Scan modes across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level is timed in two modes, functional (``func``) and scan shift (``shift``), which its
constraints select. ``func`` holds ``scan_en`` at 0 by case analysis. ``shift`` leaves it free, so
that it times the shift paths, the capture paths and every path from ``scan_en`` to the scan
flops, the clock gates and the slices' ``scan_en`` pins, all against the 10 ns clocks.

The top times each slice by the slice's timing view of the corner, and one view serves both
modes. It is written from the slice's functional constraints with ``scan_en`` left free, so it
holds these arcs:

.. list-table::
   :header-rows: 1

   * - slice pins
     - arcs against ``clk``
   * - functional inputs and outputs
     - setup and hold checks, clock to output
   * - ``scan_in[1:0]``
     - setup and hold checks of the first flop of each chain
   * - ``scan_out[1:0]``
     - clock to output of the last flop of each chain
   * - ``scan_en``
     - setup and hold checks of the scan flops and clock gates

The clock period does not enter these arcs, so the same view serves the 943 ps clock of ``func``
and the 10 ns clock of ``shift``.

The tester runs ``clk`` and ``reg_clk`` in phase at 10 ns, high for the first half of each period,
through shift, capture and the changes between them. ``scan_en`` changes only while the clocks are
low, within 3 ns (30% of the period) after a falling edge. It falls in the period that follows the
last shift edge, so the capture edge comes one period (10 ns) after the last shift edge. It rises
in the period that follows the capture edge, and the first shift edge comes one period later. The
tester may leave more periods, or pause the clocks, between the two, and needs no clock faster than
the shift clock. Since both clocks capture in the same pulse, hold is timed between ``clk`` and
``reg_clk`` in both modes, and the register crossing's ``clk`` registers take at capture the values
that ``reg_clk``'s registers held before it (Clock arrivals of the top).

.. list-table::
   :header-rows: 1

   * - event
     - time after the rising edge before it
   * - earliest change of ``scan_en``
     - 5 ns (the falling edge)
   * - latest change of ``scan_en``
     - 8 ns
   * - next rising edge (capture or shift)
     - 10 ns

The window lies in the low half of the period because a change at a rising edge fails hold in the
slice. Counted from the rising edge with no hold budget, the scan flop nearest the slice's
``scan_en`` pin misses hold by 19.6 ps at SS and 13.4 ps at FF, since its clock arrives late and
its enable passes one buffer. After the falling edge every hold check of ``scan_en`` has about 5 ns
of slack. The 3 ns budget is the same fraction of the period as every other port's in ``shift``.

What the top times at the slice pins then follows from its own constraints:

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_in`` and ``scan_out`` of each slice
     - ``scan_en`` of each slice
   * - ``func``
     - timed at 943 ps, with 0.3 of the period outside the top's scan ports
     - held at 0, not timed
   * - ``shift``
     - timed at 10 ns, with 0.3 of the period outside the top's scan ports
     - timed by the view's checks, from 3 ns after the falling edge to the next rising edge

The margin of ``scan_en`` at SS, on sign-off's parasitics of release 1.6's layouts (run r37), with
the slice at the top by its slow view (``make scan-enable-timing``):

.. list-table::
   :header-rows: 1

   * - level
     - endpoints timed
     - worst setup slack
     - worst hold slack
   * - ``bci_slice``
     - 8,436 of 8,436 (8,372 scan flops, 64 clock gates)
     - +965 ps
     - +4,981 ps
   * - ``goldeye_bci``, own registers
     - 3,274 of 3,274 (3,190 scan flops, 84 clock gates)
     - +762 ps
     - +5,058 ps
   * - ``goldeye_bci``, slice pins by the view
     - 8 of 8
     - +77 ps (``u_slice7``)
     - +5,205 ps

The slices farthest from the top's ``scan_en`` pin set the margin: ``u_slice7`` has +77 ps and
``u_slice3`` +125 ps, where the others have +425 to +646 ps. The spare flops (82 in the slice, 58
at the top) are plain flops and have no scan enable.

The functional mode holds ``scan_en`` at 0, so the flow's functional repairs do not time its net,
which the electrical repair buffers. The repair after routing therefore reads the shift
constraints once every functional repair is done and repairs setup in that mode to
``goldeye_bci_ECO_SHIFT_MARGIN`` (10 ps, in ``flow/layout.mk``) over a budget that counts the
top's 20 ps port margin, which only the paths from ``scan_en`` need. On this release's layout it
takes ``u_slice7``'s pin from -139 to +35 ps on the flow's extraction by upsizing five buffers
(run r37). A shift repair at global routing, before the functional repairs of the later stages,
moved the port budgets' reference register and cost the request ports their setup (run r29).

The final stage writes one constraints file a mode for each level, ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``. Each is the level's constraints as read after the clock tree, with the
port delays resolved against the routed layout's mean register arrival, and needs no script of
the project to be read.

Slice timing views
~~~~~~~~~~~~~~~~~~

The top is laid out and signed off with the slice as a macro, timed through one Liberty view of the
slice at each corner. The views are written from the routed slice on the parasitics that sign-off
extracts from its final layout, so the top sees the slice's paths as the slice's own sign-off does.
The router's extraction gave about 9% more capacitance. The layout flow runs sign-off's parasitics
check alone on the slice's final layout into ``build/bci_slice/extraction`` (about 11 minutes with
its timing sessions in run r37), keeps its SPEF of each corner, and writes each corner's view in a
session of its own, from the slice constraints without driving cells and with ``scan_en`` free. The
SRAM has a typical view only, which stands in at every corner.

.. list-table::
   :header-rows: 1

   * - view
     - parasitics
     - cell corner
   * - ``bci_slice_slow.lib``
     - SS
     - SS
   * - ``bci_slice_typical.lib``
     - TT
     - TT
   * - ``bci_slice_fast.lib``
     - FF
     - FF

``make view-agreement`` times the top through the views and flat, with both levels' final
netlists and sign-off parasitics, in both modes at SS, typical and FF, counting the port budgets
from the reference registers of the top's sign-off run. For every input and output pin of the
eight slices, the clock aside, it takes the worst setup and the worst hold slack of the paths that
cross the pin, and it passes when every pin agrees within 5 ps. A pin that paths cross in one
session only fails, and a pin that no path crosses in either session (the ``scan_en`` pins in
``func``) is counted and listed. The pins of each slice are searched as two groups, inputs and
outputs: each endpoint's worst path is credited to the one pin of the group that it crosses, a
pin's result is final once no endpoint of its fan-out holds a worse path credited to another pin,
and the rest are searched again until none is left. On release 1.4's build this gave the same
slack to 0.01 ps as one search per pin on samples of 150 to 300 pins in each mode and corner
sampled, at a fraction of the 1.8 s a pin that one search per pin took flat.
``make view-sources`` first compares the parasitics that the views were written from with those
that the slice's sign-off timed, and fails on a difference (``-fault``: one net's capacitance
changed). ``make view-agreement-fault`` runs the comparison on views written from the router's
extraction, which must fail.

On release 1.6's layouts (run r37) the views from sign-off's extraction agree within 4.70 ps on
setup and 3.50 ps on hold at SS, 4.10 and 3.25 ps at typical and 3.20 and 2.65 ps at FF, in both
modes, and the largest differences lie at the beat outputs of ``u_slice1`` and ``u_slice5``. Views
from the router's extraction differ by up to 11.14 ps at SS (787 pins over 5 ps in ``func``),
7.38 ps at typical (141 pins) and 5.27 ps at FF (2 pins).

Slice port budgets
------------------

Every slice input is launched by a top register and crosses up to about 450 um of spine to the
farthest slice, and every output is captured by a top register after the same distance and the
result OR tree. At SS with the 5% derate a flop takes about 70 ps from clock to output, repeated
wire about 0.55 ps/um (250 ps for 450 um), the request fan-out about 40 ps, the OR tree about
45 ps and setup about 20 ps. The top therefore needs about 360 ps of the cycle ahead of a slice
input and 315 ps after a slice output. The slice's budgets give 600 ps outside the slice in each
direction, which leaves each side more than 200 ps of margin, and 300 ps on ``rst_n``, which
comes from a top register beside the slice and fans out to every flop inside it. The sign-off
configuration of ``bci_slice`` holds these budgets.

Floorplan
---------

.. image:: images/goldeye_bci.png
   :width: 100%

The block is a 2:1 rectangle of 152,882 um2 (run r37). The slices stand in two rows of four, the
south row placed R0 with its pins on the north edge and the north row mirrored (MX), so that every
slice's pins face the horizontal spine between the rows. The spine carries the setup broadcast,
the request dispatch, the two result buses, completions and ready messages and their repeaters,
865 wires on M2, M4 and M6, and is top logic, not a plain channel. The plain channels between
slice columns are 10.0 um. A west column holds the quad and setup pins, and an east column the
request, announcement and result pins. The register port is fenced in the south-west corner,
beside its pins on the south edge. Placement spreads the intake, allocator, steering and router
along the spine, since fencing them into the columns overflowed routing at the spine's ends.

The floorplan derives the outline from the slice and the spine's wires. M4 and M6 give half their
tracks to the spine and M2 a quarter, 25.2 tracks for every um of the spine's height, so the
wires need 34.4 um, which is rounded up to 128 rows. The spine is therefore 34.56 um wide, the die
2 × 120.96 + 34.56 = 276.48 um high and twice that, 552.96 um, wide. The four slices
(4 × 120.528 um) and the three channels leave 40.85 um for the two columns, which share it by
their units' cell area (978 um2 west and 1,011 um2 east), rounded to steps of 0.432 um. The west
column is 19.872 um and the east column 20.976 um.

.. image:: images/bci_slice.png
   :width: 50%

The slice's die is 14,579.1 um2 (run r37). Its core is sized from its 5,808 um2 of standard cells
at the starting utilization of 53%, counted over the core less the banks and their 2 um
keep-outs. The four banks of 16.72 by 42.0 um block 3,471 um2 with their keep-outs, so the core
needs 14,429 um2, whose square is 120.1 um wide. The width is rounded up to whole steps of
0.432 um (sites and M5 tracks), 120.528 um, and the height to 444 rows, 119.88 um. Four more rows
at the pin edge keep the supply straps short of the pins and make the die 120.960 um high. The
rounding leaves the starting utilization at 52.9%, which the floorplan check holds against the 53%
target. The four sub-banks stand along the south edge, away from the pins, in two mirrored pairs
(MY and R0) whose pin edges face a shared channel. The bank select, the write queue, the lane and
the barycentric buffer lie between the banks and the pins on the north edge.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
     - static IR drop share
   * - ``bci_slice``
     - M2 to M6
     - rails on M1 and M2, straps on M5 (1.8 um pitch, also over the SRAMs) and M6, pins on M6
     - 1.0%
   * - ``goldeye_bci``
     - M2 to M7
     - rails on M1 and M2, M7 straps at 5.4 um pitch, M8 and M9 at 10.8 um, joined to each
       slice's M6 pins
     - 1.5%

Port registers
~~~~~~~~~~~~~~

The top's interface registers stand at the two mouths of the spine, where their pins are:

.. list-table::
   :header-rows: 1

   * - fence
     - registers
     - pins
     - size
   * - ``east_ports``
     - the two request skid buffers with their ready registers (``u_router/g_port[*].u_skid``),
       the handle announcements (``u_router/vary_handle*``) and the result registers
       (``u_gather/result_*``), 427 registers
     - ``vary*`` and ``result*``, on the east edge
     - 16.0 by 34.6 um
   * - ``west_ports``
     - the quad intake and setup steering skid buffers (``u_intake/u_skid``,
       ``u_steering/u_skid``), 354 registers
     - ``quad_*`` and ``setup_*``, on the west edge
     - 14.9 by 34.6 um
   * - ``register_port``
     - the register port (``u_registers``)
     - ``reg_*``, on the south edge
     - 19.9 by 20.2 um, in the south-west corner

Each interface's pins are confined to the spine's height on their edge (y 120.96 to 155.52 um). Each
port fence spans that height and its column's width inside the slices' keep-out, so a port register
lies at most 51 um (the fence's width plus the spine's height) from its pin, and in run r37 the
farthest lies 27.7 um from it. Its registers fill about a fifth of it (125 and 103 um2), which
leaves room for the port buffers and the hold buffers that repair places beside them. The data flow
sets where the fences stand. A request passes the skid buffer and is then dispatched along the spine
to the slice that holds its handle, and a result beat is gathered along the spine and leaves through
its output register. Each path therefore crosses the spine once, either between the pin's register
and the slices or inside the block's logic, and the port paths themselves stay short. The port
budgets leave the request inputs 330 ps inside the block (943 less the 613 ps outside). Their
longest path through logic, from ``vary*_valid`` into a skid buffer's ready register, takes about
170 ps of logic after the input buffer, and the clock uncertainty and setup take another 64 ps. Repeated wire costs about
0.55 ps/um at SS, so the 150 um that the registers stood from their pins in release 1.2 took a
quarter of what was left. At 51 um at most it takes under 30 ps.

Only the registers join a fence. Their logic, and the buffers that repair adds later, stay free,
and the fences are dropped after global placement, which leaves the registers where it put them.
The scan swap keeps each register in its fence.

The port registers are leaves of the top's clock tree. Their arrivals are set by design
(Clock arrivals of the top): the skid buffers' data registers, which take their inputs straight
from the pins, are clocked ahead of the rest, and every other port register at the tree's
reference arrival. The layout flow repairs the top's port paths against budgets tightened by 20 ps
of setup and 8 ps of hold (``goldeye_bci_PORT_SETUP_MARGIN`` and ``goldeye_bci_PORT_HOLD_MARGIN``
in ``flow/layout.mk``), which leaves the goals of the top's port paths at sign-off: at least
+25 ps of setup at SS and at least +8 ps of hold at FF.

Router loop
~~~~~~~~~~~

A request in a skid buffer's head entry is looked up (its handle's ready bit and slice, the
slice's lane and half counts, the other port's head), and the dispatch choice pops it in the same
cycle. The loop runs from the skid buffer's registers through that logic and back to the head
entry's select and the buffer's clock gate enables. In release 1.3 the east fence held the skid
buffers at their pins while global placement drew the lookup logic about 110 um west along the
spine, towards the slices' dispatch registers, and the loop crossed that distance twice. It was
the top's worst setup path at sign-off (+26.3 ps at SS, run r25), and four hold buffers of the
head entry's data input sat on it as well.

Placement runs tried to gather the loop's logic at the fence (run r27). Its cells were found on the
netlist as those that both depend on and feed the request skid buffers' registers and clock gates
(786 to 816 cells, about 90 um2). In a region of their own beside the fence (5.1 um wide) they
raised the loop's worst setup slack at SS at detailed placement from +95.2 to +111.5 ps, and inside
the fence they left the loop off the top's worst paths. Both times they pushed the request registers
up to 35 um from their pins, and the request inputs lost the window between their setup and hold
goals. On the first full layout of release 1.5, ``vary1_valid`` into
``u_router/g_port[1].u_skid.in_ready`` ended at +1.9 ps of hold at FF with +24.3 ps of setup at SS,
which no hold buffer could mend without breaking setup. The loop's logic is therefore left free, as
in release 1.3, and the loop is not restructured in the RTL.

What shortened the loop instead is its endpoint. Its worst paths end at the head entry's data
input, which it shares with the request input's path from the pin, and in release 1.3 four hold
buffers of that input sat on it (about 110 ps at SS). With the skid buffers' data registers
clocked ahead of the reference (Clock arrivals of the top), the input's hold needs fewer buffers.
At sign-off in run r37 the top's worst functional path at SS is a request input's port path
(``vary0_data[6]`` into ``u_router/g_port[0].u_skid.spare_data[6]``, +27.6 ps). The worst path
between two registers ends at the loop's endpoint, from the quad table's
``u_router/handle_slice[133]`` to ``u_router/g_port[0].u_skid.head_data[15]``, at +33.1 ps.

Spare cells
-----------

Both levels carry islands of spare cells, so that a fault found after tapeout can be mended by a
change to the metal layers alone. Every island holds the same cells. They are chosen for the kinds
of fix that this design's control logic would take: an inverted or added term in an enable or a
condition (the valid and ready handshakes, the slot counts and the clock gate enables), a changed
select (bank select, result gather, register read-back), an added register bit, an extra flop in a
pipeline, and a hold or repair buffer. Synthesis maps that logic mostly to RVT cells (59% of the
slice's cells and 89% of its flops, 90% of the top's cells and 99% of its flops in run r37), so
the spares are RVT. The masters are the ones that synthesis and repair use for such logic.

.. list-table::
   :header-rows: 1

   * - master
     - per island
     - fix
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - an added register bit or pipeline flop
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - a changed select, or the hold path of an added register bit
   * - ``AO21x1_ASAP7_75t_R``
     - 2
     - an added term in an enable or a condition
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - an added term, or a small function built from several gates
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
     - an added term of the other polarity
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - an inverted term
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - a hold or repair buffer
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - tie levels for the island and for a fix

An island has 20 cells, 7.236 um of row in all, and takes 1.95 um2. Every input of a spare is tied
low through the island's TIELO cell. With all inputs low each gate's output is held at a defined
level and the spare flops never toggle, so no input needs the TIEHI cell, which is left without a
load for a fix that needs a high input. Outputs are left open. The spare flops are plain (not
scan) flops with their clock and data tied low, and they join no scan chain. The gates, the tie
cells and the tie nets are kept from optimization (dont_touch), and the flops are not, since the
tree builder stops at a flop marked that way.

Distance bound
~~~~~~~~~~~~~~

A metal fix cuts a net near a register, runs it to the nearest island and back. The detour adds
the spare gate and two wires of the register's Manhattan distance ``d`` to the island, one on each
side of the gate. The table gives the delay this adds to a flop-to-flop connection at SS (RVT
``DFFHQNx1`` launch and capture, the wire at the signal default of 0.0323 kohm/um and 0.173 fF/um,
a lumped pi model of each wire), with the 5% derate of sign-off applied. It is the loss of setup
slack against the direct connection, the worse of the rising and falling edge.

.. list-table::
   :header-rows: 1

   * - ``d``
     - INVx1
     - NAND2x1
     - NOR2x1
     - AO21x1
     - AO22x1
     - BUFx2
   * - 0 um
     - 16 ps
     - 27 ps
     - 24 ps
     - 28 ps
     - 32 ps
     - 24 ps
   * - 10 um
     - 52 ps
     - 63 ps
     - 56 ps
     - 60 ps
     - 67 ps
     - 57 ps
   * - 20 um
     - 91 ps
     - 101 ps
     - 91 ps
     - 96 ps
     - 104 ps
     - 86 ps
   * - 30 um
     - 127 ps
     - 137 ps
     - 125 ps
     - 130 ps
     - 140 ps
     - 114 ps
   * - 40 um
     - 162 ps
     - 172 ps
     - 157 ps
     - 163 ps
     - 174 ps
     - 143 ps

The x1 gates into an unbuffered wire cost 3.0 to 3.7 ps for every um of ``d``. The worst routed
paths have 29.2 ps of setup slack in the slice and 27.6 ps in the top at SS (run r37), which no
spare gate fits into. A fix is therefore planned for a path that has enough slack for the detour and
still keeps 35 ps afterwards:

.. list-table::
   :header-rows: 1

   * - level
     - bound ``d``
     - detour, worst master
     - least slack of a path that takes a fix
     - islands
     - spare area
   * - ``bci_slice``
     - 20 um
     - 104 ps
     - 140 ps
     - 41
     - 80.1 um2, 1.1% of 7,143 um2
   * - ``goldeye_bci``
     - 40 um
     - 174 ps
     - 210 ps
     - 29
     - 56.7 um2, 1.6% of 3,618 um2

The top's bound is wider because its registers sit along a 553 um spine and in two narrow columns,
where a 20 um bound would take more than 3% of its cell area. A fix in a top path with less than
210 ps of slack needs an island nearer than the bound, or a buffer from the repair of that path.
The shares are taken against the routed levels' standard-cell area, spares included, as ``make
spare-report`` gives them. The floorplan sizes the die from the synthesized cells before the
islands are added, so the islands raise the utilization by
their share and the die does not change.

Island placement
~~~~~~~~~~~~~~~~

``flow/place/spares.tcl`` places the islands at the end of the floorplan stage, after the supply
grid and the taps, and ``flow/place/spare_plan.tcl`` holds the mix, the tie cells and the bound of
each level. Registers are not placed yet at that stage, so the islands cover every free row where
a register can stand: the rows off blockages, macros and fixed cells, including the register
port's corner and excluding the clock entry rows. Island sites are chosen on a diamond lattice,
whose Manhattan circles tile the plane, with the reach cut by the island's own extent, and each
island's cells take the free sites nearest to its centre on rows of the same height. The script
then measures the distance from every free row point (every second row, 1 um apart) to the
nearest placed cell of each type and adds an island wherever it exceeds the bound. The islands
are fixed, so global placement, repair, detailed placement and the clock tree treat them as
obstacles.

.. list-table::
   :header-rows: 1

   * - level
     - where
     - farthest free row point from a spare of each type
   * - ``bci_slice``
     - 41 islands over the cell area north of the banks, which holds the control, the lane and
       the barycentric buffer, and in the channels between the banks
     - 18.7 um
   * - ``goldeye_bci``
     - 14 islands along the spine, alternately near its south and north edge, 8 in the west
       column (one of them in the register port's corner) and 7 in the east column
     - 37.2 um

Instances are named ``spare_<island>_<kind><n>`` (``spare_i03_nand2_0``, ``spare_i03_dff_1``,
``spare_i03_tiehi``) and the tie nets ``spare_<island>_lo`` and ``spare_<island>_hi``.

Using the spares
~~~~~~~~~~~~~~~~

A fix cuts a net at the load that changes, and wires the spare's output to that load and the
spare's inputs to the nets that the fix needs, instead of the island's low tie. The distance bound
counts only the cut net's detour. A fix that also taps a signal from elsewhere, such as a unit
along the spine, runs that wire as far as the signal's source, so it takes a ``BUFx2`` beside the
source and another at least every 100 um. A register bit with a reset takes a spare flop and an
``AO21`` or ``NOR2`` ahead of its data pin from the same island, and an ``INV`` where its ``QN``
must be inverted. The spare flops are plain flops, not scan flops, so a register that a fix adds
sits on no scan chain and its faults go untested by scan. That is accepted for a metal fix, and
the scan check sets the spare flops aside as long as their clock and data sit on their island's low
tie net.

Spare report
~~~~~~~~~~~~

``make spare-report`` reads each level's final DEF (``make spare-report-placed`` its detailed
placement) and writes ``reports/spare_report.txt`` in the level's build folder. It lists each
island with its centre, cells and area, and fails when an island's mix differs from the plan,
when a spare cell is not fixed, or when the layout holds no islands. For every register, each
flip-flop that is not a spare, it measures the Manhattan distance from the cell's centre to the
nearest spare cell of each type in the mix, and it fails when any register lies farther than the
level's bound. It also gives the standard-cell count and area with and without the spares, and
the spares' leakage at the typical and slow corners. ``make spare-report-fault`` leaves out the
spares in the south-west quarter of each die and passes only when the report then finds
registers past the bound. The report fails on any line of the layout or the plan that it cannot
read.

Metal revision of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes the register port of release 1.3's routed top through its spare cells, with
every cell, the clock tree, the pins and every base layer, M1, V4 and the layers above it kept.
Only the spare cells' connections and the wires and vias of V1, M2, V2, M3, V3 and M4 change. The
slice is not changed.

The RTL change was ``eco/rtl.patch`` of commit 859898b, which ``make eco-source`` applied to copies
of ``rtl/`` and ``tb/`` and ``make eco-synth`` synthesized with the settings of the base; release
1.5 folds it into ``rtl/``. The fix
on the routed top is written by hand in ``flow/metal/release_1_4.fix`` as gates of the spare types
and the pins that move to them, with the routed top's own instance names. ``scripts/metal_map.py``
gives each gate the free spare of its type that lies nearest to the cells that it joins, and
writes the edits. ``flow/metal/eco.tcl`` makes the connections on release 1.3's routed top as this
checkout rebuilds it, and routes the changed nets on M2 to M4 beside the held wires. The top's
final stage then extracts, times and writes the layout, and its GDS and views follow by the top's
own rules (``make metal-final metal-gds``).

The hold condition of the eight ``slice_enable`` registers (high keeps the value) is the OR2 of a
request term (pin A) and an index term (pin B), which selects in an OA222 per bit. The write data
registers hold each bit true and present it inverted at ``QN``, so a write of zero drives all eight
``QN`` pins high. The fix forms the AND of the eight pins and adds it to the index term ahead of the
OR2's pin B, so that a write of zero holds the register. ``IDENT`` bit 0 of the read data is
an AO21 whose AO221 input takes the ``IDENT`` select as its term C, high only for a read of address
0x00. Bit 0 loses that term through an INV and a NOR2 after the old logic, and bit 1 gains it
through an AO22 whose second inputs are tied high.

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
     - reach um
   * - ``zero_01``, ``zero_23``, ``zero_45``
     - NAND2 of the ``QN`` pins of write data bits 0 and 1, 2 and 3, 4 and 5
     - ``spare_i04_nand2_2``, ``_1``, ``_0``
     - 29.6, 28.3, 29.6
   * - ``zero_67``
     - AND2 of bits 6 and 7, an AO21 with B on the island's low tie
     - ``spare_i04_ao21_1``
     - 27.5
   * - ``zero_67_n``
     - INV of ``zero_67``
     - ``spare_i04_inv_2``
     - 0.4
   * - ``zero_low``, ``zero_high``
     - NOR2 of the NAND2 pairs, the AND of bits 3:0 and of bits 7:4
     - ``spare_i04_nor2_2``, ``spare_i04_nor2_0``
     - 1.3, 1.2
   * - ``keep``
     - AO21 of ``zero_low`` and ``zero_high`` with the index term, into the OR2's pin B
     - ``spare_i04_ao21_0``
     - 27.5
   * - ``ident_0_n``, ``ident_0``
     - INV of bit 0's old data input, NOR2 with the ``IDENT`` select, into bit 0's D
     - ``spare_i00_inv_2``, ``spare_i00_nor2_2``
     - 15.0, 15.2
   * - ``ident_1``
     - AO22 of the ``IDENT`` select and bit 1's old data input, second inputs high, into bit 1's D
     - ``spare_i00_ao22_1``
     - 19.6

The reach is the Manhattan distance from the spare's centre to the farthest cell centre that it
joins. Eleven gates take eleven spares (eight of island i04 and three of island i00) and island
i00's TIEHI. No spare flop is used. The mapping moves 26 pins: 23 spare inputs leave their island's
low tie, and three loads leave their nets, the OR2's pin B (``u_registers/_0873_``) and the D pins
of ``reg_rdata[0]`` and ``reg_rdata[1]``. The pins of 26 nets change: the 11 new nets, the eight
write data nets, the index term, the ``IDENT`` select, the old data inputs of bits 0 and 1, and
the tie nets of islands i00 and i04 (both low ties and i00's high tie). ``build/metal/goldeye_bci/
reports/metal_map.txt`` lists each pin with its old and new net.

The router keeps every wire of a net that only gains a pin, and those parts of a net that loses
one that still serve. The SLICE_ENABLE gates take island i04, north of the hold logic, by a hint
in the fix. From island i00, to the south-west, the branches of write data bits 1 and 7 left the
column of their nets' M5 trunks, and the router moved those trunks down to M3 and M4, which changed
V4, M5, V5 and M6. ``make metal-wires`` compares every net's wires and vias with the start layout
and fails when a layer outside the six changes.

The changed points of the logic are the load condition of the eight ``slice_enable`` registers and
the data inputs of ``reg_rdata[0]`` and ``reg_rdata[1]``. ``make metal-points`` finds exactly these
ten points between the base's synthesis and the patched RTL's, and ``make metal-compare`` between
release 1.3's routed netlist and the revision's. The paths through the zero detection start at the
``reg_clk`` write data and index registers and end at ``clk`` registers. Like the OA222 paths that
they join, they cross under the qualifying request and are bounded by the constraints' maximum
delay of one ``clk`` period, with no hold check. The ``IDENT`` paths stay in the ``reg_clk`` domain.

On sign-off's parasitics in run r26 (``make metal-paths``), the worst setup path through the zero
detection keeps +439.8 ps at SS against the 943 ps bound (from ``cross_index[1]`` through ``keep``
to ``slice_enable[2]``), and the paths through the NAND2, NOR2, INV and AO21 gates of the data bits
+451.5 to +467.0 ps. Through the ``IDENT`` gates setup keeps +664.4 ps (bit 1) and +691.2 ps (bit
0) at SS, and hold +85.4 to +91.8 ps at FF. Hold is met without a cell, every gate lies within the
islands' reach, and no part of the fix needs a base-layer change. The top's worst paths stay those
of release 1.3 (setup +26.3 ps at SS, hold +10.1 ps at FF).

Scan chains and their order are unchanged, and ``make metal-scan-shift`` shifts through all 20
chains of the revised netlist. The new gates are combinational and lie between scan flops, so test
patterns must be generated again to cover them. After the revision, island i04 keeps no NAND2 and
no AO21, and island i00 three NAND2, two AO21 and two NOR2, so a later fix near the register port
draws on island i00 or lies farther away. The free spares still reach every register of the top
within 34.9 um of each type (``make metal-spare-report``).

Clocking
--------

``clk`` enters at the middle of the south edge. Each level's tree is built by the layout flow with
LVT buffers, a skew bound of 25 ps and clock wires estimated on M5. The slice's tree reaches its
registers 203 to 222 ps after the slice clock pin at SS, 214 ps on average (run r37). The top's tree
carries ``clk`` along the spine to the eight slice clock pins and the top's registers, and it allows
for the slices' own latency that their timing views give. In run r37 the top's registers are reached
at a mean of 450 ps after the top's clock pin at SS and each slice's registers at a mean of 426 to
434 ps, inside the slices' window of 25 ps ahead of the top's reference (Clock arrivals of the top).
Port budgets count from the mean clock arrival at each level's registers, so the tree holds the port
registers within 5% of the period or 30 ps of that mean rather than minimizing insertion.
``reg_clk`` serves only the register port in the south-west corner.

The SRAM clock pins are taken off the tree while it is built, since the tree builder would give the
macros a tree of their own that clocks them well ahead of the registers that capture their read
data. Each bank is then hung on the register tree through a buffer and its clock gate, fed from the
input of the register leaf buffer nearest the bank's clock pin. A bank's clock pin loads 25 fF,
which on a register leaf net broke the clock slew limit.

Register accesses cross between the clocks only through the four-phase handshake of the register
port, whose paths are bounded by ``set_max_delay`` of one ``clk`` period in both directions.

Clock arrivals of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from the mean clock arrival at its registers, and every input path into
a register is held against that reference with the 5% derates on both clock paths and no common path
between them. At a tree latency of about 270 ps at FF and 450 ps at SS (run r37), the derates alone
open a hold window of about 27 ps at FF and 45 ps at SS on each input, which the short paths from
the pins to the port registers cannot cover. The skid buffers' data registers take most of the top's
inputs (444 registers behind eight clock gates), so the tree clocks them ahead of the rest. Their
inputs have setup to spare: above 100 ps at SS on the quad and setup streams, and on the requests,
whose ready registers keep the reference arrival, about 30 ps. Their outputs run mostly into the
slices and the steering's write registers.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - arrival at SS
     - arrival at FF
   * - port registers behind clock gates
     - data registers of the quad intake, setup steering and request skid buffers
     - ahead of the reference, by at most 44 ps
     - ahead of the reference, by at most 24 ps
   * - port registers without clock gates
     - ready and valid registers of the skid buffers, handle announcements, result registers
     - at the reference, within 15 ps
     - at the reference, within 10 ps
   * - the slices
     - the registers inside each slice, through its clock pin and the slice's own tree
     - 25 ps ahead of the reference, within 20 ps
     - 12 ps ahead of the reference, within 14 ps
   * - the rest
     - every other register of the top on ``clk``, the register port's included
     - at the reference, within 30 ps
     - at the reference, within 18 ps

The reference is the mean arrival of the top's registers without a lead (the second and last
groups). At the typical corner the skid buffers' data registers lead by up to 34 ps, the slices'
registers by 18 ps within 17 ps, and the other groups lie within 12 ps of the reference (22 ps for
the rest). Sign-off holds every register on a port path within 47 ps of the mean of all registers.
The lead's window ends at 44 ps at SS, and the mean of all registers lies 2.5 to 4.3 ps ahead of the
reference (FF to SS, run r37). The window takes any lead from zero up, since the tree does not hit a
lead closely: aimed at 30 ps on the tree's estimate, the lead came out between 17 and 50 ps on
average over the trials of run r27, as the estimate before routing misjudges the nets that the gates
move to. The slices' registers come early by about half of their own tree's spread, since the tree
builder reaches each slice clock pin by the latest insertion that the slice's timing view gives.

The layout flow builds the tree to these arrivals. The tree builder builds the top's tree under
its skew bound of 25 ps. Each skid buffer's clock gate is then moved to the net of the free tree
within 60 um whose arrival, less 0.3 ps/um for the wire to the gate, brings the gate's registers
closest to 30 ps ahead of the mean arrival of the top's ``clk`` registers at SS on the tree's
estimate (``goldeye_bci_PORT_GATE_LEAD``, ``goldeye_bci_PORT_GATE_REACH`` and
``goldeye_bci_PORT_GATE_WIRE`` in ``flow/layout.mk``). The gates move one at a time, each on
arrivals timed after the moves before it. One level up each gate's own branch gave about 50 ps
after routing (run r27), past sign-off's window, so the choice takes any net of the tree and not
only the gate's ancestors, and a gate moves no further than 60 um so that no long wire adds lead
after routing. A lead counted from each gate's own arrival, as in release 1.5, left one request
port's registers behind the mean where the tree had clocked its gate late (run r29). The port
budgets count from the register nearest the mean when the constraints are read, so the flow reads
them again once the gates have moved. The rest of the tree is left as built. The nets within
reach of the intake's gates arrive in steps, and the nearest leaves their registers about 46 ps
ahead on the estimate, past sign-off's port skew limit of 47.15 ps once routed (run r29).

The repair after routing therefore trims the lead on the routed tree. A ``BUFx2_ASAP7_75t_L``
(``goldeye_bci_PORT_GATE_CELL``) goes in front of each gate whose registers lead the mean of the
top's ``clk`` registers by more than 30 ps at SS on the routed wires, and stays while they still
lead by 15 ps or more. Both intake gates take one, which leaves their registers 16.2 and 21.6 ps
ahead on the flow's extraction, beside 17.5 to 19.0 ps for the request ports' gates and 25.9 and
28.0 ps for the steering's (run r37). The trim works after routing, since buffers placed at the
tree stage change the rest of the tree and its repair (run r31).

Two slices are clocked earlier than the rest on sign-off's extraction. In run r33 the registers
of ``u_slice1`` and ``u_slice5`` arrived 20.3 and 20.4 ps ahead of the reference at FF on average,
against 11.6 to 13.4 ps for the other six, and 16 of them lay up to 0.2 ps beyond the slices'
window. The flow's own extraction puts their clock pins only about 3 ps ahead of the others, so
the flow cannot find them by its own timing. The repair after routing therefore gives the leaf
buffers that drive the clock pins of ``u_slice1`` and ``u_slice5`` (``goldeye_bci_ECO_LATE_LEAVES``)
a ``BUFx4f_ASAP7_75t_L`` (``goldeye_bci_ECO_LATE_LEAF_CELL``) in place of their
``BUFx6f_ASAP7_75t_L``, before any of its repairs. In run r37 the registers of the two slices lie
19.3 and 19.5 ps ahead of the reference at FF on average, and the earliest slice register at
25.3 ps ahead, inside the window's 26 ps.

``reg_clk`` has a tree of its own, whose 126 registers the tree builder reaches in about 133 ps at
SS, against about 516 ps for ``clk`` at the register crossing's ``clk`` registers on the tree's
estimate (run r37). The tester pulses both clocks together at capture, so hold is timed between them
(Scan modes across the hierarchy). The flow puts a chain of ``BUFx4_ASAP7_75t_L`` at the root of
``reg_clk``'s tree until the mean arrival of its registers at SS reaches that of ``clk`` at the
registers of ``u_registers/u_clk_registers`` (``goldeye_bci_DELAYED_CLOCK`` and the settings beside
it in ``flow/layout.mk``), 15 buffers in run r37. On sign-off's extraction at SS the chain leaves
``reg_clk``'s registers at a mean of 491 ps against 440 ps for the crossing's ``clk`` registers.
Without the chain, hold repair spent about 3,800 buffers on the crossing's paths and still missed by
up to 106 ps (run r29). The register port's budgets count from ``reg_clk``'s own mean arrival, so
they move with it.

The top repairs hold at the tree, at global routing and after routing, like the slice, but before
routing to no margin (``goldeye_bci_HOLD_SLACK_MARGIN`` in ``flow/layout.mk``), and tops it up to
5 ps on the routed layout's extraction. On the estimates before routing, the tree came out 13 to
16% later than routed and the spread of its registers up to 2.7 times wider, so that hold
repaired there to 10 ps bought buffers for skew that the routed tree does not have: 2,733 hold
buffers against 2,227 to no margin on the same placement (run r27). Hold repaired after routing
alone took fewer (1,255 to 1,444 where it closed), but in 9 of 17 trials it left request inputs
unmended, since the paths from ``vary*_valid`` into the ready and tracker registers are short of
setup as well. The routed repair then mends any endpoint that it left by a buffer at the
endpoint's own pin, where that pin's setup allows it, and the layout log counts the endpoints
still under the margin.

The input ports' paths are then topped up to 4 ps beyond that margin
(``goldeye_bci_ECO_PORT_HOLD_EXTRA``). The port budgets count from the register nearest the mean
arrival, which the flow picks with both corners loaded and sign-off with one corner at a time, so
the flow can read a port path's hold some ps better than sign-off does: ``vary1_valid``'s path into
its skid buffer's spare valid register read 5.1 ps over its margin in the flow and 0.5 ps over the
8 ps goal at sign-off (run r33). The later leaves above moved sign-off's reference register and
left that path 0.4 ps under the goal. Its setup is too short for a buffer, so an endpoint under
the top-up takes, where a buffer does not fit, the drive strength or flavour of its scan flop
(``SDFHx1`` to ``SDFHx4``, RVT or LVT) with the most hold for which its own setup and the paths
that it launches stay within the flow's margins. The larger scan flops need up to 5 ps less hold
at FF, for more setup. In run r37 six request registers take an ``SDFHx4_ASAP7_75t_L``, and the
request ports keep +12.3 ps of hold at FF in flat timing.

``make flat-timing`` measures the arrivals on the final layout of both levels with sign-off's
parasitics, in both modes at SS, typical and FF, and fails where a register lies outside its
group's window. It also counts the top's hold buffers by the group that they lead into: the skid
buffers' data registers, the other port registers, the slices, the register port, the rest and
the outputs. A buffer that leads into several groups counts once, under the first of that order.

Clock trunk
~~~~~~~~~~~

The floorplan fixes where the top's clock has to go. ``clk`` enters at the middle of the south
edge, in the channel between the second and third slice columns, and the eight slice clock pins
stand on the spine in four pairs, one pair at the middle of each column (x = 80.3, 210.9, 341.4
and 471.9 um), the south slice's pin 17.3 um below the spine's centre line and the north slice's
17.3 um above it. The pairs lie symmetric about the channel, so a balanced trunk can be planned as
follows:

- The pin's wire runs up the middle channel on M5 to a root buffer (BUFx24) at the middle of the
  spine. The channels hold no cells, so this 138 um run has no repeater.
- The root drives two equal branches on M6 along the spine, west and east, to a branch buffer
  (BUFx16f) midway between the columns of each pair, about 130 um from the root.
- Each branch buffer drives two equal 65 um branches to a tap buffer (BUFx16f) at each column.
- Each tap drives the clock pins of its two slices and the top's registers and clock gates
  nearest to it, the west column's port registers on the westmost tap and the east column's on
  the eastmost. The register port's ``reg_clk`` has a tree of its own.
- The trunk nets are routed on M5 and M6 at double width and spacing.
- Under each tap and each clock gate the tree builder builds the leaves and balances the top's
  registers against the slices, which it takes at their clock pins plus the insertion delay of
  their timing views (about 230 ps at SS, the slow view's latest insertion).

``flow/cts/top_trunk.tcl`` builds this trunk from the database: it finds the clock pin and the
slice pins, groups the pins into columns, places and fixes the buffers, moves the sinks to the
taps and lists the nets for the tree builder. Built and routed in run r09, the trunk lost to the
tree builder's own tree, which is kept. The tree builder balances each listed net on its own, so
the four tap trees ended up to 49 ps apart and the top's registers spread over 161 ps, against
24 ps for its own tree, and the slice pins came no earlier (238 to 245 ps at SS, against 221 to
235 ps). ``goldeye_bci_CLOCK_TRUNK`` in ``flow/layout.mk`` selects the planned trunk again.

Clock slew
~~~~~~~~~~

Both levels' constraints limit the slew on every clock path with ``set_max_transition
-clock_path``. Sign-off allows 60 ps at clock pins at the typical corner. From typical to SS the
slew at a clock pin of the routed slice grows by 1.13 times (at the end of long leaf wires) to
1.46 times (where a buffer's edge dominates), and from typical to FF it falls to at most 0.96
times. The limits are therefore:

.. list-table::
   :header-rows: 1

   * - corner
     - clock-path slew limit
     - reason
   * - SS
     - 68 ps
     - 60 ps times 1.13, so that a tree within it at SS is within 60 ps at typical
   * - typical
     - 60 ps
     - the sign-off limit
   * - FF
     - 57 ps
     - 60 ps times 0.96

The constraints pick the limit by the sign-off corner and take the SS limit in the layout flow,
which loads both corners in one session. The tree builder would take the SS limit as its aim,
which gave slower edges and 25 to 35 ps more latency, so it keeps its own aim of 37.5 ps at the
register clock pins. ``make flat-timing`` reads the slew at every clock pin of both levels
(buffers, clock gates, register and SRAM clock pins) in both modes at SS, typical and FF, and
fails where one is over its corner's limit.

.. list-table::
   :header-rows: 1

   * - figure, sign-off at SS (run r37)
     - ``bci_slice``
     - ``goldeye_bci``
   * - mean register latency
     - 214 ps
     - 450 ps
   * - register skew
     - 19 ps
     - 56 ps, the skid buffers' lead included
   * - port registers, largest distance from the mean
     - 10 ps
     - 32 ps
   * - largest clock pin slew (typical corner)
     - 27 ps
     - 25 ps

Sizes
-----

The planned sizes were first estimates. Synthesis at SS, with ``QUADS_IN_FLIGHT`` set to each
value the requirements accept, counted these slice instances on the RTL before release 1.6's
request-port repair (the release's own synthesis at 4 counts 39,448, below):

.. list-table::
   :header-rows: 1

   * - ``QUADS_IN_FLIGHT``
     - buffer entries
     - ``u_buffer``
     - ``u_queue``
     - ``bci_slice``
   * - 2
     - 5
     - 3,455
     - 1,214
     - 38,237
   * - 3
     - 6
     - 4,043
     - 1,252
     - 38,780
   * - 4
     - 7
     - 4,734
     - 1,345
     - 39,156
   * - 5
     - 8
     - 5,360
     - 1,386
     - 40,332

``QUADS_IN_FLIGHT`` is set to the planned 4, at which four requests a quad keep the throughput and
2 does not (Barycentric buffer); 3 was not measured. The sustained workload, whose quads carry 8 or 16 requests,
gives 8.000 pixel-components a cycle at 2, 4 and 5. Synthesis of this release at 4 counts, in
run r37:

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - synthesized
   * - ``u_lane``
     - 8,000
     - 6,511
   * - ``u_barycentric``
     - 12,000
     - 19,802
   * - ``u_buffer``
     - 3,000
     - 4,735
   * - ``u_store``, ``u_queue``, ``u_control``
     - 3,000
     - 8,390
   * - ``bci_slice``
     - 26,000
     - 39,448
   * - ``goldeye_bci`` own logic
     - 15,000
     - 14,009

The barycentric unit already shares its operators over the four cycles of a quad (four
multipliers, six adders and one reciprocal for fourteen products and twenty-two sums a quad), so
its size follows from one quad every four cycles. The store, queue and control exceed their plan
because the store's forwarding and bank select, the write queue of eight beats and the quad queue
were not counted in it. No value of ``QUADS_IN_FLIGHT`` brings the slice near 26,000, so the
planned slice size is corrected to 39,500 instances, within the locked limit of 52,000. No function
was cut or added to reach a size.

Verification
------------

The testbench, its twelve runs and the reference model are described with the testbench. A
background reader compares ``STATUS`` with the bench's model in ``workload``, ``derivative``,
``mixed`` and ``drop``, and ``registers`` ends with a sweep of timed ``STATUS`` reads around
derivative last requests. The request tracker also has a unit test of its own (in
``make unit-tests``, and ``make unit-test-faults`` on its three faults).

Three added checks cover what the testbench cannot see of ``STATUS`` bit 2. A checker bound into
``goldeye_bci`` compares the status register's bit 2 in every ``clk`` cycle of thirteen bench runs
with the rule of the interface (Requests in flight). It rebuilds that rule for each request from
the request and result ports and from the counts of ``REQUEST_COUNT`` and ``DROP_COUNT`` (``make
check-status-edges``). A second checker asserts, at the router's half grants and at the result
gather, that no high half travels without the low half of its bus beat, which the request
tracker's count relies on (``make check-high-half``). A bench of its own models the core's power
controller. The controller holds the input ports, reads ``STATUS`` and stops ``clk`` when bit 2
reads clear, and the bench fails when a result beat follows the read's window or is still owed
while ``clk`` is stopped (``make power-rule``). Each check has a fault target that must find its
fault, and the faults are described with the test cases.

The RAM model that sign-off simulates for ``fakeram_256x64`` (``tb/models/
fakeram_256x64_checked.sv``) reads and writes as the kit's model does and fails on a clock edge at
which the bank's chip enable is low, after the first edge. The banks' clock gates pass only the
edges of the cycles in which a bank reads or writes (Clock gating for power), so a gate that opens
in an idle cycle fails every run that reaches it, in the RTL and in both netlists. A check in a
bench file of its own, bound to the model, is refused by sign-off's design check as a bench that
reaches inside the design, so the check lives in the model. It catches the slice's mutants 11 (bank
0's gate latch stuck open) and 106 (a gate's test enable inverted), and a planted fault of the same
kind (``tests/cases/bank_checks``). Mutant 98, which holds bank 1's chip enable high, gives the
macro's pins the look of a read in every cycle and survives. The store sub-bank unit test catches
it.

This section gives the arguments that the mutant and coverage checks leave to the design.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant checks of sign-off leave eight changes that no bench run catches, and the coverage
checks leave one line of the top and one branch of the slice that no run reaches. None of them is a fault of the design. Each
is answered below in one of three ways: a proof that the change is not seen at the ports, a check
that fails if a run reaches the state in which the change would be seen, or a reason why the
change stays within what the interface document allows. Mutant numbers are those of the draw of
each level's mutant check, whose ``mutants.csv`` gives the place and the change.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - answer
   * - ``bci_slice``
     - 16, 17, 19
     - newest match of the store's write queue
     - unreachable from the ports; the store checks fail if a run reaches it
   * - ``bci_slice``
     - 20
     - overflow flag of the lane's final adder
     - proved equivalent
   * - ``bci_slice``
     - 94, 99
     - pass registers of the slice control
     - not seen at the ports, by the argument below; not proved
   * - ``bci_slice``
     - 98
     - chip enable of sub-bank 1 held high
     - reads the bank in idle cycles, which no port shows; the store sub-bank unit test catches it,
       and it stays open
   * - ``goldeye_bci``
     - 91
     - request of the register port's crossing
     - reached only when ``reg_rst_n`` cuts an access, with an allowed outcome; the bench checks
       the four-phase rule
   * - ``goldeye_bci``
     - line 105 of ``bci_clk_registers``
     - default arm of the read multiplexer
     - unreachable; the ``registers`` run fails if an unused address crosses to ``clk``
   * - both
     - branch at line 186 of ``bci_slice_control``
     - hold of ``lane_a0`` behind its clock gate
     - unreachable in the functional mode, by the gate's enable

Write queue newest match (16, 17, 19)
"""""""""""""""""""""""""""""""""""""

A read takes, for each sub-bank, the newest queued beat that holds its words (Attribute store). The
three mutants break the age comparison of one pair of queue entries, in the case where the older of
two matching beats stands two or three entries ahead of the newer. Mutant 16 holds entry 5's bit
for entry 2 at 1 in the newest-match pick (``newer[18]`` in the mutant list), and 17 and 19 drop
bit 2 of an entry's distance from the queue head in the age comparison. The mutant list does not
say which pair of entries 17 and 19 change, and the patches of ``tests/cases/mutants`` give that
change for the pairs (5, 2) and (4, 2). The read then takes neither beat.

Two queued beats hold the same words only when they are beat k of two primitives that were given
the same slot. Every beat of the earlier primitive after beat k, and every beat of the later one
before beat k, stands between them in the slice's write queue, because the setup steering sends a
primitive's beats to its slice in order and sends no other primitive in between. A primitive of n
components has 1 + ceil((7 + 3n) / 4) beats, at least four, so two such beats stand at least four
entries apart. The steering counts the beats from n itself, so no input at the ports of
``goldeye_bci``, legal or not, places them closer, and the three mutants cannot be seen there.

The ``empty`` run reaches the bound: with only slice 0 enabled, eight plane reads meet two queued
beats for one word pair four entries apart. ``tools/mutant_store_reach.sh`` binds
``tb/bci_store_checks.sv`` into every store, runs the twelve bench runs, and fails when a read meets
two such beats fewer than four entries apart, or when no run places two of them under a read at
all. Driven at its own write port with frames of three beats, which the top never sends, the store
reads the newer beat at four, three and two entries apart, the check fires at three and two, and
the patched stores return zero words there (the pick and the age change of entries 5 and 2 at three
entries, the age change of entries 4 and 2 at two) and the right words at four.

Adder overflow (20)
"""""""""""""""""""

The mutant ties the overflow flag of the adder's middle normalization (leading one of the sum at
bit 26) to zero. That flag is set only when the exponent field is 254 and the rounding carries out
of the significand. The carry leaves the 23 fraction bits zero and raises the exponent field to
255, so the packed result is already the infinity that the flag selects. The change is equivalent
in every instance of the adder, the lane's final adder among them. The proof compares the adder
with its stage register made transparent, because that register is loaded from the operands in
every cycle and its power-up state is not reachable one cycle later. A mutant of the same adder
that the bench catches (13, the hidden bit of the second operand tied low) is found different by
the same job.

Pass registers (94, 99)
"""""""""""""""""""""""

Mutant 99 loads ``pass_tag`` from ``request_tag_q`` in every cycle without a new request, and holds
it in the cycle of a new request. Its pass 0 then carries the previous request's tag, but only the
tags of pass 2 (the value beat) and of the ddy pass (the derivative half) are read. From pass 1 on,
``request_tag_q`` still holds the request's own tag, because the router's dispatch register changes
the slice's request fields only in the cycle in which it raises ``request_valid``, and the router
reserves the lane for four or six cycles, so no request reaches the slice before its previous one
is in its final pass (assertion ``a_lane_overlap``). A half grant comes only for a queued or
arriving half and never with a value beat (assertions ``a_half_grant`` and ``a_beat_and_half``), so
no other cycle's tag reaches a beat.

Mutant 94 loads ``pass_coverage`` from the buffer's lookup in every cycle. The lookup keeps the
request's handle for the same reason, and the handle's entry is valid with its coverage unchanged
until the final pass of a last request: the coverage is written with the differences before the
quad is announced, the entry is freed only after the last request's final read, and no other entry
holds the handle, since intake gives a handle again only after its completion.

Both arguments rest on the router and the allocator, so neither mutant can be seen at the ports of
``goldeye_bci``, while both can at the slice's own ports. No proof of them was obtained. A proof of
release 1.0's slice control alone, with its environment written into a view shared by both sides,
found no difference but ended without an answer, which counts as a failure and not as a pass. The
view does not apply to the current slice control, and no proof was run on it.

Register port crossing (91)
"""""""""""""""""""""""""""

The mutant drops the crossing request as soon as the registered ``reg_req`` falls during a
crossing. The four-phase rule (Goldeye-BCI interface, Register port) lets ``reg_req`` fall before
``reg_ack`` only when ``reg_rst_n`` cuts the access, and then only in the two ``reg_clk`` cycles
before the synchronized reset clears the crossing anyway. The crossing then ends one ``reg_clk``
cycle sooner, so a cut write to a ``clk`` register may be dropped where the design would perform
it. Both outcomes meet the rule that a cut write takes effect at most once (Goldeye-BCI interface,
Where events meet), so the change is not a fault and no legal test can tell it apart. The bench
checks the four-phase rule at every ``reg_clk`` edge.

Read multiplexer default (``bci_clk_registers``, line 105)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

``cross_index`` is loaded only when a crossing starts, and only the addresses 0x10 to 0x14 cross,
so it holds 0 to 4 whenever read data is captured. The default arm would be reached only by a
crossing of 0x15, 0x16 or 0x17, which the address decode does not start. The ``registers`` run
reads those addresses among the unused ones and fails unless every access to ``IDENT``,
``SCRATCH`` or an unused address is acknowledged in fewer ``reg_clk`` cycles than the fastest
access to a ``clk`` register (3 against 5 in the design). A decode widened to 0x17 fails it.

Operand hold (``bci_slice_control``, line 186)
""""""""""""""""""""""""""""""""""""""""""""""

``lane_a0`` loads when ``pass_first`` or ``pass_ddx`` is set and holds otherwise, but its register
is clocked through a gate whose enable is that same condition. In the functional mode every edge
that reaches the register therefore finds the condition true, and the hold arm is reached only in
the shift mode, where ``scan_en`` opens the gate and the bench does not run. The coverage checks of
both levels report the branch as not covered (run r37). No check of the project covers it.

RTL freeze
----------

The RTL is frozen from commit d7b5888, in which the request skid buffer's spare entry is clocked
on every push. That change was the last that the clock tree, routing and sign-off runs called for
(run r06: the spare clock gate's enable failed its gating check by 43.5 ps after routing). After
the freeze, an RTL change needs a reason from a report, a review or a failing test, and the
coverage check runs on every landing.

Release 1.1 changes the slice RTL for power, with run r17 as its reason: the clock gates of
Clock gating for power. The change keeps every port's cycle behaviour. ``make equiv-release``
compares the slice RTL with that of release 1.0 in the functional mode, with clock gates read as
enables, and ``make equiv-release-banks`` and ``make equiv-release-control`` compare the sub-banks
and the slice control alone. In run r18 the two unit jobs proved the bank and control gates, and
the slice and its barycentric unit were not decided. The open tools stand in for
that step: ``make equiv-sequential-slice`` proves the whole slice equal to release 1.0 in the
functional mode, every output in every cycle and both sides from the all-zero state, and
``make equiv-sequential`` the barycentric unit alone (run r22). Each has a fault target that must
be found different. The top's RTL is unchanged.
