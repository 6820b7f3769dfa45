.. ==========================================================================
.. interface.rst: ports, record formats and registers of lundy_txe
.. ==========================================================================

==========================
lundy_txe interface
==========================

1 Overview
==========

``lundy_txe`` is the reliable-datagram send engine of one 400 Gb/s NIC port.
Work requests arrive from 128 send queues. Each is cut into packets, and each
packet is sent as a descriptor on the least-loaded open flow of its
destination peer. The engine keeps four reliable flows to each of 64 peers
(256 flows). Ack records retire packets, lost packets are retransmitted on
timeout, and one completion per work request leaves each queue in posting
order. Configuration, counters and debug reads go through a register ring.

Everything in this document can be seen at the ports. The internal pipelines
are described in the specification.

2 Ports
=======

All ports of the core interfaces are sampled on the rising edge of ``clk``.
The ring ports are sampled on the rising edge of ``ring_clk``. The ports are
listed below.

===================  ===  =====  ==========  =========================================
Port                 Dir  Width  Clock       Description
===================  ===  =====  ==========  =========================================
``clk``              in   1      own         core clock, 900 MHz
``rst_n``            in   1      clk         synchronous reset of the core, active low
``wr_valid``         in   1      clk         work request valid
``wr_ready``         out  1      clk         work request ready (registered)
``wr_data``          in   128    clk         work request (section 3.1)
``ack_valid``        in   1      clk         ack record valid
``ack_ready``        out  1      clk         ack record ready (registered)
``ack_data``         in   96     clk         ack record (section 3.2)
``desc_valid``       out  1      clk         descriptor valid
``desc_ready``       in   1      clk         descriptor ready
``desc_data``        out  128    clk         descriptor (section 3.3)
``cpl_valid``        out  1      clk         completion valid
``cpl_ready``        in   1      clk         completion ready
``cpl_data``         out  64     clk         completion (section 3.4)
``ring_clk``         in   1      own         register ring clock, 100 MHz
``ring_rst_n``       in   1      ring_clk    synchronous reset of the ring slave, active low
``ring_in_valid``    in   1      ring_clk    frame present on ``ring_in_data``
``ring_in_data``     in   64     ring_clk    incoming ring frame (section 5)
``ring_out_valid``   out  1      ring_clk    frame present on ``ring_out_data``
``ring_out_data``    out  64     ring_clk    outgoing ring frame
``ring_node_id``     in   6      static      node number of this engine (strap)
``scan_en``          in   1      none        scan shift enable
``scan_in``          in   16     none        scan chain inputs
``scan_out``         out  16     none        scan chain outputs
===================  ===  =====  ==========  =========================================

``clk`` and ``ring_clk`` are asynchronous. Each valid/ready interface
transfers one record on every rising edge of ``clk`` at which both valid and
ready are 1. A source holds valid and the record until the transfer. The
engine's ``wr_ready`` and ``ack_ready`` come from registers, and each input
has a skid buffer behind it, so ready can fall while valid stays high without
losing a record. ``desc_ready`` and ``cpl_ready`` act in the cycle they are
sampled: the engine never repeats or drops a record when they toggle, even
on every cycle.

``scan_en`` must be 0 in functional operation. ``scan_in`` is ignored and
``scan_out`` is undefined while ``scan_en`` is 0.

3 Record formats
================

Bit 0 is the least significant bit. Reserved fields are marked ``MBZ`` where
the engine checks them and ``0`` where the engine drives them.

3.1 Work request
----------------

A work request posts one message of ``LENGTH`` bytes on send queue
``QUEUE`` to peer ``PEER``. Its fields are listed below.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
6:0        QUEUE   send queue, 0 to 127
7          MBZ
13:8       PEER    destination peer, 0 to 63
15:14      MBZ
35:16      LENGTH  message length in bytes, 0 to 1,048,575
47:36      MBZ
63:48      COOKIE  returned in the completion
127:64     MBZ
=========  ======  ===========================================================

The message is cut into ``max(1, ceil(LENGTH / MTU))`` packets, where MTU is
taken from the CONTROL register when the request is accepted (section 6).
A zero-length message is one packet. A message therefore has 1 to 4,096
packets, numbered from 0 by their packet index.

