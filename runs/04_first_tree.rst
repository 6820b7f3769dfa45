============================================
Run 04: first clock tree and global routing
============================================

1. Run
======

Run 04 took the RTL of commit b3aba2b (that of run 03 with the PMM slot
change) from synthesis towards GDS, with the flow scripts of commits
b0f2d63 to 7204d6f. It was meant as the first pass through every stage,
with setup repair left out (``SETUP_REPAIR = 0``) because run 03's repair
had not finished one pass in 30 minutes. It stopped in global routing.
Synthesis gave 145,450 cells, and placement read as follows.

=========================  ===============
Figure                     Value
=========================  ===============
Setup WNS, SS, func        -1,068.0 ps
Setup TNS, SS, func        -4,834 ns
Hold WNS, FF, func         +1.2 ps
Cell area with SRAMs       33,193 um2 (55%)
=========================  ===============

2. Clock tree
=============

The tree was built three times on the same placement. The table gives the
tree's figures with estimated parasitics: the latest clock arrival at SS,
and for tree d the span over every scan flop of ``clk``, setup WNS at SS,
and hold WNS over both corners.

=======  =============================================  ==============  =========  =========  ============
Tree     Settings                                       Insertion (ps)  WNS (ps)   Hold (ps)  Area (um2)
=======  =============================================  ==============  =========  =========  ============
a        stock tree, double-spaced wires, SRAM clocks   up to 742       n/a        -160.3     n/a
         hung on the nearest leaf
c        trees on the clock ports and root gates only   up to 1,493     -1,640.7   -1,040.1   33,557
d        every net, default spacing, levels balanced    626 to 766      -1,151.7   -158.3     35,030
         across leaf gates, SRAM clocks on register
         leaves
=======  =============================================  ==============  =========  =========  ============

Tree a gave every leaf clock gate its own tree of up to three BUFx12 for 7
to 24 flops, 5,405 buffers in all, and hold repair then found 17,366
endpoints::

   [INFO RSZ-0046] Found 17366 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -160.324 | -107200.289 | u_cpl.u_mt.g_bank[0].g_b0.u_mt_bank0.u_macro/wd_in[2]

It had not reported a second line after 40 minutes, so it was stopped and
hold repair was left out of the pass (``HOLD_REPAIR = 0``). The worst hold
path ends at an MT SRAM whose clock pin had been hung on a leaf of the leaf
gates' tree: 247 ps of wire from that leaf's buffer to the 25 fF pin, so the
SRAM was clocked 218 ps after the flops that write it. Of the first 7,400
hold misses, 5,782 end at scan inputs, 1,031 at data inputs and the rest at
SRAM pins.

Tree c built no tree below the leaf gates. A gate that enables a whole
128-bit register then drives it unbuffered, which put 1,493 ps of insertion
on ``u_intake.s1_request``, so tree c was dropped.

Tree d kept the stock structure with default wire spacing and
``-balance_levels``, and chose register leaves for the SRAM clocks. The
flops of ``clk`` then lie within 140 ps of each other, but the SRAM clocks
still came last: ``u_ack.u_pmm.u_pmm_bank3`` at 799 ps, against 626 ps at
the earliest flop, which gave hold -158.3 ps at its write data. From run 05
on the SRAMs stay on the tree as sinks.

3. Global routing
=================

On tree a, global routing stopped before its first iteration::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (338, 19) usage=3636 limit=3300

A 45 x 15 um box at that place on the south edge held 486 BUFx12 and 198
leaf clock gates, whose double-spaced wires met there. With default
spacing (tree d) routing started, but each overflow iteration took about
five minutes and the run was stopped after five of fifty. A probe of two
iterations without pin access gave the following overflow.

=====  ==========  =========
Layer  Usage (%)   Overflow
=====  ==========  =========
M2     62.5        34,609
M3     60.3        326
M4     63.8        28,600
M5     47.1        396
M6     57.6        14,207
M7     18.6        343
=====  ==========  =========

The overflow is on the horizontal layers, and almost all of it lies in one
area, from x = 175 to 250 um and y = 0 to 100 um. That area holds the
selector's flow state array: 42,257 of the report's net names belong to
``u_select``, against 3,742 for ``u_ack``, the next unit. The array's 3,840
flops feed three 256-to-1 and four 64-to-1 read multiplexers.

4. Result
=========

Run 04 reached no detailed route and no GDS. It showed three faults of the
flow: the stock tree under leaf clock gates, SRAM clocks hung after the
tree, and double wire spacing on every clock net. Commit 7204d6f keeps the
SRAMs on the tree and builds it with default spacing and balanced levels.
The selector's state array, which is also the worst setup path, is the
routing hot spot, so detailed routing waits for its rework.

5. Not checked
==============

Detailed routing, fill, GDS, the shift mode, power and IR drop were not
reached. Hold repair did not run on any tree.
