.. ==========================================================================
.. verification.rst: top-level testbench and test plan of lundy_txe
.. ==========================================================================

=============================
lundy_txe verification plan
=============================

1 Testbench
===========

``lundy_txe_tb`` (``tb/lundy_txe_tb.sv``) is a self-checking testbench of the
whole block. It is written from the interface document, with the expected
outcomes of the protocol models' cases taken from doc/models.rst. It drives
and observes the ports, never reaches inside the design, and judges every
transfer against its own model of what the interface document allows. Every
run is built once by Verilator (``--binary --timing``) and selected by a
``+test=NAME`` plusarg. sign-off adds ``+period_ns`` for ``clk``.

The bench is built from the parts listed below.

===================  =========================================================
Part                 Function
===================  =========================================================
Clocks               ``clk`` at ``+period_ns`` (1.111 ns), ``ring_clk`` at
                     ``+ring_period_ns`` (10 ns) with a 3.7 ns offset, so
                     the two phases drift
Port drivers         valid/ready sources for work requests and acks, ready
                     patterns for descriptors and completions, the two resets
Request generator    full-load, partial-load and random posting patterns
Network model        a receiver per flow that turns delivered descriptors into
                     cumulative and selective acks, with delay, reordering,
                     packet loss, ack loss and credit updates per run
Scoreboard           messages, flows, packets, retransmit bursts, registers
                     and counters, as described in section 2
Ring master          requests for this node, foreign frames for other nodes,
                     and a checker of every slot on ``ring_out``
===================  =========================================================

Inputs change a quarter period after the rising edge of their clock, and all
outputs are sampled at the rising edge, so no input races a clock gate.
Every bench variable has a stated initial value, and no output is judged
before edge E + 2 of the first reset, so the runs also hold from the random
starts of the gate-level simulations. Random choices come from a
xorshift generator that the bench seeds itself (``+seed=N`` in
``test=random``, default 7).

A run ends with ``BENCH PASS`` when no check failed. A failed check prints
``BENCH FAIL`` with the cycle, the port, the expected and the seen value, and
the run stops after ten failures. Every run has a watchdog of 20,000 to
120,000 core cycles. ``+trace`` adds one line per transfer for the reference
model's checker: ``TXN <cycle> WR|ACK|DESC|CPL|RINGIN|RINGOUT <hex>``, with
the record in full width, most significant digit first. ``<cycle>`` counts
rising edges of ``clk`` from time 0, also for the ring lines. Transfers at
edges E and E + 1 of a core reset and ring frames during a ring reset are not
traced.

2 Scoreboard rules
==================

The scoreboard enforces the rules listed below. Each rule is checked at every
transfer of every run unless the table says otherwise.

===========================================  ================================
Rule                                         Interface document
===========================================  ================================
Every accepted work request gets exactly     section 4.1
one completion, per queue in posting order,
with its cookie and status (OK, DISABLED,
MALFORMED)
An OK completion leaves only after an ack    sections 3.2 and 3.4
transferred at an earlier edge retired
every packet of the message
Every packet of an OK message leaves once    sections 3.1, 3.3 and 4.1
as a new descriptor, in index order, with
the message's QUEUE, COOKIE and MTU, and
FIRST, LAST and INDEX as computed from
LENGTH and the MTU taken at acceptance
Messages of one queue are sent in posting    section 4.1
order
New PSNs are consecutive on each flow from   section 4.1
0 after reset, the flow is one of the
message peer's four, and reserved bits
are 0
The span never exceeds 32, nor the credit    section 4.1
in force (see section 4)
No new descriptor on a disabled flow, nor    sections 4.1 and 6
while CONTROL.ENABLE is 0 (see section 4)
The least-loaded open flow, lowest number    section 4.1
first, is chosen (only for peers that a run
marks as quiet, see section 4)
A retransmit repeats the original            section 4.2
descriptor with RETRANSMIT set, for a PSN
already sent as new
No retransmit more than 24 cycles after an   section 4.2
ack that retired the packet, while
desc_ready stayed 1
Retransmits of one timeout come in PSN       section 4.2
order, skip only retired packets, and
repeat each packet once
Retransmit timing: no burst earlier than     section 4.2
RTX_TIMEOUT ticks less 16 cycles after the
deadline was armed, and none missing later
than RTX_TIMEOUT + 1 ticks plus 112 cycles
plus 16 cycles for every retransmit sent
since the arm (runs ``test=retransmit``,
``errors`` and ``window``)
Burst order: once a flow's timeout is due,   section 4.2
no other flow starts more than two bursts
before the flow's own burst starts, unless
an ack moves its OLDEST (reading 17, in the
random case of ``test=retransmit``)
An ack is dropped for MBZ bits, or when      section 3.2
D exceeds the span; otherwise it retires
the covered packets and loads the credit
A TAG is carried by one chunk only, from     section 4.3
its first descriptor until every packet of
the chunk is retired
desc_valid and cpl_valid hold their record   section 2
while ready is 0
Ready and valid outputs are 0 from edge      section 4.5
E + 1 of a core reset; wr_ready and
ack_ready rise by edge R + 140; transfers
at edges E and E + 1 are discarded
Ring frames not addressed to this node are   section 5.2
forwarded unchanged one cycle later; empty
slots stay empty unless a response fills
them; a request taken off leaves its slot
empty; a second request gets BUSY in its
own slot; each request gets one response
within 80 ring cycles
Responses carry KIND 2, this node, the       sections 5.1 and 5.2
request's TAG and ADDRESS, and DATA 0 for
writes and errors
Register values, field masks and access      sections 5.3 and 6
types; counters and ERROR exact when the
block is quiet
===========================================  ================================