A request with any MBZ bit set is malformed. It sends no packet, sets
ERROR.WR_MALFORMED, and completes with status MALFORMED in posting order.
A request to a queue whose QC.ENABLE bit is 0 sends no packet, sets
ERROR.WR_DISABLED, and completes with status DISABLED in posting order.
A malformed request to a disabled queue completes as MALFORMED and sets
only ERROR.WR_MALFORMED.

3.2 Ack record
--------------

An ack record reports the receiver's state of one flow. Its fields are
listed below.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
7:0        FLOW          flow number; the peer is FLOW[7:2]
31:8       CUM_PSN       next PSN that the receiver expects; every earlier
                         PSN is acknowledged
63:32      SACK          bit i set: PSN CUM_PSN + 1 + i has been received
69:64      CREDIT        packets that the receiver allows in flight
70         CREDIT_VALID  1: load CREDIT into the flow's credit
95:71      MBZ
=========  ============  ====================================================

PSN arithmetic is modulo 2^24. For the flow, let ``OLDEST`` be the oldest
unacknowledged PSN, ``NEXT`` the next PSN to be sent and
``SPAN = (NEXT - OLDEST) mod 2^24`` the packets in flight (0 to 32). Let
``D = (CUM_PSN - OLDEST) mod 2^24``. The outcome of an ack is fixed by these
values at the time the ack is processed:

1. Any MBZ bit set: the ack is dropped, ERROR.ACK_MALFORMED is set and
   CNT_ACK_DROP counts it.
2. ``D > SPAN``: the ack is dropped, ERROR.ACK_WINDOW is set and
   CNT_ACK_DROP counts it. This covers a cumulative PSN behind OLDEST and one
   beyond NEXT.
3. Otherwise the ack is accepted and CNT_ACK counts it. The credit is loaded
   when CREDIT_VALID is 1 (values above 32 act as 32). Every PSN from OLDEST to
   CUM_PSN - 1, and every PSN ``CUM_PSN + 1 + i`` with SACK bit i set and
   ``D + 1 + i < SPAN``, is acknowledged. SACK bits at or beyond the span are
   ignored. OLDEST becomes CUM_PSN.

Each packet is retired exactly once, when it is first acknowledged, whether
cumulatively or selectively. A packet that was selectively acknowledged and
lies at or after the new OLDEST stays counted in the span until a cumulative
ack passes it, and is never retransmitted.

3.3 Descriptor
--------------

A descriptor orders one packet onto the wire. Its fields are listed below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
7:0        FLOW        flow that carries the packet
31:8       PSN         packet sequence number on that flow
38:32      QUEUE       send queue of the message
54:39      COOKIE      cookie of the work request
66:55      INDEX       packet index within the message
67         FIRST       INDEX is 0
68         LAST        last packet of the message
69         RETRANSMIT  1 for a retransmitted packet
72:70      MTU         MTU code of the message (section 6)
82:73      TAG         message chunk tag, for debug
127:83     0
=========  ==========  ======================================================

A packet's byte offset in the message is ``INDEX * MTU``, and its length is
the MTU except for the last packet, which carries the rest.

3.4 Completion
--------------

A completion reports the end of one work request. Its fields are listed
below.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
6:0        QUEUE   send queue
7          0
9:8        STATUS  0 OK, 1 DISABLED, 2 MALFORMED
15:10      0
31:16      COOKIE  cookie of the work request
63:32      0
=========  ======  ===========================================================

A message completes with status OK when every one of its packets has been
retired.

4 Behaviour at the ports
========================

4.1 Sending
-----------

Every accepted work request produces exactly one completion. Completions of
one queue leave in the order in which their work requests were accepted. The
order between queues is free. Completion latency has no stated bound.

Every packet of an OK message is sent exactly once as a new descriptor
(RETRANSMIT 0), in packet index order within the message. Messages of one
queue are sent in posting order: the first packet of a message is never sent
before the last packet of the message posted ahead of it on the same queue.
Packets of different queues interleave freely.

A packet goes to one of the four flows of its peer. The engine picks the
open flow with the fewest packets in flight, the lowest flow number among
equals. A flow is open when its ENABLE bit is 1 and its span is below both
32 and its credit. On each flow, new descriptors carry consecutive PSNs,
starting from 0 after reset. A flow's span never exceeds
``min(credit, 32)``, where credit is the value in force when the packet was
sent. While no flow of a peer is open, that peer's packets wait, and other
peers' packets go ahead.

