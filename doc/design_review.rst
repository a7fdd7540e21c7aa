Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the
requirements and the plan. They worked cases by hand, recomputed the budgets, and reported faults
that they could show with a failing case. A second reading of the plan and requirements later
added cases S1 to S4. Each row gives the case, its severity, the fix now in the specification or
the reason for none, and the test or run that covers it. Runs named here are the testbench's runs
(Goldeye-BCI testbench) unless another source is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - All eight slices issue derivative requests at one per six cycles. With each derivative half
       at a fixed offset after its value beat, two halves share a beat only when their requests
       were dispatched together, and no dispatch pattern exceeds 6 requests in 6 cycles on two
       ports (75% of the target).
     - high
     - Each slice holds its derivative halves in a three-entry queue, and the router gives halves
       free slots from a short window after they are ready, pairing halves of any two slices in
       one beat. The value beat stays at 14 cycles.
     - ``derivative`` run, figure ``derivative_cycles_per_request`` (goal at most 6.0)
   * - R2
     - Handle 5 sends component 0 on port 1 behind a stalled request and its last request on
       port 0 in the same cycle. The last request frees the entry and slot, and component 0 later
       hangs or reads a reused slot.
     - high
     - A last request is dispatched only when no other request of its handle is held in either
       port. The shader presents the last request only after every other request of the quad
       was accepted.
     - ``overtake`` run; router assertion
   * - R3
     - With four entries a warp requests component 0 of quads 0 to 7 of one primitive on
       alternating ports. Requests for quads 4 and 5 wait at the heads of both ports ahead of the
       last requests that would free an entry, and the block deadlocks.
     - high
     - The shader requests a quad only after the block announces its handle on ``vary_handle``.
       A request for a handle not announced is dropped and counted, so it never holds a port.
     - ``warp`` run, ``drop`` run
   * - R4
     - With two entries and four plain requests per quad, a freed entry is refilled only after a
       round trip of about 27 cycles, so throughput falls to 82%, and below 50% for
       two-component quads.
     - high
     - Every credit of a slice has a buffer entry, and a queued quad's barycentrics are computed
       as soon as its planes are in, so a freed entry's successor is already announced. Three
       credits beyond ``QUADS_IN_FLIGHT`` keep in-order intake moving at primitive boundaries.
       The interface states the requests per quad that the throughput figure needs.
     - ``workload`` run built with ``QUADS_IN_FLIGHT`` set to 2 and to 5 (``make bench-sizes``)
   * - R5
     - A primitive's quads all go to one slice, so one with more quads than the buffer holds
       stalls intake. Two requests a cycle also need two requests for each setup beat.
     - medium
     - None in hardware, since a primitive is tied to one slice. The interface states the traffic
       conditions of the throughput figures, and a 16-component primitive fits in 15 setup beats.
     - ``workload`` run under the stated conditions; ``large`` run checks results and completion
   * - R6
     - A ``clk`` register write held through a reset of one domain. If the reset clears the held
       address and data before the other side samples them, zero is written to address 0, or a
       read returns 0.
     - medium
     - Data held across the crossing has no reset. Only request, acknowledge and control flops
       reset.
     - ``registers`` and ``resets`` runs, a reset in each cycle of a crossing
   * - R7
     - 943 − 613 − 28 leaves 302 ps for the ready path, and a balanced tree from the south edge
       puts about 300 ps of insertion at the east registers.
     - high as reported
     - Not a fault. Port budgets count from the mean clock arrival at the registers, so insertion
       cancels and only the port registers' skew from the mean counts. The tree holds the port
       registers within 5% of the period or 30 ps.
     - sign-off clocks check at the top; the project's port-register skew script (after the
       clock tree)
   * - R8
     - The barycentric unit needs two multiplies per pixel, a reciprocal and plane products,
       about 2.3 times the lane, but had a smaller budget, and the die figures did not add up.
     - medium
     - The unit shares operators over the four cycles of a quad, units are budgeted by a
       structural count, and the first synthesis sets the slice and die sizes.
     - per-unit cell counts of the first synthesis (run record)
   * - S1
     - With four entries, a slice holds quads 0 to 3 and queues 4 and 5. The shader requests
       quad 4 on both ports after the intake wait. Quad 4 has no entry, its requests fill both
       skid buffers, and the last requests of quads 0 to 3 can no longer enter.
     - high
     - The same fix as R3: requests are allowed only for announced handles, so no request ever
       waits for barycentrics in the router.
     - ``warp`` run with quads queued behind full entries; ``drop`` run
   * - S2
     - A quad's last request also asks for derivatives. Freeing the entry after pixel 3 lets a
       queued quad overwrite it before the ddx and ddy passes read the differences.
     - high
     - The entry is freed after the request's final read of it: pixel 3 for a plain request, the
       ddy pass for a derivative request. The completion is sent no earlier.
     - ``derivative`` and ``mixed`` runs with derivative last requests and quads queued
   * - S3
     - Setup runs ahead with 256 primitives that produce no quads. Every slot stays open, the
       next primitive's header waits for a slot, and its quad waits for the header.
     - high
     - A quad waiting at intake closes each older open primitive, one a cycle, even before its own
       header is accepted. The open list holds eight primitives, so headers wait there rather
       than hold slots.
     - ``empty`` run (300 primitives without quads)
   * - S4
     - ``rst_n`` alone during a register access to a ``clk`` register. The ``clk`` side loses the
       access, the master waits for ``reg_ack`` forever, and only ``reg_rst_n`` recovers the port.
     - medium
     - The request stays high in the ``reg_clk`` domain, so the ``clk`` side performs the access
       after it leaves reset and acknowledges it exactly once. Only ``reg_rst_n`` may leave an
       access unacknowledged.
     - ``resets`` run, ``rst_n`` in each cycle of a crossing

