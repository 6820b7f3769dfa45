.. ==========================================================================
.. message_side.rst: intake, segmenter, tags and completion reorder
.. ==========================================================================

=============
Message side
=============

1 Design
========

The message side accepts work requests, keeps every posted message in the
message table (MT), cuts messages into chunks of up to 32 packets, offers one
packet a cycle to the flow side, counts retired packets down per chunk and
returns completions in posting order per queue. It is built from
``txe_intake`` (port, QC, segmenter and queue pick), ``txe_tags`` (free map of
the 1,024 chunk tags), ``txe_cpl`` (done map, queue heads, completion walk and
completion port) and ``txe_mt`` inside ``txe_cpl`` (the four MT banks, their
arbiter and the read-modify-write write-back). The SRAM instances are
``u_qc_ram`` in ``txe_intake`` and ``u_mt_bank0`` to ``u_mt_bank3`` in
``txe_mt``.

Every tag holds one MT word. A queue's messages form a list through the NEXT
field of their words: each chunk points to the next chunk of its message, and
the last chunk points to the next message of the queue. Each queue owns one
pre-allocated tail tag, where its next message will be written. ``txe_cpl``
holds each queue's head tag, the oldest chunk not yet completed, and
``txe_intake`` holds each queue's tail and its current chunk.

2 Memory words
==============

2.1 MT word
-----------

The MT word is listed below as the MT_DEBUG window returns it (half 0 is bits
31:0).

=======  ============  ========================================================
Bits     Field         Meaning
=======  ============  ========================================================
6:0      QUEUE         send queue
12:7     PEER          destination peer
28:13    COOKIE        cookie of the work request
31:29    MTU           MTU code taken when the request was accepted
41:32    NEXT          next chunk of the message, or next message of the queue
42       PENDING       NEXT not yet known (no tag was free at posting)
43       WAIT          chunk is not the last one and has no next-chunk tag
44       ERROR         zero-packet chunk of a DISABLED or MALFORMED request
51:45    CHUNK         chunk number within the message (1 in an ERROR word)
58:52    LAST          number of the message's last chunk (0 in an ERROR word)
63:59    COUNT         see below
=======  ============  ========================================================

COUNT holds the packets of the message's last chunk minus one until the chunk
is loaded by the segmenter. From then on it holds the packets of this chunk not
yet retired, minus one, and is counted down by retire events. In an ERROR word
COUNT[1:0] is the completion status. A chunk is the last of its message when
ERROR is set or CHUNK equals LAST. The word is never reset, so no field is
trusted before the intake writes it.

2.2 QC word
-----------

QC holds one word per queue. Only bit 0 (ENABLE) is stored. Every other bit is
written 0, reads 0 through the QC register, and ignores ring writes, so a ring
write of half 0 is a plain write and a ring access to half 1 does not use the
port.

3 Intake pipeline
=================

3.1 Schedule
------------

The uncontended schedule of one work request is given below in cycles after
the port transfer at edge T (cycle k lies between edges T + k and
T + k + 1). Cycles 4 to 8 belong to the flow side and are shown for the total.

=====  =====================================================================
Cycle  Step
=====  =====================================================================
0      request in the port register (MBZ check and ``cfg_mtu`` captured)
1      stage 1: QC read
2      stage 2: QC data used and registered, packet count, tags taken, queue
       tail updated, MT entry write queued, segmenter loaded, queue taken
       as the pick choice
3      field read of the choice, pick registered at the end of the cycle
4      pick visible to the flow side, flow selection
5 - 7  FSS read, PSN assignment, descriptor arbitration
8      ``desc_valid`` 1, sampled by the source at edge T + 9
=====  =====================================================================

Tags are taken in cycle 2 rather than cycle 1, because the number of tags a
request needs depends on the QC enable bit and on the queue's state. This
moves no step of the schedule.

The queue pick takes two cycles (section 4.2). A message posted to an idle
queue skips the first of them when no other queue is eligible, which gives
the schedule above. With other queues sending, the first packet waits for
the round robin and leaves at least one cycle later.

Stage 1 also reads the tail, pending, state and follow fields of its queue
into stage 2, which keeps this copy current with every write to the queue
while it holds the request. Stage 2 therefore decides a post from registers
and only writes the per-queue state.

