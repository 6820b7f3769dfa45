.. ==========================================================================
.. design_review.rst: review findings, fixes and covering tests
.. ==========================================================================

=====================
Design review results
=====================

1 Scope
=======

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it. A second set of cases was raised later
from the plan and the requirements alone. Each finding below gives the
failing case, its severity, the fix taken into the specification, and the
bench run or flow run that must show it handled. The bench runs are named
by their plusarg (``test=...``) and described in the verification plan.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Flows that start in step all write PMM bank 0, one descriptor every two cycles.
     - PMM bank is (PSN[1:0] + flow[1:0] + flow[3:2]) mod 4 (see S6).
     - reference model bank study; ``test=full_load`` throughput goals
   * - R2
     - serious
     - The queue pick sees counts one cycle old, so a peer at spans {31, 32, 32, 32} is picked twice and sent at span 33.
     - The flow side publishes ``peer_room``; the message side counts its own recent picks; the selector can refuse; counts fall on grant only.
     - ``test=window`` with spans at the limits and a credit lowered between pick and selection; span assertion in the bench
   * - R3
     - serious
     - A long request and a short one on one queue either break posting order or block the port.
     - Every request writes one MT entry; chunks are loaded from MT and take their next tag at load time.
     - ``test=order``, long then short requests on one queue while others post
   * - R4
     - serious
     - Read-modify-writes without forwarding lose updates; a whole-word write restores the other flow's old map.
     - Every RMW pipeline forwards every write not yet landed; two-port macros write half words through the write mask.
     - ack pipeline model; ``test=window``, one chunk acked on four flows in consecutive cycles, both flows of a word back to back
   * - R5
     - serious
     - MT read, done lookup and next address in one cycle miss the period by about 160 ps.
     - Speculative read from the SRAM's next tag, done bit checked a cycle later.
     - placed timing of the walk path at SS; ``test=order``, one queue back to back
   * - R6
     - serious
     - The first request after idle is lost behind a closed root clock gate.
     - Port, skid, ready and synchronizer registers run on the free clock.
     - ``test=idle``, request and ack in the first cycle after a long idle
   * - R7
     - serious
     - A registered desc_ready or cpl_ready repeats or drops a record.
     - Both readies act on the output register and FIFO pop in the cycle they are sampled.
     - ``test=backpressure``, ready toggling every cycle, every transfer counted once
   * - R8
     - serious
     - After a reset of one domain the ring handshake makes a spurious access or a second response.
     - Each side reloads its handshake from the other's synchronized toggle and ignores it while the other is in reset.
     - ``test=resets``, each reset alone in mid-access and mid-traffic, an access in the first cycle after each reset
   * - R9
     - moderate
     - Pre-allocated tail tags cap messages in flight at 896.
     - With no free tag a request takes its queue's tail with the next link pending.
     - ``test=order``, 1,024 in flight only when the last 128 fall on distinct queues, and at least 896 in any pattern; 1,024 in any pattern (requirement 5) is not met, and ``test=capacity`` outside the sign-off list measures it
   * - R10
     - moderate
     - A ring write during init is overwritten.
     - The core's status reads in reset until init ends.
     - ``test=resets``, a QC write in the first cycle the status allows
   * - R11
     - moderate
     - A retransmit burst resends packets that an ack has just retired.
     - A queued retransmit behind OLDEST or with its selective bit set is dropped.
     - ``test=retransmit``, cumulative ack during a burst
   * - R12
     - moderate
     - A far-future ack retires unwritten slots and underflows the span.
     - Acks beyond OLDEST plus the span are dropped, selective bits beyond the span ignored.
     - ``test=errors``
   * - R13
     - moderate
     - Eight done tags a cycle cost about 25,000 cells of decoders and comparators.
     - Done events are queued and applied two per cycle.
     - per-unit cell count of the first synthesis
   * - R14
     - minor
     - The reset pipeline delays the ports.
     - Ready registers clear from the first reset stage; the cycles are specified.
     - ``test=resets``, ready low from E + 1
   * - R15
     - minor
     - The ring_clk chain cannot match the 15 clk chains in length.
     - Only the clk chains are balanced within 10%.
     - floorplan and scan target check
   * - R16
     - minor
     - The timing table used non-scan flop figures.
     - Budgets use the scan flop and the mean clock arrival.
     - placed timing at SS
   * - R17
     - minor
     - A two-port 128x64 is used twice per cycle.
     - Its IR estimate is 4 mW.
     - IR analysis on the routed block

