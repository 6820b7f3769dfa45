.. ==========================================================================
.. models.rst: protocol models, reference model and trace checker
.. ==========================================================================

==========================
lundy_txe protocol models
==========================

1 Models
========

The protocol of work requests, packets, acks, retransmits and completions is
checked by two Murphi models before the ack and completion RTL, as the
requirements ask in their section on design review. ``model/murphi/messages.m``
is the protocol at message level, in which every step is atomic.
``model/murphi/ack_pipeline.m`` is the ack path cycle by cycle, with its FAS,
WB and MT countdown read-modify-writes and only the forwarding that the
specification gives. ``make model`` runs both through
``model/murphi/run.sh`` with rumur (Debian package ``rumur``), with the C
verifier built by ``gcc -O2 -mcx16`` and four threads. Every run has a limit
of 300 s.

The Python reference model, ``model/txe_model.py``, is the executable form of
the interface document at transaction level. ``model/check_trace.py`` replays
a testbench trace against it and reports every departure that is fixed by
order. The same file holds the PMM bank study of section 6.

2 Message model
===============

2.1 Contents
------------

The model holds send queues with a reserved tail tag each, the tag free map,
the message table with chunk entries and their NEXT links (a tag, or pending
when no tag was free at posting), the segmenter of each queue, the flows of
one peer with their PMM slots, selective-ack map, retransmit deadline and
queue, a receiver per flow, the network, and the completion walk. The flow
selector takes the least-loaded flow with a free window slot, with any flow
among equals. Tags, queues and flows are scalarsets, and every PSN is kept
relative to its flow's OLDEST, so a state does not depend on the absolute
PSN.

A request has zero packets (standing for DISABLED and MALFORMED, which send
nothing and complete through a zero-packet chunk), one packet, or one chunk
and one packet more. The chunk is two packets and the window two packets,
the smallest sizes at which a message has a second chunk and two packets of
one chunk meet on two flows.

The network holds sets of packets and acks per flow and reorders freely. It
can lose a packet or an ack, and deliver one while keeping a copy
(duplication), up to a budget of faults per run. A packet or ack sent into a
full network is lost. A packet or ack that falls more than one PSN behind
its flow's OLDEST leaves the network, which stands for the packet lifetime
that the 24-bit PSN already assumes. The receiver acks with its cumulative
PSN and selective bits after any packet arrival, duplicates included.

A deadline passes at any time (early timeouts) or, in the smaller runs, only
while nothing of its flow is in the network. The scan, the confirmation
against the timer stamp and the retransmit queue are separate steps, so an
ack can land between any two of them.

2.2 Checks
----------

The checks below are assertions at the step where the fault would show,
invariants over every state, and deadlock detection.

================  ===================================================================
Property          Check
================  ===================================================================
Ownership         Every tag has exactly one owner: the free map, one queue's tail, or
                  one chunk. No tag is released while the segmenter, a window slot or
                  a pending link refers to it. A window slot holds a packet exactly
                  while its PSN is in the span and not selectively acked.
Data              A retired or retransmitted packet's tag still holds its own chunk
                  (queue, cookie, index range). The completion carries the cookie
                  and status of the oldest outstanding request of its queue, after
                  every packet of the request was sent.
Order             Completions of a queue leave in posting order. The walk never
                  leaves a message before its last chunk.
Retransmission    A packet is retransmitted at most once per timeout period, and
                  only while it is in the span and not selectively acked.
Deadlock          A state with no enabled rule is an error unless every request is
                  complete (rumur ``--deadlock-detection stuck``). In runs with
                  cycles in the state graph, every state must reach a state in which
                  every posted request has completed (``liveness``).
================  ===================================================================

An ack, packet or timeout that a state does not expect is an error: an ack
behind OLDEST or beyond the span is dropped, and any other unexpected event
fails an assertion.

2.3 Runs
--------

The message model runs at three sizes, because the full combination of two
queues, four tags, two flows and a lossy network did not finish within the
limit (over 45 million states after 15 minutes). The runs and their results
are listed below. All three pass.

===================  ======  ====  =====  =====  ========================  ==========  =====
Run                  Queues  Tags  Flows  Posts  Network                   States      Time
===================  ======  ====  =====  =====  ========================  ==========  =====
messages_tags        2       4     2      3      reorders only             1,599,315   41 s
messages_network     1       2     2      3      2 losses or duplications  1,096,692   78 s
messages_timeouts    1       2     1      2      3 faults, early timeouts  870,460     45 s
===================  ======  ====  =====  =====  ========================  ==========  =====

