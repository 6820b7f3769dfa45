.. ==========================================================================
.. infrastructure.rst: clocks, resets, init and the register ring slave
.. ==========================================================================

=================================
Clocks, resets and register ring
=================================

1 Clocks
========

The core runs on ``clk`` (1.111 ns) and the ring slave's frame logic on
``ring_clk`` (10 ns). The two clocks are asynchronous and meet only inside
``txe_ring``, through the four synchronized signals of section 6.

The pipelines of each unit run on its ``gclk``, the output of the unit's root
clock gate. The following logic stays on the free-running ``clk``, because it
must capture the first transfer after idle or keep the gates working:

- the reset pipeline and the init sequencer,
- the port registers, skid buffers and ready registers of each unit,
- the core side of the ring slave, with its synchronizers and the global
  registers.

Synthesis adds leaf gates on register enables on both kinds of clock.

2 Root clock gates
==================

Every unit has one ``txe_clock_gate``, placed at the core centre. The
wrapper holds one ``ICGx4_ASAP7_75t_R``, whose latch follows the enable while
``clk`` is low. An enable that is 1 during cycle t therefore passes the
rising edge that ends cycle t. The enable is the unit's ``wake`` OR'ed with
its ``reg_valid``, and the test enable is ``scan_en``, so every gate is open
in shift. The x4 drive suits the root of a unit's tree. The gates are listed
below.

========================  ================  =====================================
Instance                  Unit              Enable
========================  ================  =====================================
``u_root_gate_intake``    ``txe_intake``    ``wake`` or ``reg_valid``
``u_root_gate_tags``      ``txe_tags``      ``wake`` (the unit has no registers)
``u_root_gate_cpl``       ``txe_cpl``       ``wake`` or ``reg_valid``
``u_root_gate_select``    ``txe_select``    ``wake`` or ``reg_valid``
``u_root_gate_ack``       ``txe_ack``       ``wake`` or ``reg_valid``
``u_root_gate_rtx``       ``txe_rtx``       ``wake`` or ``reg_valid``
``u_root_gate_desc_out``  ``txe_desc_out``  ``wake`` or ``reg_valid``
========================  ================  =====================================

The gates sit at the top of the clock tree, whose branches below them take
about 450 ps at SS, so an enable has about 550 ps from its launching flop
to the gate. Every ``wake`` is therefore an OR of flops with no wide
reduction in front of it. A few terms pass one small gate in the unit that
owns them (``new_desc_stop``, ``slot_write_stop``, the PMM idle flag and
``rtx_slot_read_valid``). Where the old term
was a function of state, a flop is loaded from the next state at the edge
that loads the state, so it holds exactly the value that the function has
in the same cycle. Where that next state is itself deep (``ready_any`` and
``queue_any_busy``), the flop is loaded from the present state and from every
source that can change it, so it is 1 in every cycle in which the function
is 1 and can stay 1 for one cycle longer. Each unit also keeps its own copy
of ``rst``, loaded from the reset stage before the last and marked keep,
because the last stage drives the whole reset tree. The terms that replace
logic are listed below.

==================  =======================  ======================  ===========================
Gate                Flop                     Owner                   Value in cycle t
==================  =======================  ======================  ===========================
every gate          ``wake_reset``           the gated unit          ``rst``
``intake``          ``queue_any_busy``       ``txe_intake``          in cycle t - 1, a queue was
                                                                     not idle, or stage 2 or a
                                                                     load result was valid
``intake``          ``post_pending``         ``txe_intake``          a post operation is held
``tags``            ``tag_short``            ``txe_tags``            a prefetch slot is empty
``cpl``             ``ready_any``            ``txe_cpl``             in cycle t - 1, a queue head
                                                                     was ready, or a done event,
                                                                     a walk entry in P or a link
                                                                     write-back was present
``cpl``             ``entry_done``           ``txe_cpl``             ``free_valid``,
                                                                     ``cancel_valid`` or
                                                                     ``reuse_valid``
``cpl``             ``retire_any``           ``txe_ack``             a retire lane is valid
``ack``             ``idle`` of each bank    ``txe_pmm_queue``       the bank has no work
``select``          ``span_dec_wake``        ``txe_ack``             ``span_dec_valid``
``select``          ``write_stop`` of each   ``txe_pmm_queue``       the bank queue holds 5 or
                    bank                                             more
