.. ==========================================================================
.. unit_interfaces.rst: signals between the units of lundy_txe
.. ==========================================================================

===============
Unit interfaces
===============

The units are split into a message side (``txe_intake``, ``txe_tags``,
``txe_cpl``, with MT and QC) and a flow side (``txe_select``, ``txe_ack``,
``txe_rtx``, ``txe_desc_out``, with FSS, FAS, WB and PMM). The top
``lundy_txe`` holds the reset pipeline, the init sequencer, the root clock
gates and the ring slave ``txe_ring``. Every signal below leaves a register
unless it is marked combinational.

1 Common signals
================

Every unit has the signals listed below.

==================  ===  ==========================================================
Signal              Dir  Meaning
==================  ===  ==========================================================
``clk``             in   free-running core clock, for port registers, skid buffers,
                         ready registers and the busy register
``gclk``            in   the unit's clock behind its root clock gate
``rst``             in   synchronous reset, active high, last reset stage
``rst_next``        in   reset stage before the last, copied by the unit into the
                         flop that stands for ``rst`` in ``wake``
``rst_early``       in   first reset stage, clears ready and output valid registers
``scan_en``         in   held to the SRAM wrappers, which force enables low
``wake``            out  root gate enable: the busy flops OR'ed with the
                         registered valid of every request arriving from another
                         unit (combinational OR of flops)
``reg_valid``       in   one-cycle pulse: a ring access inside the unit's range
``reg_write``       in   loaded with reg_valid, held until the unit's next access
``reg_addr``        in   16 bits, loaded with reg_valid, held
``reg_wdata``       in   32 bits, loaded with reg_valid, held
``reg_done``        out  one-cycle pulse that ends the access
``reg_error``       out  with reg_done: write to a read-only register
``reg_rdata``       out  32 bits with reg_done, 0 otherwise
==================  ===  ==========================================================

A unit's ``gclk`` runs only while its ``wake`` is 1, so a unit must keep its
busy register set while it holds work, and every request to another unit must
stay valid until that unit takes it. ``reg_valid`` is also OR'ed into the
unit's root gate enable by the top. Two more terms are part of every
``wake``, because the gate would otherwise close at the wrong edge:

- ``rst``, so that the unit is clocked while it is reset, even from power-up
  with every busy register at 0.
- Every one-cycle pulse register on ``gclk`` that another unit reads
  (``reg_done``, ``chunk_valid``, ``mt_rvalid`` and the like), so that the
  edge that clears it is not gated off.

Three units register a one-bit flag for another unit's ``wake``, each
loaded from the next state of its owner so that it equals the named
condition in the same cycle. The flags are listed below.

===================  ===  =====================================================
Signal               Dir  Meaning
===================  ===  =====================================================
``retire_any``       F>M  from ``txe_ack`` to ``txe_cpl``: a bit of
                          ``retire_valid`` is 1
``span_dec_wake``    F>F  from ``txe_ack`` to ``txe_select``: equals
                          ``span_dec_valid``
``busy_any``         F>F  from ``txe_select`` to ``txe_rtx``: a bit of
                          ``flow_busy`` is 1, except in a cycle with ``rst``
===================  ===  =====================================================

The ring core gives every unit its own copy of ``reg_write``, ``reg_addr``
and ``reg_wdata``. A copy is loaded at the edge that raises the unit's
``reg_valid`` and changes only at the unit's next access. Each copy is placed
near its unit, so the access no longer crosses the die from the ring core in
the cycle in which the unit decodes it.

The top's init sequencer drives ``init_valid`` for 128 cycles after ``rst``
falls, with ``init_addr`` counting 0 to 127. The owners of FSS, FAS, WB and QC
write their default word at ``init_addr`` in each of those cycles.
``core_ready`` rises after the last init write, and ``wr_ready`` and
``ack_ready`` stay 0 until it does.