``messages_tags`` has no cycle in its state graph, so it relies on deadlock
detection and skips the liveness search. The other two runs include it.

2.4 What it leaves out
----------------------

The model does not contain the following, and the bench covers them:

- Credit below the window, flow enable and ring writes. A flow is open while
  its span is below the window.
- More than one peer, and the queue pick's round robin (any queue may be
  picked).
- Tag exhaustion together with a lossy network. ``messages_tags`` has four
  tags and a network that only reorders, and the lossy runs have one queue
  and two tags, in which a chunk still reuses its tag.
- Spurious timeouts on two flows, and more than three faults in one run.
- The pipelines of every unit. Ack processing, retransmit confirmation and
  the completion walk are single steps here, and section 3 models the ack
  pipeline cycle by cycle.

2.5 Counterexamples
-------------------

Each rule that the model had to add is a constant of ``messages.m``, and
``run.sh`` runs the model once with each set to false and requires the
counterexample below. Tags ``T0`` and ``T1`` are the reserved tails of
queues 0 and 1 after reset, and ``T2`` and ``T3`` are free.

**Chunk without a tag (rule REUSE_CHUNK_TAG).** Without tag reuse the model
deadlocks in 18 steps:

1. Queue 0 posts a zero-packet request at ``T0``. Its new tail is ``T3``.
2. Queue 0 posts a 3-packet request A at ``T3``. Its new tail is ``T2``, and
   no tag is left for A's second chunk.
3. Queue 1 posts a 3-packet request B at ``T1`` with its tail link pending.
   B's second chunk has no tag either.
4. Both packets of A's first chunk and of B's first chunk are sent, received
   and acked.
5. The walk completes the zero-packet request and frees ``T0``.
6. Queue 1's pending tail link takes ``T0``.

Every tag is now held by a done chunk that waits for a next-chunk tag, or by
a tail that waits for a request, and no tag is ever freed again.

**Walk past an unlinked chunk (rule HOLD_UNLINKED_CHUNK).** If the walk
treats a done chunk whose next chunk has no tag like any other chunk, it
follows the NEXT field, which still holds the message's successor link. In
13 steps queue 0 has a zero-packet request, a 3-packet request A with its
tail link pending and no tag for A's second chunk. A's first chunk is acked,
and the walk, after completing the zero-packet request, follows A's pending
successor link as if it were A's second chunk.

**Expiry without re-arm (rule REARM_ON_EXPIRY).** If a confirmed expiry
leaves the deadline expired and the stamp unchanged, the scan finds the same
expiry again at once. In 10 steps a one-packet request is sent and never
acked, the deadline passes, the expiry is confirmed and the packet queued,
the scan fires again, the second confirmation queues it again, and the
packet is retransmitted twice in one timeout period.

With KEEP_PENDING_TAIL false the walk stalls a completion whose link is
pending until a tag frees, in place of rule (b) of section 4. That run
passes: the stall is safe at this size but delays the completion.

3 Ack pipeline model
====================

3.1 Contents
------------

The model holds one peer's four flows in two FAS/WB words (flows ``2w`` and
``2w + 1`` in word ``w``), two packets in flight per flow, and two chunks: A
holds PSN 0 of every flow and B holds PSN 1, so every chunk is acked on four
flows. One clock rule moves every stage, and the environment offers one ack
or nothing in each cycle, with any flow, cumulative PSN and selective bit,
stale and duplicate acks included, up to five acks per run. An atomic
reference applies every ack in order.

The ack stages follow the flow side of the specification (section 4.1):

=====  ==================================================================
Stage  Step in the model
=====  ==================================================================
1      FAS and WB read of the word, which returns the word as it was
       before this cycle's write
2      read data registered
3      forwarding and update: the value from stage 4, then the landed
       writes one and two positions ahead, each matched by flow
4      write of one half by mask, then retire of ``RETIRE_WIDTH`` (1)
       packets a cycle into the MT countdown queue (2 entries)
=====  ==================================================================

Unlike the specification, stage 4 holds while it has packets left to retire
or the countdown queue is full, and stages 1 to 3 hold with it. The model
therefore also checks what the landed writes must do during a hold.

The MT countdown follows the message side of the specification (section
5.2). It reads at cycle ``l``, modifies the registered output at ``l + 1``
with the pending write-back of the same chunk forwarded, and writes back at
``l + 2``, with the write-back ahead of any read.