``rtx``             ``busy_any``             ``txe_select``          a flow has packets in flight
``rtx``             ``burst_busy``           ``txe_rtx``             an expiry or a burst is held
``rtx``             ``hits_any``             ``txe_rtx``             a scan hit is pending
``desc_out``        ``rtx_desc_valid``       ``txe_rtx``             stage C offers a packet
==================  =======================  ======================  ===========================

``busy_any`` is formed from a count of busy flows in ``txe_select``. A grant
to a flow with count 0 raises the count, and a decrement to 0 without a grant
of the same flow lowers it, so the flag needs no reduction over the 256
flows. ``span_dec_wake`` is loaded from the next head of the ack job queue
and the next level of each PMM bank queue. Each job keeps the four banks
that it needs, so the flag does not wait for the rotation of its mask. Every
unit asserts in simulation that its ``wake`` equals the OR of its state in
every cycle from the first reset on, with the values of the table standing
for ``ready_any`` and ``queue_any_busy``. Each of these two units also asserts
that its flag is 1 whenever a queue head is ready or a queue is not idle.
``reuse_valid`` is not a term of the intake's ``wake``, because its queue is
in WAIT and holds ``queue_any_busy`` in the same cycle.

The kit cell is instantiated in the RTL, so synthesis keeps the latch and
the AND as one characterised cell. The testbench and the gate-level
simulation build its model from the kit's Liberty state table, so the
project keeps no model of the cell.

3 Memory wrappers
=================

Each macro sits behind a wrapper whose macro instance is named
``u_macro``. The wrappers are listed below.

========================  ========================  ========================
Wrapper                   Macro                     Memory
========================  ========================  ========================
``txe_sram_256x128``      ``fakeram_256x128``       PMM bank
``txe_sram_256x64``       ``fakeram_256x64``        MT bank
``txe_sram_128x64``       ``fakeram7_128x64``       QC
``txe_regfile_128x64``    ``fakeregfile_128x64``    FSS, FAS and WB
========================  ========================  ========================

Every wrapper forces the macro's enables low while ``scan_en`` is 1, so
shift neither reads nor writes a macro. A read (``enable`` 1, ``write`` 0)
at edge k gives ``read_data`` after edge k, and the data is held until the
next read. A write replaces the whole word and leaves ``read_data``
unchanged. The register file has one read and one write port, both on the
wrapper's ``clk``. It writes the bits whose ``write_mask`` bit is 1, and a
read of the word that is written at the same edge returns the old word.

The behavioural models in ``sim/macros`` follow these rules with the pin
names and directions of the kit's LEF views. They replace the kit's own
models, which OR a write into the stored word or, for the register file,
have other ports.

4 Resets
========

Both resets are synchronous and active low. Each is registered at its pin
and pipelined by ``txe_reset``, in which stage 0 is the port register. The
core pipeline has four stages, which give the reset tree a full cycle for
each level from the south pin to every unit. The ring pipeline has three.
The reset signals are listed below.

=================  ==========  ==================================  ========================================
Signal             Clock       Source                              Resets
=================  ==========  ==================================  ========================================
``rst_early``      clk         OR of core stages 0 to 3            ready registers, output valids, the init
                                                                   sequencer and ``core_ready``
``rst``            clk         core stage 3                        the core side of the ring slave
unit ``rst``       clk         the unit's own copy of core stage   all other state of the unit
                               3, loaded from stage 2
``core_in_reset``  clk         register of ``rst_early`` or not    core side of the ring handshake
                               ``core_ready``
ring stage 0       ring_clk    port register                       frame handling and the access state
ring stages 1, 2   ring_clk    pipeline                            request toggle load
handshake tail     ring_clk    ``handshake_tail``, a register of   request toggle load
                               ring stage 2
``ring_in_reset``  ring_clk    register of the OR of stages 0 to   status sent to the core
                               2 and the handshake tail
=================  ==========  ==================================  ========================================

``rst_early`` rises with the port register and falls with the last stage.
The ready and valid registers are therefore held low for the whole reset,
even when ``rst_n`` is low for a single cycle and stage 0 with it.

