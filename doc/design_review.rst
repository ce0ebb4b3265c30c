==============================
Atacamite-XBAR Design Review
==============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. A second set of
cases was taken from a later reading of the plan, and a few more faults were
found while the models, RTL and benches were written. Each row below gives the
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs (``xbar_tb +test=fence``)
and runs of the flow by their record in ``runs/``.


1 First Review
==============

The table below keeps the cases of the first review.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - A write waits behind an older head while a younger read of the same address from another stream is granted first and returns old data.
     - Order between streams is free. Each write stream has a registered ``idle``, and a read accepted after ``idle`` was high returns the written data.
     - ``xbar_tb +test=fence``: fenced read returns new data, unfenced read takes either value
   * - R2
     - medium
     - With the first hash a 64 x 64 interleave stays in one quad for runs of four beats, and the rate falls to 0.50 at depth 3.
     - The quad is the XOR of all six 2-bit address fields and the bank the XOR of three. The claim that every power-of-two stride changes quad on every beat is not exact (see N1).
     - ``xbar_tb +test=orders`` and ``+test=workload``; the rate table of the Atacamite-XBAR Models, section Rate Run
   * - R3
     - high
     - Landing of four quads' returns needs about 9,000 flops at K = 16 and L = K.
     - L = 3K/4 + 1 = 13 per stream, K = 16 from the rate run; the landing count is checked in every trace run. The hub is larger than the plan's estimate (see N2).
     - ``xbar_tb +test=landing_burst`` (peak occupancy against 13 in the trace harness); hub cell count in ``runs/``
   * - R4
     - medium
     - The top kept a 10,000-cell estimate with no logic to fill it.
     - The return spine is the top's wiring and repeaters; the landing sits in the hub.
     - Top synthesis cell count in ``runs/``
   * - R5
     - low
     - The reorder buffer is read on the edge after its write, so the hub return path is four cycles.
     - The pipeline has r0 to r3 and no bypass. The uncontended latency is 13 edges, port to port.
     - ``xbar_tb +test=latency``: exactly n + 13
   * - R6
     - high
     - The kit's fakeram models OR new data into the old word, and the register file's model has the wrong ports.
     - Own models of the three macros with the Liberty pin lists and plain overwrite.
     - ``xbar_tb +test=rewrite`` (one word rewritten, every reorder slot used twice)
   * - R7
     - medium
     - An acknowledge in flight when ``rst_core_n`` asserts reaches ``reg_ack`` after the core has reset, so a lost write is reported done.
     - The front end takes the core reset through an asynchronously asserted synchronizer, never acknowledges in reset and repeats the access.
     - ``xbar_tb +test=reset_min`` (core reset in each clk_reg cycle of a transfer) and ``+test=resets``
   * - R8
     - high
     - With the root gates closed nothing near the pins sees a new valid.
     - Wake-up sampling flops on the ungated clock beside the pins, OR pipelined to the idle controller; wake-up within 12 cycles.
     - ``xbar_tb +test=wake`` (a valid in the cycle the gates close and in each cycle of the wake-up)
   * - R9
     - medium
     - A schedule entry held by a stream is rewritten and the stream keeps the old copy.
     - A table write that hits a held entry updates the copy.
     - ``xbar_tb +test=schedule``
   * - R10
     - medium
     - The B1 override adds a gate to every grant of a loop closed at zero slack.
     - The A0 loop keeps at least 25 ps of setup slack at the slow corner.
     - Loop slack in each quad run record in ``runs/``; the B1 trial on the routed quad kept +246.7 ps (``runs/quad_b1_trial.rst``)
   * - R11
     - high
     - The hub's all-to-all wiring needs about 1,700 vertical wires against about 1,400 tracks.
     - The first global route of the hub decides its width.
     - The hub global-route record in ``runs/``
   * - R12
     - high
     - With registers on both sides of the link the credit loop is 7 cycles and the rate 0.86.
     - The link register drives the queue write and the credit flop drives the hub's counter: a 4-cycle loop.
     - Rate table of the models; Murphi model ``credit_link``; ``xbar_tb +test=workload``
   * - R13
     - medium
     - The plan put the top's grid on M8 and M9.
     - The top's grid ends on M7, whose straps are the block's supply pins.
     - Top power-grid stage; static IR of every level in its sign-off run, summed by ``make check-ir``
   * - R14
     - low
     - The top's own registers sit about 300 ps ahead of the partitions' leaves.
     - Top registers on a branch padded to the partitions' mean leaf arrival.
     - Top clock tree stage: top registers at 523.6 ps against the partitions' 530.1 ps mean (``runs/top_route.rst``)
   * - R15
     - low
     - A B1 starvation case was looked for at depths 3 to 6 and not found.
     - None at the built depth of four. See N3: at depth 6 one is possible.
     - Murphi model ``quad_pipe_b1`` at depth 4 (at most three overrides in a row)