3.2 Port and stage 2
--------------------

``wr_ready`` is a register with a one-entry skid behind the port register. It
is 0 from ``rst_early`` until ``core_ready`` and falls when the port register
and skid are both held. The MBZ bits are OR'ed into one malformed flag at the
port. The packet count minus one is ``(LENGTH - 1) >> (8 + MTU)`` and 0 for
LENGTH 0. It is computed in stage 1 and registered with the request, so stage
2 starts from the count.

Stage 2 holds a request while any of the conditions below is true, and the
hold reaches ``wr_ready`` through the port register and skid.

==============================================  =============================
Condition                                       Reason
==============================================  =============================
queue tail pending and no tag free              the entry needs a fresh tag
earlier post operations still queued            one post in the channel
load result holding stage 2 (section 4.3)       it needs tags or the tail
load running for the same queue, other than a   the load reads the tail
waiting plain result with its entry linked
cancel from the walk for the same queue         tail and pending change
==============================================  =============================

A post to a queue whose pick result grants the last packet of its message in
the same cycle treats the queue as idle, because the grant ends the message,
and its main write takes priority over the grant's state and slot.

3.3 Tags taken by a post
------------------------

A post takes up to two tags from the two prefetched tags of ``txe_tags``. The
outcomes are listed below.

===============================  ================  ===========================
Queue tail                       Entry written at  NEXT of the entry
===============================  ================  ===========================
free tail, a tag free            tail              fresh tag, the new tail
free tail, no tag free           tail              PENDING, tail stays
pending tail, two tags free      first tag         second tag, the new tail
pending tail, one tag free       first tag         PENDING at the new entry
===============================  ================  ===========================

With a pending tail, the old tail's NEXT is then written by a LINK operation
(read-modify-write) to the new entry. A message of more than one chunk posted
to an idle queue is loaded at once and takes one more tag for its second chunk
if one is free, otherwise its first chunk is written with WAIT.

4 Segmenter and queue pick
==========================

4.1 Per-queue state
-------------------

Each queue keeps its current chunk in flip-flops, 79 bits a queue. The
fields are listed below.

==========  =====  =========================================================
Field       Bits   Meaning
==========  =====  =========================================================
state       3      IDLE, SEND, LOAD, REUSE (load of the same tag), WAIT
tag         10     current chunk
chunk       7      chunk number of the current chunk
slot        5      slot of the next packet in the chunk
last_count  5      packets of the message's last chunk minus one
last_chunk  1      the current chunk is the message's last
peer        6      destination peer
cookie      16     cookie
mtu         3      MTU code
link        10     tag of the next chunk or next message
follow      2      CHUNK, WAIT, VALID, NONE (next message not yet linked)
tail        10     queue tail tag
pending     1      tail NEXT not yet known
==========  =====  =========================================================

The packet index of the next packet is ``32 * chunk + slot``. The last slot of
the current chunk is ``last_count`` in the last chunk and 31 in every other
chunk.

Every field is written through a shared port, a queue select with broadcast
data, so each flip-flop is a plain enable flop. The ports are listed below.

=============  ================================  =============================
Port           Source                            Fields
=============  ================================  =============================
main           post in stage 2, or load result   every field except slot,
                                                 tail and pending (slot is
                                                 cleared)
tail           post in stage 2, or load result   tail, pending
               holding stage 2
grant          pick result                       slot, and state at the end
                                                 of a chunk
reuse          ``reuse_valid``                   state
cancel         ``cancel_valid``                  pending (cleared)
=============  ================================  =============================

A load result writes the main port only in a cycle in which stage 2 writes
none of its fields (section 4.3), and the tail port only while it holds
stage 2. A main write takes priority over a grant of the same queue, which
meets it only behind the end of a message (section 3.2). A reuse and a main
write meet only on different queues.

The fields are read through one-hot AND-OR ports: the pick port (every chunk
field and slot of the choice), the stage 1 port (tail, pending, state and
follow), the load start port (link, tag, state), the load result port (tail,
pending, last_count) and the cancel port (tail, pending). Except for the
every queue select is a one-hot register loaded in the cycle before it is
used, so that no decoder lies in front of the per-queue write enables. The
cancel port and the reuse write use ``event_queue_hit``, which ``txe_cpl``
registers together with ``cancel_queue`` and ``reuse_queue``. The state is
encoded so that one bit is set in SEND alone and another in LOAD and REUSE
alone, and the two round robins take these state bits as their requests.
The main port writes through the load select while a load result lands and
through the stage 2 select otherwise, and the tail port through the load
select while a load result holds stage 2. The state after the
grant of a chunk's last packet is derived in each queue from its own follow
field.