With no contention, the first descriptor of a work request leaves no more
than 9 cycles after the request was accepted: if the transfer happens at
rising edge T, desc_valid is 1 with that descriptor at edge T + 9 or earlier,
given desc_ready high, an open flow, the queue empty and no other traffic.

In the full-load workload (every queue posting single-packet messages to all
peers, an ack record arriving every cycle, desc_ready and cpl_ready held
high) the engine accepts one work request and one ack record per cycle and
sends one descriptor per cycle, at least 995 of each per 1,000 cycles in
steady state.

4.2 Retransmission
------------------

Each flow with packets in flight has a retransmit deadline. The deadline is
armed when the span leaves 0, re-armed whenever an accepted ack moves
OLDEST forward, re-armed after each timeout and again when its burst
starts, and cleared when the span returns to 0. Time is counted in ticks of
``RTX_PRESCALE + 1`` cycles. A flow times out when RTX_TIMEOUT ticks have
passed since the deadline was last armed. The timeout is taken between
RTX_TIMEOUT and RTX_TIMEOUT + 1 ticks after the arm event, plus a scan delay.
The scan delay is at most 64 cycles, plus 4 cycles for every 3 other flows
that are due and not yet checked by the scan when the flow falls due, or that
fall due within its delay (rounded up). A flow that falls due twice within it
counts twice. The delay is therefore at most 404 cycles when all 256 flows
fall due together, and never more than 424 cycles.

On a timeout, every packet from OLDEST to NEXT - 1 whose selective-ack bit is
clear is sent again with its original FLOW, PSN, QUEUE, COOKIE, INDEX, FIRST,
LAST, MTU and TAG, and RETRANSMIT set, in PSN order. CNT_TIMEOUT counts the
timeout. Bursts of different flows are sent one after the other, and each
covers OLDEST to NEXT - 1 as they stand when it starts. Timeouts that wait
for their bursts are served in turn, in the order of flow numbers and
wrapping from 255 to 0, so between a timeout and the start of its burst every
other flow starts at most one burst. The one exception is the flow whose
burst is already chosen as the next one when the timeout is taken, which can
start two. A flow that times out again before its burst has started is sent
one burst for both, and CNT_TIMEOUT counts both timeouts. A burst that has
not started is not sent if an accepted ack moves its flow's OLDEST first.
There is one retransmission of each such packet per timeout period. A queued
retransmit is dropped if, when it is sent, its PSN lies behind OLDEST or its
selective-ack bit is set. A packet is never retransmitted more than 24 cycles
after an accepted ack that acknowledges it, with desc_ready high. Retransmits
leave ahead of new descriptors when both are ready.

4.3 Back pressure
-----------------

When desc_ready or cpl_ready is low, the engine holds its output and stalls
internally. wr_ready falls when the intake pipeline is stalled or when the
request in front finds no tag. ack_ready can fall while the retire work of
earlier acks is queued. A message takes one chunk (tag) for every 32 packets,
and the message table bank of a chunk is bits 1:0 of its tag (TAG of the
descriptor). The retire work of an ack that retires n packets takes
n / ``RETIRE_WIDTH`` cycles, rounded up, within the PMM bank limit below, and
the work of the acks follows in the order in which they are accepted. A
chunk of two or more packets is new in a cycle of retire work when packets
of it retire in that cycle and none did in the two cycles of retire work
before. The retire work keeps up with the acks while they retire, on
average:

- no more than ``RETIRE_WIDTH`` (4) packets a cycle,
- no more than ``RETIRE_WIDTH`` / 4 packets a cycle in one PMM bank (the bank
  of a packet is given in section 4 of the specification),
- no more than two chunk completions a cycle, counting chunks of one
  packet, chunks whose last packet retires and zero-packet requests,
- no more than one new chunk a cycle,
- no more than one new chunk every third cycle in one message table bank, a
  bank budget that posts, loads and ring reads of that bank share.

The engine holds up to four chunks (eight with ``RETIRE_WIDTH`` above 8) from
their first retired packet until their countdown is issued to the message
table, and takes up to two new chunks in one cycle. The last two limits
therefore apply to the average over bursts of new chunks up to that size.
Acks of
``RETIRE_WIDTH`` consecutive packets or fewer are taken at about one a
cycle, and larger acks at ``RETIRE_WIDTH`` packets a cycle, when the acks of
a peer's flows follow each other, because most chunks of an ack were then
retired by the ack before. This holds whether the acks go across the peer's
four flows or along one flow, and when the chunks of a peer share one
message table bank.

