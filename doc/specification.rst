.. ==========================================================================
.. specification.rst: lundy_txe datasheet and micro-architecture
.. ==========================================================================

==========================
lundy_txe specification
==========================

1 Design
========

``lundy_txe`` is the reliable-datagram send engine of one 400 Gb/s port of an
RDMA NIC. It accepts work requests from 128 send queues, cuts each message
into packets, sends every packet on the least-loaded open flow of its
destination peer, retires packets from cumulative and selective acks,
retransmits on timeout, and returns one completion per work request in
posting order. The NIC carries two engines, one per port, so the hardened
block, its pin order and its abstract views are delivered for two instances.

The block is flat. It runs at 900 MHz in the asap7 kit at the SS corner
(0.63 V, 100 C), with about 50,000 standard cells and 12 SRAM macros. The
ports, record formats, registers and the behaviour seen at the ports are
given in the interface document. This document gives the implementation.

2 Parameters
============

The main parameters are listed below.

==================  ========  ================================================
Parameter           Value     Meaning
==================  ========  ================================================
``NUM_QUEUES``      128       send queues
``NUM_PEERS``       64        active peers
``FLOWS_PER_PEER``  4         flows to each peer, 256 flows in all
``WINDOW``          32        packets in flight per flow
``NUM_TAGS``        1024      message chunks in flight
``CHUNK_PACKETS``   32        packets per chunk; a longer message takes
                              one tag per chunk
``RETIRE_WIDTH``    4         packets retired per ack cycle, legal 4 to 16
PSN width           24 bits   serial arithmetic modulo 2^24
==================  ========  ================================================

``RETIRE_WIDTH`` is a parameter of ``lundy_txe``. The ack retire throughput
follows it: the retire stage takes up to ``RETIRE_WIDTH`` packets a cycle,
and the retire work of larger acks queues behind it. The first synthesis
counted 200,655 cells without clock gates, of which the retire lanes and
the PMM bank queues that ``RETIRE_WIDTH`` sizes were about 15,000, so no
value from 4 to 16 brings the block near the estimate of 50,000. The value
was 8 until freeze, which kept a full window's ack (32 packets) to four
cycles of retire work. After freeze, sign-off's size check read 150,740
cells without buffers and ties on the frozen netlist, against its bar of
150,000, so the value became 4, the legal value nearest the estimate: the
netlist of the current RTL then has 148,848 such cells (150,727 at 8). A
full window's ack now takes eight cycles of retire work. With the change,
the bench passed all 16 of sign-off's bench items, and its full-load run
still reached 1,000 descriptors and 1,000 acks per 1,000 cycles.

3 Units
=======

The units and their planned sizes are listed below. The cell estimates
include scan flip-flops.

================  =================================  ==========================================  ======
Module            Unit                               Main state                                  Cells
================  =================================  ==========================================  ======
``txe_intake``    descriptor intake and segmenter    work request skid, per-queue current        10,000
                                                     message and link, QC interface
``txe_tags``      tag allocator                      1,024-bit free map with a find-first         3,000
``txe_select``    flow selector                      per-flow in-flight count, credit and         9,000
                                                     enable, FSS read-modify-write, PMM slot
                                                     writes
``txe_ack``       ack demultiplexer                  ack skid, FAS and WB read-modify-write,     10,000
                                                     retire of RETIRE_WIDTH packets
``txe_cpl``       completion reorder                 done map, head tag per queue, MT walk        7,000
``txe_rtx``       retransmit timer scan              coarse deadline per flow, retransmit         3,000
                                                     queue
``txe_desc_out``  descriptor arbiter                 new and retransmit FIFOs, output register    3,000
``txe_ring``      register ring slave                frame handling, crossing, global             3,000
                                                     registers
``lundy_txe``     top                                reset pipelines, init sequencer, root        2,000
                                                     clock gates
================  =================================  ==========================================  ======

The units form a message side (intake, tags, completion, with MT and QC) and
a flow side (selector, ack, retransmit, descriptor output, with FSS, FAS, WB
and PMM). Section 5 names the documents that give their pipelines.

4 Memories
==========

The 12 macros are listed below with their clients. The access rates are per
cycle in the full-load workload, with single-packet messages and no loss.

=======  ======================  =====  ================================  =================================  ==================
Memory   Macro                   Count  Contents                          Clients                            Full-load use
=======  ======================  =====  ================================  =================================  ==================
FSS      ``fakeregfile_128x64``  1      next PSN, two flows a word        selector, ring, init               1 read, 1 write
FAS      ``fakeregfile_128x64``  1      oldest PSN and timer stamp, two   ack, retransmit, ring, init        1 read, 1 write
                                        flows a word
WB       ``fakeregfile_128x64``  1      32-bit selective-ack map, two     ack, retransmit, ring, init        1 read, 1 write
                                        flows a word
PMM      ``fakeram_256x128``     4      eight 16-bit packet slots a word  selector, ack, retransmit, ring    3 of 4 bank cycles
MT       ``fakeram_256x64``      4      message chunk entry               intake, completion, ack            2 of 4 bank cycles
                                                                          countdown, retransmit, ring
QC       ``fakeram7_128x64``     1      queue context                     intake, ring, init                 1 read
=======  ======================  =====  ================================  =================================  ==================

A packet's PMM bank is ``(PSN[1:0] + flow[1:0] + flow[3:2]) mod 4``. Bank b
at address f holds the eight slots of flow f that map to it, and the slot
within the word is ``PSN[4:2]``. Consecutive packets of one flow, the four
flows of one peer, and consecutive peers therefore use different banks, even
when they move in step from reset, and one retire reads each bank at most
once. A slot holds the chunk's tag (10 bits), the packet's index within the
chunk (5 bits) and a chunk-last flag. The MT bank of a tag is ``tag[1:0]``.

