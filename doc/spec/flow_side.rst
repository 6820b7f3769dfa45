.. ==========================================================================
.. flow_side.rst: flow selector, ack path, retransmit and descriptor output
.. ==========================================================================

Flow side
=========

1 Design
--------

The flow side turns granted packets into descriptors and acks into retired
packets. ``txe_select`` keeps the in-flight count, credit, enable and room of
every flow in flip-flops, picks the least-loaded open flow of a peer in one
cycle and assigns the next PSN from FSS. ``txe_ack`` owns FAS, WB and the
four PMM banks (through ``txe_pmm``). It checks each ack against the flow's
window, updates OLDEST and the selective-ack map, and retires packets
through PMM reads. ``txe_rtx`` scans the per-flow deadlines and resends the
unacknowledged packets of a flow that times out. ``txe_desc_out`` queues new
and retransmitted descriptors and drives the descriptor port.

The units and the state they hold are listed below.

==================  ==========================================  ================================
Module              State                                        Memories
==================  ==========================================  ================================
``txe_select``      count, credit, enable, room of 256 flows     FSS (``u_fss_ram``)
``txe_ack``         ack skid, stages 2 to 4, job queue, retire   FAS (``u_fas_ram``), WB (``u_wb_ram``)
``txe_pmm``         four bank queues with their data registers   ``u_pmm_bank0`` to ``u_pmm_bank3``
``txe_rtx``         256 deadlines and pending marks, burst       none
``txe_desc_out``    new FIFO (6), output register                none
==================  ==========================================  ================================

``txe_pmm`` is instantiated inside ``txe_ack``. Each PMM bank has its own
``txe_pmm_queue``. The flow state array of ``txe_select`` is
``txe_select_state``, with one ``txe_select_read`` multiplexer for each read
port.

2 Memory words
--------------

2.1 FSS
^^^^^^^

FSS word ``a`` holds flows ``2a`` and ``2a + 1``. Its layout, as read through
FSS_DEBUG, is given below.

=======  ==============  ===========================================
Bits     Field           Meaning
=======  ==============  ===========================================
23:0     NEXT_PSN        next PSN of flow ``2a``
31:24    0
55:32    NEXT_PSN        next PSN of flow ``2a + 1``
63:56    0
=======  ==============  ===========================================

The credit is kept in flip-flops and is read through FLOW_CONFIG, so FSS
holds no credit field.

2.2 FAS
^^^^^^^

FAS word ``a`` holds flows ``2a`` (bits 31:0) and ``2a + 1`` (bits 63:32).
The layout of one half is given below.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
23:0     OLDEST          oldest unacknowledged PSN
29:24    STAMP           tick count when the deadline was last re-armed by
                         an ack that moved OLDEST or by a confirmed expiry
31:30    0
=======  ==============  ===================================================

2.3 WB
^^^^^^

WB word ``a`` holds the 32-bit selective-ack map of flow ``2a`` in bits 31:0
and of flow ``2a + 1`` in bits 63:32. Bit ``i`` set means that PSN
``OLDEST + i`` was acknowledged selectively and has been retired. Bits at or
beyond the span are 0.

2.4 PMM
^^^^^^^

A packet with PSN ``p`` on flow ``f`` is mapped to bank
``b = (p[1:0] + f[1:0] + f[3:2]) mod 4``, word ``f`` and slot ``s = p[4:2]``
of that word. The eight slots of a word are 16 bits each, slot ``s`` at bits
``16s + 15`` to ``16s``. The slot layout is given below.

=======  ==============  ==========================================
Bits     Field           Meaning
=======  ==============  ==========================================
15:6     TAG             chunk tag
5:1      INDEX           packet index within the chunk
0        CHUNK_LAST      last packet of the chunk
=======  ==============  ==========================================

PMM_DEBUG quarter ``k`` returns bits ``32k + 31`` to ``32k`` of the word,
which are slots ``2k`` and ``2k + 1``. A slot of a packet that is no longer
in flight holds its last value or 0, because a write without a read
(section 5.2) clears the other slots of the word.

3 Flow selector
---------------

3.1 Pipeline
^^^^^^^^^^^^

The message side registers its pick at the end of cycle 3. The selector's
schedule for that pick is given below. Cycle numbers follow the plan's
uncontended send schedule, in which the work request was accepted at the
edge that starts cycle 0.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
4      open check, least-loaded flow, new counts and rooms of the peer's
       four flows and the one-hot choice into the grant's pending
       register, FSS read of ``{peer, flow[1]}``, pick result registered
5      new word written from the pending register into the flow state
       array, FSS data registered (both PSN fields), forwarding compares
       registered
6      PSN forwarded and assigned, FSS write of ``PSN + 1`` (one half by
       mask), PMM slot write queued, descriptor registered
7      descriptor taken into the output register (empty FIFOs)
8      ``desc_valid`` is 1
=====  ==================================================================

A flow is open when ENABLE is 1 and its count is below ``min(CREDIT, 32)``.
Among the open flows of the peer the lowest count wins, and the lower flow
number wins a tie. The count of the chosen flow rises at the end of cycle 4.
An ack decrement that arrives in the same cycle is applied with it, so the
next selection sees both. The array itself holds the new count from cycle 6,
and a read in cycle 5 takes it from the pending register (section 3.5).

3.2 Peer room
^^^^^^^^^^^^^

``peer_room`` is registered from the room codes of the same cycle (section
3.4). It reads 0 for every peer while any of the conditions below holds, so
that the message side stops offering packets:

- CONTROL.ENABLE is 0.
- A PMM bank queue holds 5 or more requests (``slot_write_stop``).
- The new-descriptor FIFO holds a descriptor (``new_desc_stop``).
- A ring read of FSS or FLOW_CONFIG waits for a cycle without a pick.