3 Second review
===============

The cases of the second review are listed below. They were found by reading,
and each was worked through on the specification before it was accepted.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With no free tag, a long message's next chunk waits while the queue's pending tail link takes the one freed tag, and nothing frees a tag again.
     - When no tag is free, a chunk whose packets are all acknowledged passes its own tag on to the next chunk of the same message.
     - message model; ``test=order``, tag exhaustion behind a long message
   * - S2
     - serious
     - A message whose next link is still pending completes, and the walk moves the queue head to an unrelated tag.
     - The walk never follows a pending link; the tag stays as the queue's empty head and tail.
     - message model; ``test=order``, completion with the link pending
   * - S3
     - serious
     - After a timeout the deadline is not re-armed, so the packet is resent every scan pass.
     - A confirmed expiry re-arms the deadline and writes a new timer stamp.
     - ``test=retransmit``, one retransmission per timeout period
   * - S4
     - moderate
     - A second ring request during a pending access is lost.
     - It is answered at once with BUSY in its own slot, and the master retries.
     - ``test=ring``, two requests in consecutive ring cycles
   * - S5
     - moderate
     - With both resets asserted the handshake toggles copy each other and never settle.
     - A side in reset loads 0 while the other side also reads in reset.
     - ``test=resets``, joint reset; ``make four-state`` from all-unknown state
   * - S6
     - serious
     - Peers in step send 64 consecutive slot writes to one PMM bank.
     - The peer's low bits are added into the PMM bank function.
     - reference model bank study; ``test=full_load``

4 Review of the timing restructure
==================================

The pipelined selector state array, the ring copies in every unit, and the
completion, tag and intake path changes were reviewed against the
specification. The selector and the tag unit were also simulated against
their earlier RTL with the same random inputs (seven seeds of 200,000 cycles
and five of 300,000), and matched in every cycle outside reset. The
completion walk, the intake and the ring copies were reviewed by reading
only. No serious case was found. The minor cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - minor
     - The MT's registered walk port is tied off by the completion unit but still built, with its address mux term and an assertion that can no longer fail.
     - Open: remove the port and name the direct port as the walk's read port.
     - none yet
   * - T2
     - minor
     - The completion unit's MT_DEBUG tag register duplicates its ring copy, which is held through the access (11 flops).
     - Open: read the tag from the ring copy.
     - none yet
   * - T3
     - minor
     - The selector's free-running clock input became unread and lint reported it.
     - Marked unused, as before the change.
     - Verilator lint
   * - T4
     - minor
     - A state write made in the cycle before ``rst`` rises is dropped, so span and busy reads during reset differ from the earlier RTL. Every reader is in reset in the same cycles.
     - None needed.
     - selector simulation against the earlier RTL
   * - T5
     - minor
     - The message-side document counts the speculative walk read without the 2:1 tag mux ahead of its bank decode, and its MT client table still lists two walk reads.
     - Sections 5.1 and 6.2 of the message-side document corrected.
     - document only


5 Review of the throughput and retransmit repairs
=================================================