The new chunks limit the rate when packets of several messages interleave on
one flow and every ack brings chunks that are not held. The acks are then
taken at no more than one a cycle divided by the new chunks that each ack
brings. With four messages interleaved on the one open flow of every peer
and acks of 4 packets sent to the peers in turn, for example, each ack
brings about four new chunks, and about one ack is taken in four cycles.

ack_ready can also fall while a ring access or a retransmit scan takes the ack
pipeline's memories, and for a cycle while a FLOW_CONFIG write waits for the
selector's credit port.

The engine has 1,024 tags. One tag is held by every message chunk in flight,
and each queue keeps one more tag in reserve as its tail. A request takes a
free tag if there is one. Otherwise it takes its own queue's reserved tail,
and that queue then has none until a tag frees. A request to a queue whose
tail is already taken, while no tag is free, is accepted and waits in the
intake with up to three requests behind it, and wr_ready then stays 0 until
a completion frees a tag. So at
least 896 messages can be in flight in any pattern, and 1,024 when each of
the last 128 falls on a queue of its own.

4.4 Meeting on one resource
---------------------------

Where requests meet on one flow, queue, tag or memory word, the outcome is
fixed as follows.

- An ack and a retransmit on one flow: the ack is applied first. A
  retransmit already queued for a PSN that the ack acknowledges is dropped
  (section 4.2).
- An ack and a new descriptor on one flow in the same cycle: both are
  applied. The span used by the next flow selection includes both.
- A ring write of a flow's CREDIT or ENABLE and a flow selection in the same
  cycle: the selection uses the old value, and every later selection the new
  one. A packet already granted is sent. Lowering CREDIT below the span sends
  nothing new on the flow until the span falls below the new credit.
- A ring access and a pipeline on one memory word: the ring access takes one
  cycle of the memory's port and the pipeline stalls for that cycle. A ring
  read returns the word as written by every pipeline update accepted before
  it. The order of a ring write to QC against a work request on the same
  queue is free: the request sees either the old or the new word. A request
  reads QC when it leaves the port register, which can be many cycles after
  its transfer while the intake is held, and a QC write that lands before
  then applies to it.
- A done event and a completion head advance on one tag in the same cycle:
  the head advance sees the done event, so the completion is not delayed.
- A ring access during the core's init sequence: answered with status ERROR
  (section 5.3).

4.5 Resets
----------

``rst_n`` resets the core and ``ring_rst_n`` resets the ring slave. Either
can be asserted alone, in the middle of traffic.

Let edge E be the first rising edge of ``clk`` that samples ``rst_n`` low.
From edge E + 1 on, wr_ready, ack_ready, desc_valid and cpl_valid are 0.
Transfers completed at edges E and E + 1 are discarded with everything else
in flight. After the first edge R that samples ``rst_n`` high, the core clears
its state and writes default words into its memories. wr_ready and ack_ready
stay 0 until that ends, and rise no later than edge R + 140 (the
specification gives the exact schedule). A transfer in the first cycle in which
ready is 1 is accepted normally. After a reset every flow has PSN 0, span 0,
CREDIT 32 and ENABLE 1, every queue has QC word 1 (ENABLE 1), every register
has its reset value, and no message is in flight.

Let edge E' be the first rising edge of ``ring_clk`` that samples
``ring_rst_n`` low. From edge E' + 1 on, ``ring_out_valid`` is 0 and
``ring_in`` is ignored, until ring_rst_n is sampled high. The first frame
after that is handled normally.

A reset of one domain alone creates no access and no response. A ring request
pending in the core when the ring slave is reset completes in the core, and
its response is discarded. A ring request pending when the core reset starts,
and every request that arrives while the core is in reset or init, is answered
with status ERROR. Each request gets exactly one response, except one
pending when the ring slave is reset, whose response is discarded. When both resets
are asserted together, the handshake between the two domains is idle once
both have ended.

5 Register ring
===============

5.1 Frames
----------

The ring carries one 64-bit frame per ``ring_clk`` cycle in which
``ring_in_valid`` is 1. A cycle with ``ring_in_valid`` 0 is an empty slot.
The frame fields are listed below.