A pick made before the room fell is still selected. Up to four slot writes
and five new descriptors can follow the stop, which sets the stop levels.

3.3 FSS forwarding
^^^^^^^^^^^^^^^^^^

A grant in cycle ``c`` reads FSS in ``c`` and writes it in ``c + 2``. The
write lands at the end of ``c + 2`` and a read of the same word in that
cycle does not see it, so the grants of cycles ``c + 1`` and ``c + 2`` read a
stale PSN. Stage 6 therefore keeps the written PSN of the last two grants
with their flow numbers and takes the newer match. The flow compares are
made in stage 5, against the grants that will be one and two cycles ahead
when the grant reaches stage 6, and registered with the grant. Ring reads
of FSS use the same forwarding for both halves, with their compares made in
stage 6.

3.4 Flow state array
^^^^^^^^^^^^^^^^^^^^

Each flow has a count (6 bits), CREDIT (6 bits), ENABLE and a room code
(2 bits) in flip-flops. The room code is ``min(3, min(CREDIT, 32) - count)``
while the flow is open and 0 otherwise. It is computed from the values that
the flow has after every update of the cycle that formed its new word, so it
is exact. The room of a grant or a decrement is computed in its own cycle,
and the room of a credit word in the cycle in which the word is pending
(section 3.5).
The open check, the least-loaded choice and ``peer_room`` read the stored
codes and do no arithmetic per flow.

The state of a flow in a cycle is the word of a pending register when one
of the three pending registers holds that flow (section 3.5), and the array
word otherwise. Every read returns this state, so each port sees the updates
of all earlier cycles. The ports of the array are listed below.

=========  ===============================  ===============================  ================================
Port       Flow                             Read                             Write
=========  ===============================  ===============================  ================================
grant      ``{pick_peer, chosen}``          count, room, CREDIT, ENABLE of   count, room
                                            the peer's four flows
decrement  ``span_dec_flow``                count, CREDIT, ENABLE            count, room
credit     ack credit or FLOW_CONFIG write  count, ENABLE                    CREDIT, ENABLE, count, room
span       ``span_read_flow``               count                            none
=========  ===============================  ===============================  ================================

A grant writes ``count + 1``, less a decrement of the same flow, with the
CREDIT and ENABLE of a credit write of the same flow. A decrement writes
``count - D`` with the CREDIT and ENABLE of a credit write of the same flow,
and leaves out a grant. A credit write keeps the count. A credit lowered
below the span gives room 0 and leaves the count, so later decrements stay
exact. Where ports meet on one flow, the grant's word therefore holds every
update of the cycle and the decrement's every update but the grant, and
the flow takes the grant's word first and the decrement's next (section
3.5). The grant port forms the new count of each of the four flows beside
the choice, with the decrement and credit that meet that flow, and
registers all four with the one-hot choice. So neither the decrement and
credit ports nor the grant's own word wait for the choice.

The decrement, credit and span ports read a second copy of the count,
CREDIT and ENABLE of every flow (13 bits), which the same pending registers
write in the same cycle as the array. The peer read and the per-flow
``flow_busy`` and room codes read the array itself. The two groups of read
multiplexers then share no flop output and can be placed apart, which
keeps the routing demand over the array within the tracks. The copy is
stored inverted, so that synthesis does not merge it with the array.

The fields are stored as ``room ^ 3``, ``CREDIT ^ 32`` and the inverse of
ENABLE, so that the reset clears every flop through the write data and
leaves room 3, CREDIT 32 and ENABLE 1. The read multiplexers take the
stored words complemented, because the library flop has only an inverted
output.

3.5 Pending writes and forwarding
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each write port loads a pending register with its flow, new count, CREDIT
and ENABLE at the edge that ends its cycle. The room code of a credit word
is formed in its pending cycle from these registers. The grant port
registers the room of each of the four flows beside its count, and the
decrement port the room of its flow. The room is ``min(CREDIT, 32)`` less
the new count (``count + 1 - D`` for a grant, ``count - D`` for a decrement
of ``D``), summed in carry-save form beside the count's adder and limited to
0 to 3, so that the room sum of section 3.2 starts at flops for both words.
The array takes the three pending words at the next edge, so every write of
the array comes from a register. This keeps the selection loop within the
pending registers and the choice, and leaves the 64-to-1 peer read, the room
arithmetic and the write to 256 flows as separate register-to-register
paths. The grant and decrement ports also register a busy bit, which is 1
when the new count is above 0, so that ``flow_busy`` takes a pending word's
busy state from a flop and not from a compare of its count. The busy bit is
formed beside the new count and not from it: a grant takes a count to 0 only
from 63, or from ``D - 1`` with a decrement of ``D``, and a decrement only
from ``D``. The pending registers are listed below.

==================  ============================  =================================
Register            Loaded from                   Contents
==================  ============================  =================================
grant pending       grant port, cycle ``c``       peer, one-hot choice, and count,
                                                  room, CREDIT, ENABLE and busy
                                                  bit of each of the peer's four
                                                  flows
decrement pending   decrement port, cycle ``c``   flow, count, room, CREDIT,
                                                  ENABLE, busy bit
credit pending      credit port, cycle ``c``      flow, count, CREDIT, ENABLE
==================  ============================  =================================

A word is pending for exactly one cycle, ``c + 1``, and the array holds it
from ``c + 2``. A flow held by more than one pending register takes the
grant's word, else the decrement's (section 3.4). Its CREDIT and ENABLE are
the same in every pending register that holds it. A write still pending
when ``rst`` is asserted is dropped, and the reset clears the array and the
pending flags at the same edge.