4.2 Pick
--------

The pick takes two cycles. In the first, one eligible queue is chosen by
round robin, starting after the previous choice, and registered as a one-hot
choice. In the second, the fields of the choice are read through the pick
port and registered as the pick, which the flow side sees in the next cycle.

A queue is eligible when it is in SEND, it is neither the choice nor the
queue in the pick register, and its peer passes the first room test. A queue
whose pick result arrives in the same cycle is eligible unless that pick was
its chunk's last packet (``chunk_end_old``). Such a choice would be dropped
after a grant, and it would also take the cycle from the direct choice of a
message posted then. After a refusal of that packet the queue is eligible
one cycle later. The choice becomes the pick only when ``cfg_enable`` is 1
and its peer passes the second room test. A dropped choice leaves the queue
eligible for a later pick.

The two room tests are listed below. Both compare ``peer_room`` with picks
that it does not yet include.

======  =============================================  ======================
Test    Condition                                      Use
======  =============================================  ======================
first   the second test as it stood in the previous    filter for the round
        cycle, registered per queue                    robin, may pass a peer
                                                       that the second test
                                                       refuses
second  ``peer_room`` of this cycle exceeds the        decides the offer
        number of picks to the peer in the pick
        register and in the pick of the cycle before
======  =============================================  ======================

Both tests use one peer lookup per queue, which gives every queue's peer the
result of the second test in the current cycle. The first test registers it,
and the second reads it through the one-hot choice, so the offer does not
wait for the field read.

A message posted to an idle queue is taken as the choice in the cycle of its
post when no queue is eligible, without the round robin and the first test.
A queue is offered at most one packet every three cycles, and the aggregate
rate is one a cycle with three or more queues sending.

A waiting load result (section 4.3) of one packet with nothing linked behind
it is taken as the choice ahead of the round robin when no other load waits
to start, and the round robin keeps its mask for the next cycle. Its peer is
tested one cycle early, as a queue's is, and its fields are read from the
load engine. One such choice at a time is on its way to a pick result. Its
grant ends the load without a write of the chunk, and the queue goes to IDLE,
or to LOAD when a post has linked behind the result in the meantime.

A grant advances the index. On the grant of a chunk's last packet the queue
goes to LOAD (follow CHUNK, or VALID at the end of a message), to WAIT (follow
WAIT), or to IDLE (follow NONE). A post that links behind a waiting load result
in the cycle of its grant counts as VALID. A refusal changes nothing.

4.3 Load engine
---------------

One load runs at a time. The next load is chosen ahead by round robin among
queues in LOAD or REUSE, other than the queue being loaded and the held
choice, and held as a one-hot select. A queue leaves LOAD and REUSE only
through its own load result, so the held choice stays valid, and a load
starts from registers. The round robin runs only while no choice is held or
the held one starts, so leaving out the held choice whenever one is held
gives the same order as leaving it out when it starts, and keeps the start
decision off the round robin.
It reads the MT word of ``link`` (or of ``tag`` for REUSE) through the
intake channel, so the read follows every earlier write and LINK of the
intake. A load of a word held in the stage buffer (section 4.5) takes the
buffered copy instead, issues no channel operation and has its response
two cycles after the start in place of five. While the read is outstanding, the queue's tail, pending and
last_count are copied from the load result port every cycle, and a cancel of
the queue in that cycle clears the copied pending. The response is applied
from these copies, so the load result only writes the per-queue state. At
the response it loads the chunk into the queue's state and, for a chunk that is
not its message's last, takes a tag for the next chunk, writes that chunk's
word (NEXT and PENDING copied from the loaded word) and rewrites the loaded
word with NEXT set to it and COUNT set to 31. If the pending tail of the queue
was the loaded chunk it moves to the new chunk. With no tag free the loaded
word is rewritten with WAIT. A REUSE load reads the WAIT word of its own tag,
which still holds the message fields, NEXT, PENDING and LAST. The chunk
number is one more than the word's CHUNK, and the packet count of the last
chunk comes from ``last_count`` because the countdown has used up COUNT. For a last chunk, follow becomes NONE when
PENDING is set or when NEXT equals the queue's tail and the tail is not
pending, and VALID otherwise. An ERROR word is stepped over: its successor is
loaded next, and its done event is sent now (section 6.3).

