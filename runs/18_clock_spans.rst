==================================================================
Runs 18 to 20: delay cells, ungated grant registers, clock spans
==================================================================

Runs 18 and 19 read the RTL of commit a2f1068 and started from empty
build folders. Run 18 used the flow of commit 52cce74 with 8 threads, run
19 that of commit 3ea916b with 6 threads to the tree and 8 for global
routing. Run 20 reads the RTL of commit 5e58319 with the flow of commit
53b0492 and 6 threads to global placement, 10 from the place stage on. No
run reached detailed routing. The global routes of section 4 are side
runs without repair (``global_route`` with the flow's layer adjustment and
ten overflow iterations on the tree database, 4 threads, then
``estimate_parasitics -global_routing``); their scripts were kept outside
the repository.

1. Changes and why
==================

* Hold repair with the kit's delay cells (52cce74, ``flow/hold_repair.tcl``,
  ``HOLD_DELAY_CELLS``). The settings barred every ``*xp*`` cell, so run
  17's tree stage strung 15,308 plain buffers for 9,549 hold endpoints,
  104 of them at one PMM bank's pins. The RVT cells HB1xp67 to HB4xp67
  are freed for hold repair alone, and the repair takes
  ``HB4xp67_ASAP7_75t_R`` (a probe on run 18's placement inserted 101, all
  of that cell).
* Stage 5 registers of the selector without a clock gate (52cce74,
  ``UNGATED_REGISTERS`` in synthesis). Their enable, 23 to 30 levels from
  the intake's ``pick_valid``, met a leaf gate clocked 130 to 210 ps ahead
  of its registers. Yosys's ``dffunmap -ce-only`` turns their enable into
  a multiplexer before the clock gates are inferred, and their useful-skew
  stages go.
* The selector state's grant word registers without a clock gate
  (3ea916b), after run 18's tree was led by their gates' enables.
* Busy bits of the grant and decrement pending words in flops, and the
  credit pending word left out of ``flow_busy`` and the count reads (RTL
  7b31c12 and 6ee6d99, specification section 8), for the path of run 16's
  sign-off (-116.1 ps to ``u_rtx.lane_busy``).
* Leaf gates and leaf buffers split by the span of their registers
  (bbf8bac, ``LEAF_GATE_SPAN_UM`` 80 and ``LEAF_BUFFER_SPAN_UM`` 40),
  after section 3, for run 20 only (section 5).

2. Placement and tree
=====================

The table gives each stage's figures at SS (setup) and FF (hold) as the
stage reports them.

=============================  ==============  ==============  ==============
Figure                         Run 17          Run 18          Run 19
=============================  ==============  ==============  ==============
Cells after synthesis          165,919         165,984         165,984
Placement setup (ps)           -30.9           -35.2           -60.6
Placement TNS (ns)             -1.02           -1.59           -5.56
Tree setup (ps)                -87.7           -121.1          -48.0
Tree TNS (ns)                  -2.25           -9.24           -3.89
Tree hold after repair (ps)    -40.4           -15.5           -13.7
Hold endpoints before repair   9,549           10,119          9,770
Hold cells added               15,308          9,865           10,104
Area after the tree (um2)      38,373          38,380          38,321
=============================  ==============  ==============  ==============

The delay cells took the tree's hold buffers from 15,308 to 9,865 for
about as many endpoints, and left hold at -15.5 ps instead of -40.4 ps.
With the stage 5 registers ungated, run 18's tree was led by the gate of
the grant word registers (``_286445_/ENA``, -121.1 ps from
``u_intake.pick_valid``) and then by intake ``seg_chunk`` gates enabled
from ``u_tags.tag_ready`` (-30 to -45 ps). With those registers ungated
too, run 19's tree came to -48.0 ps, the first tree within 5% of the
period; its worst endpoints are now the grant word registers' data inputs
(-48.0 to -43.1 ps), where the enable's multiplexer sits. ``19_cts.png`` shows run 19's tree database by unit (completion purple
below the MT stack, intake blue in the south-west). Run 19's
placement missed its 56 ps bound at the write data of PMM bank 2
(-60.6 ps, ideal clocks), then the grant word registers (-44.6 ps).

3. Global routing of run 18
===========================

Run 18's global route (7 minutes 19 seconds after 8 minutes of pin
access) overflowed by 489 (M4 272, M6 155, M5 38, M7 24), about as run
17's 531. Its setup repair had printed no pass after about 50 minutes and
the stage was stopped. A side route of the same tree database, read cell
by cell, shows the causes:

=============================================  ===========  ==========
Parasitics of run 18's tree database           Setup (ps)   Hold (ps)
=============================================  ===========  ==========
placement, clock wires at the platform's RC     -113.3       -58.9
placement, clock wires as M5 (the tree stage)   -121.1       -16.3
global route, without repair                    -212.0       -86.8
=============================================  ===========  ==========