Every reader of the array sees the state of the current cycle. The readers
and the way each one takes a pending word are listed below.

=================================  ==================================  ================================================
Reader                             Address                             Forwarding
=================================  ==================================  ================================================
grant (peer read, four flows)      ``pick_peer_hot``                   peer compared with the grant's peer and
                                                                       member taken by its choice bit, ``{peer,
                                                                       member}`` compared with the other pending
                                                                       flows, per member
FLOW_CONFIG read                   decodes of ``access_addr[7:2]`` in  as the grant read, member ``access_addr[1:0]``
                                   a cycle without a pick
decrement                          ``span_dec_next_flow``, one cycle   flow compared with the pending flows in
                                   ahead, then ``span_dec_flow``       both cycles, CREDIT and ENABLE from the
                                                                       credit pending register
credit                             the held credit's flow, else        flow compared with the grant and decrement
                                   ``access_addr[7:0]`` for a ring     pending flows, ENABLE from the credit pending
                                   write, else ``credit_load_flow``    register
span (``span_read_count``)         ``span_read_flow``                  flow compared with the grant and decrement
                                                                       pending flows
``flow_busy``                      every flow                          decode of the grant and decrement pending
                                                                       flows, per flow
``peer_room``                      every flow                          decode of each pending flow, per flow
=================================  ==================================  ================================================

The compares do not wait for the array read. The grant, decrement and
credit reads also return CREDIT and ENABLE, which only the credit pending
register can hold.

The peer read and the credit read take their selects from one-hot decodes
held in flops, so that no decode lies between a flop and the read. The
peer read selects its peer from ``pick_peer_hot`` while ``pick_valid`` is 1
and otherwise as the AND of decodes of ``access_addr[7:4]`` and
``access_addr[3:2]`` loaded with ``access_addr``. The credit read selects
each flow as the AND of the decodes of its upper and lower four bits. Each
decode is taken from one loaded with ``access_addr`` for a ring write, from
one loaded with the held credit's flow, or from a decode of
``credit_load_flow``, and the terms that choose among them are flops.

The decrement read is made one cycle early, because the 256 flows' copy
words are spread over much of the die and the read alone takes most of a
cycle. In the cycle before a decrement the ack unit gives the flow of its
next job head as ``span_dec_next_flow`` (section 4.4). The selector reads
that flow's count, CREDIT and ENABLE from the copy, applies the words
pending in that cycle, which the array takes at the same edge, and
registers the result. In the decrement's cycle it applies the words then
pending to the registered value, as for any other read, and subtracts
``D``. The register resets to the array's reset word. It is clocked by
the ack unit's ``gclk``, which runs in every cycle before a decrement,
while the selector's clock can be stopped in that cycle. A stopped
selector keeps its array and pending words, and applying the same pending
words twice gives the same word, so the register is exact in either case.

A credit write keeps the count, and the array takes every pending word at
the next edge. While a credit word is pending, the array therefore already
holds its count, so the counts of the decrement, credit and span reads and
``flow_busy`` take nothing from the credit pending register. The peer read
and ``peer_room`` still take the credit word, whose room code differs from
the array's.

3.6 Register access
^^^^^^^^^^^^^^^^^^^

The ring core loads a copy of the access for the selector with
``reg_valid`` (unit interfaces, section on the ring). The selector
registers that copy and ``reg_valid`` once more, as ``access_addr``,
``access_write``, ``access_wdata`` and ``access_valid``, because the ring
core's copy sits by the ring slave, across the die from the flow state
array that the address selects. Every use of the access in the selector
reads these registers, so each access below starts one cycle after
``reg_valid``, in the ``access_valid`` cycle. ``access_addr`` and its
one-hot decodes (section 3.5) also load while ``rst`` is asserted, so that
the peer read's select matches the address from the reset on.

A FLOW_CONFIG write takes the credit port in its ``access_valid`` cycle,
and ``reg_done`` follows at the next edge. An ack credit of the same flow in
that cycle is replaced by the ring's CREDIT. An ack credit of another flow
is held in a register (``credit_held_valid``, ``credit_held_flow``,
``credit_held_value``) and written one cycle later, which is the stall of
the ack's credit load that the ring access causes. A write to any address
other than FLOW_CONFIG is answered ERROR at the next edge.

While a credit is held, it takes the credit port ahead of every other
writer. An ack credit that arrives in that cycle replaces the held one when
both are for the same flow, and is held in its place otherwise, so each
later credit waits one cycle until a cycle brings no credit load or one of
the held flow. No credit load is lost, and the credits of one flow are
written in the order of their acks. The credit port's flow is the held
credit's when one is held, ``access_addr[7:0]`` for a ring write, and
``credit_load_flow`` otherwise.

A FLOW_CONFIG write that finds a credit held waits for the hold to empty
(``config_write_wait``). In the first cycle of the wait the selector
registers ``credit_stall``, and ack stage 1 issues no ack in the following
cycle (section 4.1). That gap reaches the credit port four cycles later as
a cycle without a credit load, which empties the hold. A write is therefore
applied no later than six cycles after its ``access_valid`` cycle, whatever
the acks carry. Each such write costs the ack path one issue cycle, so
``ack_ready`` can fall for a cycle.

A FLOW_CONFIG read and an FSS_DEBUG read each wait for a cycle without a
pick (section 3.2). The FLOW_CONFIG read then takes the peer read port and
returns the state of that cycle, and ``reg_done`` follows at the next edge.
The FSS_DEBUG read takes the FSS read port, and ``reg_done`` follows at the
third edge with the forwarding of section 3.3.