The network model only acknowledges descriptors that it has received, so
every ack that it sends is legal at the time the engine processes it. The
acks that a run makes by hand are either legal in the same way or illegal by
a margin that does not depend on the engine's pipeline (a cumulative PSN
behind OLDEST, or at least 33 beyond it), or are sent while the flow is
quiet.

3 Runs
======

The twelve runs are listed below with what they drive, what they add to the
scoreboard, and the review finding that each covers.

=================  =================================  ==============================  =======
Run                Drives                             Checks beyond the scoreboard    Review
=================  =================================  ==============================  =======
``full_load``      all 128 queues post single-packet  at least 995 descriptors, acks  R1, S6
                   requests to all 64 peers, one a    and requests per 1,000 cycles
                   cycle, an ack for every            over 4,000 cycles after an
                   descriptor 6 cycles later, both    800-cycle warm-up; CNT_WR
                   ready inputs held at 1, until      exact beyond 65,536
                   65,600 requests are taken
``partial_load``   32 queues post one request every   one descriptor for each         R6
                   4 cycles, acks as in full load     request in the window
``idle``           random traffic, a drain, 3,000     request and ack taken at the    R6
                   idle cycles, then a request, an    first edge after the idle, the
                   ack with a credit and a ring read  credit and counters read back
                   together
``latency``        32 requests one at a time to       first descriptor at most 9      \-
                   random queues and peers, 1 to 40   cycles after the request
                   packets, MTU changed every 8;      transfer edge; least-loaded
                   then two single-packet requests    flow choice; each request on
                   on queue 127, one at a time        queue 127 completes within
                                                      1,000 cycles
                   then four queues sending a         and at least 750 descriptors
                   64-packet message each to peer 45  per 1,000 cycles to that peer
                   together                           over 200 cycles (reading 18)
``order``          long requests (40 to 100 packets   completion gaps of one queue    R3, R5,
                   at 256 bytes) ahead of short ones  printed; exactly the requests   R9, S1,
                   on one queue with other queues     that section 4.3 gives a tag    S2, D7
                   posting; 48 completions of one     are sent, the rest wait with
                   queue released together; three     wr_ready 0; 1,024 in flight
                   tag patterns with acks held; one   when the last 128 fall on
                   completion freeing a tag for a     distinct queues; two waiting
                   waiting request; two 33-packet     requests taken after one tag
                   messages with no tag for their     frees; packet 32 of both long
                   second chunk (B1, B2); the first   messages sent with only their
                   chunk of a 40-packet message       first chunks acked; the freed
                   acked while no tag is free, then   tag reaches one chunk only;
                   two rounds on two queues;          the message behind each
                   33-packet messages on queues 0     33-packet one waits for its
                   and 52 loaded with no tag for      packet 32; every message
                   their second chunk and a message   completes
                   posted behind each; a request
                   completing with its link pending;
                   41 rounds of a post that links a
                   pending tail (D7); 16 rounds of
                   a 16-packet message with one to
                   four single-packet ones behind
                   it, on queues 40 to 47 in pairs