A plain result, the last chunk of a message that is neither reused nor an
ERROR word, takes no tag and writes no tail. It waits in the load engine
until stage 2 writes none of the main port's fields, that is until stage 2
is empty or holds a request whose queue is neither IDLE nor SEND with follow
NONE. A request of the loaded queue keeps it waiting while the result has
nothing linked behind it, because that request links behind it. When
another load waits to start, or after 15 cycles, it holds stage 2 and lands
in the next cycle, except while it is on its way to a pick result (section
4.2). Every other result takes a tag or may move the tail, so it holds
stage 2 and lands in its first cycle.

Posts to the queue pass a waiting plain result unless the result's own entry
is still PENDING, because a LINK would change the word that it holds. The
tail and pending copies then take each cycle's write, so the result's follow
includes those posts. The first post behind a result that has nothing
behind it writes link and follow as a post behind a sending last chunk does,
but an ERROR entry posted there is stepped over later and not done at once.

4.4 MT channel
--------------

The intake sends one operation a cycle to ``txe_cpl`` on ``mt_valid``,
``mt_op`` (0 READ, 1 WRITE, 2 LINK), ``mt_tag`` and ``mt_wdata`` (LINK:
bits 9:0 new NEXT, bits 16:10 queue). ``mt_ready`` is combinational from the
MT arbiter and grants the bank for the next cycle. Post operations and load
operations take turns when both wait, except that a LINK always goes first.
A load can start in the cycle in which stage 2 posts a LINK to the load's
own queue, because the running-load hold of section 3.2 sees only loads that
started earlier. Its read of the pending tail is issued in the next cycle,
and it must follow the LINK to find the new message. The turns alone
already order them, because the turn passes to the loads only while a load
operation waits behind a post, and a new load has none waiting, so the
LINK's priority changes no cycle (``test=order`` reaches the case with and
without it). Read data returns on
``mt_rvalid`` and ``mt_rdata`` three cycles after the grant.

The channel register has a one-entry hold behind it. An operation is issued
while the hold is empty. It enters the channel register when that register
is empty or granted in the same cycle, and the hold otherwise, and the hold
moves into the channel register at the next grant. ``mt_ready`` therefore
moves only these two registers, and the issue decision, stage 2 and the
per-queue state do not wait for the MT arbiter. Operations keep their order,
and a refused cycle still costs one issue, because the hold is full in the
cycle after it.

4.5 Stage buffer
----------------

The stage buffer holds copies of up to four entry words that were posted to
a queue that was not idle, each with its tag. A post takes the lowest free
entry and is not copied when all four are taken. The copy is the word that
the post writes to MT, without QUEUE, which the load takes from its own
queue. A LINK of a pending tail is applied to the copy of the tail in the
cycle of the post. An entry is freed by the load that takes it, by a later
post of the same tag and by the allocation of its tag, so no copy outlives
its word. No other client changes a word before its chunk is loaded, so the
copy always equals the MT word.

Two checks in simulation hold the buffer to this. The intake keeps an image
of every MT word as it has decided it, from stage 2 for posts and LINKs and
from the channel issue for the load engine's writes, and every load result,
from MT or from the buffer, must equal the image of its tag (without COUNT
for a reused word). The top level compares every valid entry with the MT
bank model in each cycle in which the intake has no operation on the tag
queued and its last one was granted at least five cycles before.

The buffer removes the channel cycle of most loads, so in
``test=random_queues`` with requests on random queues the post and load
operations no longer take turns. The load engine runs one load at a time, so
with requests on queues 0 to 3 in turn the loads fall behind once messages
queue up behind one another.

5 Message table access
======================

5.1 Clients and priority
------------------------

Each bank serves one operation a cycle. Grants of clients 1 to 5 are decided
one cycle ahead of the bank access and registered with the address, so each
bank input is driven from registers through the address mux alone. The two
walk reads are addressed in the cycle of the access instead (section 6.2).
Clients are served in the order below.