Each gated unit (intake, tags, completion, selector, ack, retransmit and
descriptor output) takes ``rst`` from a copy of the last stage of its own,
so each reset tree starts from one flop per unit and can be placed next to
that unit. The copies equal the last stage in every cycle. They are marked
keep, so synthesis does not merge them.

4.1 Core reset schedule
-----------------------

Let E be the first rising edge of ``clk`` that samples ``rst_n`` low and R
the first that samples it high again. "At edge X" below means that the
register takes its new value at edge X. The schedule is listed below.

=================  ==============================================================
Edge               Event
=================  ==============================================================
E                  stage 0 is set
E + 1              ``rst_early`` acts: ``wr_ready``, ``ack_ready``,
                   ``desc_valid`` and ``cpl_valid`` are 0 from this edge on;
                   ``core_ready`` is cleared and ``core_in_reset`` is set
E + 2              the core side of the ring handshake is held
E + 4              ``rst`` acts on every unit (first edge with stage 3 set)
R                  stage 0 is cleared
R + 3              last edge at which ``rst`` and ``rst_early`` act
R + 4              ``init_valid`` is set with ``init_addr`` 0
R + 5 to R + 132   init writes, one address per edge, 0 to 127
R + 132            ``init_valid`` is cleared and ``core_ready`` is set
R + 133            ``wr_ready`` and ``ack_ready`` rise; ``core_in_reset`` is
                   cleared
R + 134            first edge at which a work request or an ack record can
                   transfer
=================  ==============================================================

Transfers at edges E and E + 1 complete at the ports and are discarded with
the rest of the state at E + 4. The ready registers rise at R + 133 because
``txe_intake`` and ``txe_ack`` load them from ``core_ready`` one edge after
it rises, which is within the R + 140 of the interface. RING_STATUS.CORE_RESET
reads 0 after ``core_in_reset`` has crossed two ``ring_clk`` flops, about
two ring cycles after R + 133.

4.2 Ring reset schedule
-----------------------

Let E' be the first rising edge of ``ring_clk`` that samples ``ring_rst_n``
low and R' the first that samples it high again. The schedule is listed
below.

=================  ==============================================================
Edge               Event
=================  ==============================================================
E'                 ring stage 0 is set
E' + 1             ``ring_out_valid`` is 0 and ``ring_in`` is ignored from this
                   edge on; the access state returns to idle, so a pending
                   access or a waiting response is dropped, and a request
                   taken at E' never reaches the core; ``ring_in_reset`` is set
E' + 2 to R' + 3   the request toggle is loaded (section 7)
R'                 ring stage 0 is cleared
R' + 1             the first frame after the reset is handled normally
R' + 4             ``ring_in_reset`` is cleared; a request taken at R' + 1
                   flips the request toggle here at the earliest
=================  ==============================================================

5 Init sequence
===============

The init sequencer ``txe_init`` drives ``init_valid`` for 128 cycles, with
``init_addr`` counting 0 to 127, starting in the cycle after ``rst_early``
falls. ``txe_select`` writes the default FSS word, ``txe_ack`` the FAS and WB
words, and ``txe_intake`` the QC word at ``init_addr`` in each of those
cycles. ``core_ready`` is set with the last write and stays set until the
next reset. While ``core_ready`` is 0, ``core_in_reset`` is 1, so no ring
access reaches a memory during init and a write from the ring is never
overwritten by it.

6 Register ring slave
=====================

``txe_ring`` contains the frame logic on ``ring_clk`` (``txe_ring_frame``),
the access logic and global registers on ``clk`` (``txe_ring_core``) and two
``txe_sync`` instances between them.

6.1 Frame handling
------------------

The frame on ``ring_in`` is decoded as it arrives and loaded into the
``ring_out`` register at the same edge, so a forwarded frame leaves one
``ring_clk`` cycle later. ``ring_out`` serves as the port register of the
ring input, and the path from ``ring_in`` through the ``ring_node_id``
compare to ``ring_out`` has about 6 ns after the 4 ns input delay. The
slave is busy from the edge that takes a request until the edge that sends
its response. The outcome of each input slot is listed below.

===============================  ==================  ============================================
Input at edge r                  Slave state         ``ring_out`` after edge r
===============================  ==================  ============================================
empty slot                       no response ready   empty slot
empty slot                       response ready      the response
request for ``ring_node_id``     idle                empty slot; the request is held
request for ``ring_node_id``     busy                BUSY response with the request's TAG and
                                                     ADDRESS, DATA 0