3.7 Busy flows and timer arm
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``busy_any`` is registered from a count of the flows whose count is above 0.
The events that change the count are registered and the count is corrected
by them one cycle later, so that neither waits for the choice. The events
are listed below.

=============  ==========================================================
Event          Condition in cycle ``c``
=============  ==========================================================
wake           a pick, and an open flow of the peer has count 0
empty          a decrement with ``D`` equal to the flow's count
=============  ==========================================================

A grant wakes a flow exactly when an open flow of the peer is idle, because
an idle flow is then the least loaded. An empty event lowers the count in
``c + 1`` unless the registered choice shows that the grant of cycle ``c``
took the same flow. ``busy_any`` is registered from the corrected count of
cycle ``c``, the grant and the empty event of that cycle, and equals the OR
of ``flow_busy`` in every cycle.

``timer_arm_valid`` is registered without the choice. When an open flow of
the peer has count 0, the lowest such flow is the one granted and is armed.
Otherwise the only flow that a grant can take off span 0 is the open flow
that the decrement of the same cycle empties, and that flow is armed
whether or not it is granted. When it is not, it ends the cycle with count
0, and the deadline of such a flow is never used before its next arm.

4 Ack path
----------

4.1 Pipeline
^^^^^^^^^^^^

An ack record is taken into a two-entry skid buffer on the free-running
clock. ``ack_ready`` is registered and is 1 only when the skid buffer can
take one more record at the next edge and ``core_ready`` is 1. The stages of
one operation are given below.

=====  ====================================================================
Stage  Step
=====  ====================================================================
1      issue, FAS and WB read of word ``flow[7:1]``
2      read data registered, MBZ check registered, forwarding compares
       and the selector's count of the flow registered
3      forwarding select, ``D = CUM_PSN - OLDEST``, span check
4      new map and retire mask, FAS and WB write of one half by mask,
       job queued, credit, re-arm and error results registered
=====  ====================================================================

Stage 1 issues, in order of priority, a ring read of FAS or WB, a
retransmit probe, or the ack at the head of the skid buffer. An ack is
issued only when the job queue (4 entries) has room for a job from every ack
in stages 2 to 4 and this one, and not while ``credit_stall`` is 1
(section 3.6).

The span used at stage 3 is the selector's count of the flow, read through
``span_read_flow`` in stage 2 and registered, less the advance ``D`` of
every accepted ack whose decrement was not in that count: the one in stage
4, those in the job queue and the decrement sent in the cycle of the read.
An ack with ``D`` greater than that span is dropped (section 3.2 of the
interface). A grant in the cycle of the read is not in the count. Its packet
has not yet left the descriptor port, so no valid ack can cover it.

The advances of the job queue and of the ack that stage 4 turns into a job
at the end of the cycle are summed in stage 2 and registered, so only a
subtraction and the compare with ``D`` are left in stage 3. A job that leaves
the queue in the cycle of the read stays in that sum, where it stands for the
decrement sent in that cycle. Stage 3 forms the span both with and without
the advance of the ack then in stage 4, and that ack's flow match selects one.
An assertion checks the span against the sum of every term formed in stage 3.

4.2 FAS and WB forwarding
^^^^^^^^^^^^^^^^^^^^^^^^^

An operation that reads in cycle ``c`` writes in ``c + 3``, and the write
lands at the end of that cycle. The operations that read in ``c + 1``,
``c + 2`` and ``c + 3`` therefore miss it. Stage 3 takes, in order, the
value being written by stage 4 in the same cycle, the value written one
cycle earlier and the value written two cycles earlier, each matched by
flow number. Because every source holds one flow, the two flows of a word
never overwrite each other, and each write sets one half through the mask.

The word compares are made one stage early. Since the pipeline never holds,
the three sources of an operation in stage 3 are the operations that were in
stages 3 and 4 and the write of the previous cycle when it was in stage 2.
Stage 2 compares its word with theirs and registers the result, and stage 3
selects by that result, the source's half bit and whether the source writes.
The forwarding compare is thus not in series with the span check.
Stage 3 also forms ``D`` and the window check against every source of OLDEST
(``CUM_PSN`` and OLDEST of stage 4, the two earlier writes and the stored
word) and selects among the results. Whether stage 4 writes depends on the
retransmit probe, which is late, so the select is not in series with the
subtraction either.

4.3 Map update and retire mask
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Positions below are counted from the old OLDEST. With the old map ``M``,
the advance ``D`` and the span ``S``:

- SACK bit ``i`` is placed at position ``D + 1 + i`` and kept only below
  ``S``.
- The retire mask is the positions below ``D`` and the placed SACK bits,
  less ``M``.
- The new map is ``M`` OR the placed SACK bits, shifted down by ``D``.

An accepted ack with ``D > 0`` or a non-zero retire mask becomes a job of
flow, ``OLDEST[4:0]``, ``D`` and the 32-bit mask. An accepted ack with
``D > 0`` writes STAMP and re-arms the deadline.

4.4 Job queue and span decrement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the head of the job queue the mask is rotated to PSN positions and split
into one 8-bit slot mask per bank. The job leaves the queue in the cycle in
which every bank it needs accepts a retire read, and ``span_dec`` carries
its ``D`` to the selector in that same cycle. The banks that a job needs are
kept with it when it is queued, so the PMM takes that decision from a
register and not from the rotated mask. The selector can reuse a slot
only after this decrement, so a reuse write always enters a bank queue
behind the retire read of the same slot.