Review of the clock gating change (release 1.1)
-----------------------------------------------

Before the change was committed, a reviewer who had no part in it read the specification's
Clock gating for power and the draft RTL and layout script against the specification and the
interface, worked the cases below cycle by cycle, ran the twelve runs of the testbench and the
barycentric unit test at seed 1 on a copy of the change, and timed the bank gate's cells from the
kit's views. The reviewer did not run layout, shift-mode timing, the scan shift or four-state
runs, seeds other than 1, or the top. Rows C1 to C6 are the cases that were asked for, and F1 to
F5 the faults. F5 was not found by the review but by the first sign-off power run on the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case or fault
     - severity
     - finding and fix
     - covered by
   * - C1
     - Hold at the bank clock pins, which need about 50 ps at every corner, and at the registers
       that capture the banks' read data, with the bank clocked through a clock gate (ICGx5 as
       reviewed, ICGx8DC after F2) in place of release 1.0's BUFx12f.
     - medium
     - The gate is 21 ps slower than the buffer at SS and 10 ps at FF, so the bank is clocked that
       much later. Release 1.0's worst FF hold at a bank input (``wd_in``, +22.4 ps) falls to
       about +12 ps before wire, and hold repair after routing has to keep it. Setup at the bank
       inputs gains as much. The read-data paths into ``lane_d1``, ``lane_d2``, ``lane_a0`` and
       ``bary_planes`` lose about 22 ps at SS of at least 81 ps.
     - sign-off hold at FF and setup at SS of the routed slice (runs r18 and r19)
   * - C2
     - The gating check of each new enable at SS.
     - low
     - Each enable comes from registers a few gates away: the bank gates from the store's
       arbitration, whose ``ce_in`` had 300 ps of setup in release 1.0; the barycentric gates from
       ``bary_valid`` and ``quad_age``; the control's from ``pass_active``, ``pass_index`` and the
       lane's valid and pass fields. None is at risk.
     - sign-off setup at SS, which times every clock gate's enable (runs r18 and r19)
   * - C3
     - A bank enable that rises with a write from the write queue, with a forwarded read, after
       an idle cycle of the bank, or with a read and a write of one bank back to back.
     - none found
     - Each gives the bank an edge with the same ``ce_in``, ``we_in``, address and data as in
       release 1.0. Every reader takes a bank's data only in the cycle after a read of that bank,
       and forwarding is qualified by the registered read enable.
     - the testbench's runs; the workload run on the final netlist in sign-off's power check
   * - C4
     - The barycentric windows against the unit's schedule, with quads every four cycles, a
       reset in mid-traffic and the first quad after reset.
     - none found
     - The captures fall in cycles 0 to 8, 5 to 16 and 14 to 20, as the specification gives, and
       each window has one spare cycle at each end. Narrowing any bound by one cycle still passes
       every run, so such a change is equivalent; narrowing by two, or dropping ``in_valid`` from
       the front enable, fails the unit test.
     - ``make unit-tests`` (barycentric unit test with gaps of up to 45 cycles)
   * - C5
     - The control's operand and hold gates.
     - none found
     - Each load condition lies inside its gate's enable, so every register takes the same value
       in every cycle as in release 1.0.
     - ``make equiv-release-control`` (run r18)
   * - C6
     - Scan: test enables, chains, capture and shift.
     - none found
     - All new gates take ``scan_en`` as test enable, so every gate is open in shift, as the free
       clock was, and the gated flops stay on their chains.
     - ``make scan-shift`` and ``make scan-boundary`` in ``make signoff`` (run r19)
   * - F1
     - The specification cited an equivalence proof that no target ran.
     - medium
     - ``make equiv-release`` was added and the text now gives the run with its outcome: no answer
       on the barycentric unit; the bank and control gates are proved unit by unit. The
       whole slice is proved by a sequential proof with the open tools (run r22).
     - ``make equiv-release``, ``make equiv-release-banks``, ``make equiv-release-control`` (run
       r18), ``make equiv-sequential-slice`` and ``make equiv-sequential-slice-fault`` (run r22)
   * - F2
     - An ICGx5 gives a rising slew of 65.1 ps at SS on the bank's bare 25 fF clock pin, against
       the 68 ps clock-path limit, with nothing left for wire.
     - high
     - Confirmed by flat timing in run r19: 70.8 to 72.4 ps at SS on all 32 banks of the block.
       The gates are now sized to ICGx8DC, which drives 30 fF with 34.8 ps at SS against
       ICGx5's 56.6 ps.
     - ``make flat-timing``, which judges every clock pin at SS, typical and FF: in run r20 the
       bank pins pass, and the larger gates' clock pins push the leaf net that feeds the gates of
       banks 0 and 1 to 72.2 to 76.3 ps at SS; in run r21 each gate is fed through a BUFx6f of
       its own, and the worst clock pin of the block sees 56.1 ps at SS
   * - F3
     - The layout script fell back silently to a free-running bank buffer when a bank had no gate
       of its own, leaving the gate driving nothing.
     - low
     - The clock tree stage now stops on such a bank.
     - the clock tree stage itself
   * - F4
     - In release 1.0 the macro's model gave unknown read data after an idle cycle, which showed
       any read of stale data in four states. A gated bank holds its data, which can hide one.
     - low
     - Kept as a weakness. Dropping one bank's read enable is still caught by all twelve runs.
     - the testbench's runs (review, seed 1)
   * - F5
     - The first layout hung banks 0 and 1 on a leaf buffer behind the barycentric front gate,
       the nearest leaf to their pins, so they were clocked only in the front window.
     - high
     - Found by sign-off's power check, whose workload run on the final netlist gave NaN from
       cycle 77. The clock tree stage now takes only leaves whose input goes back to the clock
       port through buffers and inverters.
     - sign-off's power check and gate-level runs on the final netlist (runs r18 and r19)

