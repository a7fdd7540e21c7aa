Goldeye-BCI interface
=====================

Goldeye-BCI returns perspective-correct FP32 attribute values for the quads of one shader core.
You feed it quads and primitive setup on the west edge, it announces which quads are ready on the
east edge, and you then send varying requests there and receive results on two result ports.
This page states what is seen at the ports and registers of ``goldeye_bci``. Every rule that a
testbench needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 943 ps (1.06 GHz)
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - reset of the ``reg_clk`` domain, active low, asynchronous at the pin

Every port is sampled and driven on the rising edge of its clock. The register port belongs to
``reg_clk`` and every other functional port to ``clk``.

Each reset passes a two-stage synchronizer in its own domain, and every flop behind it resets
synchronously. You must hold ``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` low for
at least 4 ``reg_clk`` cycles, with the clock running. These lengths cover the synchronizer, the
reset pipeline to the slices and the deepest pipeline that must be cleared. A reset may start in any
cycle, including the middle of a transfer or of a register access. Before the first register
access, run ``clk`` and hold ``rst_n`` low for its least length.

Quad intake
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``quad_valid``
     - in
     - a quad is presented
   * - ``quad_data[63:0]``
     - in
     - the quad, fields below
   * - ``quad_ready``
     - out
     - the block takes the quad in this cycle if ``quad_valid`` is high

A transfer happens in every cycle in which ``quad_valid`` and ``quad_ready`` are both high.
``quad_ready`` comes from a register. You may raise or drop ``quad_valid`` and change
``quad_data`` in any cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - column
     - quad column; the quad covers pixel columns 2·column and 2·column + 1
   * - 25:13
     - row
     - quad row; the quad covers pixel rows 2·row and 2·row + 1
   * - 29:26
     - coverage
     - one bit per pixel, pixel p at bit 26 + p
   * - 45:30
     - primitive tag
     - tag of the primitive that the quad belongs to
   * - 63:46
     - reserved
     - ignored

Pixel 0 is the upper left pixel of the quad, pixel 1 the upper right, pixel 2 the lower left and
pixel 3 the lower right. The centre of pixel p lies at x = 2·column + (p mod 2) + 0.5 and
y = 2·row + (p div 2) + 0.5.

Every accepted quad gets a handle, its intake sequence number modulo 64. The first quad after
reset has handle 0. Quads must arrive in primitive order: all quads of a primitive follow its setup
header, and a quad whose tag differs from the tag of the oldest open primitive closes that
primitive. A primitive's tag must therefore differ from the tags of the earlier primitives back to
and including the last one that had quads (a wrapping 16-bit sequence number serves). The block takes a quad only
when its primitive's setup header has been accepted, its handle is free and its slice has room. A
quad that waits at intake closes every older open primitive, even before its own header is accepted.

Setup stream
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``setup_valid``
     - in
     - a setup beat is presented
   * - ``setup_data[127:0]``
     - in
     - the beat
   * - ``setup_ready``
     - out
     - the block takes the beat in this cycle if ``setup_valid`` is high

Transfers follow the same rule as the quad intake. Each primitive is one header beat followed by
its data beats, with no gap required and no other primitive in between. A primitive has n
components, 1 to 16, and is sent as 1 + ceil((7 + 3n) / 4) beats, so a 16-component primitive
takes 15 beats.

The primitive's words are numbered as they are stored in its slot:

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0, 1, 2
     - A, B, C of the plane of 1/w
   * - 3, 4, 5
     - A, B, C of the plane of b1/w
   * - 6, 7, 8
     - A, B, C of the plane of b2/w
   * - 9 + 3c, 10 + 3c, 11 + 3c
     - a0, d1, d2 of component c

A plane with coefficients A, B, C has the value A·x + B·y + C at the pixel centre (x, y).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - header
     - 15:0
     - primitive tag
   * - header
     - 19:16
     - n − 1
   * - header
     - 63:20
     - reserved, ignored
   * - header
     - 95:64, 127:96
     - words 0 and 1
   * - data beat k (k = 1, 2, ...)
     - 32j + 31 : 32j, j = 0 to 3
     - word 4k − 2 + j

Words beyond 8 + 3n in the last beat are ignored. The block accepts a header only when it can
give the primitive a slot. It then accepts the primitive's data beats as the slice's write queue
takes them.

Quad announcements
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``vary_handle_valid``
     - out
     - a quad is ready for requests
   * - ``vary_handle[5:0]``
     - out
     - its handle

Both outputs come from registers. A handle is announced once for each accepted quad, as soon as
the quad's barycentrics are computed and its primitive's last setup beat has reached its slice.
Announcements follow no fixed order between quads. You may send requests for a handle from the
cycle after its announcement until its last request has been accepted. There is no ready signal:
every announcement must be taken.

Varying requests
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``vary0_valid``, ``vary1_valid``
     - in
     - a request is presented on port 0 or 1
   * - ``vary0_data[23:0]``, ``vary1_data[23:0]``
     - in
     - the request, fields below
   * - ``vary0_ready``, ``vary1_ready``
     - out
     - the port takes the request in this cycle if its valid is high

The two ports are alike and independent. Transfers follow the same rule as the quad intake.
``vary0_ready`` and ``vary1_ready`` come from registers, so a port takes up to two more requests
after its ready falls; each port holds them in a two-entry skid buffer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - handle
     - the quad
   * - 9:6
     - component
     - component index c, below the primitive's n
   * - 10
     - derivative
     - also return ddx and ddy of the component
   * - 11
     - last
     - no further request of this quad follows
   * - 23:12
     - tag
     - returned with the result

Rules for the shader:

- A request names an announced handle whose last request has not been accepted.
- The last request of a quad is presented only after every other request of that quad has been
  accepted, on either port.
- Tags of requests in flight are distinct. The block does not read them.
- A component at or above the primitive's n returns data that is not specified.

A request whose handle is not announced, or was freed by a last request, is dropped. It gives no
result, it increments the ``DROP_COUNT`` register and it never holds its port.

Results
-------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``result0_valid``, ``result1_valid``
     - out
     - a beat is present
   * - ``result0_kind``, ``result1_kind``
     - out
     - 0 for a value beat, 1 for a derivative beat
   * - ``result0_tag[11:0]``, ``result1_tag[11:0]``
     - out
     - tag of the value beat, or of the derivative beat's low half
   * - ``result0_hi_valid``, ``result1_hi_valid``
     - out
     - a derivative beat also carries a high half
   * - ``result0_tag_hi[11:0]``, ``result1_tag_hi[11:0]``
     - out
     - tag of the high half
   * - ``result0_data[127:0]``, ``result1_data[127:0]``
     - out
     - the beat

All result outputs come from registers, and the ports have no ready signal. A value beat holds the
four pixels of one request, pixel p at bits 32p + 31 : 32p. A derivative beat holds ddx of its low
request at bits 31:0 and ddy at 63:32, and, when ``resultN_hi_valid`` is set, ddx and ddy of a second
request at 95:64 and 127:96. The outputs other than ``resultN_valid`` are zero while it is low, and
``resultN_tag_hi`` and the high half are zero in a beat without a high half.

Each request gives exactly one value beat, and a derivative request also gives exactly one half of
a derivative beat, after its value beat. Which port carries a beat, and the order of beats of
different requests, are free. A pixel whose coverage bit is clear reads +0.0 in value beats. Its
barycentrics are still computed and still enter the derivatives.

An uncontended request reaches the result port 14 cycles after the cycle in which it is accepted:
accepted at the rising edge that ends cycle t, its value beat is present in cycle t + 14. A
request waits in the block while another request of the same port waits ahead of it, while both
ports' requests need one slice, while its slice's lane is busy, while no result slot is free, and,
for a last request, while another request of its quad is held.

Throughput
----------

Each slice completes a plain request every four cycles and a derivative request every six, so
eight slices give eight pixel-components a cycle at the result ports. These rates hold while every
slice has requests waiting, which needs:

- Primitives of at most ``QUADS_IN_FLIGHT`` quads (4 as delivered). All quads of a primitive use one
  slice and intake is in order, so a slice whose credits one primitive holds stops intake for the
  slices behind it.
- At least four requests for each quad (eight if the block is built with ``QUADS_IN_FLIGHT`` = 2),
  since a slice's freed credit returns as an announced quad only after about 40 cycles.
- At least eight requests for every three setup beats of the primitive, since the steering takes a
  primitive of b beats in b + 1 cycles and the store serves its reads before its writes.
- Quads requested in a mix that keeps every slice busy.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``reg_req``
     - in
     - an access is requested
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - the access is done
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high after a read

An access is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` held until ``reg_ack`` rises. You then drop ``reg_req``, and the block
drops ``reg_ack``. A new access starts only after ``reg_ack`` has fallen. ``reg_rdata`` is zero while
``reg_ack`` is low. Drop ``reg_req`` while ``reg_rst_n`` is low; a request still high when it rises
starts a new access.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - description
   * - 0x00
     - ``IDENT``
     - read
     - ``reg_clk``
     - 0x4243_4904
     - block identity, bits 7:0 the layout number
   * - 0x01
     - ``SCRATCH``
     - read, write
     - ``reg_clk``
     - 0
     - 32 bits for software
   * - 0x10
     - ``SLICE_ENABLE``
     - read, write
     - ``clk``
     - 0xFF
     - bits 7:0, slices that new primitives may use; a write with bits 7:0 clear is ignored
   * - 0x11
     - ``STATUS``
     - read
     - ``clk``
     - 0
     - bit 0 a quad is in flight, bit 1 a primitive is open, bit 2 a request is in flight
   * - 0x12
     - ``DROP_COUNT``
     - read, write clears
     - ``clk``
     - 0
     - dropped requests, 16 bits, saturating at 0xFFFF
   * - 0x13
     - ``QUAD_COUNT``
     - read
     - ``clk``
     - 0
     - accepted quads, 32 bits, wrapping
   * - 0x14
     - ``REQUEST_COUNT``
     - read
     - ``clk``
     - 0
     - requests dispatched to slices, 32 bits, wrapping