3.2 Checks and runs
-------------------

With the pipeline drained, the FAS and WB words equal the reference, every
packet that the reference acked has been retired exactly once, and a chunk
is done exactly when its four packets are retired, with its count at zero.
A second retire of a packet, a countdown below zero and a second done event
are assertions. The runs are listed below.

==========================  ==========================================  ==========  =====  ===================
Run                         Change                                      States      Time   Result
==========================  ==========================================  ==========  =====  ===================
ack_pipeline                none, five acks                             9,461,437   56 s   pass
ack_pipeline_no_mask        whole-word write and forwarding, four acks  749,408     4 s    pass
ack_pipeline_short_window   one landed write compared                   12,397      0 s    counterexample
ack_pipeline_landed_clock   landed writes move on every clock           11,184      0 s    counterexample
ack_pipeline_no_mt_bypass   no countdown forwarding                     33,788      0 s    counterexample
==========================  ==========================================  ==========  =====  ===================

The write mask is not needed inside the pipeline when the forwarding takes
whole words, because every write then carries the newest word. It is needed
for every other writer of FAS and WB (init, ring and the retransmit stamp),
which the model does not contain.

3.3 What it leaves out
----------------------

The model does not contain ring accesses and retransmit probes in stage 1,
the span check against the selector's count, credit loads, PMM bank queues
and retire lanes, or more than two packets a flow. Five acks are the most
that finish within the limit (six did not).

3.4 Counterexamples
-------------------

Flows are numbered ``2w + h`` below, and cycle 0 is the first ack.

**Forwarding window one write short.** Cycle 0: flow 3 acks PSN 0 (CUM_PSN
1). Cycle 1: flow 2 acks with CUM_PSN 0 and its SACK bit for PSN 1. Cycle 2:
flow 1 sends a duplicate ack with CUM_PSN 0. Cycle 3: flow 3 repeats CUM_PSN
1. The repeat reads FAS in the cycle in which the first ack writes it, so it
sees OLDEST 0, and with only one landed write compared it retires PSN 0 a
second time.

**Landed writes moving on the clock.** Cycle 0: flow 3 acks PSN 0. Cycle 1:
flow 0 acks both its packets, which holds stage 4 for a second cycle. Cycle
2: flow 2 sends a duplicate ack. Cycle 3: flow 3 repeats CUM_PSN 1. While
stage 4 holds, the first ack's write leaves the landed registers before the
repeat reaches stage 3, and PSN 0 is retired twice. The specification's
stages 2 to 4 never hold (an ack is issued only when the job queue has room
for it), which is what makes its clock-based landed writes correct.

**Countdown without forwarding.** Cycle 0: flow 3 acks PSN 0 (chunk A).
Cycle 1: flow 2 sends a duplicate ack. Cycles 2 and 3: flows 0 and 2 each
selectively ack PSN 1 (chunk B). The two decrements of chunk B read the
count in consecutive cycles, the second misses the first write-back, and
chunk B never completes.

4 Decisions the specification must state
========================================

The models needed the rules below. The specification states each of them,
and the ones marked as covered are checked by the models.

===  =======================================================================  ===============
No.  Rule                                                                     Covered by
===  =======================================================================  ===============
1    With no tag free, a message reuses its current chunk's tag for the next  messages_tags
     chunk once every packet of the current chunk is retired (rule a). The
     reused word's countdown and done bit are rewritten before any packet
     of the new chunk is sent.
2    A done chunk that is not its message's last and has no next-chunk tag    messages_tags
     (WAIT) is held by the walk.
3    A completion whose NEXT is pending is emitted, the pending link is       messages_tags
     cancelled, and the tag stays as the queue's empty head and tail (rule
     b). Stalling the completion until a tag frees is also safe, but slower.
4    When a next chunk takes a tag, it inherits the NEXT and PENDING of the   messages_tags
     loaded chunk, and the queue's pending link moves with it.
5    Freed tags may go to a post, a next chunk or a pending link in any       messages_tags
     order: every order is safe under rule 1.
6    The segmenter reads a message's NEXT before that message's last packet   assumption
     can be retired.
7    A confirmed expiry re-arms the deadline and writes a new stamp. Any new  messages_timeouts
     stamp, from an ack or an expiry, makes a pending expiry of that flow
     stale, and a stale expiry retransmits nothing.
8    A queued retransmit is checked against OLDEST and its SACK bit when it   messages_network
     is sent, not when it is queued.