any other frame                  any                 the frame unchanged
===============================  ==================  ============================================

A held request is decoded at the next edge. RING_ID and RING_STATUS are
answered there from ``ring_clk``, also while the core is in reset.
RING_STATUS.CORE_RESET is the synchronized ``core_in_reset``. Every other
address goes to the core, unless the slave sees ``core_in_reset``, in which
case the request is answered ERROR without an access.

6.2 Crossing
------------

The request uses a toggle handshake. The ring side flips ``request_toggle``
with the address, write flag and data held in its own registers, and the
core side flips ``done_toggle`` with the response held in its registers. A
side treats the other's data as valid only when the toggles say so, and the
data does not change until the next flip. The signals between the domains
are listed below.

=====================================  ==========  ==========  =============================
Signal                                 From        To          Crossing
=====================================  ==========  ==========  =============================
``request_toggle``                     ring_clk    clk         two-flop synchronizer
``ring_in_reset``                      ring_clk    clk         two-flop synchronizer
``done_toggle``                        clk         ring_clk    two-flop synchronizer
``core_in_reset``                      clk         ring_clk    two-flop synchronizer
``request_address``, ``_write``,       ring_clk    clk         held while the toggles differ
``_data``
``response_error``, ``response_data``  clk         ring_clk    held from the done toggle to
                                                               the next access
=====================================  ==========  ==========  =============================

An access to the core goes through the steps listed below, with r for
``ring_clk`` edges and c for ``clk`` edges.

====  =============================  ================================================================
Step  Edge                           Action
====  =============================  ================================================================
1     r                              request taken, hold registers loaded
2     r + 1                          not a local address, core running: ``request_toggle`` flips
3     2 or 3 c later                 toggle seen: ``reg_addr``, ``reg_write`` and ``reg_wdata``
                                     loaded and held
4     next c                         address decoded: the owner's ``reg_valid`` pulses for one
                                     cycle, or a global register is read or written, or an
                                     unmapped address is answered ERROR
5     c of the owner's ``reg_done``  response taken from the OR of the units' ``reg_done``,
                                     ``reg_error`` and ``reg_rdata``
6     next c                         response registers loaded, ``done_toggle`` flips
7     2 or 3 r later                 toggle seen: response captured
8     next empty slot                response sent
====  =============================  ================================================================

An access to a global register is answered about five ``ring_clk`` cycles
after its request. A unit must answer every ``reg_valid`` with one
``reg_done``, because the slave waits for it without a limit. A write gets
DATA 0 in its response.

6.3 Address map
---------------

The core side gives each unit ``reg_valid`` only for its own ranges. The
ranges are listed below. Every listed range is fully decoded.

================  ===============================  =================
Address           Registers                        Executed by
================  ===============================  =================
0x0000, 0x0001    RING_ID, RING_STATUS             ``txe_ring``, ring_clk
0x0010 to 0x0013  CONTROL, RTX_TIMEOUT,            ``txe_ring``, clk
                  RTX_PRESCALE, ERROR
0x0020            CNT_WR                           ``txe_intake``
0x0021, 0x0022    CNT_DESC_NEW, CNT_DESC_RTX       ``txe_desc_out``
0x0023, 0x0024    CNT_ACK, CNT_ACK_DROP            ``txe_ack``
0x0025            CNT_CPL                          ``txe_cpl``
0x0026            CNT_TIMEOUT                      ``txe_rtx``
0x1000 to 0x10FF  FLOW_CONFIG                      ``txe_select``
0x2000 to 0x20FF  QC                               ``txe_intake``
0x3000 to 0x30FF  FSS_DEBUG                        ``txe_select``
0x3100 to 0x32FF  FAS_DEBUG, WB_DEBUG              ``txe_ack``
0x4000 to 0x4FFF  PMM_DEBUG                        ``txe_ack``
0x5000 to 0x57FF  MT_DEBUG                         ``txe_cpl``
any other         unmapped                         answered ERROR
================  ===============================  =================

A unit answers a write to one of its read-only registers with
``reg_error``, and the response is ERROR.

6.4 Global registers
--------------------

