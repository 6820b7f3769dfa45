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

4. Not judged
=============

Global routing, with repair on its parasitics, was still in its hold
repair after two hours when this record was written, so the run has no
routed figures here.