9    Stage 3 forwards from stage 4 and from the two writes before it. These   ack_pipeline
     landed writes move with the pipeline, or stages 2 to 4 never hold.
10   The MT countdown forwards the pending write-back to the read of the       ack_pipeline
     cycle after it.
11   Writers of FAS and WB outside the ack pipeline write one half by mask,   not modelled
     or go through stage 1 as an operation.
===  =======================================================================  ===============

5 Bench cases
=============

Each counterexample gives one directed test at the ports, listed below with
the expected outcome. The tests use the reset values of the interface
document (MTU 4096 bytes, CREDIT 32, RTX_TIMEOUT 8, RTX_PRESCALE 255) unless
stated.

**B1. Next chunk with no free tag.** Send no ack record. Post single-packet
requests on queues 2 to 127 until exactly one tag is free (895 requests
after reset). Post a request of 33 packets (135,168 bytes) on queue 0, which
takes the last free tag as its queue's new tail and finds none for its second
chunk. Then post a single-packet request on queue 0 (its tail link is
pending) and a 33-packet request on queue 1 (pending as well, and without a
second-chunk tag). Ack all 32 packets of each first
chunk, then ack the single-packet request posted first on queue 2 so that its
completion frees one tag, and post one request on queue 3 in the same cycle
as that completion. Expected: packet 32 of both long requests is sent, with
FIRST 0 and LAST 1, and once every packet is acked every request completes
OK in posting order on each queue. Without rule 1 the engine stops sending
and completing.

**B2. Done chunk without a next-chunk tag.** As B1 up to the acks of the
first chunks, with no tag freed. Expected: no completion on queues 0 and 1
and no completion on queue 0 for the request behind the long one. After one
tag frees, the long request's last packet is sent and its completion leaves
before that of the request behind it.

**B3. One retransmission per timeout period.** Write RTX_TIMEOUT 4 and
RTX_PRESCALE 63 (a 256-cycle period). Post one single-packet request and
never ack it. Over 2,560 cycles, expect every retransmission of the packet
to be at least 192 cycles (the period less the 64-cycle scan delay) after
the previous one, and CNT_TIMEOUT to rise by one per retransmission.

**B4. Duplicate ack three cycles later.** Post a two-packet request on an
idle peer, so that its packets go out on flows ``4p`` and ``4p + 1``. With
the ack pipeline idle, send in consecutive cycles: an ack of flow ``4p`` with
CUM_PSN 1, acks of two flows of another word, and the ack of flow ``4p``
with CUM_PSN 1 again. Expected: no completion until flow ``4p + 1`` is
acked, CNT_ACK counts all four acks, and FLOW_CONFIG.SPAN of flow ``4p``
reads 0 afterwards.

**B5. Duplicate ack across a long retire.** As B4, with the ack in the
second cycle replaced by an ack that retires 17 packets of a third flow
(three retire cycles at RETIRE_WIDTH 8). Expected as B4.

**B6. One chunk acked on four flows in consecutive cycles.** Post a
four-packet request on an idle peer, so that its packets use the peer's four
flows. Ack the four flows in consecutive cycles, then repeat with acks of
flows ``4p`` and ``4p + 1`` (one FAS and WB word) back to back. Expected:
exactly one completion, OK, after the last ack, and each flow's span back to
0.

6 PMM bank study
================

The PMM holds a packet's slot in bank ``(PSN[1:0] + flow[1:0]) mod 4`` in the
original plan, and in bank ``(PSN[1:0] + flow[1:0] + peer[1:0]) mod 4`` in
the candidate, which is the function that the specification now gives
(``flow[3:2]`` is ``peer[1:0]``). ``python3 model/txe_model.py`` computes
the demand on each bank over the first 4,096 cycles after reset, with every
flow starting at PSN 0, one descriptor per cycle and the least-loaded flow
(lowest number among equals). A slot update reads a bank and writes it two
cycles later, and the packet's ack, 32 cycles after the descriptor, reads
the bank once more to retire it. The full-load workload picks a random peer
for every descriptor. The round-robin workload picks queues 0 to 127 in
turn, and queue ``q`` posts single-packet messages to peer ``q mod 64``.

The results are listed below. The demand is in accesses per cycle over the
worst 64-cycle window, and one access per cycle is what a single-port bank
serves. The backlog is the most accesses waiting at one bank. The rate is
descriptors per 1,000 cycles when each bank has a queue of 16 accesses and a
descriptor waits while its bank's queue is full.