The retransmit scan that probes in every cycle and serves waiting flows in
turn, the retire merge table, and the intake pick change were reviewed from
the specification and the interface document alone, by working cases
through them. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - 255 flows fall due together at 256-cycle ticks while a duplicate ack is offered every cycle. A flow F that falls due one tick later waits behind about 80 unprobed flows, about 120 cycles, although no other flow falls due within its own delay, so a bound counted from flows falling due within it gives 64.
     - The interface, section 4.2, also counts the other flows that are due and not yet probed when the flow falls due. The limits of 404 cycles with all 256 flows due and 424 cycles in all are unchanged.
     - ``test=retransmit`` (all 256 flows due together); the finding's own case is not in the bench
   * - D2
     - serious
     - In a probe storm with a fetch every eight cycles, an ack's turn after a yield is taken by a ring FAS or WB read (or a credit stall), and the ack issues only at the third yield. A retransmit of a packet it acknowledges then leaves 27 cycles after the ack, against the 24 of the interface, section 4.2.
     - A cycle that the scan leaves to the acks is owed to the ack at the skid head. When a ring access or a credit stall takes it, the next probe is held for one cycle and the ack issues then (Flow side, section 6.2).
     - a scratch simulation of 1,500 storm trials with ring reads (at most 21 cycles from ack to retransmit); ``test=retransmit`` checks the 24 cycles in its own cases
   * - D3
     - minor
     - Acks that each retire two single-packet chunks and the last packet of a multi-packet chunk need three done events a cycle against two done ports, so ack_ready falls although the interface's limits hold.
     - The interface, section 4.3, counts every chunk completion (single-packet chunks, chunks whose last packet retires and zero-packet requests) against two a cycle.
     - document only
   * - D4
     - minor
     - New multi-packet chunks at one every second cycle in one MT bank, the stated limit: the round-robin offer sustains 0.86 new chunks a cycle in a cycle model, and the table fills.
     - The interface, section 4.3, and the message side, section 6.1, state one every third cycle in one bank, shared with the bank's other clients.
     - document only; ``test=retire_rate`` at RETIRE_WIDTH 4 and 16
   * - D5
     - serious
     - After the four-queue phase of ``test=random_queues`` 385 requests were still without completion 6,000 cycles into the drain, which looked like a lost load.
     - None needed: with the drain lengthened to 60,000 cycles in a scratch copy of the bench every request completed, 11,232 cycles after the phase ended. The backlog drains at the load engine's rate. The run keeps its drain and fails there, as listed for the random-queue miss.
     - ``test=random_queues`` (outside sign-off's list)
   * - D6
     - minor
     - The change list of the specification carried a conflict marker and a cut table border.
     - Repaired.
     - document build

6 Findings in the latest repairs
================================

Cases worked through the early decrement read, the two-tag merge table and
the intake's stage buffer, and a schedule of acks against the retire limits
of the interface document, gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D7
     - none
     - Suspected: a load of a queue starts in the cycle in which a post to the same queue takes a freed tag and links the pending tail, and the load's read of that tail takes the MT channel before the queued LINK, returns PENDING set, and leaves the new message unsent.
     - None needed. The channel's turn passes to the loads only when a post is issued while a load operation waits, and returns to the posts when that operation issues, so at a load's first read the turn is with the posts and the LINK goes first. The priority of a queued LINK over loads (Message side, section 4.4) was added before this was seen and changes no cycle.
     - ``test=order`` reaches the case (a post in the cycle of the load's start) and passes with and without the LINK priority; an assertion fails any MT read of a tag whose LINK is queued, in every bench run
   * - D8
     - serious
     - The selector's clock is stopped in the cycle before a decrement (an ack's job arrives while no pick runs), so an early-read register on the selector's clock misses its load and the decrement uses a stale count.
     - The early-read registers run on the ack unit's clock, which always runs in that cycle. With the selector's clock stopped, its array and pending words do not change, so the read is exact either way.
     - ``early_read_exact``, which compares the early read with a read in the decrement's own cycle at every decrement
   * - D9
     - serious
     - Scheduled by the retire limits of the interface document, section 4.3, alone, acks of four packets to the flows in turn were allowed at 0.44 a cycle at ``RETIRE_WIDTH`` 4, against about one a cycle in requirement 6 and 0.99 in the design, so the limits no longer carried the requirement.
     - Section 4.3 states which chunks count as new, how many the engine holds and takes a cycle, the rates that follow for a peer's acks, and the limit of acks that each bring new chunks, with its figure.
     - ``test=retire_rate`` at ``RETIRE_WIDTH`` 4 and 16 (``make bench-misses``)
   * - D10
     - minor
     - With four messages interleaved on the one open flow of every peer, each ack of four packets brings about four chunks that the merge table does not hold, and acks are taken at 0.26 a cycle, set by one DEC of the single-port MT banks a chunk.
     - None in the RTL. The limit and its figure are stated in section 4.3 of the interface document.
     - a scratch driver outside the repository; not in the bench
