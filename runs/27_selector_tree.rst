==========================================================
Run 27: the selector's paths and the tree's spread
==========================================================

1. Result
=========

Run 27 placed and built the tree for the RTL of 94ef9b9, which adds the
registered retransmit probe room and completion head loads to the area
changes of b273d94. It was stopped after the tree. The table compares the
stage reports of runs 25 to 27.

=======  =======  =================  =================  ==========
Run      RTL      Placement (ps)     Tree (ps)          Tree TNS
=======  =======  =================  =================  ==========
25       dbbabd4  -72.3              -103.3             -14.0 ns
26       b273d94  -58.9              -158.4             -65.6 ns
27       94ef9b9  -151.5             -230.9             -80.6 ns
=======  =======  =================  =================  ==========

The retransmit and tag endpoints of run 26 no longer appear among the
worst. Every one of the ten worst endpoints after the tree is in the
selector::

    u_select.busy_any$_SDFF_PP0_/D              1483.59 1714.44 -230.86
    u_select.peer_room[98]$_SDFF_PP0_/D         1498.22 1690.31 -192.09
    u_select.empty_seen$_SDFF_PP0_/D            1482.54 1672.87 -190.33

2. Cause
========

The path into ``busy_any`` has 28 cells of logic. It reads the flow's
count copy through the 256-way AND-OR of the decrement read, compares it
with the decrement's count (``dec_empties``) and then forms the busy bit.
At placement it took 1,209 ps with ideal clocks.

The tree adds about 117 ps to it. The path launches from a register of
the ack unit clocked at 551 ps and is captured at 484 ps in the selector,
whose tree spreads from 472 to 651 ps. Register clock arrivals per unit
on the tree database (estimated wires, SS) were measured by a script on
the side:

============  =======  ========  ========  ========
Unit          Flops    Min (ps)  Mean      Max
============  =======  ========  ========  ========
u_ack         3,784    515.9     579.2     655.0
u_cpl         4,513    528.4     571.3     651.0
u_intake      13,099   501.3     591.5     704.3
u_rtx         2,461    533.4     567.9     684.4
u_select      7,863    471.6     581.0     651.1
u_tags        1,176    518.0     578.4     590.9
============  =======  ========  ========  ========

The branches are balanced in their means, as the flow intends, but each
unit's own tree spreads by 130 to 200 ps. Split by the driver of their
clock pin, the selector's registers fall into two groups:

===========================================  =====  ======  ======  ======
Registers of u_select                        Count  P10     Median  P90
===========================================  =====  ======  ======  ======
on the root gate's own tree (direct)         427    474.4   490.9   510.2
behind a leaf gate and its leaf buffer       7,436  558.7   586.2   612.7
===========================================  =====  ======  ======  ======

Each root gate drives a tree of its directly clocked registers (NAME_regs)
beside the tree of its leaf gates, and the branch balancing evens out only
the mean of both. ``busy_any`` and ``empty_seen`` have no enable, so they
sit on the direct tree, 95 ps ahead of the registers that feed them.

3. Run 27b
==========

``balance_leaves`` now measures the median arrival of the gated registers
below each root gate and delays every leaf of the direct tree to it
(CLOCK_LEAF_BALANCE on). Run 27b repeated the tree stage on run 27's
placement database with it: 740 of 1,007 leaves took 1,920 delay buffers,
and the selector's direct registers moved to a median of 606.8 ps against
612.5 ps for the gated ones.

=====================  ==========  ==========
Tree stage             Run 27      Run 27b
=====================  ==========  ==========
WNS                    -230.9 ps   -189.5 ps
TNS                    -80.6 ns    -74.2 ns
Hold after repair      -51.9 ps    -24.6 ps
Hold buffers           9,853       10,139
=====================  ==========  ==========

The worst endpoints are still in the selector (``busy_any``,
``timer_arm_flow``, ``s5_flow`` and ``grant_word_count``, -189 to
-180 ps), now from the access address and the decrement read. No detailed
routing ran on this RTL.
