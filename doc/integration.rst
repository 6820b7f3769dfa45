.. ==========================================================================
.. integration.rst: notes for chip integration of lundy_txe
.. ==========================================================================

===========================
lundy_txe integration notes
===========================

1 Instances
===========

The NIC carries two engines, one per 400 Gb/s port, so ``lundy_txe`` is
instantiated twice as a hardened block. The two instances are identical in
layout and differ only in the ``ring_node_id`` strap, which gives each its
node number on the register ring. Each instance must get a node number of
its own. The block has no parameter that integration sets.

2 Views
=======

The hand-off views are built by ``make`` from the signed-off database. They
are listed below.

=====================  ======================================================
View                   Use
=====================  ======================================================
GDS                    the block's layout, cells as instances
LEF                    abstract with pins on the block edges, obstructions
                       on M1 to M7 and the supply pins on M9
Liberty                timing views at SS and FF, one run per corner
Verilog netlist        the routed netlist with scan
SPEF                   extracted parasitics at each corner
SDC                    the functional and shift constraints of the block
Pin order              the committed pin order of the flow
=====================  ======================================================

The timing views are written in a session per corner, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the top.

3 Pins
======

The pins are placed by interface on the block edges, in the committed pin
order of the flow. The sides are listed below.

=============  ========================================================
Edge           Interfaces
=============  ========================================================
West           work requests (``wr_``), completions (``cpl_``)
East           descriptors (``desc_``)
North          acks (``ack_``)
South          register ring (``ring_``), clocks, resets, scan
=============  ========================================================

The work request and completion pins face the queue manager, which sits
next to the west edge, and the ack pins face the receive path, whose acks
cross the die. The budgets that the block was closed to are the external
delays of the functional SDC: work requests 400 ps, acks 600 ps,
descriptors 450 ps, completions 500 ps and the ring 4 ns, each counted from
the mean clock arrival at the block's port registers. The top must meet the
remainder of the cycle on its side of each port.

4 Clocks and resets
===================

``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both enter at the south edge. The block balances its own tree from
the pin, so the top delivers each clock to its pin with the skew budget that
the top's own plan allows. ``rst_n`` and ``ring_rst_n`` are synchronous to
their clocks and are registered at the port, so the top drives each from a
register on the same clock. Either reset can be asserted alone.
``desc_ready`` and ``cpl_ready`` act in the cycle they are sampled, so they
must come straight from a register of the receiver.

5 Test
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
15 on ``clk`` and one (chain 15) on ``ring_clk``. In shift mode both clocks
run at 100 MHz and ``scan_en`` is 1. ``scan_en`` is also the test enable of
every clock gate and holds the SRAM enables low.

6 Power
=======

The block's supply pins are VDD and VSS on its M9 straps, which the top's
bumps feed on a 50 um checkerboard of 16 um pads. The requirement of 3%
static drop at 1.25 times the full-load power is a budget for the whole
supply path. The block was analysed with ideal bumps, so its figure is its
own share of the drop, and the package and the top's grid must fit in the
rest.

The analysis assumes the bump array centred on the block, with as many
rows and columns of whole pads as fit (7 columns and 5 rows on the frozen
outline) and VDD at the lower left bump, as the specification's section 9
gives. The hottest logic and the FAS and WB SRAMs sit at the north edge: an
array that leaves that edge without a row within about 10 um raises the
block's drop (VDD 2.70% on run 16 with the first row 41 um from it).