===========  =========  =========================  =======  ====
Workload     Function   Worst demand, banks 0-3    Backlog  Rate
===========  =========  =========================  =======  ====
full load    plan       1.77  1.83  1.31  1.23     68       979
full load    candidate  1.17  1.27  1.12  1.20     20       998
round robin  plan       2.50  2.50  2.50  2.50     96       390
round robin  candidate  0.78  0.78  0.78  0.78     1        1000
===========  =========  =========================  =======  ====

With the plan's function every peer's k-th packet goes to the same bank,
because flows that move in step have the same PSN, so all peers load one
bank for 64 cycles at a time. The candidate spreads consecutive peers over
the four banks and holds one descriptor per cycle in both workloads. Under
random peers its bank queues need about 16 entries: with 8 entries the rate
falls to 976 to 982 over three seeds.

7 Reference model and trace checker
===================================

7.1 Use
-------

The testbench run with ``+trace`` prints one line per transfer:
``TXN <cycle> <kind> <hex>``, with the kinds WR, ACK, DESC, CPL, RINGIN and
RINGOUT, the record in full-width hex without ``0x``, and every cycle
counted on ``clk``. ``python3 model/check_trace.py LOG`` reads every TXN
line of the log, ignores other lines, and fails on a TXN line that does not
parse or has the wrong width. It prints one line per check and ends with
``N passed, N failed, N skipped``. A check with nothing to check in the
trace is listed as skipped.

7.2 Checks
----------

The checks are listed below. Within one cycle the checker applies
descriptors before completions and completions before acks.

=========================  ===================================================================
Check                      Departure reported
=========================  ===================================================================
record format              a reserved descriptor or completion bit set, a counter read out of
                           range, or a bad TXN line
packet count               packets of a message other than ``max(1, ceil(LENGTH / MTU))``, with
                           the MTU in force when the request was accepted
packet index and flags     a new packet index sent twice or out of order, FIRST or LAST wrong,
                           or TAG changing within a chunk
message order on a queue   a new descriptor that is not the next packet of the queue's oldest
                           message with packets left, or on a flow of another peer
psn order                  new descriptors of a flow without consecutive PSNs from 0
span limit                 a new descriptor that takes the span above ``min(credit, 32)``, or on
                           a disabled flow
retransmit                 a retransmit of a packet never sent, with changed fields, more than
                           24 cycles after an ack that acknowledged it, or sooner than one
                           timeout period (less the 64-cycle scan delay) after the last one
completion order           a completion that is not for the oldest outstanding request of its
                           queue, or with the wrong cookie
completion status          a status other than OK, DISABLED or MALFORMED as the request's MBZ
                           bits and QC.ENABLE decide, or OK before every packet was sent and
                           acknowledged
ack outcome                a CNT_ACK or CNT_ACK_DROP read outside the counts of accepted and
                           dropped acks
send latency               an uncontended request whose first descriptor leaves more than 9
                           cycles after it
=========================  ===================================================================

The checker keeps every flow's OLDEST, NEXT and span as seen at the ports
and decides each ack's outcome by the rules of the interface document at the
ack's cycle. A request counts as uncontended when no other transfer falls
within 10 cycles before and 9 cycles after it, its queue has no message with
packets left, its peer has an open flow and no ring write is pending.

Where a ring write is between its request and its response, both the old
and the new value of the register are allowed. A credit from an ack may take
effect up to 16 cycles after the ack, and the ack counters may lag the port
by as much.

7.3 Limits
----------

The checker does not check the following, because the order at the ports
does not fix them or the trace does not show them:

- which of a peer's flows is picked, since the engine sees spans a few cycles
  late;
- the retransmit deadline itself, beyond the spacing of retransmissions;
- the 24-cycle retransmit limit while ``desc_ready`` is low, which the trace
  does not show, so traces of runs with back pressure can report a late
  retransmit that the interface document allows;
- resets: a trace must cover one run from reset, since no TXN line marks a
  reset;
- ERROR register bits, CNT_TIMEOUT and the debug windows.

The bench must not ack a PSN before its descriptor has left the engine, or
the checker treats the ack as beyond the span.

``tests/cases/trace/good.log`` and ``tests/cases/trace/bad.log`` are written
by ``model/make_cases.py``. The checker passes the first (11 checks) and
fails five checks on the second, with six departures: a skipped PSN, a
retransmit of an acked packet, a completion before its last ack, a wrong
status, a wrong CNT_ACK and a late first descriptor. The checker has not yet been run on a trace of
the RTL.