Other addresses read as zero and ignore writes. Unused bits read as zero. An access to a ``clk``
register crosses to ``clk`` and back, and takes a few ``clk`` and ``reg_clk`` cycles more than one to a
``reg_clk`` register. A change of ``SLICE_ENABLE`` applies to primitives whose header is given a slot
after it. A write whose bits 7:0 are all clear is ignored. The register keeps its value, and the access
completes and is acknowledged as any write is. At least one slice therefore stays enabled, and a
power-down sequence may write zero while primitives are still arriving without stalling the core.
A write with any of bits 7:0 set applies as before.

``IDENT`` bits 31:8 read 0x4243_49 in every release. Bits 7:0 number the layouts of the block in
release order, so that every layout from release 1.4 on reads a value of its own. Releases 1.0 to
1.3 share 0x01. Release 1.4, a metal revision of release 1.3, reads 0x02, release 1.5, an
all-layer base, reads 0x03, and release 1.6, the next base, reads 0x04. Every later layout takes the next unused number, whether it is an
all-layer base or a metal revision. A metal revision changes the bits through the tie cells of its
spare islands. A number is never reused, and a later layout never reads a lower one.

In releases 1.0 to 1.3 a write of zero to ``SLICE_ENABLE`` clears every bit, and setup headers then
wait until software writes a non-zero value. Software that must run on both kinds of part reads
``IDENT`` first and writes zero to ``SLICE_ENABLE`` only when bits 7:0 are 0x02 or more. The
other registers behave alike in both.