========  ===========================  ====================================
Priority  Client                       Operation
========  ===========================  ====================================
1         RMW write-back               write, two cycles after its read
2         ring (MT_DEBUG)              read
3         intake channel               read, write, LINK read
4         countdown                    DEC read
5         chunk read (retransmission)  read
6         walk                         read of a picked head, else the
                                       speculative read of the next tag
========  ===========================  ====================================

A plain write is not granted in the cycle after an RMW read of its bank,
because the write-back would land after it with data read before it. The
write-back of an RMW read is known when the grants for its cycle are made.
The walk picks only queues whose head bank is not requested by clients 1 to
5, granted or not. Every grant for the next cycle is among these requests,
so the read of a picked head always finds its bank idle. A chunk read taken
while none is queued meets the arbiter in the cycle it is taken, so its
response still follows three cycles after the take. Both walk reads use the
port that is addressed in the cycle of the access and takes a bank that the
registered grants leave idle. The read of a picked head is addressed from
the registered queue through the head mux, and the speculative read from the
bank output. In the full-load workload a bank sees one entry write and one
walk read a cycle, and the walk avoids the bank of the write.

5.2 Read-modify-write and forwarding
------------------------------------

An RMW (DEC or LINK) reads at cycle l, modifies the registered bank output at
l + 1 and writes at l + 2. The forwarding window follows from this depth: a
read at l + 1 is the only read that can miss the write, because the port is
busy at l + 2 and a read from l + 3 on sees the array. Each bank therefore
compares the address of its previous read with the pending write-back and
returns the write-back word instead. This applies to every client, including a
second RMW of the same word at l + 1, which then modifies the forwarded word.
At most one DEC and one LINK are read in a cycle, so the DEC count and the
LINK's next tag and queue are kept once for all four banks.

5.3 Ring access
---------------

The registers of the message side are owned as listed below.

=================  =========  =================================================
Address            Unit       Access
=================  =========  =================================================
0x0020 CNT_WR      intake     read, counts requests leaving the port register
0x2000 + 2q + h    intake     QC, one QC port cycle for half 0
0x0025 CNT_CPL     cpl        read, counts completion transfers
0x5000 + ...       cpl        MT_DEBUG, one bank port cycle
=================  =========  =================================================

A ring access takes the port for one cycle at the highest priority after an
RMW write-back (MT) or the init sequence (QC) and stalls the pipeline that
would have used the port in that cycle. Writes to read-only addresses end with
``reg_error``. ``txe_cpl`` registers the MT_DEBUG tag and half in the cycle of
``reg_valid``, so the MT arbiter and the walk pick behind it see a local
register and not the ring's address. This takes no cycle, because the
request meets the arbiter one cycle after ``reg_valid`` in either case.
An MT_DEBUG read returns COUNT as the DECs granted before it left it, so
packets still held in the merge table (section 6.1) are not counted off yet.

6 Completion path
=================

6.1 Countdown and done events
-----------------------------

A retire group is taken into a stage register with a one-group skid behind the
registered ``retire_ready``. Packets of chunks with more than one packet are
counted in a merge table of four entries (eight when ``RETIRE_WIDTH`` is above
8), each holding a tag and the packets retired since that tag's last DEC. In
every cycle each lane whose tag is in the table adds to its entry. Of the
missing tags, the two whose first lanes are lowest take the two lowest free
entries, each together with every lane of the same tag. The first lane of each
missing tag is found from the pairwise compares of the lane tags. An entry
granted in this cycle is not yet free. Lanes of a third missing tag, and
missing lanes while the table is full, stay in the stage. The stage also sends
up to two done events, and the group leaves when every packet is handled.

One entry a cycle is offered to the MT arbiter as a DEC with its count. It is
chosen round robin among the entries that took no lanes in the cycle before
the offer and whose bank is not given to an RMW write-back in the cycle of the
offer. The first rule lets the rest of an ack join its entry, and the second
avoids a request that the arbiter would refuse. Lanes that reach an entry in the
cycle of its grant stay in the entry with a new count, because the DEC carries
the count registered before them. A tag is therefore held by one entry at
most, and packets of a tag that is already in the table take no MT cycle. An
entry takes lanes in cycle c, is offered at c + 2 at the earliest and is free
at c + 3, so one new tag a cycle keeps three entries busy. The eight entries
above ``RETIRE_WIDTH`` 8 hold the chunks of a peer, which often share one MT
bank, while the DECs of that bank drain at two in four cycles.