The head's flow, ``D`` and needed banks are held in head registers, which
load from the next head (the job that stage 4 pushes when the queue is
empty after the pop, else the entry after a popped head, else the head
itself). So
``span_dec_flow`` and ``span_dec_count`` leave flops. The flow of the entry
after the head is held in a register of the same kind. ``span_dec_next_flow``
gives the next head's flow one cycle ahead for the selector's early read
(section 3.5). It selects among the head, the entry after it and stage 4's
flow with the pop and the job count, but not with the push, so it is the
next head's flow whenever the queue holds a job in the next cycle, and
not used otherwise.

4.5 Retire group
^^^^^^^^^^^^^^^^

Each bank drives ``RETIRE_WIDTH / 4`` lanes of the retire group (2 for the
default of 8). In a cycle in which the group register is empty or taken by
``retire_ready``, each bank offers the lowest set slots of its mask, either
straight from the bank in the cycle the read data arrives or from its data
register. Slots that are not taken stay in the data register. A lane's tag
is the slot's TAG, and ``retire_single`` is set when INDEX is 0 and
CHUNK_LAST is 1.

5 PMM banks
-----------

5.1 Bank queue
^^^^^^^^^^^^^^

Every bank has one in-order queue of 10 requests. A slot write from the
selector and one read can enter in one cycle, the write first. The reads
are, in order of priority, the retire reads of the job at the head of the
job queue, a retransmit slot read and a ring read. A read enters only while
the queue holds 4 requests or fewer, and the selector is stopped at 5, so
the queue never overflows. The stop, room and idle flags of the next cycle
are formed for each change of the level that a cycle can make, from one
fewer to two more, and this cycle's pushes and pop select one, so no adder
lies in front of them. Requests are registered for one cycle before
they are written into the queue. They count towards these limits from the
cycle they enter, so the limits are the same as without the register. While
the queue is empty the first registered request is its head, so a request to
an idle bank is served in the cycle after it enters, as it would be without
the register.

5.2 Port schedule
^^^^^^^^^^^^^^^^^

The head of each queue is served as listed below. One request is served per
cycle unless stated.

========================  ======================================================
Request                   Port use
========================  ======================================================
slot write, full          one write cycle, with the other slots of the word 0
slot write, merged        read, wait one cycle, write the merged word
retire read               one read cycle, slots offered in the next cycle
retransmit slot read      one read cycle, slot registered in the next cycle
ring read                 one read cycle, quarter registered in the next cycle
========================  ======================================================

A slot write is full when the flow has at most 4 packets in flight after
the grant. Its earlier slots in the same word then lie behind OLDEST, and
their retire reads were queued before the grant (section 4.4). A retire read
or a merged write starts only when the data register will be empty at the
next edge.

5.3 Ordering in place of forwarding
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank serves its queue in order and holds the bank from the read to the
write of a merged slot write. A read therefore never passes a queued write
of its bank, and the forwarding window of the PMM slot read-modify-write is
zero cycles. A retransmit or ring read sees every slot write queued before
it.

6 Retransmit timer
------------------

6.1 Time base and deadlines
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A tick lasts ``max(RTX_PRESCALE, 15) + 1`` cycles, and the tick count
``now`` has 6 bits. The prescaler and the tick count run only while some
flow has packets in flight. A deadline is loaded with
``now + max(RTX_TIMEOUT, 1) + 1`` when:

- The selector grants a packet on a flow whose span was 0, or a pick meets
  an ack decrement that empties an open flow of the peer (section 3.7).
- An accepted ack moves OLDEST.
- An expiry of the flow is confirmed.
- A fetch of the flow's burst ends (section 6.3).

Each flow also has a pending mark, which is written with every deadline load
through the same clock gate. A confirmed expiry that cannot start its burst
at once sets it, and every other load clears it. So an arm, or an ack that
moves OLDEST, clears the mark of a burst that has not been fetched.

A flow has expired when it has packets in flight and
``(now - deadline) mod 64`` is below 32. The deadline is then between
RTX_TIMEOUT and RTX_TIMEOUT + 1 ticks behind its load. Six bits are needed
because a deadline can lie 32 ticks ahead of ``now``.

6.2 Scan
^^^^^^^^

The scan checks 16 flows a cycle, so a sweep of all 256 flows takes 16 cycles,
which is never longer than a tick. When a group has expired flows the sweep
holds that group. The in-flight bit and the deadline check of each flow of the
group are registered one cycle ahead, from the following group in the cycle in
which the sweep moves on, and the check uses the tick count of that cycle. A
flow whose deadline is loaded in that cycle is taken as not expired. This is
exact, because a loaded deadline lies at least one tick ahead of ``now``. A
change of in-flight state and a new tick are seen one cycle late, and a probe
of a flow whose span has just reached 0 is not confirmed. Each hit is checked
again against its registered check, and the lowest one is sent as a probe into
stage 1 of the ack pipeline. A probe starts whatever the state of the burst,
whenever no probe waits for stage 1 or the waiting one is issued in that
cycle (``probe_ready``), so probes can follow each other in every cycle. The
ack pipeline never holds, so ``txe_rtx`` follows each probe through stages 2
to 4 with its own flow, kind and stale registers. The sweep moves on with the
probe of the group's last hit, so a group whose flows keep expiring never
holds the sweep for longer than its own hits.

Probes take stage 1 ahead of acks, so a run of probes would hold the acks
for as long as flows keep expiring. After three probe starts in a row the
scan therefore yields one cycle when a fetch (section 6.3) or an ack record
(``ack_waiting``) waits. The fetch takes that cycle if it can start, and
otherwise the probe slot stays empty and the ack at the skid head is issued
in the next cycle. A cycle in which a ring read or a held probe keeps the
waiting probe from stage 1 does not break the row, so a ring read delays the
next yield by one cycle only. A yield, or a cycle without a probe start in
which stage 1 is free for the acks, starts a new row. The yield is decided
in the cycle of a start that follows two others and registered, so the
sweep's advance waits only for ``probe_ready`` and that register.