``retransmit``     RTX_TIMEOUT 3, RTX_PRESCALE 15;    exactly one retransmit for one  R11, S3
                   one lost packet; a flow losing     loss; three timeouts while the
                   everything; one unacked packet     flow loses everything; in B3,
                   for 2,560 cycles at RTX_TIMEOUT 4  retransmits at least 192
                   and RTX_PRESCALE 63 (B3); sixteen  cycles apart and CNT_TIMEOUT
                   flows in turn at RTX_TIMEOUT 2     rising by one for each; three
                   and RTX_PRESCALE 63, one in every  timeouts on each of the
                   scan group and each on its own     sixteen flows within 1,500
                   lane, three timeouts each; a       cycles; timing checks on,
                   cumulative ack in the middle of a  except in the bursts at 40%
                   32-packet burst; bursts over six   desc_ready and under the
                   queues' packets on one flow with   stream of acks, where each
                   desc_ready at 40%; RTX_TIMEOUT 0   retransmit must still equal
                   and RTX_PRESCALE 7, with acks      its original and no packet is
                   moving OLDEST by one packet every  sent again more than 24 cycles
                   2 to 8 cycles on four flows that   after the ack that retired it;
                   time out every 16 cycles; 8%       RTX_TIMEOUT and RTX_PRESCALE
                   packet and 20% ack loss on 32      read back as written; the held
                   flows; a four-packet burst on      burst sends all four packets
                   flow 24 held by desc_ready at 0    in PSN order within 100 cycles
                   for 24 cycles, right after a       of desc_ready rising;
                   burst on flow 20 at least 40 PSNs  CNT_TIMEOUT up by 16 or more
                   away; four 32-packet messages to   within 96 cycles of the last
                   each of peers 10 to 13 at          re-arm, and each flow's first
                   RTX_TIMEOUT 31 and RTX_PRESCALE    retransmit within 656 cycles
                   200, then RTX_TIMEOUT 1 and        of its re-arm
                   RTX_PRESCALE 15, and 260 cycles
                   later an ack moving OLDEST by one
                   on each of the 16 flows
                   then, after both resets, one       CNT_TIMEOUT up by 256 or more
                   packet on each of the 256 flows    at a read sent after the last
                   and no ack, at RTX_TIMEOUT 4 and   flow's timeout bound (reading
                   RTX_PRESCALE 15; after both        16); in the random case, burst
                   resets again, 4,000 cycles of      order (reading 17) and every
                   requests from all queues to all    request completed
                   peers, one every one to three
                   cycles, half of them one packet,
                   most at most four and 6% of 5 to
                   80 packets, with 18% packet loss,
                   30% ack loss, acks 0 to 200
                   cycles later and 10% of them with
                   a credit of 8 to 32, at
                   RTX_TIMEOUT 4 and RTX_PRESCALE 39
``backpressure``   desc_ready and cpl_ready toggling  output records held while       R7
                   every cycle, then random at 50%,   ready is 0; every transfer
                   15% and 10%, with gaps in          counted once
                   wr_valid and ack_valid and 2%
                   packet loss
``errors``         every group of MBZ bits in work    status and order of             R12
                   requests; a disabled queue; a      completions, ERROR bits,
                   DISABLED and a MALFORMED request   counters, credit unchanged by
                   of 100 packets, each the first on  dropped acks; the MT_DEBUG
                   its queue since reset; an ack      words of the two refused
                   with MBZ bits; cumulative PSN      requests; packets beyond the
                   beyond NEXT, at NEXT and behind    span are retransmitted; the
                   OLDEST; selective bits beyond the  eight messages of each round
                   span; 32 rounds of one ack that    complete within 500 cycles,
                   retires four two-packet and then   and so do the two of each of
                   four single-packet messages on     the 24 rounds and each request
                   flow 36, with 24 MALFORMED         of the pairs
                   requests on idle queues from 16
                   cycles before the ack to 15 after
                   it; 24 rounds of a three-packet
                   message in PMM banks 1 to 3 of
                   flow 36 and a single-packet one
                   in bank 0, acked one after the
                   other 1 to 8 cycles apart and 6
                   to 8 cycles into 24 MALFORMED
                   requests on idle queues; after
                   refused requests on two queues in
                   turn, two MALFORMED or two
                   DISABLED requests on one queue 0
                   to 16 idle cycles apart, and a
                   MALFORMED request behind an OK
                   message acked from 10 cycles
                   before it to 6 after it
``ring``           a scan chain probe and both        read-back values and masks,     S4
                   resets; every register field,      ERROR for unmapped and
                   unmapped addresses, writes to      read-only, BUSY, debug windows
                   read-only registers, two and more  readable, SPAN of busy flows;
                   requests back to back, 40% to 80%  a debug read with scan_en 1
                   foreign frames, ``ring_node_id``   returns the previous read's
                   42; FSS, FAS and WB debug reads    word, and the memory is
                   with scan_en 1 where no chain is   unchanged after it; the write
                   stitched; 1,200 acks on flow 36,   answered while the acks still
                   one an edge, each loading a        come, and read back
                   credit of 20 to 31 with OLDEST
                   unchanged, and a FLOW_CONFIG
                   write of flow 40 50 cycles into
                   them