Review of the request tracker (release 1.2)
-------------------------------------------

The change that adds ``STATUS`` bit 2 was reviewed by reading the release 1.2 patches of the RTL
and of the testbench against the interface (Goldeye-BCI interface, Requests in flight and Register
port), the specification (Goldeye-BCI specification, Request tracker, Pipeline and latency,
Request router, Result gather and Register port) and the testbench's description (Goldeye-BCI
testbench, STATUS reads), and by working the cases below through the RTL cycle by cycle. On a copy
of the patched sources, the thirteen runs of the testbench were run at seed 1 with a 0.943 ns clock
and all passed. The STATUS probe was run on the patched RTL with its bit 2 option and passed with
the figures of run r23. A probe outside the repository compared bit 2 of the status register with
the interface's rule in every ``clk`` cycle of the thirteen runs and found no difference, and it
counted how often each case below occurs. The unit test of the tracker
(``tests/unit/bci_request_tracker_tb.sv``) was written for the cases that no run reaches cleanly.
It passes at seeds 1 to 5 in the simulator in about 0.3 s, and it fails on each of the three
faults of the ``STATUS`` case (``set_late`` with 2,020 errors, ``drop_not_paid`` with 5,433,
``half_not_counted`` with 5,540 and the tracker's assertion) and on five faults made for the
review. Two of those five, bit 2 rising or falling one cycle early, were also run through eight
runs of the testbench. Not run were other seeds and clock periods of the testbench, the four-state
and gate-level runs, synthesis, layout, the ECO's timing, equivalence, scan and sign-off. Rows T1
to T6 are the cases that were asked for, and G1 to G4 the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case or fault
     - severity
     - finding and fix
     - covered by
   * - T1
     - Two requests accepted in one cycle, one on each port, in each of the four mixes of plain
       and derivative requests.
     - none found
     - The tracker registers both transfers with their derivative bits and adds up to four pieces
       in one update. Bit 2 rises in cycle t + 3 and stays set until the later of the two
       requests' last pieces has been at the pins for a cycle.
     - ``workload`` run (4,043 cycles with both ports accepting), ``derivative`` (1,005, both
       derivative), ``mixed`` and ``drop`` (all four mixes); unit test, phase 1
   * - T2
     - A derivative request: its value beat, then its half as the low or the high half of a
       derivative beat, a beat with the halves of two requests, and four pieces at the pins in
       one cycle.
     - none found
     - A value beat pays one piece by ``resultN_valid``, and a derivative beat pays its low half by
       ``resultN_valid`` and its high half by ``resultN_hi_valid``. This is exact only because the
       router never grants a high half without a low half on the same bus in the same cycle, since
       the ranks of eligible halves are dense and ranks 0 and 1 share a bus. The router's code
       shows it, and since release 1.3 a checker of its own asserts it at the router's half grants
       and at the gather in thirteen runs (2,074 high halves), and finds a router that grants a
       high half alone (764 grants). No run of the testbench puts two halves on both ports in one
       cycle.
     - ``derivative`` run (2,006 beats with a high half); unit test, phases 2 and 6 (four pieces a
       cycle); ``make check-high-half`` and ``check-high-half-fault``
   * - T3
     - A drop on port 0, on port 1 and on both in one cycle, a dropped derivative request, and a
       drop of a request that waited behind another in its skid buffer.
     - none found
     - ``drop_derivative`` is registered from the head in the cycle of the router's decision, so
       it belongs to the dropped request whatever enters the head next. The drop is paid back in
       the cycle of ``drop_event``, and bit 2 clears three cycles after the decision, in the cycle
       in which ``DROP_COUNT`` rises. The review's probe found that cycle right for every drop
       that ``DROP_COUNT`` counted. The testbench does not compare bit 2 while a drop is unsettled.
     - ``drop`` run (65,666 drops, 32,803 cycles with a drop on both ports, 32,848 derivative
       drops, 26 drops behind a waiting request); unit test, phase 3
   * - T4
     - An acceptance in the cycle in which another request's last piece is at the pins, with no
       other request in flight.
     - low, see G3
     - A request accepted one cycle earlier keeps the count above zero, and bit 2 stays set. A
       request accepted at the edge that ends the cycle of the last piece (r) is counted one cycle
       after that piece is paid, so the count is zero in cycle r + 1 and bit 2 reads clear in
       cycle r + 2 only. That is the interface's rule for each request (set through r + 1, and
       from r + 3 for the new one). Bit 2 comes from a register, so the clear cycle is a whole
       cycle and not a glitch. The power controller's rule holds, because a read can take cycle
       r + 2 only if that request was accepted after its ``reg_req`` rose (T6).
     - ``empty`` run (4 cycles kept above zero by an acceptance, 1 in which the count reaches zero
       with one) and ``mixed`` run (1 kept above zero); unit test, phase 4, which requires exactly
       one clear cycle
   * - T5
     - ``rst_n`` with requests in flight: ``rst_n`` alone during traffic, the tracker and the
       gather leaving reset a cycle before the slices, a beat or a drop at the reset edge, and both
       resets.
     - none found
     - The tracker, the router's skid buffers and drop flags, and the gather share the top's
       synchronized reset, so the count, the registered transfers and every event that pays it
       back are cleared together. While the top is in reset and the slices are not, the gather's
       selects are held off, and when the top leaves reset the slices stay in reset a cycle
       longer, so no piece of a lost request reaches the pins after the count restarts. The ready
       outputs rise only after both have left reset. A transfer, beat or drop in the reset cycle
       or in the cycle before it is lost with the count.
     - ``resets`` run (``rst_n`` alone and with ``reg_rst_n`` in mid-traffic, twice with pieces
       owed and a beat at the pins in the first reset cycle, and transfers in the first ready
       cycle); the tracker's assertion in every run; unit test, phase 5 (resets of 1 and 16 cycles,
       events in and before the reset cycle, an acceptance in the first cycle after it)
   * - T6
     - A ``STATUS`` read while bit 2 changes, and the power controller's rule with its timing from
       ``reg_req`` to the sampled cycle.
     - none found
     - The three bits stand in one register, which the crossing captures at one edge, so a read
       returns all three from one cycle. The crossing starts at the second ``reg_clk`` edge (R2)
       at which ``reg_req`` is high, and the sampled cycle begins at the second or third ``clk``
       edge after R2, more than 5.9 ns after the first ``reg_clk`` edge that sees ``reg_req``.
       Bit 2 in that cycle counts every request accepted at an edge at least two cycles earlier,
       more than 4.0 ns after that first edge, so a request accepted before ``reg_req`` rose is
       always counted, with about four ``clk`` cycles to spare.
     - ``status`` run (96 timed reads, 16 of them in a cycle in which bit 2 changes, and reads at
       the first and the last offsets at which bit 2 must be set), ``registers`` run, background
       reads in ``workload``, ``derivative``, ``mixed`` and ``drop``
   * - G1
     - The width derivation counts the granted halves of a slice in the grant, slice input and beat
       registers, one grant a cycle, as three. A granted half is still owed in a fourth cycle,
       while it stands in the result register at the pins, as the value beat row counts (D + 12).
       By the row's own argument the table then gives 96, not 88.
     - low
     - 88 is a bound for another reason. A half is granted no earlier than eleven cycles after its
       dispatch, and a slice has at most three ungranted halves, so at most three of its halves
       are granted in any four cycles. Ungranted and granted halves of one slice together are at
       most four (three ungranted and one more dispatch in four cycles), so at most
       8 + 8 × (4 + 4) = 72 pieces are owed. Proposed fix: give this reason in the specification,
       with 72 or with 88 as the bound. The width of 7 bits and the assertion stand. Fixed: the
       specification (Request tracker) now derives 72 this way and gives 88 as the assertion's
       looser bound.
     - the tracker's assertion in every run (its count peaks at 44, in ``derivative``); unit test,
       phase 6, which owes 88 pieces
   * - G2
     - The STATUS probe takes a dropped request's derivative bit from the router's head in the
       cycle of ``drop_event``, a cycle after the decision, when the head already holds the next
       request.
     - low
     - Its count of pieces owed drifts in the ``drop`` run (16 pieces still owed at the end) and
       peaks at 35, where the tracker's count, and the probe's count with the dropped request's
       own bit, peak at 20. The drop figure of run r23 (35) is therefore wrong on the patched RTL,
       where it was rerun. Its verdict on bit 2 is not affected, since the probe reads the status
       register directly. Proposed fix: take
       the bit with the decision in the probe, and correct run r23. Fixed: the probe takes the
       decision and its bit in one cycle, and run r23 was rerun with it (20 in ``drop``).
     - rerun of the probe's ``drop`` run on the patched RTL with the bit taken with the decision
   * - G3
     - The interface says that requests in flight together keep bit 2 set until the last of them
       is done, and that a dropped request's bit falls in the cycle in which ``DROP_COUNT``
       rises.
     - low
     - The rule for each request leaves bit 2 clear for one cycle between two requests when the
       second is accepted in the cycle of the first one's last piece (T4), which a reader of "in
       flight together" may not expect. ``DROP_COUNT`` does not rise for a drop while it is
       saturated at 0xFFFF, as in the saturating part of the ``drop`` run, and may fall when a
       write clears it in that cycle. Proposed fix: say that bit 2 is set in every cycle that the
       window of some request covers, with the example of T4, and that a dropped request's bit
       falls in the cycle in which ``DROP_COUNT`` counts the drop, or would count it if it were
       neither saturated nor cleared. Fixed in the interface (Requests in flight) as proposed.
     - unit test, phase 4; ``drop`` run
   * - G4
     - The testbench takes a ``STATUS`` read's value as known only where the model holds one value
       over the whole read window, and the block samples the earlier cycle of a two-cycle window.
     - low
     - A tracker whose bit 2 rises one cycle early (t + 2) or falls one cycle early (in the cycle
       after the last piece) passes each of the eight runs tried with it (``status``,
       ``registers``, ``workload``, ``derivative``, ``mixed``, ``drop``, ``resets``, ``latency``).
       The testbench's description names the early fall among what it does not check, but not the
       early rise. The unit test fails on both (1,481 and 1,134 errors), but it ends at the
       tracker, and no committed test checks the status register's bit 2 cycle by cycle. The
       review's probe, which does, finds the early rise in 96 cycles of ``status`` and 18 of
       ``latency``. Proposed fix: add that comparison to the STATUS probe under its bit 2 option,
       and name the early rise in the testbench's description. Neither was done for release 1.2.
       Fixed in release 1.3 by a checker of its own beside the locked testbench, which compares
       the status register's bit 2 with the rule in every ``clk`` cycle of thirteen runs and finds
       both faults at every edge (430 early falls and 432 early rises).
     - unit test; ``make check-status-edges`` and ``check-status-edges-faults``