5 Pipelines
===========

The pipelines are specified unit by unit in the two companion documents
*Message side* (intake, segmenter, tags, completion reorder, MT and QC) and
*Flow side* (flow selector, ack path, retransmit scan, descriptor output,
FSS, FAS, WB and PMM). The signals between the two sides are given in the
companion document *Unit interfaces*.

6 Clocks, resets and the register ring
======================================

The clocks, the root clock gates, the reset pipelines of both domains, the
init sequence and the register ring slave are specified in the companion
document *Clocks, resets and register ring*.

7 Timing budgets
================

The budgets below hold at SS (0.63 V, 100 C) with 30 ps setup uncertainty
and 5% OCV on cells and nets. A scan flip-flop gives about 78 ps from clock
to output and needs 25 ps of setup. The SRAM views are typical only, so they
carry 10% derate, which gives about 240 ps from clock to output and 55 ps of
setup. Port delays count from the mean clock arrival at the registers, so the
tree's insertion delay is not subtracted. The period is 1,111 ps.

==============================================  ==========================================
Path                                            Budget for logic and wire
==============================================  ==========================================
register to register                            1111 - 30 - 78 - 25 - 5% OCV, about 930 ps
SRAM read to register                           1111 - 30 - 240 - 25 - OCV, about 770 ps
SRAM read to SRAM input (walk's next read)      1111 - 30 - 240 - 55 - OCV, about 740 ps
``wr_`` input (400 ps) to its port register     1111 - 400 - 30 - 25, about 650 ps
register to ``desc_`` output (450 ps)           1111 - 450 - 30 - 78, about 550 ps
==============================================  ==========================================

Port registers are placed within about 20 um of their pins. SLVT cells are
used only where a path fails with LVT, and stay within 25% of all cells.

8 Floorplan
===========

The outline is a 3:2 rectangle at 53% starting utilization, counting the
scan netlist's cells and the macros. The macro areas are listed below, from
the kit's abstracts.

=======================  ==============  =====  ===========
Macro                    Size (um)       Count  Area (um2)
=======================  ==============  =====  ===========
``fakeram_256x128``      16.72 x 84.00   4      5,618
``fakeram_256x64``       16.72 x 42.00   4      2,809
``fakeram7_128x64``      16.72 x 21.60   1      361
``fakeregfile_128x64``   8.36 x 33.60    3      843
Total                                           9,631
=======================  ==============  =====  ===========

With the planned 8,500 um2 of standard cells, the core is
(9,631 + 8,500) / 0.53 = 34,200 um2, which is about 226 x 151 um. The outline
is fixed at RTL freeze from the synthesized area of the frozen netlist.

The RTL is frozen at commit 392afa4. Its scan netlist holds 25,902 um2 of
standard cells (167,990 cells after synthesis), so the core at 53% is
(25,902 + 9,631) / 0.53 = 67,044 um2. The frozen outline is given below. It
is 784 rows of 0.27 um, and the die adds a margin of 2.16 um on every side.

==========  ==============  ==============
Outline     Width (um)      Height (um)
==========  ==============  ==============
Core        317.52          211.68
Die         321.84          216.00
==========  ==============  ==============

Cell area after freeze is 52.9% of this core. The flow keeps the outline from
then on, and an RTL change after freeze needs a reason from a report, a
review or a failing test.

Three changes followed freeze. Two were for the failing four-state check.
Commit 67f9327 rewrites two statements that Icarus cannot elaborate in forms
that simulate the same (proven equivalent by Yosys). Commit 8fc1776 drops
the grant of a completion read continued from a discarded read, whose tag
can be unknown (Message side, section 6.2). The third sets ``RETIRE_WIDTH``
to 4 for the failing size check (section 2).

Two more changes shorten setup paths of the selector that layout repair
did not close. Sign-off's timing of the routed run 16 failed by 116 ps from
the decrement pending count, through its compare with 0 and ``flow_busy``,
to a retransmit lane's busy bit (run 16 record, section 8). Commit 1cd4d40
registers a busy bit beside the new count in the grant and decrement
pending registers. Commit b706812 leaves the credit pending word out of
``flow_busy`` and of the count reads, because the array already holds its
count (Flow side, section 3.5). Neither changes a cycle at the ports. The
testbench passes all 16 of sign-off's bench items with both. Yosys proves
the selector with the first equivalent to that of commit 52cce74, and with
the second all of it but ``flow_busy``, which an induction proof in
SymbiYosys shows equal to its earlier form in every state after a reset.
The FSS read address, which misses by about 100 ps after routing, is left
as it is. Its path runs through the peer decode, the 64-to-1 peer read, the
forwarding, the four-way choice and the address multiplexer, and neither a
decode that takes ``pick_valid`` last nor a compare written as a sum of
products shortened it beyond the spread of synthesis.

Further changes shorten setup paths that run 23's placement missed, on the
placement estimate with signal wires scaled to the global route (worst
-134.1 ps, 1,557 endpoints). Each was measured by flat synthesis and
OpenSTA at SS with ideal clocks and no wires, and none changes a cycle at
the ports.

In the intake, the decodes of the last two picks are held in flops beside
``pick_peer`` and ``pick_peer_old`` (``pick_peer_hot``,
``pick_peer_old_hot``). The second cycle of the pick reads the chosen
peer's room with and without the current pick through the decoded peer
field of the choice, and ``pick_valid`` selects between the two last. The
per-queue lookup that feeds ``peer_ready`` reads the room without the
current pick, and ``pick_valid`` then clears the queues of ``pick_peer``.
The loop from ``pick_valid`` to itself fell from 759 to 336 ps in the
probe. The load round robin starts from ``load_claim``, a flop per queue
that holds the running load and the held choice, in place of ``load_hit``
and ``load_next_hit`` masked by their valid flops, which fan out to every
queue. The pick round robin excludes the choice through copies of
``round_hit`` and ``direct_hit``, and two copies of ``load_process``
select the queue and the data of the main write port. Copies and
originals carry ``keep``, because flat synthesis merges equal registers.
Yosys proves each intake change equivalent to the one before it, with the
meaning of every added register written over the earlier registers, and
SymbiYosys proves by induction that these meanings hold in every state
after a reset and that the choice registers are one-hot whenever
``choice_valid`` is 1.

In the selector, the FSS write data is formed from PSN + 1 of each of the
four forwarding candidates, so that the select and ``s6_flow[0]`` come
after the increment. The carry into each 4-bit group is held in a register
beside its PSN, because synthesis folds a combinational lookahead back
into one 24-bit chain (write data 713 to 475 ps). The stage 5 registers
and the grant's pending word load on ``pick_valid`` instead of on the
grant. Their values are read only after a grant, and the grant reached
about 130 multiplexer selects only after the peer read (``s5_cookie`` 765
to 308 ps). The four counts as read are registered, and the PMM slot's
full flag is compared in stage 5, out of the selection cycle. Yosys
proves each selector change equivalent to commit 6e42cfd, with the FSS
macro replaced by its ports. The paths through the peer read and the
choice, the FSS read address among them (762 to 745 ps), gain no more
than the spread of synthesis, which moves unchanged paths by about 60 ps
from one run to the next.

In the tag allocator, the OR of every group of the free map is registered
and the first free tag of every group is found at once, so that the group
pick selects a tag index at its end. The map word of the group that holds
the tag taken in the previous cycle is registered beside it, and
``taken_rest`` is formed from that copy (``tag_next0`` 750 to 619 ps). A
SymbiYosys miter of the old and new ``txe_tags`` proves them equal at the
ports by k-induction of depth 2, under the unit's own rule that a freed
tag is never free already.

In the completion unit, the parked bit of the entry is registered from
the next state of the parked bits at ``read_queue``. The round-robin mask
is formed from the issued pick in stage R and kept from then on, and
``walk_issue_hit`` is gated by the FIFO credit alone. The countdown grant
selects the retire stage's free check last, and ``txe_mt`` writes that
grant without the other takes in series. The done-map group of the next
tag is read in stage R, where the bank output arrives early, and that
cycle's set and clear are applied to it in stage P. The walk's issue
reaches 679 ps instead of 762 ps and ``ready`` 590 ps instead of 691 ps.
After each change Yosys proves ``txe_cpl`` with ``txe_mt`` equivalent to
the one before it (``equiv_simple`` and ``equiv_induct`` over two steps).
A SymbiYosys miter of the unit against its earlier form from reset, with
free bank data, finds no difference in the first two cycles; its full
induction did not finish in 30 minutes and is not counted as a proof.

In the ack unit, each PMM queue keeps its head entry in front registers,
which load from the entry after the head or from the request stored in
that cycle. Held requests are written into the FIFO without waiting for
the pop, because the entry at the read pointer is never read back (queue
entries 750 to 443 ps, the banks' write data 691 to 554 ps). Each job's
retire mask is put in bank order when the job is pushed (the PMM read
requests 769 to 592 ps). The selector's count read gets its own copy of
the stage 2 flow, the new SACK map is formed with one shift instead of
two, and the stage 4 write is taken last in the ring read. In the
retransmit unit, each held expiry entry is formed for a burst start and
for none, and ``burst_begin`` selects between them at the flops
(``held_map`` 676 to 551 ps). The deadlines of the current and the
following sweep group are kept in registers beside the array, so that
the deadline check starts from flops and ``scan_hot`` no longer reaches
``lane_late``. A SymbiYosys miter proves the PMM queue equal to its
earlier form by k-induction of depth 2, with the SRAM address and write
data compared where the bank takes them and the queue's no-overflow rule
assumed of its inputs. A second miter proves the retransmit unit with the
held entries. Yosys proves the ack unit in two steps and the deadline
copies in one, with an added equivalence between each new register and
the old state it stands for. Miters of the whole ack unit did not finish
in 40 minutes and are not counted as proofs. The path from the
``ack_valid`` port to ``ack_ready``, which none of these changes touches,
reads 790 ps in the probe against 745 ps before.

The testbench passes all 16 of sign-off's bench items with each unit's
changes and with all of them together. With all of them, flat synthesis
gives 173,543 cells and 33,498 um2 against 165,782 cells and 32,611 um2,
inside the frozen outline. Sign-off's size check then reads 155,440 cells
without buffers and ties against its 150,000 (148,500 before), so the
size target of section 2 is missed until the added logic is made smaller.

Six further changes bring the flat netlist back under the size limit
without changing a cycle at the ports. The intake keeps its round-robin
and direct choices in one register, ``choice_hit``, with one copy for the
eligible vector, because both were read only as their OR. The selector
stores its count copy in true polarity (``count_copy``) and writes it from
the pending words, so that every flow needs one write multiplexer instead
of two. The retransmit deadlines, the intake tails and the completion
heads take their reset through shared write data instead of a gate on
every flop, and the deadline data is split into groups of 16 flows so
that each net can be buffered. The done map takes its reset through its
group and bit decodes, and the tag allocator finds the first free bit of
each group with a tree of halves. Yosys proves each change equivalent to
the form before it (``equiv_simple`` and ``equiv_induct`` over two steps).
Sign-off's size check reads 147,703 cells without buffers and ties on the
netlist of these changes, and the testbench passes all 16 of sign-off's
bench items. In the synthesis probe the paths shortened above stay within
the spread of synthesis of their earlier figures, except the pick loop
(287 to 377 ps) and the FSS write data (475 to 544 ps), which keep wide
margins; the intake's ``s2_seg``, from the QC read data, reads 753 ps and
ranged from 628 to 753 ps from one synthesis to the next.

Run 26's tree, the first of these changes, missed by up to 170.7 ps, and
two later changes shorten the paths that the area changes had lengthened
in the retransmit and completion units. The retransmit unit's room check
for a new probe fed ``scan_advance``, which reaches every lane register.
The room without a probe ending in the same cycle depends only on the
entry count, the walker and the head span, so it is registered as
``room_if_none`` from their next values, and ``held_room`` selects last
between the two forms of the advance. The ``held_span`` paths into the
lanes (-123.6 ps in run 26) then no longer exist. Each completion head
loads through its own leaf clock gate, whose enable included the
last-chunk compare on the entry word and the end of the ``entry_valid``
buffer tree. The last-chunk and continue flags are now registered from
the read word beside the entry (``entry_last``, ``entry_continues``), and
the head enables take a kept copy of ``entry_valid``
(``entry_valid_head``), which brings the probe arrival at those enables
from 405 ps to 256 ps. Yosys proves both changes (``equiv_simple`` and
``equiv_induct`` over two steps, 3,800 and 9,783 cells, the completion
unit with its MT banks as shared black boxes). Sign-off's size check
reads 148,048 cells, and the testbench passes all 16 bench items.

A DISABLED or MALFORMED request could complete with the cookie and status
that an earlier request had left in its tag's word. The intake sent the
zero-packet done event in the cycle after the grant of the ERROR word's
write, where the walk still kept a speculative read of the old word. The
event now comes two cycles after the grant (Message side, section 6.3),
which delays only the completion of such a request.

A FLOW_CONFIG write waited for a cycle without an ack credit load of
another flow, so a steady run of such loads held its response. The write
now takes the credit port in its ``access_valid`` cycle, and the displaced
ack credit is held for a cycle. A write that finds an ack credit still held
makes the ack unit skip one issue cycle (``credit_stall``), which empties
the hold, so every write is applied within six cycles of its
``access_valid`` cycle whatever the acks carry (Flow side, section 3.6).
The write's decode and apply flag are registered, so the credit port's
flow select leaves flops and ``access_addr`` no longer passes a compare
with ``credit_load_flow`` on its way to the selects. With both repairs the
testbench passes every run with assertions, ``test=full_load`` reports
1,000 descriptors and 1,000 acks per 1,000 cycles, and ``test=random``
passes seeds 1 to 20, of which seeds 4, 9 and 11 failed before with a
completion of the wrong cookie. Sign-off's size check reads 149,349 cells
against 148,048. Synthesis of each changed unit alone gives the selector
35,131 cells against 36,080, the ack unit 24,304 against 24,188 and the
intake 57,009 against 57,165, so most of the difference lies in the spread
of flat synthesis.

A ring reset held for a single ring cycle could leave the two handshake
toggles unequal, so the next request was answered OK without being
executed, or an access was executed twice (Clocks, resets and register
ring, section 7). The ring side's last load of ``request_toggle`` took
``done_toggle`` as sampled at the edge that sets ``ring_in_reset``, before
the core had stopped flipping it. The ring side now loads the toggle for
one more ring cycle through ``handshake_tail`` and holds ``ring_in_reset`` one
cycle longer, so the first request after a ring reset reaches the core at
R' + 4 instead of R' + 3. A request taken at E' no longer flips the toggle,
because the core executed it or not by chance. A simulation of the ring
slave alone fails 6,720 of 1,123,200 cases before the change and none
after. It covers a unit that answers after 0 to 24 cycles, resets of one
to three cycles at every position around an open access, and 24 clock
phases at ring periods of 10 and 10.117 ns. The change adds one
``ring_clk`` flop and nothing on ``clk``. The testbench passes all 12 runs,
and sign-off's size check reads 148,191 cells against 148,048 before.

Run 27 missed setup most on ``busy_any`` (-230.9 ps after the tree),
``peer_room`` and ``empty_seen``. ``busy_any`` and ``empty_seen`` both
waited for the decrement's count read, its compare with ``D`` and an AND
with ``span_dec_valid``. The empty event is now formed in the next cycle
from ``dec_seen`` and ``dec_busy_seen``, which hold ``span_dec_valid`` and
the decrement's busy bit. They have the same inputs as the decrement
pending flag and ``dec_word_busy``, so synthesis merges them, and the
``empty_seen`` register no longer exists. ``busy_any`` takes the busy bit
directly. Yosys proves the selector equal to its earlier form
(``equiv_struct`` and ``equiv_induct`` over two steps, 1,643 cells, with
the flow state array and the FSS macro as shared cut points). In the
probe ``busy_any`` reads 690 ps against 724 ps, and the compare ends
at ``dec_word_busy`` (650 ps) instead of ``empty_seen`` (679 ps). The
256-to-1 read is unchanged, because its flow comes from the ack unit's
job queue in the same cycle. A per-peer sum that adds the pending rooms
after the stored ones gained 19 ps on ``peer_room`` in the probe for
about 1,000 cells, and is not used. Sign-off's size check reads 149,149
cells on this netlist. The selector loses one register, and the rest of
the rise is the spread of synthesis. The testbench passes the full_load,
random, window, retransmit and errors runs.

The retransmit scan serves timeouts of any number of flows within a stated
delay and starts the waiting bursts in turn. Flows that expired together
had their timeouts taken one by one, and a flow that waited for its burst
could wait without bound, because a probe, and so a timeout, needed room in
the unit's single held expiry and an expiry that found it free went ahead
of every waiting flow. The scan now works as follows (Flow side, sections
6.2 and 6.3):

- A probe starts in the cycle in which the ack pipeline takes the one
  before it, so probes can follow each other in every cycle. After three
  probe starts in a row the scan yields one cycle to a waiting fetch or
  ack record.
- A confirmed expiry enters the held entry at once only while no flow is
  marked. Otherwise it sets the mark kept beside the flow's deadline, and
  the fetch serves the marked flows in a round robin over flow numbers,
  starting each burst from OLDEST as it then stands. A fetch is dropped
  only by an arm or a re-arm of its own flow.
- A marked flow has had no arm or re-arm since its mark, so its next
  expiry is taken without a probe. The scan re-arms it through the expiry
  load with its mark kept and counts it in CNT_TIMEOUT, at the cost of one
  scan cycle.
- A cycle that the scan leaves to the acks is owed to the ack at the skid
  head. When a ring access or a cycle of ``credit_stall`` takes it, the
  next probe is held at stage 1 for one cycle (``probe_hold``) and the ack
  issues then, so an ack waits for at most two yields.

The *lundy_txe interface*, section 4.2, states the resulting scan delay for
any number of flows due together (404 cycles with all 256 due, never more
than 424) and the order of the bursts. ``test=retransmit`` holds the design
to both: sixteen flows re-armed within 16 cycles at a one-tick timeout must
each time out within 64 cycles, 256 one-packet flows with no acks must have
every timeout taken within the stated bound, and under 18% loss on all 64
peers, once a flow's timeout is due, every other flow may start one burst in
its turn and one already held before that flow's burst starts. On the
current RTL the run reads the figures below. No equivalence proof applies,
because the behaviour changes.

==============================  ==========
Figure (``test=retransmit``)    Reading
==============================  ==========
together_timeouts               32
scan_bound_timeouts             668
burst_order_bursts              351
==============================  ==========

The pick round robin could take a queue in the cycle in which the pick
result for its chunk's last packet arrived, and that choice was dropped
after a grant. With requests on random queues the round robin therefore had
a candidate in most cycles, so a message posted to an idle queue seldom
became the direct choice. Its queue stayed busy for two more cycles, long
enough for a later request to it to be written behind and loaded from MT.
The round robin now leaves out the queue of such a result (Message side,
section 4.2). One flop, ``chunk_end_old``, replaces the 128 flops of
``chunk_end_hit``, and the drop no longer enters ``pick_valid``.

The effect on ``test=random_queues`` is listed below, in requests per 1,000
cycles (descriptors within 1 of requests in the random phase).

=====  ==========  ==========  ===================  ===================
Seed   Random,     Random,     Queues 0 to 3,       Queues 0 to 3,
       before      after       before               after
=====  ==========  ==========  ===================  ===================
7      925         952         125                  587 (517 sent)
1      923         953         125                  411
2      921         955         125                  608 (533 sent)
=====  ==========  ==========  ===================  ===================

Both phases still miss the 995 of the *lundy_txe interface*, section 4.1.
Every message written behind a sending queue takes an MT read on the
intake's channel, which the posts already fill at one operation a cycle, and
a cycle of the per-queue main write port, which every post to an idle queue
also needs. The load engine runs one load at a time. With queues 0 to 3, a
queue whose choice fails the room test falls onto this path and stays there,
and requests are accepted faster than the load engine drains them, so the
run's drain check also fails. The testbench passes all 12 runs of the run
list, and ``test=random`` passes seeds 3, 4, 9 and 11 as well. Sign-off's
size check reads 149,828 cells against 149,627, a rise within the spread of
flat synthesis.

Acks retired at a rate set by the chunks and MT banks that they touched,
not by ``RETIRE_WIDTH``. The countdown moved one distinct tag a cycle into
its DEC request, and every DEC held its bank for the read and for the
write-back, so the acks of one flow, which carry the same tags again,
queued on one bank. The countdown now goes through a merge table of four
entries, eight above ``RETIRE_WIDTH`` 8 (Message side, section 6.1). Packets
of a tag in the table add to its entry and take no MT cycle, the first two
new tags of a group take free entries, and one entry a cycle is offered to
the arbiter, passing over an entry whose bank is given to an RMW
write-back. The pairwise tag compares
of the retire stage and the DEC request register are removed. To pay for
the table, ``txe_mt`` keeps the DEC count, the countdown subtraction and
the LINK operands once and not per bank, and the retire stage ranks the
single-packet chunks of the skid or the port through one multiplexer and
not for each apart. ``test=retire_rate`` gives the figures below, which
the testbench requires to reach 0.95 acks a cycle and 1.05 times
32 / ``RETIRE_WIDTH`` cycles a window ack.

==============================  ==========  ==========  ==========  ==========
``RETIRE_WIDTH``                4, before   4, after    16, before  16, after
==============================  ==========  ==========  ==========  ==========
acks a cycle, across the flows  0.944       0.990       0.856       1.000
acks a cycle, flow by flow      0.654       1.000       0.908       1.000
cycles a whole-window ack       13.71       7.66        2.27        1.94
==============================  ==========  ==========  ==========  ==========

No equivalence proof applies, because the behaviour changes. In a probe of
``txe_cpl`` alone (Yosys and OpenSTA at SS, ideal clocks and no wires) the
retire stage's registers are reached at up to 537 ps against 483 ps before,
and the merge table's counts at 591 ps. Sign-off's size check reads 149,924
cells against 149,627, with 35 fewer registers, and ``txe_cpl`` with
``txe_mt`` synthesized alone gives 28,017 cells against 27,633. Two forms of
the change that differ in a few gates read 149,180 and 150,806 cells, so
the difference lies within the spread of flat synthesis.

With one new tag a cycle and four entries, an ack group that brought several
new chunks stayed in the stage for a cycle per chunk, and at ``RETIRE_WIDTH``
16 the chunks of a peer, when they share one MT bank, filled the table
before that bank's DECs drained it. The table therefore takes the first two
new tags of a group in one cycle, and has eight entries above
``RETIRE_WIDTH`` 8. The figures of ``test=retire_rate`` above are those of
this form. In a run with request i on queue i mod 128 to peer i mod 64, so
that every flow holds packets of its peer's four messages, and with acks
across the flows, the figures are those below.

=====================================  ==========  ==========
Figure                                 before      after
=====================================  ==========  ==========
acks of 4 a cycle, ``RETIRE_WIDTH`` 4  0.966       0.990
cycles a window ack, 4                 8.14        7.66
acks of 8 a cycle, 16                  0.933       1.000
cycles a window ack, 16                2.40        1.94
=====================================  ==========  ==========

With four entries at ``RETIRE_WIDTH`` 16 the window ack of this run still
takes 2.39 cycles. Where every ack brings chunks that the table does not
hold, the DEC rate sets the figure, as the two runs below show with acks of
4 packets sent to the peers in turn. In the first, the windows are filled
as in ``test=retire_rate`` and each ack brings one new chunk (2,080 for
2,048 acks), and at ``RETIRE_WIDTH`` 4 the table is full with lanes waiting
in 1,295 of the 3,384 cycles. In the second, only one flow of each peer is open and carries four
interleaved messages of 8 packets, so each ack brings 3.8 new chunks on
average and the one DEC offer a cycle is taken in 99% of the cycles.

===========================================  ==========  ==========
Acks a cycle                                 before      after
===========================================  ==========  ==========
one new chunk an ack, ``RETIRE_WIDTH`` 4     0.605       0.605
one new chunk an ack, 16                     0.605       0.655
3.8 new chunks an ack, one flow a peer, 4    0.260       0.260
===========================================  ==========  ==========

The testbench passes all 12 runs at ``RETIRE_WIDTH`` 4,
and sign-off's size check reads 146,459 cells against 146,696 before, within
the spread of flat synthesis. On the flat synthesized netlist at SS with
ideal clocks and no wires, the worst path into the retire stage, from a
stage tag through the lane compares and the two free picks to the skid
register, arrives at 666 ps, and the merge table's tags at 619 ps.

The ack skid loaded its entries on ``ack_valid`` and ``ack_ready``, so the
ack port, with 600 ps of input delay, drove the enable of their leaf clock
gates. The entry at the write pointer is free whenever ``ack_ready`` is
high, because ``ack_ready`` is registered from a count of at most one, so it
now loads on ``ack_ready`` alone and the gate enable comes from registers.
The testbench passes all 12 runs.

Savings of about 4,900 cells follow, with no change at the ports. The
intake's segmenter state codes carry the SEND and LOAD bits that the round
robins read, the follow codes NONE and PENDING share one code, and stage 2
copies stage 1's one-hot queue select. The completion unit's parked-bit
bypass compares queue numbers in place of a 128-to-1 select. Each PMM
queue's slot and ring reads share one result register (proven equivalent by
Yosys with the results gated by their valid bits), the ack unit's FAS and
WB debug reads return stage 4's forwarded state, and the tag unit's free map
is reset through its set and clear decodes (proven equivalent by Yosys).
The testbench passes all 12 runs and ``test=retire_rate``, and sign-off's
size check reads 146,696 cells on the merged RTL.

Run 30's tree stage missed setup most at ``busy_any`` (-178.9 ps) and
``dec_word_count`` (-167.1 ps), then ``dec_word_busy``. In the decrement's
cycle the ack unit's job queue selected the head flow, the selector read
that flow's count and setting through the 256-to-1 read, whose flops are
spread over much of the die, and then applied the pending words,
subtracted ``D`` and compared. The read now takes place one cycle early
(Flow side, section 3.5). The ack unit registers the head's flow, ``D``
and needed banks and the flow of the entry after the head, and gives the
next head's flow as ``span_dec_next_flow`` (Flow side, section 4.4). The
selector registers the read of that flow with the words pending in that
cycle, on the ack unit's clock, and in the decrement's cycle applies the
words then pending and subtracts. No value that the decrement uses
changes in any cycle. The assertion ``early_read_exact`` compares the
registered read with a read of the decrement's flow in its own cycle at
every decrement, and ``head_matches_queue`` and ``next_flow_exact`` hold
the head registers and the next flow to the job queue. A planted fault
that drops the pending words from the early read fails
``early_read_exact`` in ``test=random`` and ``test=window``. The testbench
passes all 12 runs and ``test=retire_rate`` with every assertion enabled.
In the synthesis probe (flat synthesis, OpenSTA at SS, ideal clocks and no
wires) the paths change as listed below. Each figure is the arrival and
the cells on the path, the launching flop included.

==============================  ===================  ===================
Endpoint                        Before               After
==============================  ===================  ===================
``busy_any``, from the          674.7 ps, 21 cells   305.0 ps, 11 cells
decrement
``busy_any``, worst             706.0 ps, 21 cells   658.7 ps, 23 cells
``dec_word_count``              663.1 ps, 20 cells   610.6 ps, 16 cells
``dec_word_busy``               631.0 ps, 18 cells   467.9 ps, 12 cells
``dec_early_count`` (new)       none                 668.2 ps, 17 cells
==============================  ===================  ===================

The worst path to ``busy_any`` is now the peer read from ``pick_valid``,
and ``dec_word_count`` starts at the compare of the decrement's flow with
the pending flows. The early read starts at the job count, through the pop
and the next-flow select, and ends at the register after the 256-to-1
read, without the subtract and compare. ``dec_early_setting`` reads
1,136 ps in the probe only because synthesis shares the array's setting
write data, a net of 258 loads that the probe leaves unbuffered
(``setting_copy_n`` reads 2,630 ps behind it). ``dec_busy_seen`` is merged
with ``dec_word_busy`` by synthesis. Sign-off's size check reads 146,581
cells against 146,696, with 39 more registers.

A load of a message written behind a sending queue took an MT read on the
intake's channel, which the posts fill at one operation a cycle, so posts
and loads took turns and stage 2 held for the posts. The intake now keeps a
stage buffer of four entry words posted to queues that are not idle
(Message side, section 4.5). A load of a buffered word reads the copy,
takes no channel cycle and ends three cycles earlier. A queued LINK also
goes ahead of any load operation on the channel (Message side, section
4.4). It guards a load that starts in the cycle of a post to its queue,
where the post takes a freed tag and links a pending tail. The last step of
``test=order`` reaches that case, and passes with and without the
priority, because the channel's turn is with the posts whenever a load
starts, so the priority changes no cycle. An assertion fails any MT read of
a tag whose LINK is still queued, the intake keeps an image of every MT
word as it decided it and checks every load result against it, and the
top level compares every
valid buffer entry with the MT bank model once the intake's operations on
its tag have landed. These checks run in every testbench run.

With the stage buffer alone, every phase of ``test=random_queues`` still
missed the 995 of the *lundy_txe interface*, section 4.1 (the figures before
in the table further below). The testbench passed all 12 runs and
``test=retire_rate``, ``test=capacity`` read 897 and 904, and sign-off's
size check read 148,774 cells.

Each load result then held stage 2 for a cycle, because it shared the
per-queue main write port with every post to an idle queue, and a post to a
queue whose pick result arrived in the same cycle waited for one more. In
the random phase these took about 20 and 8 of the 29 cycles lost in 1,000.
A plain load result now waits in the load engine until stage 2 leaves the
main port free, and it holds stage 2 only when another load waits to start
or after 15 cycles. A waiting result of one packet with nothing linked
behind it is offered to the pick from the load engine's registers, and its
grant ends the load without any per-queue write. Posts to the loading queue
pass a waiting result, and a post behind a message that the grant in the
same cycle ends is taken as a post to an idle queue (*Message side*,
sections 3.2, 4.1 to 4.3). The tail and pending fields got a port of their
own, selected by the load only while it holds stage 2. No per-queue write
waits for the word compare of the load result, whose follow is registered
for the new selects.

Assertions in simulation compare each of these with the state that it
stands for. A result lands beside a post only when that post writes no main
field, no post passes a result whose entry is unlinked, and the registered
follow equals the one computed from the word. An offered result equals the
intake's image of its MT word, and its grant is the end of its message with
the follow that a landing would have written. A post linked behind a waiting
result is found in the landed link or in the queue's LOAD after the grant,
and a post taken as idle meets a grant that leaves its queue IDLE. They run
in every testbench run, beside the image and bank checks of the stage
buffer.

``test=random_queues`` reads the figures below, each before and after the
change, in requests or descriptors per 1,000 cycles. The random phase now
passes at all three seeds. The phase on queues 0 to 3 still misses, because
the load engine runs one load at a time and a queue's next message is
loaded only after its current one ends. Its figures rise at seed 7 and fall
at seeds 1 and 2, where its backlog still drains past the run's limit, and
the run fails.

=====  ==============  =========================  ===========================
Seed   Random          Queues 0 to 3, requests    Queues 0 to 3, descriptors
=====  ==============  =========================  ===========================
7      971, 995        606, 741                   531, 674
1      970, 996        655, 635                   584, 560
2      974, 996        840, 619                   840, 542
=====  ==============  =========================  ===========================

The testbench passes all 12 runs and ``test=retire_rate``, and
``test=capacity`` reads 897 and 904. ``test=latency`` reads 9 cycles at
most and 940 descriptors per 1,000 cycles with four queues to one peer, as
before. Sign-off's size check reads 148,583 cells.

The routed layout of run 31 missed setup by up to 229 ps, and four fifths of
the failing endpoints and of the total negative slack lay in the selector.
About half of each of these paths was wire and buffer delay over the 256
flows' registers. Three changes shorten them without changing a cycle at the
ports (Flow side, sections 3.4 to 3.6):

- The peer read took its 64 selects from a decode of ``peer_address``, the
  multiplexer of ``pick_peer`` and ``access_addr[7:2]``. It now takes them
  as the AND-OR of ``pick_valid`` with ``pick_peer_hot``, the intake's
  registered decode of ``pick_peer``, and with decodes loaded with
  ``access_addr``.
- The grant and decrement ports register the room of their new words,
  summed in carry-save form beside the count's adder, so that the per-peer
  sum behind ``peer_room`` starts at flops. The grant's path there carried
  a hold buffer of 125 ps on ``grant_word_count``.
- The credit read selects each flow as the AND of decodes of its two
  halves, chosen by flops among decodes held with ``access_addr`` and with
  the held credit and a decode of ``credit_load_flow``. The three-way flow
  multiplexer and its decode leave the path to the read.

The assertions ``peer_select_exact`` and ``config_select_exact`` compare
each select with the decode of its flow, in every cycle after the reset and
at every credit write, and ``grant_room_exact`` and ``dec_room_exact``
compare each registered room with the room of the pending word's count,
CREDIT and ENABLE. A planted fault in each of the four new terms fails its
assertion in ``test=random``, ``test=window`` or ``test=ring``. The
testbench passes all 12 runs and ``test=retire_rate`` with every assertion
enabled, sign-off's bench check passes its 16 items, and every FIGURE and
BENCH line of these runs and of ``test=random_queues`` equals that of the
RTL before the change. The synthesis probe (flat synthesis, OpenSTA at SS,
ideal clocks and no wires) reads the paths below, each as arrival and cells
on the path, the launching flop included.

==================================  ===================  ===================
Path                                Before               After
==================================  ===================  ===================
``peer_room``, from the grant       659 ps, 19 cells     437 ps, 10 cells
``peer_room``, from the decrement   669 ps, 19 cells     436 ps, 12 cells
``peer_room``, worst                668 ps, 18 cells     658 ps, 18 cells
``grant_word_count``                662 ps, 20 cells     674 ps, 22 cells
``grant_word_room`` (new)           none                 684 ps, 21 cells
``dec_word_count``                  566 ps, 17 cells     616 ps, 15 cells
``dec_word_room`` (new)             none                 675 ps, 18 cells
``config_word_count``               660 ps, 19 cells     656 ps, 17 cells
``config_word_count``, from ring    607 ps, 16 cells     559 ps, 14 cells
``timer_arm_valid``                 668 ps, 19 cells     684 ps, 21 cells
==================================  ===================  ===================

The probe has no wires, and synthesis sizes every path of the selection
cycle to about 650 to 700 ps, so the peer read's gain lies in the buffer
trees that layout adds. The read's select now follows one gate and one
fanout tree after ``pick_valid`` instead of a multiplexer, a predecode and a
second fanout tree. The worst ``peer_room`` path now starts at the credit
word, whose room is still formed in its pending cycle. The new room
registers end about 10 ps (grant) and 60 ps (decrement) after their counts
in the probe, and ``dec_word_count`` had more than 119 ps of slack in run
31's routed layout. The credit read itself is not retimed, and
``config_word_count`` still waits for the 256-to-1 read in its cycle. A read
one cycle early, as for the decrement, needs the flow of the next cycle's
ack credit, which the ack unit holds only in its stage 4, and for a
FLOW_CONFIG write the address one cycle before ``access_valid``. Sign-off's
size check reads 148,349 cells against 148,758, with 34,000 registers
against 33,957, and the difference in cells lies within the spread of flat
synthesis.

The macros follow the data flow. The four MT banks form a 2 x 2 stack
(84 um tall) against the north edge in the west half, next to the intake and
completion logic that own them. The four PMM banks form a row against the
north edge in the east half, above the selector that writes them, as two
mirrored pairs that share a channel. FAS and WB sit at the north centre,
under the ack pins and beside the ack logic. FSS is in the east centre next
to the selector, and QC in the west beside the intake. Every macro's pins are
on one side on M4, and that side faces a channel of at least 12 um that
opens towards its logic and holds the hold buffers on its inputs. Work
requests and completions have their pins on the west edge, descriptors on
the east, acks on the north and the ring, clocks, resets and scan on the
south. The root clock gates are placed at the core centre, and a trunk of
clock buffers, one every 35 um, carries the clock from its pin on the south
edge to them, so that every root gate is clocked from the same point.

9 Power
=======

The grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh for
power only, which M6 reaches through stacked vias. Each macro gets M5
straps over its M4 supply pins. VDD and VSS bumps alternate on a 50 um
checkerboard over the block. Each bump lands on a 16 um pad, and it feeds
the grid where the rail's M9 straps cross the pad.

The block asks of the package that the bump array be centred on the die,
with as many rows and columns of whole pads as fit (7 columns at x 10.92
+ 50k um and 5 rows at y 8 + 50k um on the frozen outline) and VDD at the
lower left bump, so that a row lies 8 um from the north edge, where FAS
and WB meet the hottest logic. An array that starts half a pitch in from
the lower left corner leaves the north 41 um without a row, and run 16's
drop on VDD peaked there at 2.70% (setting ``BUMP_ARRAY`` of the flow).

The requirement of 3% static drop at 1.25 times the full-load power is held
as 2.4% at the full-load power, because static drop scales with the current.
The SRAM power in the analysis is the requirements' estimate, counted once
for every port that is used every cycle, so a two-port 128x64 counts 4 mW.

The straps of each rail are listed below. M6 VSS and VDD straps lie 2.7 um
apart, and each has an M8 strap of its own net centred over it, joined by
stacked VIA67 and VIA78 cuts on every eighth M7 track. The M8 and M9 straps
are 1.6 um wide with 1.1 um between them, since the kit limits these layers
to 2 um of width and the spacing table asks for 1 um beside wide straps.

=======  ==========  ============  ==========================
Layer    Width (um)  Pitch (um)    Use
=======  ==========  ============  ==========================
M1, M2   0.018       0.27          cell rails
M5       0.120       5.4           vertical, VDD and VSS pair
M6       0.288       5.4           horizontal
M8       1.600       5.4           horizontal, over M6
M9       1.600       5.4           vertical, bump feed
=======  ==========  ============  ==========================

The mesh was sized by ``make ir-estimate``, which spreads the standard
cells' full-load power over them by area and adds sign-off's SRAM
estimates. On run 12's placement it read 3.91% on VDD and 2.94% on VSS with
the earlier mesh (1.6 um straps at 10.8 um for each rail on M8 and M9),
where sign-off's own analysis of run 09 read 4.08% and 2.80%. With the mesh
above it read 2.10% and 1.58%. The peak lies under FAS and WB at the north
centre, the farthest point from a bump row.

Every unit has a root clock gate whose enable is an OR of the unit's own
valid and busy registers, the valid of requests arriving from other units
and its ring access. Synthesis adds leaf gates on register
enables, except on the selector's stage 5 and grant word registers, whose
enable comes from the grant too late for a gate clocked ahead of them and
is a multiplexer at the flops instead. In idle only the gate enables, the port registers, the reset
pipeline and the ring slave's input stage are clocked, and no SRAM enable
toggles. Idle, partial-load and full-load power is measured on the routed
netlist from the testbench runs ``test=idle``, ``test=partial_load`` and
``test=full_load``.

10 Test
=======

Every flip-flop is a scan flip-flop. There are 16 chains: 15 on ``clk``,
balanced within 10% of each other, and one on ``ring_clk``. No chain crosses
a clock domain, and none ends on a synchronizer's first stage. Chains are
stitched by placement within one root-gate domain where possible, and a
chain that crosses root-gate domains has a lockup latch there. SRAM enables
are held low while ``scan_en`` is 1. Every clock gate's test enable is
``scan_en``.
