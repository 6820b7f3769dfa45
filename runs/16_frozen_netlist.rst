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

Detailed routing ran from the repaired global route of section 4 with the
flow of commit 36cf493: six passes after the first, 12 threads, signals on
M2 to M7. It took 2 hours 33 minutes (pin access 13 minutes, track
assignment 1 minute) and peaked at 34.9 GB. The router's counts after each
pass::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 115839.
   [INFO DRT-0199]   Number of violations = 32934.
   [INFO DRT-0199]   Number of violations = 30369.
   [INFO DRT-0199]   Number of violations = 2825.
   [INFO DRT-0199]   Number of violations = 553.
   [INFO DRT-0199]   Number of violations = 153.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0267] cpu time = 26:50:04, elapsed time = 02:33:02, memory = 27247.74 (MB), peak = 34948.11 (MB)

The first three passes took 48, 41 and 38 minutes, and the last three
about a minute each. Of the 70 violations that remain, 48 lie in one
20 um square (x 40 to 60 um, y 100 to 120 um), at the foot of the second
SRAM of the top row from the left; by kind they are 24 end-of-line
keep-outs on M2 and M4, 16 shorts on M2 to M4, 19 spacing markers on M1
to M4 and 5 cut spacings. The wire is 2.11 m long, with 2.77 million
vias, and M8 and M9 carry no signal. Antenna checking found nothing, as
the kit has no antenna rules.

6. Finish, GDS and timing on extracted parasitics
=================================================

The finish stage (fill, views and extraction, ``flow/finish.tcl``) ran on
the routed database itself with 8 threads, since the ECO stage between
them (``flow/eco.tcl``, commit 6729cc7) was written while this run was
routing and has not run. The GDS was streamed from its DEF with the
platform's layer map; the SRAMs stay empty cells, as the kit has no
layout for them. ``16_route.png`` shows the cells by unit on the final
database and ``16_route_metal.png`` M4 to M7 of the GDS.