``window``         a peer held at 32 on all four      128 packets in flight exactly   R2, R4
                   flows; credits and enables from    and other peers unaffected;
                   the ring and from an ack; credits  exact packet counts under each
                   lowered by the ring on a busy      credit; least-loaded choice;
                   peer; partial acks; acks of one    completion of the chunk;
                   chunk on four flows in             retransmits that skip the
                   consecutive cycles; selective      selectively acked packets; no
                   acks on both flows of a word       completion before the last
                   back to back; a duplicate ack      flow is acked, SPAN 0 read
                   three cycles later, alone (B4)     back on every acked flow;
                   and across a 17-packet retire      packets of peers 17 to 24 sent
                   (B5); a four-packet chunk acked    on their three open flows;
                   on four flows, then one word       nothing sent to peer 25 after
                   back to back (B6); peers 17 to 24  the acks
                   with flow 2 at credit 2 and flow
                   3 disabled; acks on peer 25 with
                   all its flows disabled
``resets``         core reset alone, ring reset       RING_STATUS and ERROR during    R8, R10,
                   alone with a write pending in the  the core reset; the waiting     R14, S5
                   core and frames during the reset,  request and ack taken at the
                   both together, and a ring write    first ready edge; a QC write
                   pending when the core reset        in the first access that
                   starts, all in mid-traffic; a      RING_STATUS allows; reset
                   ring reset alone while a           values; exactly one ERROR; no
                   FLOW_CONFIG write waits in the     response for the dropped write
                   core behind 300 acks that load     and exact reads after it; each
                   credits on another flow; 21        write answered OK with DATA 0
                   one-cycle ring resets 0 to 6 ring  and read back as written
                   edges after the slave takes a
                   FSS_DEBUG, PMM_DEBUG or CONTROL
                   read, with ring_clk at 10.117 ns,
                   each followed by a FLOW_CONFIG
                   write of peer 38 at the first or
                   second edge handled after it
                   then four more such resets 1 to 4
                   ring edges after the slave takes
                   a PMM_DEBUG read of a bank kept
                   busy by selective acks on eight
                   peers (reading 19)
``random``         four phases of random posting,     the whole scoreboard            \-
                   lengths, MTU, loss, ack loss, ack
                   credits, ready patterns and
                   gaps, with ring events (counter
                   and debug reads, credit, enable,
                   QC and CONTROL.ENABLE writes,
                   illegal acks)
=================  =================================  ==============================  =======

Some steps are placed by the structure in the specification rather than by
the interface document. The second request on queue 127 in ``test=latency``
finds no queue above the walk's last pick, so the round robin of the walk has
to wrap (*Message side*, section 6.2). The sixteen flows of
``test=retransmit`` are flow 16g + (7g mod 16) of scan group g, so every group
and every lane of the timer scan is timed once (*Flow side*, section 6.2).
Each of their timeouts moves the deadline by three ticks, so the three
deadlines of a flow take both values of each of its three low bits. In
``test=errors`` every round starts at a PSN that is a multiple of 32, so
the first retire group of the ack holds the eight packets of the two-packet
messages and the second group the four
single-packet retires (*Flow side*, section 4.5). Across the 32 offsets the
done events of the malformed requests, the countdown done events and the
single-packet retires meet in the completion stage (*Message side*, section
6.1). In the 24 rounds that follow, the single packet lies in PMM bank 0,
whose lowest slot is retire lane 0, and the three-packet message ahead of it
in the other three banks, so the first ack brings one countdown and the
second one single-packet retire in lane 0. For some gap and lead the retire
enters the completion stage in the cycle of the countdown's done event, with
a zero-packet done event beside it. Both done ports are then taken, and the
retire must wait a cycle and still lead the lane order.

The last step of ``test=order`` is placed by the tag allocator and the stage
buffer (*Message side*, sections 7.1 and 4.5). Each of its 16 rounds posts a
16-packet message and one single-packet message behind it on an even queue
from 40 to 46, and waits for both completions. It then posts a 16-packet
message on the next queue with one to four single-packet messages behind it,
and waits again. The single-packet message of the first half is the last load
of the load engine (*Message side*, section 4.3) before the second half, and
its tag is freed when it completes. The free map is searched from its lowest
tag and no other request is in flight, so the freed tags come back as the
entries of the posts behind the second long message. These entries are copied
into the stage buffer while no load runs, and only the load of their own queue
may take them. Every message must leave once, on its own queue and in posting
order, and complete with its own cookie. A build with a monitor inside the
intake, outside the repository, shows that 3 of the 16 rounds copy an entry at
the tag of the last load. On a copy of the intake whose stage buffer serves
that tag without a load running, queue 44 sends packets of a message of queue
45 to peer 45, and queue 45 gets a completion before its packet is
acknowledged and then one more than it has posted. With assertions built in,
the intake's own check of the loaded word stops that run first.

