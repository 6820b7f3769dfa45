===================================================
Run 16: the frozen netlist through the clock tree
===================================================

1. Run
======

Run 16 read the RTL of commit 392afa4, which is the frozen RTL, with the flow
of commit 24ccc65 (run 15's flow with the ``scan_en`` tree) and 8 threads.
It started from an empty build folder on a new machine. Synthesis gave
167,990 cells, and 53% of the scan netlist's area gave a core of 317.52 x
211.68 um, which became the frozen outline.

2. Results
==========

The figures below are at SS in the functional mode with estimated
parasitics (hold at FF), from the stage reports.

==============================  ============  ============
Figure                          Placement     Clock tree
==============================  ============  ============
Setup WNS (ps)                  -22.1         -103.5
Setup TNS (ns)                  -0.035        -1.76
Hold WNS (ps)                   +1.3          -22.7
Hold TNS (ns)                   0             -0.96
Hold buffers                    n/a           14,013
Area (um2)                      36,263        37,878
Utilization                     54%           56%
==============================  ============  ============

Placement meets the 5% of the period that it is held to. The worst
endpoint there is the FSS read address (-22.1 ps), from the intake's
``pick_valid`` through the selector's choice. The clock stage built a trunk
of four buffers over 116 um to the seven root gates and the ungated branch,
split 1,566 leaf gates into 374 more copies of at most 24 registers, and
balanced 16 branches to 606.7 ps with 16 delay buffers.

3. Worst paths after the tree
=============================

The worst paths start at ``u_intake.pick_valid`` and end at the enables
of one leaf clock gate of the selector and its copies, which gate the
stage 5 registers (``s5_tag``, ``s5_queue``, ``s5_cookie``, ``s5_flow``),
and at the FSS read address::

   _290175__copy3/ENA (ICGx3_ASAP7_75t_R)     1434.31 1537.79 -103.49 (VIOLATED)
   _290175__copy1/ENA (ICGx3_ASAP7_75t_R)     1463.08 1558.79  -95.71 (VIOLATED)
   u_select.u_fss_ram.u_macro/raddr_in[0]     1506.05 1598.35  -92.30 (VIOLATED)

Both are 23 to 30 levels from the launching flop, and both lose their time
to the clock. ``pick_valid`` is clocked at 586 to 630 ps, the gate copies at
418 to 456 ps (the gate sits above its registers in the tree) and the FSS
read clock at 500 ps. The five gate copies stand up to 87 um apart, and one
inverter drives all their enables (38.9 fF, 150 to 214 ps of slew at the
pins). Setup repair works on the worst endpoint only and left these paths.

The hold misses that remain are at the write data of PMM banks 0 and 1
(-22.7 ps), as in run 12.

4. Global routing
=================

Global routing with repair on its parasitics (``GROUTE_REPAIR``) ran from
the tree database with 8 threads and took 2 hours 36 minutes: setup
repair took about 80 minutes, and hold repair, which reroutes the touched
nets after every buffer it adds, about an hour for 3,475 buffers. A second global routing without the repairs (16a) ran from
the same tree database with 4 threads. It took 14 minutes in the router
and ended without overflow after ten extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1452879        772511           53.17%             0 /  0 /  0
   M4             1589949        769075           48.37%             0 /  0 /  0
   M6             1137091        387090           34.04%             0 /  0 /  0
   Total          9123591       3588733           39.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2518173 um

The repaired routing of run 16 took the same first route (the router is
run with the same settings on the same database), repaired design rules
(149 buffers), setup (19 buffers, 2,080 cells resized, 1,999 of them to
another Vt) and hold (3,475 buffers), and rerouted incrementally without
overflow. The figures on each run's own parasitics, against run 12's
global routing, are given below.

=================================  ==========  ==========  ==========
Figure at global routing           Run 12      Run 16a     Run 16
=================================  ==========  ==========  ==========
Repair on its parasitics           no          no          yes
Overflow after the last pass       2,051       0           0
Wirelength (m)                     3.15        2.52        2.52 (a)
Setup WNS (ps)                     -825.5      -149.7      -91.3
Setup TNS (ns)                     n/a         -30.5       -6.8
Hold WNS (ps)                      -189.6      -77.4       +2.4
Hold TNS (ns)                      n/a         -11.5       0
Area (um2)                         36,768      37,878      38,157
=================================  ==========  ==========  ==========

(a) before the incremental reroutes of the repairs.

Before repair, the worst setup endpoints are the FSS read address
(-149.7 ps), the selector's ``peer_room`` flops (-126.3 ps), the stage 5
gate's enable (-114.6 ps) and a retransmit lane's busy bit (-109.5 ps), and
the worst hold endpoints are scan inputs of the ring's ``unit_addr`` copies
(-77.4 ps) and of the intake's ``seg_chunk`` flops (-55.7 ps), which are
shift paths that the flow times with ``scan_en`` free. After repair only
two structures miss by more than 48 ps, both of them the clock cases of
section 3::

   u_select.u_fss_ram.u_macro/raddr_in[0] (fakeregfile_128x64) 1538.26 1629.57  -91.31 (VIOLATED)
   _290175__copy3/ENA (ICGx3_ASAP7_75t_R) 1476.96 1548.16  -71.20 (VIOLATED)
   u_select.u_fss_ram.u_macro/ren_in (fakeregfile_128x64) 1538.26 1604.06  -65.80 (VIOLATED)

5. Detailed routing
===================

Detailed routing of run 16's repaired global route, with the six passes
and 12 threads of commit 36cf493, had not finished when this record was
last changed.

6. Next
=======

The FSS read address and the gate enables lose 100 to 150 ps to the clock (section 3), which a later clock
for the FSS read port and the stage 5 gate can give back, since the paths
after them have slack. On the tree database (estimated parasitics) the
FSS read data has 830.6 ps of setup slack and 151.0 ps of hold slack, and
the stage 5 registers have at least 842 ps of setup slack into and out of
them, while their hold slack is -13.1 ps already, so a later gate clock
needs hold buffers at their inputs.