2,473 endpoints missed hold on the global route. The worst hold paths are
scan inputs of PMM queue 0's data words (-84.5 ps), whose capture clock
passes ``clkbuf_leaf_21_ack_gclk`` (115.8 ps at FF) and a leaf gate
(70.8 ps), against 28.1 ps and 15.1 ps on the launch side. That leaf net
of the tree builder spans 174 um (half perimeter) from two leaf gates to
the clock pin of PMM bank 3. A census of the tree database found 650
clock nets above 60 um, many of them the flow's own: a leaf gate driving
its buffers over 148 um, leaf buffers driving registers over 128 um. The
leaf split cut groups by count only. It now also cuts by span; on run
19's placement that gives 1,157 gate copies (359 before) and 5,996 leaf
buffers (4,328), and 171 clock nets above 60 um before the tree builder.
A limit of 40 um for the gates too gave 3,440 copies, each a load on a
late enable, and was not taken.

The global router's usage per layer in 10 um bins puts the overflow in
two places: below the MT stack (x 20 to 60, y 80 to 120 um; M4 and M6
at 83 to 97%) and along the south edge at the ring's input pins (x 40 to
80, y 0 to 20 um). The horizontal layers carry the load (M2 53%, M4 51%,
M6 36%; M3 55%, M5 34%, M7 7%), and the column at x 30 to 50 runs at 78
to 100% on M4 from the south edge to the MT stack, with 97 to 100% at the
QC bank's pin edge (x 30 um). These are the places where run 16's
detailed routing left 48 of its 70 violations. No change to the
floorplan has been made for them yet.

4. Global routing of run 19
===========================

Run 19's global route overflowed by 534 (M4 324, M6 174, M5 30, M7 4,
M2 2); its repair was stopped for run 20. The side route of its tree:

=============================================  ===========  ==========
Parasitics of run 19's tree database           Setup (ps)   Hold (ps)
=============================================  ===========  ==========
placement, clock wires at the platform's RC     -77.8        -50.6
placement, clock wires as M5 (the tree stage)   -48.0        -13.7
global route, without repair                    -267.1       -67.4
=============================================  ===========  ==========

Hold missed at 971 endpoints (2,473 in run 18). Setup, TNS -86.6 ns, is
led by a leaf gate's enable (``_285461_/ENA``, -267.1 ps), then the
selector state's ``config_word_count`` (-234.0 ps), ``peer_room``
(-208.9 ps) and ``setting_word`` (-186.1 ps), none of them within 100 ps
of failing after the tree. The tree stage's estimate is therefore 200 ps
short of the global route in setup as well as in hold; the clock spans of
section 3 are one cause, and the rest has not been traced.

5. Run 20
=========

Run 20 adds the two RTL changes and the span limits. Its synthesis gave
165,782 cells, its placement -29.4 ps (TNS -0.21 ns) at the FSS read
address, the best placement so far. The tree split 1,564 leaf gates into
1,109 more copies, which drive 5,998 leaf buffers, and balanced its
branches to 632.3 ps (594.0 ps in run 19). Setup repair after the tree
started at -620.9 ps on gate enables and ended at -79.0 ps (TNS
-23.2 ns), led by MT bank 3's address and ``u_cpl.walk_issue_hit``. Hold
repair added 9,149 delay cells for 9,341 endpoints and met hold
(+3.8 ps). The side route of its tree (12 threads):

=============================================  ===========  ==========
Parasitics of run 20's tree database           Setup (ps)   Hold (ps)
=============================================  ===========  ==========
placement, clock wires at the platform's RC     -127.6       -39.4
placement, clock wires as M5 (the tree stage)   -79.0        +4.8
global route, without repair                    -274.2       -145.0
=============================================  ===========  ==========

Hold missed at 1,311 endpoints, the worst (-145.0 ps, intake
``port_request`` from ``skid_valid``) behind ``clkbuf_leaf_10_clk_ungated``
(195.2 ps at FF), a net of the tree builder that spans 120 um from three
leaf gates at the west edge to a gate copy at x 106 um, and a gate copy
of 87.8 ps. Setup, TNS -150.4 ns, is led by the enables of gate copies
(-274.2 ps). The flow's own global-route stage, which ran beside the
side route until it was stopped in its repair, overflowed by 411 (M4 236,
M6 142, M5 21, M2 6, M7 5, M3 1) against 534 in run 19, while the side
route's router asked for a layer adjustment of 0% against 6% in run 19
(a larger maximum overflow in one place). Clock nets over
60 um fell from 650 to 213, and those left are the tree builder's own
(up to 296 um, ``clknet_1_1_1_clk_ungated``). The span limits did not pay
at global routing, and the commit of this record sets them beyond the die,
which splits by count alone as in run 19. The tree builder's long nets
are the next cause to address, for example with its
``-sink_clustering_max_diameter`` and ``-distance_between_buffers``
options, which no run has tried.

6. Not done
===========

No run was routed in detail, and no sign-off check ran on runs 18 to 20.
The overflow below the MT stack and at the south edge is unchanged. The
equivalence proofs of the two RTL changes (Yosys ``equiv_simple`` and
SymbiYosys) and the side routes' scripts were not kept in the repository;
their results are in the commit messages and above.
