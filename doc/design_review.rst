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