=========  =======  ==========================================================
Bits       Field    Meaning
=========  =======  ==========================================================
63:62      KIND     1 request, 2 response, 0 and 3 reserved
61:56      NODE     target node (request) or answering node (response)
55:54      OP       request: 0 read, 1 write; response: 0 OK, 1 ERROR, 2 BUSY
53:48      TAG      chosen by the master, returned in the response
47:32      ADDRESS  register word address
31:0       DATA     write data (request) or read data (response)
=========  =======  ==========================================================

5.2 Slave behaviour
-------------------

Every frame that is not a request for this node (``NODE`` equal to
``ring_node_id``) is forwarded unchanged on ``ring_out`` one ``ring_clk``
cycle later. An empty slot is forwarded as an empty slot unless a response is
waiting, in which case the response fills it.

A request for this node is taken off the ring (its slot leaves empty) and
executed. Its response (KIND 2, NODE ``ring_node_id``, same TAG and ADDRESS,
read data or 0) fills the next empty slot after the access has finished. The
slave executes one request at a time. A request for this node that arrives
while another is pending is answered at once in its own slot with OP BUSY,
DATA 0, and is not executed. The master must send it again later. Each
request gets exactly one response, except one pending when the ring slave is
reset, whose response is discarded.

5.3 Access to the core
----------------------

Registers at 0x0000 and 0x0001 are answered by the ring slave itself, even
while the core is in reset. Every other address is executed in the core
through a clock-domain crossing. While RING_STATUS.CORE_RESET is 1, such a
request is answered with OP ERROR and not executed. A read of an unmapped
address, or a write to an unmapped or read-only address, is answered with
OP ERROR and changes nothing.

6 Registers
===========

Registers are 32 bits wide at 16-bit word addresses. The registers are
listed below. Unlisted bits read 0 and ignore writes.

==============  ============  ====  ==========  ====================================
Address         Name          Type  Reset       Fields
==============  ============  ====  ==========  ====================================
0x0000          RING_ID       RO    0x54584531  identification
0x0001          RING_STATUS   RO    1           [0] CORE_RESET: core in reset or init
0x0010          CONTROL       RW    0x41        [0] ENABLE, [6:4] MTU
0x0011          RTX_TIMEOUT   RW    8           [4:0] timeout in ticks, 0 acts as 1
0x0012          RTX_PRESCALE  RW    255         [15:0] tick is PRESCALE + 1 cycles
0x0013          ERROR         W1C   0           [0] ACK_WINDOW, [1] ACK_MALFORMED,
                                                [2] WR_MALFORMED, [3] WR_DISABLED
0x0020          CNT_WR        RO    0           work requests accepted
0x0021          CNT_DESC_NEW  RO    0           new descriptors sent
0x0022          CNT_DESC_RTX  RO    0           retransmitted descriptors sent
0x0023          CNT_ACK       RO    0           ack records accepted
0x0024          CNT_ACK_DROP  RO    0           ack records dropped
0x0025          CNT_CPL       RO    0           completions sent
0x0026          CNT_TIMEOUT   RO    0           retransmit timeouts
0x1000 + f      FLOW_CONFIG   RW    0x120       [5:0] CREDIT, [8] ENABLE,
                                                [21:16] SPAN (read only)
0x2000 + 2q+h   QC            RW    1           queue context word q, half h
                                                (h 0: bits 31:0), [0] ENABLE
0x3000 + 2a+h   FSS_DEBUG     RO    -           FSS word a (0 to 127), half h
0x3100 + 2a+h   FAS_DEBUG     RO    -           FAS word a, half h
0x3200 + 2a+h   WB_DEBUG      RO    -           WB word a, half h
0x4000 + ...    PMM_DEBUG     RO    -           PMM bank b, word a, quarter k:
                                                0x4000 + 1024b + 4a + k
0x5000 + ...    MT_DEBUG      RO    -           MT bank b, word a, half h:
                                                0x5000 + 512b + 2a + h
==============  ============  ====  ==========  ====================================

CONTROL.ENABLE 0 stops new descriptors. Work requests are still accepted,
acks retire packets, retransmits and completions still leave. CONTROL.MTU
codes 0 to 4 select 256, 512, 1024, 2048 and 4096 bytes; a write of 5 to 7
stores 4. RTX_PRESCALE values below 15 act as 15. Counters count modulo 2^32.
ERROR bits are sticky and are cleared by writing 1. The debug windows return
the memory words as stored; their layouts are given in the specification.