Four later steps hold bounds that the table only names. In
``test=errors`` each history posts refused requests on the two queues in
turn, each completing before the next, so that freed tags are taken again
and the queue's next tags hold completed error words of both queues. In
``test=resets`` the ring clock runs at 10.117 ns for the one-cycle resets.
Its edges then move by about 0.12 ns against the core clock every ring
cycle, so the 21 rounds meet the crossing at different phases. In
``test=ring`` the write takes one cycle of the ack pipeline's memories
(*lundy_txe interface*, section 4.4), so the ack stream cannot hold it back.
Its response must come within the ring monitor's 80 ring cycles (about 720
core cycles, several hundred more than the crossing takes) while the stream
still runs. In ``test=retransmit`` each of the sixteen flows must time out
within two ticks and 64 cycles of its re-arm (96 cycles), after which
CNT_TIMEOUT is read. A flow's first retransmit may then wait behind one
burst of at most 32 packets of each of the sixteen flows, which reading 3 of
section 4 allows 16 cycles a retransmit, and 48 cycles more, which gives
8,336 cycles from the re-arm.

Every run starts from both resets, ends with a drain in which the network
heals and every request must complete, and then reads the counters and ERROR
and compares them exactly. ``test=retransmit`` resets both domains again
before each of its last two cases. ``test=resets`` also reads RING_ID in the
background. Before each reset and at the end of the run the background reader
is stopped, and the bench waits until its last access has had its response,
so every request is still checked for exactly one response. The runs print the figures listed below.

================================  =============  ==============================
Figure                            Run            Meaning
================================  =============  ==============================
``desc_per_kcycle``               full_load      descriptors per 1,000 cycles
``ack_per_kcycle``                full_load      acks per 1,000 cycles
``wr_per_kcycle``                 full_load      requests per 1,000 cycles
``steady_start_ns``,              full_load,     measurement window, for power
``steady_end_ns``                 partial_load
``idle_start_ns``,                idle           idle window, for power
``idle_end_ns``
``latency_max_cycles``            latency        worst request-to-descriptor
``order_completion_gap_max``      order          worst gap between completions
                                                 of one queue, not judged
``order_requests_in_flight``      order          requests in flight with no ack
                                                 when the last 128 fall on
                                                 distinct queues
``order_tags_in_turn``,           order          requests in flight with no ack
``order_tags_distinct_tail``,                    in each tag pattern
``order_tags_random``
``together_timeouts``             retransmit     timeouts counted within 96
                                                 cycles of the sixteen re-arms
``scan_bound_spread``             retransmit     cycles from the first to the
                                                 last of the 256 arms
``scan_bound_timeouts``           retransmit     timeouts counted at the read
                                                 after the last timeout bound
``burst_order_bursts``            retransmit     bursts seen in the random case
``shared_peer_desc_per_kcycle``   latency        descriptors per 1,000 cycles
                                                 to the peer of four queues
``cycles``                        every run      core cycles of the run
================================  =============  ==============================

4 Readings of the interface document
====================================

Where the interface document leaves a rule open, the bench takes the
strictest reading that the document supports. These readings are listed
below.

1. A retransmit never leaves before the new descriptor of the same PSN.
   Section 4.2 says that a packet is sent again, which needs a first send.
2. A packet granted under an old credit, enable or CONTROL.ENABLE may still
   leave. The old value is allowed from the ring request until 40 descriptor
   slots after the response, and from an ack transfer for 40 slots. A slot is
   an edge with desc_ready 1 at which no retransmit is taken.
3. The retransmit timing window allows 16 cycles before and 48 cycles after
   section 4.2's bounds, for the descriptor pipeline and the ack pipeline.
   Section 4.2 bounds the moment a timeout is taken, which the ports show
   only when its burst leaves, and it gives no retransmit rate. The late
   bound therefore grows by 16 cycles for every retransmit sent since the
   deadline was armed. A timeout is taken to include every packet that left
   64 cycles before the burst's first retransmit.
4. The ring output is a register: a frame sampled at edge t is on
   ``ring_out`` for edge t + 1. At a ring reset, the frame sampled at E' is
   handled normally, frames sampled at E' + 1 to R' are ignored, and the frame
   sampled at R' + 1 is the first handled. A response may fill the slot of
   edge E' + 1.
5. A ring request is pending from the edge that takes it until its response
   leaves. A request that arrives while a response waits for a slot gets
   BUSY.
6. A ring read request carries random DATA, which the slave must ignore.
7. A ring reset alone leaves every core register as it was. A write pending
   in the core at a ring reset may or may not have taken effect, and no
   response may appear for it after edge E' + 1.
8. A ring request sampled one or two core edges before the core reset starts
   is pending when it starts and gets ERROR.
9. QC words have only ENABLE, so every other bit of both halves reads 0. A
   ring write of CREDIT reads back as written, while a credit above 32
   loaded from an ack may read back as 32.
