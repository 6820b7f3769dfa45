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

====  ========  ============================================  ==============================================  ==========================================
ID    Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  ==========================================
R1    serious   Flows that start in step all write PMM bank   PMM bank is (PSN[1:0] + flow[1:0] +             reference model bank study;
                0, one descriptor every two cycles.           flow[3:2]) mod 4 (see S6).                      ``test=full_load`` throughput goals
R2    serious   The queue pick sees counts one cycle old, so  The flow side publishes ``peer_room``; the      ``test=window`` with spans at the limits
                a peer at spans {31, 32, 32, 32} is picked    message side counts its own recent picks; the   and a credit lowered between pick and
                twice and sent at span 33.                    selector can refuse; counts fall on grant only. selection; span assertion in the bench
R3    serious   A long request and a short one on one queue   Every request writes one MT entry; chunks       ``test=order``, long then short requests
                either break posting order or block the port. are loaded from MT and take their next tag      on one queue while others post
                                                              at load time.
R4    serious   Read-modify-writes without forwarding lose    Every RMW pipeline forwards every write not     ack pipeline model; ``test=window``, one
                updates; a whole-word write restores the      yet landed; two-port macros write half words    chunk acked on four flows in consecutive
                other flow's old map.                         through the write mask.                         cycles, both flows of a word back to back
R5    serious   MT read, done lookup and next address in one  Speculative read from the SRAM's next tag,      placed timing of the walk path at SS;
                cycle miss the period by about 160 ps.        done bit checked a cycle later.                 ``test=order``, one queue back to back
R6    serious   The first request after idle is lost behind   Port, skid, ready and synchronizer registers    ``test=idle``, request and ack in the
                a closed root clock gate.                     run on the free clock.                          first cycle after a long idle
R7    serious   A registered desc_ready or cpl_ready repeats  Both readies act on the output register and     ``test=backpressure``, ready toggling
                or drops a record.                            FIFO pop in the cycle they are sampled.         every cycle, every transfer counted once
R8    serious   After a reset of one domain the ring          Each side reloads its handshake from the        ``test=resets``, each reset alone in
                handshake makes a spurious access or a        other's synchronized toggle and ignores it      mid-access and mid-traffic, an access in
                second response.                              while the other is in reset.                    the first cycle after each reset
R9    moderate  Pre-allocated tail tags cap messages in       With no free tag a request takes its queue's    ``test=order``, all 1,024 tags filled
                flight at 896.                                tail with the next link pending.
R10   moderate  A ring write during init is overwritten.      The core's status reads in reset until init     ``test=resets``, a QC write in the first
                                                              ends.                                           cycle the status allows
R11   moderate  A retransmit burst resends packets that an    A queued retransmit behind OLDEST or with its   ``test=retransmit``, cumulative ack during
                ack has just retired.                         selective bit set is dropped.                   a burst
R12   moderate  A far-future ack retires unwritten slots      Acks beyond OLDEST plus the span are dropped,   ``test=errors``
                and underflows the span.                      selective bits beyond the span ignored.
R13   moderate  Eight done tags a cycle cost about 25,000     Done events are queued and applied two per      per-unit cell count of the first
                cells of decoders and comparators.            cycle.                                          synthesis
R14   minor     The reset pipeline delays the ports.          Ready registers clear from the first reset      ``test=resets``, ready low from E + 1
                                                              stage; the cycles are specified.
R15   minor     The ring_clk chain cannot match the 15 clk    Only the clk chains are balanced within 10%.    floorplan and scan target check
                chains in length.
R16   minor     The timing table used non-scan flop figures.  Budgets use the scan flop and the mean clock    placed timing at SS
                                                              arrival.
R17   minor     A two-port 128x64 is used twice per cycle.    Its IR estimate is 4 mW.                        IR analysis on the routed block
====  ========  ============================================  ==============================================  ==========================================

3 Second review
===============

The cases of the second review are listed below. They were found by reading,
and each was worked through on the specification before it was accepted.

====  ========  ============================================  ==============================================  ==========================================
ID    Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  ==========================================
S1    serious   With no free tag, a long message's next chunk When no tag is free, a chunk whose packets are  message model; ``test=order``, tag
                waits while the queue's pending tail link     all acknowledged passes its own tag on to the   exhaustion behind a long message
                takes the one freed tag, and nothing frees a  next chunk of the same message.
                tag again.
S2    serious   A message whose next link is still pending    The walk never follows a pending link; the tag  message model; ``test=order``, completion
                completes, and the walk moves the queue head  stays as the queue's empty head and tail.       with the link pending
                to an unrelated tag.
S3    serious   After a timeout the deadline is not re-armed, A confirmed expiry re-arms the deadline and     ``test=retransmit``, one retransmission
                so the packet is resent every scan pass.      writes a new timer stamp.                       per timeout period
S4    moderate  A second ring request during a pending        It is answered at once with BUSY in its own     ``test=ring``, two requests in
                access is lost.                               slot, and the master retries.                   consecutive ring cycles
S5    moderate  With both resets asserted the handshake       A side in reset loads 0 while the other side    ``test=resets``, joint reset; four-state
                toggles copy each other and never settle.     also reads in reset.                            simulation after reset
S6    serious   Peers in step send 64 consecutive slot        The peer's low bits are added into the PMM      reference model bank study;
                writes to one PMM bank.                       bank function.                                  ``test=full_load``
====  ========  ============================================  ==============================================  ==========================================