2 Second Review
===============

Two cases were found by a second reading of the plan. Both held for the plan
and are fixed in the design.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - high
     - A table write lands one cycle after the SRAM is clocked for a stream's fetch of the same entry, and the stream keeps the stale fetch.
     - The hub compares each table write with fetches in flight as well as held entries and replaces the fetched data.
     - ``xbar_tb +test=schedule`` (an entry rewritten as it is fetched)
   * - S2
     - high
     - A core reset clears the table index, so a TBL_DATA write repeated after the reset lands in entry 0.
     - Table select and index live in the clk_reg front end, reset only by ``rst_reg_n``, and travel with every table access.
     - ``xbar_tb +test=reset_min`` (TBL_DATA write cut by a core reset reaches the indexed entry)



3 Findings During Design
========================

The cases below were found while the models, RTL and benches were written.

.. list-table:: Findings during design
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - N1
     - low
     - Stride 256 starting at ``A[9:8]`` = 3 with ``A[11:10]`` odd stays in one quad, so one pair of successive beats in eight shares a quad.
     - None needed: the rate is met. The interface states the true bound (at most one pair of successive beats in eight).
     - Rate table of the models
   * - N2
     - medium
     - The eight 13-entry landings take about 29,700 cells, against about 12,000 in the plan.
     - Partly fixed: inverted storage and shared circulant tables took the hub from 68,570 to 51,881 logic cells, within sign-off's bar of 1.5 times the limits' 44,000 but above the plan. The landing is near the minimum of its structure.
     - Hub size record in ``runs/`` and sign-off's size check
   * - N3
     - medium
     - In B1 at depth 6 the ingest queue can hold three entries and still win every cycle, so an older head on that bank can starve.
     - Settled for the built depth of four: an older head is passed at most three cycles in a row, since two overridden grants leave the ingest queue below the threshold. Depth 6 stays excluded. Arrival stamps would also wrap there, so age order is kept as a slot matrix.
     - Murphi ``quad_pipe_b1`` at depth 4 (passes) and 6 (finds the starvation); quad bench runs ``b1_wait`` and the depth-6 case ``make eco-b1-wait-test-case``
   * - N4
     - medium
     - A fenced read that waits for a credit can be overtaken by a later write of the same writer to the same address.
     - The interface keeps "unless another write to the same address is granted in between".
     - ``xbar_tb +test=fence``
   * - N5
     - low
     - On uniformly random addresses the slowest stream reaches 88% at K = 16, below the 90% target.
     - None: the requirement's workload is the engines' orders on hashed addresses, which reach 97.8%. K = 24 would give 92.9%.
     - Rate table of the models
   * - N6
     - low
     - A mutant that starts a second capture of the register command while ``reg_req`` is still held after ``reg_ack`` survives the top-level bench.
     - None: the four-phase protocol holds the command stable while ``reg_req`` is high, so no port can show it. ``make reg-front-proof`` proves it equivalent under the protocol's host rules and the minimum core reset. The sign-off's draw on the current sources does not contain it.
     - ``xbar_tb +test=regs`` (requests held 1 to 4 cycles after ``reg_ack``)
   * - N7
     - low
     - The bench takes a read that waits in the port stages across a schedule-table rewrite as using the new entry only if it was accepted after the write started, while the interface lets any read accepted before the acknowledge use either entry.
     - Open in the bench: with today's pacing no read waits that long, so no run is affected. Writes already take either entry.
     - ``xbar_tb +test=schedule``
   * - N8
     - low
     - On B1 the override drains the ingest queue, so no top run holds the ingest at its port with head and skid full, and a skid that takes the port while not ready survives the B1 chip's bench.
     - ``rewrite`` ends with a burst per quad that holds every writer at its port for at least 24 edges with a beat of distinct data waiting, and reads every word back.
     - ``xbar_tb +test=rewrite``
   * - N9
     - low
     - The top bench checks data only, so a B1 flag stuck on survives the B1 chip's bench.
     - The B1 bench's fence run sends an older read against two and then three ingest writes of the same word, and expects the old and then the new word.
     - ``xbar_tb +test=fence`` (B1)
   * - N10
     - medium
     - ``rst_core_n`` falls after ``reg_ack`` has risen but before the host's next ``clk_reg`` edge. The acknowledge stays high, so the host ends the access, and the core reset undoes the write.
     - ``reg_ack`` is gated by the front end's copy of the core reset until it has been high at an edge. One flop decides at that edge whether the host saw it, the access is taken back and repeated otherwise, and a repeat whose request the host has already dropped ends without an acknowledge.
     - ``xbar_tb +test=resets`` (its last part) and ``+test=reset_min``

No requirement was eased by these reviews.