A cycle that the scan leaves to the acks, a yield that no fetch takes or a
cycle without a live hit, is owed to the ack at the skid head
(``ack_owed``). A ring read in that cycle holds the last probe into the next
one, and a ring read or ``credit_stall`` in the next cycle keeps the ack from
stage 1. In either case ``probe_hold`` holds the next probe at stage 1 for one
cycle, and the ack is issued in that cycle ahead of it. The ring access then
delays the ack by one cycle instead of sending it on to a later yield. A held
cycle is not owed again, so a run of acks cannot hold the scan, and every
hold follows a ring access. An ack that waits for room in the job queue is
not owed a further cycle, because that wait does not depend on the probes. An
ack at the skid head therefore waits for at most two yields, because the next
yield comes 4 cycles after one that a fetch takes, while that fetch is still
in flight.

The scan delay of a flow is counted from the tick at which it falls due to
the end of its probe. The flow's group is reached within one sweep, which
visits every other group once and the flow's own group at most twice. A visit
takes at most 2 cycles besides its probes (34 for the 17 visits), the tick is
seen 1 cycle late, and the probe takes 5 cycles from its start to its end.
A ring access takes at most one cycle of stage 1 from the probes, as a ring
read of FAS or WB or as a probe held for the ack, and since a ring access
takes more than 4 ring cycles there are at most 12 in 424 cycles. That comes
to at most 52 cycles, within the 64 cycles of the interface. The sweep can
reach other due flows first, both those that are due and not yet probed when
the flow falls due and those that fall due within its delay. Each of their
probes adds a cycle, and every third probe can add a yield, so 3 such flows
add at most 4 cycles. With all 256 flows due together this gives 404 cycles
(64 + 340). The 15 other flows of its own group can be probed twice, which
gives the limit of 424 cycles. That stays below the 32
ticks of at least 16 cycles (512 cycles) after which a deadline reads as not
expired (section 6.1).

A flow whose pending mark is set has had no arm or re-arm since the mark
was written, because every such load clears it. No ack has moved OLDEST,
so its expiry is genuine and is taken without a probe. The mark of each lane
is registered with the sweep beside the in-flight bit, from the following
group through the same 16-to-1 selection. A load of the lane clears this
copy whatever the load writes, so the copy can miss a mark but never shows
one that the array does not hold. When the group has a marked hit and no
probe or fetch ends in the next cycle, the scan takes the lowest marked hit
in place of a probe. In the next cycle the flow is counted in CNT_TIMEOUT
and re-armed through the expiry load, which writes the mark again, and
nothing enters the ack pipeline. The timeout is dropped if the flow's
deadline was loaded in the cycle of the take, and it is not counted and the
mark is cleared if an arm or a re-arm by an ack meets it. When a probe or
fetch ends in the next cycle, the marked hit is probed as an unmarked one
is. A local timeout takes one scan cycle as a probe start does and ends
four cycles sooner. It is not a probe start, so yields still come at most
once for every three probes, and the bound of 404 and 424 cycles holds for
local timeouts as well. The probe slot is free in the cycle of a local
timeout, so a waiting fetch can take it and an ack at the skid head is
issued in the next cycle.

The probe reads FAS and WB with the ack pipeline's forwarding. It is
confirmed at stage 4 when the flow's span is not 0 and ``probe_live`` is 1.
``probe_live`` falls when the flow's deadline is loaded after the probe was
started, because an ack that moved OLDEST or a fetch has re-armed the flow.
A confirmed probe writes STAMP, counts CNT_TIMEOUT and re-arms the deadline.
Its result enters the held burst entry at once when no flow is marked, the
entry is free, no fetch is in flight and at most two PSNs are still to be
walked. Otherwise it sets the flow's pending mark, unless the flow's burst is
held and has not started, so that one burst covers both timeouts. An expiry
thus never overtakes a marked flow. ``txe_rtx`` knows that no flow is marked
when the fetch has found every group empty, in 16 checks of whole groups
since the last mark was written (``quiet_groups``).

6.3 Burst
^^^^^^^^^

A fetch steps through the pending marks, one group of 16 flows a cycle
and the flows of a group in turn, and it stops at the next marked flow. This
is a round robin over flow numbers, so every flow marked at some time is
fetched before any other flow is fetched twice after that time. The fetch
sends its flow as a fetch probe when no other fetch is in flight, the held
entry is free and at most two PSNs are still to be walked. It takes the
probe slot when the scan has no live hit, takes a marked flow locally or
yields to it (section 6.2), so it waits at most 4 cycles for the scan, and one
more when a ring access falls in that time. A fetch that ran far ahead of the
walker would leave out the packets sent on its flow in the meantime. A fetch
probe reads OLDEST, the span and the map as an expiry probe does, but holds
``probe_live`` low, so it writes no STAMP and counts nothing. Its end
re-arms the deadline and clears the mark, and a span that is not 0 enters
the held entry. A fetch that meets an arm or a re-arm by an ack of its flow
on the way is dropped, as is a held burst whose flow's OLDEST is moved by an
ack before the burst starts. The flow stays marked while its fetch is in
flight, so an expiry in that time is taken locally and keeps the mark, and
the end of the fetch clears it. One burst covers both timeouts.

Between a timeout and the start of its burst, every other flow therefore
starts at most one burst. The exception is the flow whose burst is held or
being fetched when the timeout is taken, because its flow can be marked
again behind the fetch and fetched once more. There is never more than one
such burst, since a fetch starts only when the held entry is free.