Requests in flight
------------------

``STATUS`` bit 2 is set while a request is in flight. A request accepted on ``vary0`` or ``vary1``
at the rising edge that ends cycle t sets the bit from cycle t + 3. The bit stays set through the
cycle after the request's last result beat is present at a result port, which is its value beat
for a plain request and the derivative beat that carries its half for a derivative request. A
dropped request is dropped when it reaches the head of its port. It keeps the bit set until the
cycle in which ``DROP_COUNT`` holds the new count (or would hold it, were the count not saturated or
cleared by a write), which is cycle t + 4 when no request waits ahead of it on that port, and the
bit falls in that cycle. The bit is set in every cycle that the rule of some request covers. A
request accepted in the cycle in which another request's last beat is present sets the bit only
from its own cycle t + 3, so the bit reads clear for one cycle between the two when no third
request covers it. A reset of ``clk`` clears the bit with the requests.

Bit 0 does not give this rule. It clears when the completion of a quad's last request reaches the
slot allocator, which follows the request's final read of the barycentric buffer. That request's
last beat can still be on its way: in the testbench runs of release 1.1 (run r23), result beats reached the
pins up to three ``clk`` cycles after bit 0 had cleared.

A read of a ``clk`` register returns its value in one ``clk`` cycle. When the previous access
has ended at least four ``reg_clk`` cycles earlier, that cycle begins at the second or third rising
edge of ``clk`` after the second rising edge of ``reg_clk`` at which ``reg_req`` is high. In any
case it lies between the rise of ``reg_req`` and the rise of ``reg_ack``.