10. Section 4.3 is applied as a count. After a drain every queue holds its
    reserved tail and 896 tags are free. A request takes a free tag, else its
    queue's tail, else it waits with every request behind it. A single-packet
    request is in flight once its descriptor has left, so with acks held the
    number of new descriptors must equal this count exactly, and it is never
    below 896. A waiting request may still be transferred into the port's
    skid buffer, so up to 4 transfers beyond the count are allowed, but
    wr_ready must be 0 from 20 cycles after the last request with a tag. A
    completion that frees one tag while only one queue has lost its tail lets
    exactly the requests through that one more free tag would.
11. CNT_TIMEOUT counts at least the retransmit bursts seen at the port.
12. A request taken while a QC or MTU write is in flight may see either
    value, so the bench stops posting during such writes.
13. A message's next chunk never waits for a free tag once every packet of
    its current chunk is retired (doc/models.rst, rule 1 of section 4), so in
    case B1 packet 32 of both long messages must leave while the other
    requests' acks are held.
14. The specification keeps every memory enable low while scan_en is 1 and
    a register file's output until its next read (*Clocks, resets and
    register ring*, sections 2 and 3). With the block quiet, a debug read of
    FSS, FAS or WB in shift therefore returns the word of the previous read
    of that memory, and the memory is unchanged afterwards. This holds only
    where scan_en reaches no flop, as in the RTL and the synthesized
    netlist. In the final netlist every flop loads its scan input while
    scan_en is 1, and the interface document requires scan_en to be 0 in
    functional operation (*lundy_txe interface*, section 2). ``test=ring``
    therefore starts with a chain probe. It holds scan_en at 1 with the port
    checks off, shifts ones and then zeros for 4,096 core cycles each, and
    records whether scan_out ever leaves 0. Each phase is longer than any
    chain on either clock, so a stitched chain of either polarity shows a 1.
    Both domains are then reset as at the start of every run. Where scan_out
    stayed at 0 the run prints ``BENCH NOTE`` with the cycle count and makes
    the three reads in shift. Where it did not, the run prints ``BENCH
    SKIP`` with the reason and leaves the three reads out. No other effect of
    scan_en is judged by the bench.
15. A DISABLED or MALFORMED request is stored as an ERROR word at its
    queue's tail, which after a reset is tag q for queue q, and the word
    stays as written until the tag is taken again (*Message side*, sections
    2.1 and 7.1). The bench reads it through MT_DEBUG right after the
    completion and compares QUEUE, PEER, COOKIE, MTU, WAIT, ERROR, CHUNK,
    LAST and the status in COUNT.
16. Section 4.2 takes a timeout between RTX_TIMEOUT and RTX_TIMEOUT + 1
    ticks after its arm, plus a scan delay. With all 256 flows due together
    the scan delay is at most 404 cycles (``RTX_SCAN_BOUND`` in the
    bench). The bench sees the arm of a flow with span 0 when its packet
    leaves, which is after the arm in the engine. In the scan-bound case of
    ``test=retransmit`` the 256 first packets leave within about 390 cycles,
    and a read of CNT_TIMEOUT sent after the last packet's edge plus 5 ticks
    and 404 cycles must exceed a read made before the requests by 256 or
    more. A flow can time out again before that read, so the count bounds
    the flows served from below only loosely.
17. A burst is a run of retransmits of one flow at the port with no
    retransmit of another flow inside it, and a run whose PSN does not
    advance starts a new burst. Section 4.2 serves the waiting flows in turn
    in flow-number order. Once a flow's timeout is taken, every other flow
    therefore starts at most one burst in its turn and one that was already
    held before the flow's own burst starts. A flow's timeout is due at its
    last arm seen at the port (a packet sent at span 0, an accepted ack that
    moves OLDEST, or the start of its own burst) plus RTX_TIMEOUT + 1 ticks,
    the 404 cycles of reading 16 and the 48 cycles of reading 3, because an
    ack reaches the timer through the ack pipeline. From then on the bench
    counts every other flow's burst starts and fails at the third, until the
    flow's burst starts or an ack moves its OLDEST, which may drop the burst.
18. *Message side*, section 4.2 gives an aggregate rate of one packet a
    cycle with three or more queues sending, and its second room test
    passes a peer that was picked in each of the two cycles before when the
    peer's room code is 3. In ``test=latency`` four queues send 64-packet
    messages to one peer whose flows have credit 32, with an ack 6 cycles
    after each descriptor, and the bench requires 750 descriptors per 1,000
    cycles over 200 cycles. That is below the specification's figure, which
    the RTL does not reach (section 5). A selector that refused a peer
    picked two cycles before would send one every other cycle.
19. A PMM_DEBUG read takes a read cycle of its bank behind the bank's queued
    retire reads (*Flow side*, sections 5.1 and 8), and the bank of a packet
    is given in section 4 of the specification. In the busy-bank rounds of
    ``test=resets`` eight peers hold a full window on every flow with their
    acks muted and the timer far off, and one selective ack per flow
    retires the packets of its window that lie in one bank. The read of that
    bank is then still open in the core when a one-cycle ring reset 1 to 4
    ring edges after it ends, and the rules of a ring reset alone apply: its
    response is discarded, no second access is made, and the FLOW_CONFIG
    write sent after the reset is answered OK with DATA 0 and reads back as
    written.