The two done ports take, in order: the DEC result (port A), the zero-packet
done from the intake (port B), then single-packet retires. A DEC reaching
zero gives a done event at l + 2. Every retire of a chunk reaches MT through a
DEC and the table holds each tag once, so only the last DEC of a chunk finds
it finished and its done event is sent once.

The stage takes a new group in every cycle while the limits below hold on
average. Beyond them the groups wait in the stage and ``retire_ready`` falls.

==================================  ==========================================
Retire work                         Limit
==================================  ==========================================
packets                             ``RETIRE_WIDTH`` a cycle (one group)
tags not in the merge table         two a cycle into free entries, one a
                                    cycle sustained (one DEC offer a cycle)
single-packet chunks                two a cycle, less DEC and zero-packet done
                                    events in the same cycle
DEC to one MT bank                  two in four cycles when two entries of
                                    the bank are offered back to back (read,
                                    read, two write-backs), otherwise one in
                                    three, shared with the other clients
==================================  ==========================================

Single-packet retires leave in lane order, lowest lane first. The tags of the
first two that are still pending are registers, and every lane keeps its rank
among the pending single-packet lanes. Both are loaded from the next state of
the stage: from the new group when the stage loads, and otherwise with the
ranks lowered by the number sent in the cycle. The done events are therefore
taken from flip-flops through a small multiplexer, and the head comparators
and the done map set decoders follow registers.

6.2 Walk
--------

A queue is ready when its head tag is done. The walk has four stages, listed
below.

=====  =====================================================================
Stage  Step
=====  =====================================================================
S      pick of a ready queue (round robin), queue registered
R      head tag of the picked queue read through the head mux, read of the
       picked head, or the speculative read
D      bank output registered. A speculative entry is kept when the entry in
       P is valid and continues (not a pending last chunk, not a WAIT chunk)
       and the speculative tag is done (done map or an event of this
       cycle); else it is discarded
P      completion, tag free, head to NEXT, ready from the done lookup of NEXT
=====  =====================================================================

The speculative read is issued in stage D from the bank output's NEXT when no
picked read is in stage R, the read in D is not a speculative read behind a
discarded entry, the bank is free and the completion FIFO has room. It is
sent before the entry in D is known to be done or to continue, and it is
discarded one cycle later when it does not follow. At most one such read is
wasted, because no read continues from a discarded one. A read that is
issued from a discarded read's NEXT (the bank access still goes out) gets no
grant: its tag can come from a word that is not yet written, such as a
queue's next tag before its post, and it never counts as a read in flight.
The SRAM-to-SRAM path
therefore holds only the bank select, the 2:1 tag mux between the picked head
and the speculative tag (its select is a register), the bank decode and the
address mux.
One queue completes back to back at one a cycle this way, and different
queues complete at one a cycle through stage S. A speculative read in D
always continues the valid entry in P, so one done lookup of the NEXT of P
serves both stages. It includes the events of the same cycle, so a done
event and a head advance on one tag in the same cycle make the queue ready
at once. A done event must therefore not reach the walk before the word
that it marks can be read. A read issued in the cycle in which an entry
write is granted still returns the old word, so a done event comes no
earlier than two cycles after the grant of its word's last write (section
6.3).

The pick of stage S ends in a one-hot register of the picked queue. The
round robin keeps the queues after the last pick as a mask, taken from the
prefix ORs of the pick. The banks requested by the MT clients arrive late in
the cycle, so the prefix ORs are formed for the queues of each head bank
apart, and the free banks select among them at the end. A prefix OR of a
union is the union of the prefix ORs, so the pick equals the round robin over
the queues of the free banks. The head mux and the encoder of the queue
follow in stage R from the one-hot register, and the queues in stages R and
P are kept in one-hot form as well, so the pick, the head update and the
events to the intake need no queue decoder. The picked queue is in none of
the stages R, D and P when it is picked, so its head cannot move before
stage R reads it. The FIFO room of section 6.4 is formed as compares of the
FIFO count with each possible number of reads in flight.