A power controller that stops ``clk`` of an idle block may rely on this rule: once a read of
``STATUS`` has returned bit 2 clear, and no transfer has been offered on any input port since before
``reg_req`` of that read rose, no result beat will follow, and ``clk`` may stop. A request accepted
after ``reg_req`` rose may be missed by that read, so the controller holds the ports before it
reads. Bits 0 and 1 do not enter the rule. An idle block keeps bit 1 set for its newest primitive,
which stays open until a quad of another primitive closes it, and bit 0 set for a quad whose last
request has not come. Such quads and primitives keep their state while ``clk`` is stopped and go on
when it runs again, and an announcement of a quad may then follow. ``reg_clk`` keeps running for the
register port.

The register port starts an access only once the acknowledge of the previous one has crossed back
from the ``clk`` side, which takes about three ``clk`` edges after ``reg_ack`` falls. Keep ``clk``
running for three cycles after ``reg_ack`` of the ``STATUS`` read falls. An access that starts while
``clk`` is stopped before then, to ``SCRATCH`` as well, waits until ``clk`` runs again.

Where events meet
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests for one slice in one cycle
     - one is dispatched, the other waits; the order is free
   * - a last request while an earlier request of its quad is held on the other port
     - the last request waits until the earlier one is dispatched; both results are correct
   * - a request for a handle not announced, or already freed
     - dropped, counted in ``DROP_COUNT``, no result
   * - a request accepted after the last request of its quad, while the last one waits
     - dropped and counted when it reaches the head of its port; the last request does not wait
       for it
   * - setup writes and reads on one sub-bank or word
     - reads take the newest data accepted for the word, from the write queue when it is not yet
       written; reads have priority over writes
   * - a slot is reused
     - only after its primitive is closed and its last quad has finished
   * - a quad waits for its header while all slots are open
     - the waiting quad closes older primitives, their slots free up, and its header is accepted
   * - ``rst_n`` alone
     - every ``clk`` unit returns to its reset state; quads, primitives and requests in flight are
       lost; from the fourth ``clk`` edge after ``rst_n`` falls, ``quad_ready``, ``setup_ready``,
       both ``varyN_ready``, every ``resultN_valid`` and ``vary_handle_valid`` are low, and the
       ready outputs rise again only when every unit behind them has left reset; ``clk`` registers
       take their reset values; the ``reg_clk`` registers keep theirs
   * - an access to a ``clk`` register during ``rst_n`` alone
     - held, then performed and acknowledged exactly once after ``clk`` leaves reset
   * - ``reg_rst_n`` alone
     - ``SCRATCH`` returns to 0 and ``reg_ack`` is low from the third ``reg_clk`` edge after
       ``reg_rst_n`` falls; the ``clk`` domain is unaffected; an access in progress that is not
       acknowledged by then never is, and a write in progress to a ``clk`` register takes effect
       at most once
   * - both resets together
     - every register takes its reset value
   * - an access in the first cycle after a reset ends
     - served as usual

The first ``clk`` cycle after reset ends may carry a transfer on any port whose ready is high.