Review of the spare-cell plan (release 1.3)
-------------------------------------------

The spare-cell plan was reviewed by working three likely metal-only fixes through the islands of
the routed layouts. The review read the specification (Goldeye-BCI specification, Spare cells, and
the units that the fixes change), the ``STATUS`` register (Goldeye-BCI interface, Register port),
the RTL of those units and the plan's mix, and the expected cells, distances and slack were written
down before the island placement script was read. The probe ``tests/probe/spare_fixes.tcl`` then
makes each fix on a copy of a routed database (39 islands in the slice, 29 at the top). It cuts the
net at its load, wires the free spares of the fix's masters that add the least wire, times the
changed paths at SS in the functional mode from placement estimates, and undoes the edit before the
next fix. It prints one line for each fix and writes the paths through the spares beside it. Before
the edits, the estimates gave 2.4 to 12.6 ps less slack at the three cut loads than the layouts'
extraction. The edits were not routed, and hold at FF, equivalence, the four-state and gate-level
runs and sign-off were not run on them. No spare flop was used. Rows M1 to M3 are the fixes, and P1
to P8 what the plan lacks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case or fault
     - severity
     - finding and fix
     - covered by
   * - M1
     - An inverted term in the slot allocator. The ``choice_found`` term of ``reserve`` has the
       wrong polarity. The net from the register's QN (``u_allocator/_0828_``) is cut at its one
       functional load, the inverter ``u_allocator/_4011_`` in front of the AND tree of
       ``reserve``, and a spare inverter is put between them. The fixed condition is
       ``header_waiting & ~reserved & (choice_settle == 0) & ~choice_found & ~enable_changed &
       ~(&open_entry_valid)``.
     - none found
     - The fix takes the INVx1 ``spare_i10_inv_2``, 9.1 um from the cut load and the nearest
       INVx1 to it, and adds 19.7 um of wire where the cut connection was 1.4 um. The worst path
       through the term keeps 365.5 ps of setup slack at SS, against 412.6 ps before (415.0 ps
       with the layout's extraction). The loss of 47 ps compares with 52 ps in the specification's
       table at 10 um. No pin exceeds its slew limit. Every register has a QN output only, so
       synthesis already put an inverter behind ``choice_found``, and the same change can be made
       without a spare by moving that inverter's load onto the QN net. That variant was not timed.
     - ``tests/probe/spare_fixes.tcl``, line ``fix 1`` and its report ``goldeye_bci_fix1.rpt``
   * - M2
     - An added term in a slice enable. The operand gate of the slice control
       (``u_control/u_operand_gate``) gets ``request_valid_q`` as an OR term, so that its enable
       becomes ``pass_first | pass_ddx | request_valid_q``. The enable net (``net2415``, from a
       repair buffer behind the enable's AND3) is cut at the gate's ENA pin. An AO21x1 takes the
       old enable on B, ``request_valid_q`` from the inverter on its QN on A1, and the island's
       TIEHI on A2.
     - none found
     - The fix takes ``spare_i25_ao21_1``. The enable's driver stands 67.6 um from the gate, so an
       island between the drivers and the gate, 44.0 um from the gate and 12.5 um from the new
       term's inverter, adds the least wire (96.3 um), although an AO21x1 stands 7.3 um from the
       gate. The gate's clock gating check keeps 373.2 ps at SS,
       against 464.0 ps before (476.6 ps extracted). The loss of 91 ps compares with 96 ps in the
       table at 20 um. The paths behind the inverter of ``request_valid_q`` lose 19 ps (207.7 to
       188.3 ps). The slowest edge at the spare is 127 ps, and no slew limit is exceeded.
     - probe, line ``fix 2`` and its report ``bci_slice_fix2.rpt``
   * - M3
     - A new ``STATUS`` bit. Bit 3 reads the allocator's ``reserved`` register. The crossing
       already captures bit 3 (``cross_read_data[3]`` in ``clk`` and ``reg_rdata[3]`` in
       ``reg_clk``), because ``QUAD_COUNT`` and ``REQUEST_COUNT`` use all 32 bits, so the fix adds
       no register. The net into the D pin of ``cross_read_data[3]`` is cut. A NOR2x1 forms
       ``(cross_index == 1) & reserved`` from the read multiplexer's select of ``STATUS``, which
       is low when it selects, and from the QN of ``reserved``. An AO21x1 ORs it into bit 3 with
       A2 on the TIEHI.
     - medium, see P1
     - The crossing needs nothing more. The handshake holds ``cross_index`` while the ``clk`` side
       captures the word and holds the word until ``reg_clk`` takes it, so the new bit crosses
       like the others, and its path from ``cross_index`` keeps about 463 ps under the crossing's
       maximum delay. Both gates come from island i00 in the register port's corner, 15.5 um from
       the capture register. ``reserved`` stands about 230 um away on the spine, and the
       unbuffered tap puts 45.8 fF on its QN. The allocator's own paths through it then fall from
       +193.9 to −156.3 ps at SS, six pins exceed the 320 ps slew limit (853.7 ps at the NOR2),
       and the bit's path keeps 152.2 ps. With three BUFx2 (in i10 beside the register, in i08
       and in i01, no wire longer than 100 um), the allocator keeps 175.6 ps, the bit's path
       287.8 ps, the slowest edge is 138.5 ps and no limit is exceeded. The fix then takes five
       spares from four islands and 302 um of wire.
     - probe, lines ``fix 3`` (unbuffered) and ``fix 3b`` (repeated), reports
       ``goldeye_bci_fix3.rpt`` and ``goldeye_bci_fix3b.rpt``
   * - P1
     - A fix that taps a signal of another unit. The distance bound and its table count the detour
       of the cut net from its register to the nearest island. They do not count the wire from a
       tapped signal's driver, which from any unit on the spine to the register port's corner is
       well over 100 um.
     - medium
     - Unrepeated, such a tap breaks the source's own paths (M3). Proposed fix: the specification
       (Distance bound) states that a tapped signal farther than the bound is repeated by BUFx2
       spares, the first in the island nearest its driver and then at most 100 um apart, and that
       a tap from the spine into the register port takes about three of them, of the two that
       each island holds. Fixed in the specification (Spare cells, Using the spares): a tap takes
       a BUFx2 beside its source and another at least every 100 um.
     - probe, lines ``fix 3`` and ``fix 3b``
   * - P2
     - The scan shift check on layouts with islands. The scan shift script that ``make
       scan-shift`` runs was run on the routed netlists of both levels.
     - high
     - Both runs stop in the chain tracer within 3 s (``instance spare_i00_dff_0 is a
       DFFHQNx1_ASAP7_75t_R, which has no model``) and report that the chains do not trace, so
       no shift is simulated. The tracer also rejects every flop that is not a scan flop, so a
       model alone would not let the spare flops pass. Proposed fix: the tracer sets aside and
       lists a spare flop whose clock and data are on its island's low tie net, and still fails on
       any other plain flop. Fixed as proposed: the tracer sets aside the 78 spare flops of the
       slice and the 58 of the top, every chain of both levels traces and shifts, and a spare flop
       clocked by ``clk`` fails the trace.
     - ``make scan-shift`` on both levels
   * - P3
     - An added register bit or pipeline flop from a spare flop. The requirements ask for full
       scan, and the specification says that every flop is a scan flop.
     - medium
     - A spare DFFHQNx1 has no scan input, and a metal change cannot give it one, so a fix with it
       adds a register that no chain reaches. Proposed fix: either take SDFHx1 as the spare flop,
       with SE and SI on the island's low tie, so that a fix can move SE onto ``scan_en`` and
       splice the flop into a chain link near the island (chains are stitched by location), or
       state the exception with its count of untested faults. The specification (Spare cells,
       Using the spares) states the exception: a register that a fix adds sits on no chain. Its
       untested faults are not counted. Open, a row of the pending list.
     - none; read from the plan and the scan flow, and no spare flop was used in a fix
   * - P4
     - A register bit with a synchronous reset, as the ``STATUS`` bits have, from a spare flop.
     - low
     - The spare flop has no reset and a QN output only. The reset term takes an AO21x1 (the
       synchronized reset on A2, B on the low tie) and the true level an INVx1, so one such bit
       takes three cells of one island. Its clock pin must also move from the low tie onto a leaf
       net of the clock tree, which was balanced without it and whose slew is limited to 68 ps at
       SS. Proposed fix: the specification's mix table names these cells for a register bit, and
       a fix with a spare flop is timed with the slew and skew of its leaf. The specification
       (Spare cells, Using the spares) names the cells of a register bit with a reset. No spare
       clock pin was connected in this review, and the timing of one on its leaf stays open.
     - none, not run
   * - P5
     - Paths with less slack than a fix at the bound needs.
     - low
     - The specification plans fixes only on paths with at least 140 ps of setup slack in the
       slice and 210 ps at the top. At SS, from placement estimates, 1,087 of the slice's 15,477
       timed endpoints (7.0%) and 1,779 of the top's 8,233 (21.6%) have less, and a fix there
       needs a nearer island or a repair buffer, as the specification says. Fixes 1 to 3 start at
       412.6, 464.0 and 542.9 ps, but the register that fix 3 taps has 193.9 ps, below the top's
       210 ps, and the repeater beside it costs it 18.3 ps.
     - probe, the endpoint line of each level
   * - P6
     - The figures of the island placement against the slice's layout.
     - low
     - The slice's layout holds 39 islands (780 cells, 76.2 um2), and its farthest free row point
       is 18.7 um from a spare of each type. The specification (Distance bound, Island placement)
       gives 35 islands, 68.4 um2 and 19.1 um. The top's figures match (29 islands, 37.2 um).
       Proposed fix: take the figures from the layout that is released. Fixed: the specification
       gives 39 islands, 76.2 um2 and 18.7 um.
     - probe, the island count of each level; the slice's floorplan stage log
   * - P7
     - Tie levels and dont_touch during a fix.
     - none found
     - Both AO21 fixes needed a high input and took their island's TIEHI, 1.6 and 2.2 um away. The
       database refuses to rewire a dont_touch cell or net, so a fix clears the mark on the spare
       and on each tie net that it changes, as the probe does, and sets it again afterwards.
     - probe, every fix
   * - P8
     - A change over a bus, such as an added pipeline stage on a six-bit handle or a new compare
       of several bits.
     - low
     - An island holds two flops, three NAND2, three NOR2 and no XOR. A six-bit stage takes the
       flops of three islands and six inverters for the QN outputs, and each XOR takes an AO22 and
       two inverters. The plan aims at single control terms. Answer: accepted as a limit of the
       plan, and no such fix was tried.
     - none, counted from the mix

Review of the metal revision (release 1.4)
------------------------------------------

The plan of release 1.4 was reviewed before its release run. The review read the change (Goldeye-BCI
interface, Register port), the specification (Register port, Spare cells and Metal revision of
release 1.4), the RTL patch, the hand-written fix and its mapping script, the connection and
routing script, the layer check and the sign-off configuration, and the results of a development
run of the revision. It checked every input combination of the changed logic in the revised routed
netlist against the patched RTL with the kit's Liberty functions: the data inputs of
``reg_rdata[0]`` and ``reg_rdata[1]`` over 18 leaf registers (262,144 combinations each) and those
of the eight ``slice_enable`` registers over 16, with no mismatch. The same method on release 1.3's
netlist against its RTL confirmed the ``QN`` polarity that the fix assumes, and the ``IDENT``
select term is exactly a read of address 0x00 out of idle in every state. A netlist comparison
found the 26 mapped pins changed and no scan input, scan enable or clock pin. All 57 VIA12 pads that
the revision adds and the 45 that it removes lie inside the M1 pin that they land on. Sign-off's
``frozen`` and ``crossings`` checks were run on the development layout. Equivalence, the testbench,
scan, timing on sign-off's parasitics, DRC and LVS were left to the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case or fault
     - severity
     - finding and fix
     - covered by
   * - E1
     - M1 under the new connections. Every pin that the revision connects is drawn in M1, and the
       router reaches it through a VIA12 whose lower pad is an M1 shape. The configuration holds
       M1 unchanged, while the project's wire check counted a VIA12 on V1 alone.
     - high
     - Sign-off's ``frozen`` check failed on ``layer/M1`` with 23 changes, each a new VIA12 (the
       first on ``eco14_ident_0`` at 1.809, 0.117 um), while placement, base layers, the clock tree
       and every layer from V4 up passed and 26 nets were rerouted. Every pad lies inside its pin,
       so the merged M1 mask is unchanged, but no check showed it. Fixed: ``make mask-diff``
       compares every layer of the merged GDS with release 1.3's and finds M1 unchanged, and the
       configuration excepts the 26 nets whose pins change, with that reason, so that M1 stays held
       for every other net.
     - ``make mask-diff`` (M1 the same), sign-off's ``frozen`` check on the revision, the release
       run
   * - E2
     - The start of the revision. The metal rules take the top's final DEF and database from the
       build folder, which the top's own rules remake when the top's constraints, its layout
       settings or a stage script change. The wire check and the ``frozen`` check compare with that
       same file.
     - high
     - A change that rebuilds the top before the revision would have the spares wired on a layout
       whose base layers are not release 1.3's, and every check would still pass. Fixed:
       ``flow/metal/release_1_3.sha256`` holds the checksums of release 1.3's final DEF, database
       and GDS and of the slice's GDS as run r25 built them, ``make metal-start-check`` compares
       the start with them before the mapping, and the slice's package must keep release 1.3's
       checksums (``make metal-slice-package-check``).
     - ``make metal-start-check``, which failed on the development build's top GDS from an earlier
       merge until that GDS was written again; the release run
   * - E3
     - The hold mark on the islands' tie nets after the edit. The connection step lifted
       dont_touch on the old and the new net and set it again on the spare alone.
     - low
     - In the revised database ``spare_i00_lo``, ``spare_i00_hi`` and ``spare_i04_lo`` were no
       longer held (58 held nets in release 1.3's final database, 55 in the revision's), although
       they still serve 15 and 11 spares of the only islands within 40 um of the register port.
       A repair in a later change could buffer or resize them. Fixed: the connection step saves
       the mark of the cell and of both nets and sets it again, and it fails when the count of held
       nets and cells differs from the start's.
     - the connection step of every run of the revision

