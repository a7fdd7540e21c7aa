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
