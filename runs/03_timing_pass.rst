=======================================================
Run 03: restructured selector and pipelined paths
=======================================================

1. Run
======

Run 03 took the RTL of commit 4994955 through ``make place``. Against run
02, the selector keeps a stored room code per flow, the queue pick takes
two cycles, the MT bank arbiter decides a cycle ahead, and the ack window
check, the PMM queue pushes, the retransmit scan and the descriptor
counters are registered (the commits between 8741ab5 and 4994955 give each
change and its reason).

Synthesis gave 146,895 cells (29,900 um2), of which 15,494 are ABC's
buffers and tie cells, against 170,773 in run 01. The floorplan at 53% is
302.13 x 201.42 um.

2. What stopped the run
=======================

Setup repair started from the worst 10% of 14,056 violating endpoints::

   Iter | ... |    WNS    |   StTNS    |   EnTNS    |  Viol  | Worst
      0*| ... | -1203.428 | -2051115.2 | -4970734.0 |  14056 | u_select.u_state.usage\[1\]\[719\]$_DFFE_PP_/D

After 30 minutes it had not finished its first pass, against 14 minutes
for the whole of run 02's repair, so it was stopped. The figures below come
from the same global placement and chain stitching with ``repair_design``
and legalization only, which is what repair starts from.

3. Timing
=========

With estimated parasitics and ideal clocks, the placed design reads as
follows.

=========================  ===============
Figure                     Value
=========================  ===============
Setup WNS, SS, func        -1,205.5 ps
Setup TNS, SS, func        -5,024 ns
Hold WNS, FF, func         +1.3 ps
Cell area with SRAMs       33,388 um2 (55%)
Cells by Vt                28% L, 58% R, 14% SL
=========================  ===============

The worst groups are listed below, from the first 4,000 endpoints by
slack.

======================================================  ==========  =========
Start and end                                           Worst (ps)  Endpoints
======================================================  ==========  =========
selector state array, loop through its own write port   -1,205.5    1,025
``u_ring.u_core.reg_addr`` to the selector state array  -984.3      47
``u_ring.u_core.reg_addr`` to the completion walk       -894.6      18
``u_intake.pick_valid`` to the selector state array     -858.3      976
``u_ring.u_core.reg_addr`` to the tag free map          -575.2      950
``u_intake.round_hit`` (queue pick arbitration)         -474.3      12
``u_intake.load_busy`` to ``load_mask``                 -462.5      6
======================================================  ==========  =========

The completion walk's speculative read (review R5) meets setup with
+161.9 ps: from ``u_mt_bank0`` read data (239.8 ps after the clock) through
the bank select and address mux to ``u_mt_bank2/addr_in[7]`` at 864.1 ps,
against a required time of 1,026.0 ps. The queue pick's field read, the MT arbiter, the ack window check and the
descriptor counters no longer appear among the worst groups; the intake's
worst is now -474 ps where run 02 read -824 ps. Two causes remain. The
selector's state array closes its loop through the grant, the stored room
code and the least-loaded choice in one cycle, and now costs about 2.3 ns.
The ring's held address reaches every unit's decode and its write ports in
the same cycle as the access, so a register access that takes several
cycles anyway sits on the critical path of three units.

4. Next
=======

The ring decode is registered in each unit, one cycle behind ``reg_valid``.
The selector's room code is split from the grant: the choice reads the
room code of the previous cycle, and a grant that meets a stale code is
refused (the refuse path exists for review R2). Repair is judged again at
placement after both.

5. Not checked
==============

Clock tree, routing, hold after the tree and the shift mode were not
reached. The picture of this run is ``03_place.png``.
