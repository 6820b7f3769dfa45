======================================================
Run 05: pipelined selector writes and unit ring copies
======================================================

1. Run
======

Run 05 took the RTL of commit 7204d6f through placement and the clock tree,
with 4 threads, and probed global routing. Against run 04's RTL, the
selector's state array is written one edge after the grant from pending
registers that every reader forwards, every unit receives its own copy of
the ring access, and the completion walk, the tag free map and the intake
pick were shortened (the commits from 07da091 to a671cb4 give each change
and its reason). Synthesis gave 150,747 cells, 134,910 without buffers and
ties, against 145,450.

2. Placement
============

Placement, with ``repair_design`` and legalization only, compares with run
03 and run 04 as follows.

===========================  ==========  ==========  ==========
Figure                       Run 03      Run 04      Run 05
===========================  ==========  ==========  ==========
Setup WNS, SS, func (ps)     -1,205.5    -1,068.0    -769.7
Setup TNS, SS, func (ns)     -5,024      -4,834      -3,932
Hold WNS, FF, func (ps)      +1.3        +1.2        +1.2
Cell area with SRAMs (um2)   33,388      33,193      33,569
SLVT share of cells (a)      14%         13.6%       13.9%
===========================  ==========  ==========  ==========

(a) by ``make vt-mix`` for runs 04 and 05, by the stage report (taps
counted) for run 03.

The selector's loop through its own write port, run 03's worst path, is
gone, and so are the ring's held address and the intake's round robin from
the worst groups. The groups below are taken from the worst 3,000
endpoints.

==========================================================  ==========  =========
Start and end                                               Worst (ps)  Endpoints
==========================================================  ==========  =========
``u_intake.pick_valid`` to the selector's grant word        -769.7      2
``u_intake.pick_peer`` to the credit and decrement words    -710.2      16
``u_intake.pick_peer`` to the FSS read address              -700.7      2
reset tree to the intake's chunk registers                  -554.8      1,669
``u_ack.retire_valid`` to the PMM queues                    -531.7      371
reset tree to the retransmit lanes                          -531.5      96
``u_intake.s2_request`` to ``u_intake.seg_link``            -529.9      353
``u_cpl.ring_tag`` to ``u_intake.s2_tail``                  -489.3      10
==========================================================  ==========  =========

The pick register now leads the list: the pick's peer goes through the
64-to-1 read of the peer's four flows, the choice and the grant word in one
cycle. The reset tree into the intake's chunk registers came with the
chunk reset of commit a671cb4, and commit 8a1f824 takes that clear from a
local register instead.

3. Clock tree
=============

The tree kept the SRAMs as sinks, used default wire spacing and balanced
levels across leaf gates. Hold repair found 9,105 endpoints and had not
reported its first iteration after 15 minutes, so the tree was built again
without it. With estimated parasitics it reads as follows.

=========================  ===============
Figure                     Value
=========================  ===============
Setup WNS, SS, func        -873.0 ps
Setup TNS, SS, func        -6,076 ns
Hold WNS, SS and FF, func  -161.5 ps (-113.9 ps at FF)
Clock arrival, clk flops   592 to 750 ps at SS
Cell area with SRAMs       35,455 um2 (57%)
SLVT share of cells        13.5%
=========================  ===============

The arrivals come from each scan flop's clock pin at SS. By unit and by
leaf gate they lie within 100 ps of each other, between 592 ps (intake
flops behind leaf gates) and 750 ps (free flops of the ack unit), and the
tree builder added 278 delay buffers to balance the free clock's registers
against the root gates' branches. (``report_clock_latency`` gives 276 to
716 ps, but it takes its minimum from the FF corner.) The worst hold paths
start at input ports: ``rst_n`` into the reset pipeline's first stage at
-113.9 ps and ``ack_data`` into the ack skid buffer at -82.6 ps, whose flops
are clocked later than the mean arrival that the port budgets count from.
Those are the worst at FF. The report's worst hold slack, -161.5 ps, comes
from the SS corner, the only other corner loaded, where the same spread of
arrivals is wider in time.

The 16 chains hold 15 x 1,925 or 1,926 flops on ``clk`` and 149 on
``ring_clk``, with 7 lockup latches.

4. Global routing probe
=======================

Two overflow iterations without pin access gave 83,687 overflow, 36,863 on
M2, 29,440 on M4 and 16,458 on M6, with every vertical layer under 400.
The overflow lies where run 04's did, in the selector's area, whose nets
make 35,394 of the report's names.

5. Next
=======

The selector's flow state array is now both the worst setup path and the
routing hot spot, so it is the next RTL work: the pick must not pass
through a 64-to-1 read of 60 bits in the selection cycle, and the array's
three 256-to-1 read ports need fewer wires. Hold repair must finish before
routing starts, so its 9,105 endpoints need a cause by class (scan links,
input ports, SRAM pins) before the next tree.

6. Not checked
==============

Detailed routing, GDS, the shift mode, power and IR drop were not reached.
Hold repair did not finish. The placement picture of this run is
``05_place.png``.