The held burst starts when the walker is idle and stage A is empty or can
pass its packet on. The walker steps through the PSNs from the OLDEST and
for the span that the probe or the fetch read, one PSN a cycle, and passes
each packet through the three stages listed below.

=====  ===================================================================
Stage  Step
=====  ===================================================================
A      PMM slot read (``rtx_slot_read_*``), slot value held
B      MT chunk read (``chunk_read_*``), chunk fields held
C      descriptor offered on ``rtx_desc_valid`` until the output takes it
=====  ===================================================================

Each stage has at most one read outstanding, so a response always belongs
to the packet in its stage, and a packet moves on as soon as the next stage
is free. Stage A sets the pace at about one packet every four cycles. The
probe or fetch of the next flow runs while a burst is sending, so one-packet
bursts of different flows follow each other about every five cycles when
their expiries enter the held entry at once, and about every eight cycles
when they are fetched.

The burst keeps the flow's OLDEST and map, updated from every accepted ack
on the flow. A PSN behind OLDEST or with its map bit set is skipped by the
walker or dropped in stage A, and stage C makes the check again every cycle
while the descriptor waits for the output register. Packets of the previous
burst can still be in stages B and C when the next burst starts, so a second
copy of the window follows their flow until they have left. A burst starts
only when no packet of the burst before the previous one is left. A packet
enters stage C only when C is empty, so ``desc_ready`` ends at the C
register. The descriptor carries FLOW,
PSN, the chunk's QUEUE, COOKIE and MTU, INDEX
``32 * chunk_number + slot INDEX``, FIRST when INDEX is 0, LAST when
CHUNK_LAST and ``chunk_last`` are both 1, TAG, and RETRANSMIT 1.

The drop check does not form ``PSN - OLDEST``. A PSN lies in the window when
its bits 23:5 equal those of OLDEST, or exceed them by 1 when bits 4:0 of
the PSN are below those of OLDEST, and the second compare is made without a
carry chain. ``rtx_desc_valid`` is registered from the next state of stage
C. Both PSNs that can enter that state are checked against every window that
the burst and drain copies can take, and the PSN and window are selected
after the checks. The walker and the burst start wait for stage A to be
empty or to hold its slot with stage B free, so the drop check of stage A
does not reach them. Stage C's next state and the burst's busy flag are
formed for both values of ``rtx_desc_ready``, which selects last.

An accepted ack reaches the burst's copy of OLDEST and the map 5 cycles
after the ack transfer with an empty skid buffer. A retransmit that passed
the check before then is already in the output register, so it leaves
within about 6 cycles of the ack when ``desc_ready`` is 1.

While probes run, an ack waits at the skid head for a yield (section 6.2).
The worst case has a fetch ready at every second yield and a first ack ahead
of the ack in the skid buffer. The first yield comes within 3 cycles of the
transfer and the next ones every 4 cycles, and the ack gets the fourth. With
one cycle for a ring access, the ack issues at most 17 cycles after its
transfer, and a retransmit that it acknowledges leaves at most 23 cycles
after the transfer, within the 24 cycles of the interface.

7 Descriptor output
-------------------

The output register is loaded when it is empty or when ``desc_ready`` is 1,
in the same cycle. A retransmitted descriptor goes first, then the new FIFO.
``rtx_desc_ready`` is the load condition itself, so a retransmit waits in
``txe_rtx``, where its drop check is repeated every cycle, and
``txe_desc_out`` holds no retransmit FIFO. A new descriptor that arrives
while the new FIFO is empty and no retransmit is offered goes straight into
the output register.

New descriptors have no ready. ``new_desc_stop`` is raised while the new
FIFO holds a descriptor, and up to five more can arrive after it: one while
the message side sees ``peer_room`` fall and four in the selector. The FIFO
therefore holds 1 + 5 = 6 entries. With ``desc_ready`` held at 1 the FIFO
fills only behind a retransmit, which costs one cycle without a pick. ``desc_valid`` and the output register are on the
free-running clock and are cleared by ``rst_early``. CNT_DESC_NEW and
CNT_DESC_RTX count transfers by the RETRANSMIT bit, one cycle after the
transfer.

``desc_ready`` arrives 450 ps into the cycle. The source choice, the output
load, the FIFO pointers and the count are therefore formed from registers
and the source valids for both values of ``desc_ready``, which selects
between them last. A new descriptor is written at the write pointer whenever
it arrives, and the pointer advances only when it is not taken straight into
the output register.

8 Register ranges
-----------------

Each unit answers its own addresses. The ownership is listed below. A write
to a read-only address answers with ``reg_error``.

==================  ====================  ==============================
Address             Register              Unit
==================  ====================  ==============================
0x0021              CNT_DESC_NEW          ``txe_desc_out``
0x0022              CNT_DESC_RTX          ``txe_desc_out``
0x0023              CNT_ACK               ``txe_ack``
0x0024              CNT_ACK_DROP          ``txe_ack``
0x0026              CNT_TIMEOUT           ``txe_rtx``
0x1000 to 0x10FF    FLOW_CONFIG           ``txe_select``
0x3000 to 0x30FF    FSS_DEBUG             ``txe_select``
0x3100 to 0x31FF    FAS_DEBUG             ``txe_ack``
0x3200 to 0x32FF    WB_DEBUG              ``txe_ack``
0x4000 to 0x4FFF    PMM_DEBUG             ``txe_ack``
==================  ====================  ==============================

The ring's effect on each memory is listed below.