5 Limits of the bench
=====================

The bench does not check the following.

- The aggregate rate of one packet a cycle with three or more queues
  (*Message side*, section 4.2) is held at 750 per 1,000 only. Four queues
  sending to one peer give about 850 on the RTL, and four queues sending to
  four peers about 900.
- The scan-bound case counts timeouts and not flows, and every flow times out
  again about every 5 ticks while it waits, so a slow scan still passes it
  when its backlog clears within 404 cycles of the last due flow.
- Burst order is judged only in the random case of ``test=retransmit``.
- The root clock gates are not seen, because the bench stays at the ports.
  A gate held open in idle changes no output and shows only in the idle
  power of ``test=idle`` on the routed netlist.
- The completion rate of a single queue is printed, not judged, because the
  interface document gives no rate.
- The contents of the debug windows are compared only for the ERROR words
  of reading 15 and across scan_en (reading 14). Elsewhere only their status
  is checked.
- RING_STATUS is compared only once the core is known to be ready, and during
  a core reset, because the crossing delay of the status is not specified.
- Credits from acks and the ring are judged with the grace of reading 2, so a
  credit violation shorter than 40 slots after a change is not seen.
- A timeout taken late while other bursts are leaving is seen only when it
  exceeds the allowance of reading 3.
- scan_en is raised only in ``test=ring``, for the chain probe and around
  single debug reads. The chains themselves are not checked by the bench,
  because they exist only after stitching. ``make scan-shift`` shifts a
  random pattern through every chain of the final netlist.
- On a netlist with stitched chains the reads in shift of reading 14 are
  skipped, so the gate-level runs do not check the memory enables in shift.
  ``make scan-shift`` checks them on the final netlist instead. It counts the
  edges of every SRAM macro's clock in shift at which ``ce_in``, ``we_in``,
  ``ren_in`` or ``wen_in`` is 1, and fails on any such edge and on a macro
  whose clock has no edge. ``make scan-shift-fault`` shows it failing on a
  copy of the netlist in which the scan_en term of the FSS write enable's
  gate is tied off.

6 Model and review cases
========================

The cases that the protocol models found (doc/models.rst, section 5) and the
second review's cases (doc/design_review.rst, section 3) are held by the runs
listed below.

======  ================  ===================================================
Case    Run               Step of the run
======  ================  ===================================================
B1      ``order``         long messages whose next chunk finds no free tag
B2      ``order``         the same, no completion before the last packets
B3      ``retransmit``    one retransmission per 256-cycle timeout period
B4      ``window``        duplicate ack three cycles later
B5      ``window``        duplicate ack across a 17-packet retire
B6      ``window``        one chunk acked on four flows, then one word
S1      ``order``         as B1
S2      ``order``         a message completing while its link is pending
S3      ``retransmit``    as B3
S4      ``ring``          a second request while one is pending
S5      ``resets``        both resets together in mid-traffic
S6      ``full_load``     the throughput checks
======  ================  ===================================================

In B1 the request on queue 3 is presented in the cycle after the completion
that frees the tag, because a bench source can only react to a transfer at
the next edge.

Finding D7 of the design review (section 6) is held by the last step of
``test=order``. Every peer is muted and single-packet requests on queues 8
to 127 leave six tags free. Each round then posts an 8-packet message on
queue 1 to peer 0, six single-packet messages behind it and one more
request. The head and the first five behind it take the six free tags, so
the sixth is written with its link pending, and the extra request waits in
the intake for a tag. The first four messages behind the head are copied
into the stage buffer (*Message side*, section 4.5), so the pending tail is
read from MT. The oldest filler is acked a set number of cycles after the
head's transfer, from 40 in the first round to 80 in the last, and its
completion frees the tag that the waiting request takes. Peer 0 is then
unmuted, every request of the round must complete in posting order with its
own cookie, and one filler takes back the tag that the round leaves free.

A build with a monitor inside the intake, outside the repository, shows that
the round at 59 cycles posts the request in the cycle in which queue 1
starts its load of the pending tail, and that the load reads the tail from
MT in the cycle after the LINK. The rounds at 57 and 58 cycles post it one
cycle ahead of the start. The round at 60 cycles posts it 7 cycles after the
start, when the load has ended, because a post waits while a load of its
queue runs (*Message side*, section 3.2).