The review also listed these weaknesses beside the rows. ``IDENT`` bits 7:0 count the metal
revisions of one base, so the all-layer releases 1.0 to 1.3 read alike, and a later all-layer base
needs a rule for bits 31:8 (listed as open). The revision's steps first lacked a scan shift on its
netlist, now ``make metal-scan-shift``. ``scripts/metal_wires.py`` reads the DEF's nets alone and
names a via that the DEF defines itself by its wire's layer, so the merged GDS comparison (``make
mask-diff``) is the check of the masks. After the revision, island i04 keeps no NAND2 and no AO21
near the register port, and every later change of ``IDENT`` draws on island i00. The nets_rerouted
bound limits how many nets move, not which, and the clock tree's wires are held by the layer checks
and timed by ``make metal-flat-timing``. No run of the patched testbench cuts a zero write with a
``clk`` or ``reg_clk`` reset.

Review of release 1.5
---------------------

Release 1.5 was reviewed before its recorded layout runs, by a reviewer who had no part in the
changes, after development trials of the top's tree and hold repair (run r27). The review read the
specification's Clock arrivals of the top, Port registers, Router loop and Scan modes across the
hierarchy, the notes on the slice views, and the scripts that implement them. It timed trial t25
of run r27 again at SS and FF on the router's extraction: the arrival of each register group, the
hold endpoints under +12 ps at FF with their setup slack at SS, and hold in ``shift`` at FF. It ran
no sign-off, no ``make flat-timing``, ``make view-agreement`` or ``make scan-enable-timing``, and
no layout stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - case
     - failing case and fix
     - covered by
   * - R1
     - The lead of the skid buffers' data registers against sign-off's window for port registers
       (47.15 ps from the mean arrival of all registers, at every corner).
     - On t25 the earliest data register led the reference by 47.8 ps at SS, inside the project's
       window of 30 ps within 18 ps by 0.2 ps, and lay 43.3 ps from the mean of all registers, 3.8
       ps inside sign-off's limit. Three gates had moved onto one net on arrivals timed before any
       of them moved, and the intake's gate onto a net 61.5 um away. A layout could pass ``make
       flat-timing`` and fail sign-off's clocks check. Fixed: the gates move one at a time on
       arrivals timed after each move, to a 30 ps lead within 60 um, and the window ends at a lead
       of 44 ps at SS and 24 ps at FF, inside sign-off's limit with the mean of all registers 3 to
       5 ps ahead of the reference. On the first full layout the lead came out 4.5 to 25.7 ps at
       SS.
     - ``make flat-timing`` (clock arrivals) and sign-off's clocks check, in the release run
   * - R2
     - Hold repaired once after routing, at a margin of 5 ps on the router's extraction.
     - On trial t25 the routed repair left 13 endpoints between +4 and +8 ps at FF and 39 under +10 ps.
       An endpoint whose hold need exceeds its setup slack above the 10 ps setup margin is left
       as it is without an error, and no later stage repairs hold. Where sign-off's extraction
       reads faster paths than the router's, the margin is all that covers the difference. The
       router's extraction and sign-off's agreed within 0.6 ps on hold at FF in runs r21 (the top)
       and r26 (the slice, +10.9 against +10.6 ps), so the margin stays at 5 ps. Fixed: the top repairs
       hold before routing as well, to no margin, so that setup repair follows the hold buffers on
       the paths that are short of both; the routed repair mends an endpoint that it left by a
       buffer at its own pin where the pin's setup allows it, and prints the endpoints still under
       its margin.
     - sign-off's hold check at FF on the recorded layout, and the repair's count in the layout
       log of the release run
   * - R3
     - The slice views against flat timing on inputs of different layouts.
     - The views are written from the slice's extraction in its layout folder, while ``make
       view-agreement`` read the slice's netlist and parasitics from its sign-off folder. After a
       new slice layout and before its sign-off ran again, the check compared new views with the
       old slice, and it could pass with wrong views or fail with right ones. Fixed: the check
       compares the sums of the slice's extraction that the views were written from with those of
       the sign-off run that it reads, and fails on a difference.
     - ``make view-agreement`` in the release run, after both levels' sign-off

The review also listed these weaknesses beside the rows. A moved clock gate gets no buffer of its
own, and its wire loads the net that it joins; ``make flat-timing`` reads the slew at every clock
pin. The lead costs the request inputs setup (+50.0 ps without it in trial t15, +31.5 to
+38.3 ps with it in t22 to t25) and the skid buffers' outputs hold. The layout flow times only
``func``, so the hold of the shift paths and the ``scan_en`` paths is checked by sign-off and by
``make scan-enable-timing`` (at SS only) but repaired by no stage. ``make view-agreement`` rests on
the group search, which was shown equal to one search per pin on samples only, and it removes the
clock gates' enable condition from its cell views although ``scan_en`` is now free in ``shift``.
The final constraints of each level keep the flow's port margins, so their budgets are tighter than
the hand-off budgets of the interface.