The stage report on the extracted parasitics, at SS for setup::

   == 6_final
   worst slack max -116.1
   tns max -37607.9
   worst slack min -47.3
   tns min -1033.2
   Design area 38157 um^2 57% utilization.

   u_rtx.lane_busy[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1570.97 1687.02 -116.05 (VIOLATED)
   u_rtx.lane_busy[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1569.12 1675.41 -106.29 (VIOLATED)
   u_select.u_fss_ram.u_macro/raddr_in[0] (fakeregfile_128x64) 1542.17 1645.52 -103.35 (VIOLATED)
   _290175__copy3/ENA (ICGx3_ASAP7_75t_R) 1478.01 1569.84  -91.83 (VIOLATED)

Against global routing (-91.3 ps, TNS -6.8 ns), the extracted wires cost
the worst path 25 ps and the sum 31 ns: the retransmit lanes' busy bits,
launched by the selector's stage 5 registers, now lead, ahead of the FSS
read address and the stage 5 gate enables. Hold at FF is -25.9 ps (a scan
input of the selector's settings and the stage 5 registers), and the
-47.3 ps above is the worst that ``report_worst_slack -min`` gives over
both corners, whose endpoint this record has not traced. The slew limit of 320 ps
is broken at gate enables (up to 418.7 ps at ``_290278__copy1/ENA``) and
at a few nets that the extraction found longer than the global route.

7. Useful skew, probed on the global route
==========================================

A later clock for the FSS read port and the stage 5 gates was tried on
run 16's global-route database, with delay chains of ``BUFx4_ASAP7_75t_L``
built by ``flow/useful_skew.tcl`` and judged on global-route parasitics
without repair (1 or 2 threads, beside the detailed routing):

=====================  ==========  ==========  ==========
Stages (FSS, gates)    0, 0        4, 3        5, 4
=====================  ==========  ==========  ==========
Setup WNS (ps)         -91.3       -68.2       -94.9
FSS read address (ps)  -91.3       above -34   +58.5
Gate enables (ps)      -71.2       -36.0       -36.0
Lane 0 busy bit (ps)   -18.2       -68.2       -94.9
Hold WNS (ps)          +2.4        -98.5       -125.1
=====================  ==========  ==========  ==========

A stage gives about 30 ps. The chains went on the gates that clock
registers named ``u_select.s5_*`` (six clock pins on five leaf nets). The
enable that they share also drives copies that clock the selector's
``grant_*`` registers (``_290175__copy5`` and ``copy7``), which were left
alone and stay at -36.0 ps. The stage 5 registers do not all have slack
after them, as the tree database had suggested: their ``s5_flow`` bits
launch into the retransmit lanes' busy bits, which lead with 3 or 4
stages. The hold misses are at the inputs of the delayed stage 5
registers. Commit 68e2662 takes 4 stages for the FSS read clock and 2
for the stage 5 gates, built after the tree and ahead of its repair,
which splits the gates' delay between their enables and the busy bits;
the enable path itself (23 to 30 levels from ``u_intake.pick_valid``) is
left as it is.

8. Sign-off run
===============

``signoff run signoff/lundy_txe.toml --record -j 10`` started on the final
database and GDS of section 6 with the configuration of commit 70bb6c5,
beside the next netlist's global routing (4 threads). It had not finished
when this record was last changed. Its lines so far, shortened::

   FAIL  size         1 of 2 items passed, 108 s
           fail cells: 1.5074e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 162 s
   OPEN  rtl          0 of 1 items passed, 908 s
           error run: read_slang: yosys exited with -9: no output; ...
   PASS  placement    4 of 4 items passed, 2004 s
   PASS  equiv        6 of 6 items passed, 4095 s
   PASS  grid         7 of 7 items passed, 4234 s
   PASS  bench        16 of 16 items passed, 4434 s
   PASS  coverage     3 of 3 items passed, 5015 s
   PASS  crossings    6 of 6 items passed, 5128 s
   FAIL  gatesim      24 of 25 items passed, 5500 s
           fail pending/*: nothing fails under the pending row lundy_txe:gatesim: remove the row
   FAIL  drc          3 of 4 items passed, 6501 s
           fail pending/*: nothing fails under the pending row lundy_txe:drc: remove the row
           note: the deck ran on 146 of the die's 726 windows; --seed draws others
           note: 107897 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6589 s
   OPEN  electrical   7 of 13 items passed, 8623 s
           fail slew/func/SS: 538 pins over; worst _290278__copy1/ENA 0.4187 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed, 8642 s
   OPEN  slack        29 of 36 items passed, 8653 s
           fail setup/func/SS: -0.11605 ns (at least 0), u_select.u_state.dec_word_count[4]$_DFFE_PP_/QN to u_rtx.lane_busy[9]$_SDFF_PP0_/D; 1278 of 70116 endpoints miss, by 37.61 ns in all
           fail hold/func/FF: -0.025282 ns (at least 0), u_intake.pick_index[4]$_DFF_P_/QN to u_select.s5_index[4]$_DFFE_PP_/D; 195 of 70079 endpoints miss, by 1.004 ns in all
   PASS  corners      11 of 11 items passed, 8654 s
   OPEN  lvs          6 of 7 items passed, 9050 s
           fail shorts: 7 shorts: _099476_ to net40596, net38108 to net38143, _001766_ to _001847_ to _005508_ to _005895_, ...

Later lines, shortened::

   FAIL  exceptions   3 of 4 items passed, 14098 s   (only the pending row)
   FAIL  constrained  19 of 20 items passed, 14100 s (only the pending row)
   OPEN  clocks       13 of 16 items passed, 14100 s
           fail port_skew/func/SS/clk: 0.057303 ns (at most 0.05555), u_intake.seg_slot[0][244]$_SDFFCE_PP0P_/CLK at 0.495, mean 0.5523; 1 of 462 port registers over
           fail slew/func/TT: 335.29 ps (at most 60), u_intake.seg_chunk[3626]$_DFFE_PP_/CLK; 13595 of 33453 pins over
   PASS  sdc          21 of 21 items passed, 14101 s
   PASS  macros       19 of 19 items passed, 14464 s
   PASS  power        4 of 4 items passed, 14736 s
   OPEN  ir           0 of 2 items passed, 15060 s
           fail drop/VSS: 2.5094 % (at most 2.4), 17.6 mV at clkbuf_leaf_10_ack_gclk (141.696, 210.06)
           error drop/VDD: power.sources: ['M9', 25.76, 21.0] lies on no wire of VDD

The rows of ``signoff/pending`` that nothing fails under any more
(gatesim, drc, constrained and exceptions) were removed. The VDD drop was
not measured because one of the bump points that ``flow/power_sources.py``
wrote lies off the VDD straps near the core's corner. Hold also misses at SS (-20.4 ps, a scan
input of the selector's settings) and at TT (-16.5 ps), and in shift as
in func; setup in shift is met. The size check counts run 16's
synthesized netlist at 150,740 cells without buffers and ties, 0.5% over
its bar of 1.5 times the planned 100,000. The RTL check's reader was
killed by the kernel for memory at 21 GB, with the rest of the run beside
it (the kernel killed the global routing run beside it first, at 6.5 GB);
its second reader, Yosys's own, stops at the package import in a module
header (``rtl/txe_ring_frame.sv`` line 6). The LVS shorts lie at the
detailed router's remaining violations: nets ``_001766_`` and
``_001847_`` lead the DRC report's list.

9. Next
=======

The ECO stage (``flow/eco.tcl``) is written for what this run left:
slews, setup and hold on extracted parasitics, and the nets in the
router's violations, rerouted incrementally. The next netlist, from the
current RTL with the useful skew of section 7, placed at -4.0 ps and
reached -87.6 ps after the tree (the gate copies that clock the
selector's ``grant_*`` registers lead) and -63.2 ps (TNS -1.42 ns) after
setup repair on global-route parasitics, where this run had -91.3 ps and
-6.8 ns; its hold repair was running when this record was last changed.