The run passes on the RTL with the LINK priority of *Message side*, section
4.4, removed as well, with and without assertions. The turn on the MT
channel passes to the loads only when a post is issued while a load
operation waits, and it returns to the posts when that operation is issued.
A load starts only after its predecessor has issued all of its operations,
so in the first cycle of its read the turn belongs to the posts and a LINK
posted in the cycle of the start goes first. A read that has already lost a
turn can go ahead of a later LINK, but that LINK belongs to another queue,
because a post waits while a load of its queue runs. The step therefore
reaches the case of D7 but does not tell the two arbiters apart.

7 Status
========

Runs that fail on the current RTL are listed in ``tb/pending`` with their
reason, one row each, and stay in the run list.

8 Runs outside the sign-off list
================================

Three more runs hold the throughput and capacity rules that the RTL does not
meet yet. They are part of the same testbench, but they are not in the run
list of ``design.json``, so sign-off and CI do not run them. ``make
bench-misses`` builds the testbench with Verilator into
``$(BUILD)/bench-misses`` twice, at RETIRE_WIDTH 4 and at RETIRE_WIDTH 16
(``WIDE_RETIRE``). It runs the three at 4 and ``test=retire_rate`` at 16,
prints their figures and verdicts, and fails when any of them fails. The runs
are listed below.

=================  ============================================  ===========================
Run                Drives and checks                             Rule
=================  ============================================  ===========================
``retire_rate``    every flow filled to 32 packets with the      requirement 6; interface
                   network muted and the timer far off. Acks     document, section 4.3;
                   are offered one an edge, each retiring the    specification, section 2
                   next RETIRE_WIDTH PSNs of its flow by
                   CUM_PSN, first across the flows in turn and
                   then flow by flow, and each order must be
                   taken at 0.95 acks a cycle or more. After a
                   second fill, one whole-window ack per flow
                   must take no more than 32 / RETIRE_WIDTH
                   cycles with 5% margin. Both cases are then
                   repeated on mixed windows. From both
                   resets, RTX_TIMEOUT 31 and RTX_PRESCALE
                   65535, request i of 256 goes on queue i mod
                   128 to peer i mod 64, with a LENGTH of 32 x
                   4,096 bytes less 0 to 4,000, so each flow's
                   window holds packets of the four messages
                   of its peer. Acks of RETIRE_WIDTH packets,
                   but at most 8 (4 at RETIRE_WIDTH 4, 8 at
                   16), go over flows 0 to 255 in four rounds
                   and must be taken at 0.95 a cycle or more
``random_queues``  a work request at every edge, on a queue and  requirements 3 and 8;
                   to a peer drawn at random, LENGTH 0 to 256,   interface document, section
                   an ack 40 cycles after every descriptor,      4.1; *Message side*,
                   both ready inputs held at 1. Over 10,000      section 4.2
                   cycles after a 3,000-cycle warm-up, at least
                   995 requests, acks and descriptors per 1,000
                   cycles. A second phase posts on queues 0 to
                   3 in turn, each every fourth cycle, with the
                   same limit
``capacity``       single-packet requests with acks held and     requirement 5
                   the timer far off, until neither a request
                   nor a descriptor has been transferred for
                   400 cycles, first on one queue and then on
                   queues 0 to 7 in turn. 1,024 messages must
                   be in flight in each phase
=================  ============================================  ===========================

RETIRE_WIDTH is a parameter of the testbench (default 4, the design's
default). A netlist has no parameters, so the testbench passes RETIRE_WIDTH
to the design only when ``RTL_PARAMETERS`` is defined, as in the builds of
``make bench-misses`` (``+define+RTL_PARAMETERS -GRETIRE_WIDTH=16``). Without
it, a RETIRE_WIDTH other than 4 fails the run at its start.

``test=random_queues`` takes ``+seed`` as ``test=random`` does. The interface
document allows 896 messages in flight in any pattern and one more on a
single queue (section 4.3), so ``test=capacity`` holds the requirement and
not the interface document.

The runs print the figures listed below.

================================  ===============  ============================
Figure                            Run              Meaning
================================  ===============  ============================
``retire_acks_per_cycle_across``  retire_rate      acks taken a cycle, across
                                                   the flows in turn
``retire_acks_per_cycle_along``   retire_rate      the same, flow by flow
``retire_acks_per_cycle_mixed``   retire_rate      the same, on mixed windows
``retire_cycles_per_window_ack``  retire_rate      cycles a whole-window ack,
                                                   with ``_mixed`` for mixed
                                                   windows
``retire_mixed_ack_packets``      retire_rate      packets retired by each ack
                                                   on mixed windows
``random_queues_wr_per_kcycle``   random_queues    requests per 1,000 cycles,
                                                   with ``_desc_`` and ``_ack_``
                                                   for descriptors and acks
``four_queues_wr_per_kcycle``     random_queues    the same for queues 0 to 3
``capacity_one_queue``,           capacity         messages in flight, with
``capacity_eight_queues``                          ``_transfers`` for the
                                                   requests transferred
================================  ===============  ============================