``txe_ring`` provides the configuration registers ``cfg_enable``,
``cfg_mtu[2:0]``, ``cfg_rtx_timeout[4:0]`` and ``cfg_rtx_prescale[15:0]``,
and takes one-cycle error pulses ``err_ack_window``, ``err_ack_malformed``,
``err_wr_malformed`` and ``err_wr_disabled``.

2 Queue pick to flow selection
==============================

The message side picks one queue per cycle and the flow side grants or
refuses it. The signals are listed below.

=========================  ===  =====  ==============================================
Signal                     Dir  Width  Meaning
=========================  ===  =====  ==============================================
``pick_valid``             M>F  1      a packet is offered in this cycle
``pick_queue``             M>F  7      its queue
``pick_peer``              M>F  6      its peer
``pick_peer_hot``          M>F  64     one-hot decode of ``pick_peer``, registered
``pick_tag``               M>F  10     tag of its chunk
``pick_slot``              M>F  5      packet index within the chunk
``pick_chunk_last``        M>F  1      last packet of the chunk
``pick_index``             M>F  12     packet index within the message
``pick_last``              M>F  1      last packet of the message
``pick_cookie``            M>F  16     cookie of the message
``pick_mtu``               M>F  3      MTU code of the message
``pick_result_valid``      F>M  1      result of the pick of the previous cycle
``pick_result_grant``      F>M  1      1 granted, 0 refused
``pick_result_queue``      F>M  7      queue of that pick
``peer_room``              F>M  128    per peer, 2 bits: min(3, free slots summed
                                       over the peer's open flows)
=========================  ===  =====  ==============================================

A pick that is visible in cycle t is selected in cycle t, and its result is
visible in cycle t + 1. Every pick gets exactly one result. The flow side
refuses a pick only when no flow of its peer is open in cycle t. The message
side advances a queue's packet only on a grant, and never has two picks of one
queue outstanding, so the packets of a message leave in index order.

``peer_room`` is computed from the in-flight counts of cycle t and is visible
in cycle t + 1. It does not include the pick that is being selected in
cycle t + 1, nor the pick that the message side registers in cycle t + 1. The
message side therefore offers a packet to a peer only when the peer's room
exceeds the number of its own picks to that peer in the two previous cycles.

3 Retire events
===============

The flow side reports every retired packet to the message side, up to
``RETIRE_WIDTH`` per cycle. The signals are listed below.

=====================  ===  ================  ===================================
Signal                 Dir  Width             Meaning
=====================  ===  ================  ===================================
``retire_valid``       F>M  RETIRE_WIDTH      one bit a retired packet
``retire_tag``         F>M  10*RETIRE_WIDTH   tag of each packet's chunk
``retire_single``      F>M  RETIRE_WIDTH      the chunk has this packet alone
``retire_ready``       M>F  1                 the group is taken in this cycle
=====================  ===  ================  ===================================

A group stays on the signals until ``retire_ready`` is 1. A packet marked
single completes its chunk directly. The message side counts the other
chunks down in MT, merging the packets of one tag across groups until its
countdown is written (Message side, section 6.1).

4 Chunk read for retransmission
===============================

The flow side reads the chunk fields of a tag from MT to build a
retransmitted descriptor. The signals are listed below.

=========================  ===  =====  ===========================================
Signal                     Dir  Width  Meaning
=========================  ===  =====  ===========================================
``chunk_read_valid``       F>M  1      read request
``chunk_read_tag``         F>M  10     tag to read
``chunk_read_ready``       M>F  1      request taken in this cycle
``chunk_valid``            M>F  1      response, in request order
``chunk_queue``            M>F  7
``chunk_cookie``           M>F  16
``chunk_number``           M>F  7      chunk index within the message
``chunk_last``             M>F  1      last chunk of the message
``chunk_mtu``              M>F  3
=========================  ===  =====  ===========================================

The flow side sets the packet index to ``32 * chunk_number + slot``, FIRST
when that index is 0, and LAST when the slot's chunk-last flag and
``chunk_last`` are both 1.