CONTROL, RTX_TIMEOUT, RTX_PRESCALE and ERROR live in ``txe_ring_core`` on
``clk`` and are reset by ``rst``. They drive ``cfg_enable``, ``cfg_mtu``,
``cfg_rtx_timeout`` and ``cfg_rtx_prescale``. A written MTU code of 5 to 7
is stored as 4. RTX_TIMEOUT and RTX_PRESCALE read back as written, and their
outputs carry the value in effect, so a timeout of 0 drives 1 and a prescale
below 15 drives 15. The four error pulses set their ERROR bits. An error
pulse in the cycle of a write that clears its bit leaves the bit set.

7 Handshake across resets
=========================

Each side loads its toggle during its own reset, and each ignores the
other's toggle while the other's status is set. The rules are as follows.

- The core side is held while ``core_in_reset`` is 1, through reset and
  init. It then loads ``done_toggle`` with 0 if it sees ``ring_in_reset``,
  and otherwise with the synchronized ``request_toggle``.
- The core side starts no access while it sees ``ring_in_reset``. An open
  access that sees ``ring_in_reset`` finishes in the core without flipping
  ``done_toggle``, and so does one that is still open when ``rst_early``
  rises.
- The ring side loads ``request_toggle`` with 0 whenever it sees
  ``core_in_reset``, and with the synchronized ``done_toggle`` while its
  stage 1, its stage 2 or the handshake tail is set.
- The ring side does not flip ``request_toggle`` for a request taken at E'.
- The ring side answers ERROR to a request that finds ``core_in_reset``
  set and to an access that is waiting when it appears.

``ring_in_reset`` is set one ring cycle before the first toggle load and
cleared one ring cycle after the last, so the core never sees a running
ring slave with a toggle from before its reset. The core can still flip
``done_toggle`` until ``ring_in_reset`` has passed its two ``clk`` flops,
which is at most three ``clk`` cycles (3.3 ns) after E' + 1. The last load
is at R' + 3 and takes ``done_toggle`` as the ring side sampled it at
R' + 1, which is at least one ring cycle after E' + 1 for a reset of any
length. The last flip therefore comes at least 6.7 ns before that sample,
and the two toggles are equal when the reset ends. This rule needs three
``clk`` cycles to be shorter than one ``ring_clk`` cycle.

A request taken at E' would flip ``request_toggle`` at E' + 1, in the same
edge that sets ``ring_in_reset``, and the core would start it or not
depending on which synchronizer resolves first. It is therefore dropped
without a flip. A request taken at E' - 1 flips at E', a full ring cycle
ahead of the status, so the core always executes it.

The core's status lasts at least 133 ``clk`` cycles, far longer than the
few ring cycles that the ring side needs to zero its toggle. The outcome of
each reset case is listed below.

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
``rst_n`` alone, no access open             core requests are answered ERROR until
                                            RING_STATUS reads 0, RING_ID and RING_STATUS
                                            normally; no access is created
``rst_n`` alone, access open at edge E      exactly one ERROR response
``rst_n`` alone, access finished just       one response, OK or ERROR depending on which
before edge E                               crossing is seen first
``ring_rst_n`` alone, no access open        no access and no response
``ring_rst_n`` alone, access open           the access completes in the core, its response
                                            is discarded, and no second access is made
``ring_rst_n`` alone, request taken at E'   no access and no response
``ring_rst_n`` alone, response waiting      the response is discarded
both asserted together                      both toggles are 0 once both have ended, and the
                                            first request after that is executed normally
first request after ``ring_rst_n``          taken from edge R' + 1 and passed to the core
                                            from R' + 4
first request after ``rst_n``               executed once RING_STATUS reads 0
==========================================  ====================================================

A four-state simulation from power-up, with each reset held for one cycle
or more of its clock, ends with both toggles at 0.

8 Readings of the interface
===========================

The points below are not fixed by the interface document and are decided
here.

- A request with OP 2 or 3 is answered ERROR and not executed.
- A request that arrives while a response waits for an empty slot is
  answered BUSY, because the slave is busy until its response has left.
- A write to RING_ID or RING_STATUS is answered ERROR.
- Frames with KIND 0 or 3 are not requests and are forwarded unchanged.
- The interface's "first reset stage" for ``rst_early`` is read as a
  signal that rises with the first stage and falls with the last, as in
  section 4.