===========  ===============================================================
Memory       Ring access
===========  ===============================================================
FSS          waits for a cycle without a pick, with ``peer_room`` at 0
FLOW_CONFIG  a read waits for a cycle without a pick, with ``peer_room`` at 0
FAS, WB      takes stage 1 for one cycle, and the ack at the skid head waits
PMM          one request in the bank queue and one read cycle of the bank
===========  ===============================================================

A FLOW_CONFIG write takes effect at the end of the cycle in which
``access_valid`` is 1, one cycle after ``reg_valid``, and a selection in
that cycle uses the old value. The array has one credit write port, so an
ack that loads the credit of another flow in that cycle is held for a cycle,
and a write that finds an ack credit already held waits for it as section
3.6 describes. ``reg_done`` follows the cycle in which the write takes
effect. A FLOW_CONFIG read returns the flow as it is in the first cycle
without a pick.

9 Meeting on one flow or word
-----------------------------

The outcomes where requests meet are listed below.

==========================================  ===================================================
Requests                                    Outcome
==========================================  ===================================================
grant and ack decrement on one flow         both applied in one cycle
ring FLOW_CONFIG write and ack credit       the ring write is kept
ring write and ack credit of other flows    ring write applied, ack credit held a cycle
ring write and a held ack credit            ring write waits, one ack issue is skipped
two acks on one flow, back to back          the second sees the first's OLDEST, map and span
acks on both flows of one word              each writes its own half by mask
probe and ack on one flow                   an ack ahead of the probe cancels the expiry
ack during a burst of its flow              acked PSNs of the burst are skipped or dropped
slot reuse and retire read of one slot      the retire read is queued first (section 4.4)
retransmit read and queued slot write       the read is served after the write
==========================================  ===================================================

10 Readings of the contract
---------------------------

The points below are not fixed by the interface and are decided here.

1. The selector never stalls a pick. Back pressure from the PMM queues, the
   new-descriptor FIFO, CONTROL.ENABLE and a pending FSS or FLOW_CONFIG
   ring read holds ``peer_room`` at 0 for every peer (section 3.2). A pick
   already made is still granted if a flow is open.
2. Each PMM bank drives ``RETIRE_WIDTH / 4`` retire lanes, rounded down.
   Retired slots that crowd into one bank take more cycles than
   ``ceil(retired / RETIRE_WIDTH)``. The job queue absorbs up to four acks,
   so ``ack_ready`` falls only when it is full.
3. FAS STAMP has 6 bits. An expiry is confirmed against the deadline loads
   that follow the probe, not against STAMP, which is kept for debug.
4. Bursts of different flows are sent one after the other, and the pending
   flows are fetched in a round robin over flow numbers. A timeout is taken
   within the scan delay whatever the bursts ahead of it, but its burst
   waits for them, and the fetch re-arms the flow so that the next timeout
   counts from the burst. The scan yields every fourth cycle to a waiting
   fetch or ack, which sets the 4 cycles for every 3 flows probed ahead of a
   flow in the interface's scan delay. A ring access that takes the cycle
   owed to an ack is made up by holding one probe, so the ring costs the ack
   one cycle and not a yield. A marked flow that times out again is counted
   and re-armed without a probe and keeps its mark, so its one burst covers
   every timeout taken before it starts.
5. FLOW_CONFIG.CREDIT is stored as written (0 to 63) and acts as
   ``min(CREDIT, 32)``. An ack's CREDIT is stored the same way.
6. A ring write of FLOW_CONFIG and an ack credit load on one flow in one
   cycle keep the ring value.
7. The span decrement of an ack reaches the selector when its retire reads
   are queued, which can be some cycles after OLDEST moved in FAS.

11 Flow-side signals
--------------------

The signals between the flow-side units are listed below. Every signal
leaves a register unless it is marked combinational.

=============================  ==========  =====  ==================================================
Signal                         From, to    Width  Meaning
=============================  ==========  =====  ==================================================
``span_read_flow/count``       A, S        8/6    count of the flow in ack stage 2 (count combinational)
``flow_busy``                  S > R       256    flow ``f`` has packets in flight (combinational)
``span_dec_valid/flow/count``  A > S       1/8/6  OLDEST advance of a job (combinational)
``credit_load_*``              A > S       1/8/6  CREDIT of an accepted ack
``credit_stall``               S > A       1      skip one ack issue, a FLOW_CONFIG write waits
``slot_write_*``               S > A       1/8/5  flow, PSN[4:0], full flag, 16-bit slot value
``slot_write_stop``            A > S       1      a bank queue holds 5 or more (combinational)
``timer_arm_valid/flow``       S > R       1/8    flow that can leave span 0 (section 3.7)
``timer_rearm_valid/flow``     A > R       1/8    accepted ack moved OLDEST
``timer_now``                  R > A       6      tick count, written as STAMP
``probe_valid/flow/ready``     R, A        1/8/1  probe request and its issue (ready combinational)
``ack_waiting``                A > R       1      the ack skid buffer holds a record (combinational)
``probe_live``                 R > A       1      no load since the expiry probe (combinational)
``probe_done/confirmed/...``   A > R       1/1    OLDEST, span and map seen by the probe
``flow_update_*``              A > R       1/8    new OLDEST and map of an accepted ack
``rtx_slot_read_*``            R, A        1/8/5  slot read request, ready combinational
``rtx_slot_valid/data``        A > R       1/16   slot value
``new_desc_valid/data``        S > D       1/128  new descriptor, no ready
``new_desc_stop``              D > S       1      new FIFO is not empty (combinational)
``rtx_desc_valid/data/ready``  R, D        1/128  retransmit descriptor (valid and ready combinational)
=============================  ==========  =====  ==================================================

S is ``txe_select``, A ``txe_ack``, R ``txe_rtx`` and D ``txe_desc_out``.