6.3 Zero-packet chunks
----------------------

A DISABLED or MALFORMED request is written as an ERROR word. When the
segmenter will never read the word (queue idle, or the current message is the
queue's last), its done event is sent by the intake two cycles after the
entry write is granted. Otherwise the load engine sends it when it steps over
the word. The walk therefore never frees an entry that the segmenter still
has to read.

The entry write granted in cycle ``g`` lands at the end of ``g + 1``, and a
speculative walk read of the same tag issued in ``g`` returns the old word in
``g + 1``. The intake registers the grant once more (``zero_written``) and
sends the event in ``g + 2``, where no read of the old word is left. A load
engine event follows its own read of the word, and the countdown and
single-packet retire events follow the ack of a packet sent from the chunk.

6.4 Completion port
-------------------

Completions enter a six-entry FIFO and leave through the output register on
``clk``, which ``cpl_ready`` loads and pops in the same cycle. A walk read is
issued only while the FIFO has room for it and for the reads already in
flight. A pick counts the picked read in R, the reads in D and P and a
speculative read that may be issued in the same cycle, so the walk needs
five entries to complete one a cycle with ``cpl_ready`` held at 1. CNT_CPL
counts a transfer one cycle after it.

7 Tag life cycle
================

7.1 Normal operation
--------------------

After reset tag q is the tail of queue q and tags 128 to 1,023 are free.
``txe_tags`` keeps two free tags prefetched in registers and refills one a
cycle by a find-first over the free map, so a tag taken in cycle t is replaced
in cycle t + 1. A tag is taken as a queue's new tail, as the entry of a post to
a pending tail, or as a next chunk. The walk frees it after its chunk
completes, and the done bit is cleared at the same time.

The refill depends on ``tag_take``, which comes late in the cycle through the
intake's stage 2 and the MT arbiter. The tag moved into a prefetch register
is therefore cleared in the free map one cycle later, and only its group and
bit are registered at the refill. The find in that cycle skips it. Its group
counts as free only when another tag of the group was free or was freed in
the refill cycle, and its bit is masked after the group select. The window
ends at the next edge of the unit's clock, where the clear lands. A freed
tag is never in a prefetch register, so a set and the delayed clear never
meet on one bit.

7.2 Exhaustion
--------------

With no tag free, the cases below occur. Each keeps the queue usable and
cannot deadlock.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
post, queue tail free                          entry at the tail, NEXT PENDING
post, queue tail pending, no tag               request held at stage 2
post, queue tail pending, tag free             entry at the fresh tag, LINK of
                                               the old tail to it
chunk load, no tag for the next chunk          chunk written with WAIT
walk reaches a done WAIT chunk                 tag kept, reuse event, the
                                               segmenter reloads the same tag
                                               with the next chunk
walk reaches a done last chunk with PENDING    completion sent, tag kept as
                                               the queue's empty head, cancel
                                               event to the intake
=============================================  ================================

A WAIT chunk takes no tag that frees later: it always reuses its own tag once
every packet of it has been retired. Every chunk ahead of it in the queue is
already sent, so the walk reaches it, and reuse needs no free tag.

A cancel clears the intake's pending flag when the pending tail is still the
cancelled tag, and the intake then sends ``unpark`` so that the walk forgets
the parked head. When the intake has already issued a LINK for that tag, the
LINK write-back finds the queue parked and makes it ready. The walk then reads
the head again, sends no second completion, frees the tag and moves to the
linked message. The two decisions cannot cross, because a LINK read after the
walk's read of the same word writes back after the walk's stage P.

8 Signals between the message-side units
========================================

The signals below are added to the common signals of every unit. Every signal
leaves a register except those marked combinational.

=====================  ======  ================================================
Signal                 Dir     Meaning
=====================  ======  ================================================
``tag_ready[1:0]``     T>I     prefetched tags present (bit 1 implies bit 0)
``tag_next0``, ``1``   T>I     prefetched tags
``tag_take[1:0]``      I>T     combinational: 01 takes tag 0, 11 takes both
``tag_demand``         I>T     the intake may take tags (root gate of tags)
``free_valid``, tag    C>T     tag freed by the walk
``mt_*``               I<>C    MT channel (section 4.4), ``mt_ready``
                               combinational
``zero_done_*``        I>C     done event of a zero-packet chunk
``reuse_*``            C>I     walk reached a done WAIT chunk of the queue
``cancel_*``           C>I     walk cancelled a pending tail (queue, tag)
``event_queue_hit``    C>I     one-hot form of ``cancel_queue`` and
                               ``reuse_queue``
``unpark_*``           I>C     the cancel was taken, the head is a plain tail
=====================  ======  ================================================

``txe_tags`` has no register range and no ``reg_*`` signals.

9 Readings of the contract
==========================

The points below were not fixed by the interface and the unit interfaces, and
were decided as stated.

- The QC register exposes only ENABLE, so QC stores only bit 0.
- CNT_WR counts requests as they leave the port register, which is once per
  accepted request. The count is updated one cycle after the request leaves.
- A MALFORMED or DISABLED request takes a tag and a place in its queue like
  any other, so its completion keeps posting order.
- ``pick_index`` of a packet is ``32 * CHUNK + slot``, and ``pick_last`` is
  set on the last slot of the last chunk.
- A queue is offered at most one packet every three cycles (section 4.2).
- A single-packet chunk is one whose only packet has slot 0 and the chunk-last
  flag, and is never counted down in MT.

10 Verification status
======================

The units were linted with ``verilator --lint-only -Wall`` and read with
``read_slang`` in Yosys. A unit testbench outside the repository connected the
three units to a flow-side model that grants every pick and retires packets
after 12 to 31 cycles in random groups of up to eight. It checked packet order
per queue, completion order, cookie and status per queue, and CNT_CPL, with a
disabled queue and malformed requests, on 8 queues with messages up to 12
packets, 2 queues with messages up to 79 packets and tags exhausted, and 128
queues with single-packet messages back to back (5,000 completions in about
5,200 cycles including the retire latency). The exhausted runs reached chunk reuse,
posts to pending tails with LINK, and one cancel, but never a LINK that found
its queue parked. The ring was exercised only for a QC write and a CNT_CPL
read. Chunk reads, ring stalls on MT, resets in mid
traffic, the top-level schedule of section 3.1 and the full-load figure were
not run here.

After the per-queue state of ``txe_intake`` was moved onto shared write
ports and one-hot read ports (section 4.1), the same unit testbench was run on
eight configurations, and every run gave the same descriptor, completion and
cycle counts as the RTL before the change.

The top-level testbench first stopped in every run with a tag freed twice or
a completion for a queue with no request waiting. The cause was the root
gates: ``wake`` of ``txe_intake``, ``txe_cpl`` and ``txe_tags`` did not
include ``rst``, so from power-up the gated clocks never ran during reset,
every tail and head tag stayed at 0 and every queue posted at tag 0. Three
pulse registers (``reg_done``, ``chunk_valid`` and ``mt_rvalid``) could also
stick when the gate closed behind them. With both fixed (unit interfaces,
section 1), every top-level run passes except ``test=order``. That run stops in its second tag phase, where one queue gets
a second request while its tail is pending and no tag is free, which
section 7.2 holds at stage 2 and the testbench expects to be taken. This is
open.

The queue pick, the load start and the post decision of stage 2 were then
spread over more cycles to meet the clock at the slow corner (sections 3.1
and 4.1 to 4.3). With the other units unchanged, every top-level run gave the
same result as before the change. ``test=latency`` still reports 9 cycles,
and ``test=full_load`` reports 1,000 descriptors and 1,000 acks per 1,000
cycles.

The logic depth of the completion and intake paths was then reduced without
a change of any schedule (sections 4.1, 4.4, 6.1 and 6.2). The done events,
the head comparators, the stage 2 copy and the per-queue writes now start
from registers, ``mt_ready`` stops at the channel hold, and the walk applies
the late MT requests after its prefix ORs. Assertions compare the registered
single-packet order, the walk credit and the one-hot queue forms with the
expressions they replace. Every top-level run passes with assertions,
``test=latency`` reports 9 cycles and ``test=full_load`` 1,000 descriptors
and 1,000 acks per 1,000 cycles. The round robins of the queue pick, the load
engine and the walk were not shortened in the netlist, because synthesis
maps their prefix ORs as chains of wide AND gates.
