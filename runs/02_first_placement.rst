=====================================
Run 02: first placement of the RTL
=====================================

1. Run
======

The netlist of run 01 was taken through ``make place``: scan replacement,
floorplan, power grid, global placement, chain stitching, port buffers,
``repair_design``, setup repair of the worst 10% of endpoints and detailed
placement, with the SS and FF libraries loaded as the corners ``slow`` and
``fast``. The stages took these times on 8 threads.

==========================  ===========
Stage                       Time
==========================  ===========
scan replacement            0 min 28 s
floorplan and pins          0 min 5 s
tap cells and power grid    4 min 22 s
global placement            8 min 30 s
chain stitching             0 min 51 s
repair and legalization     13 min 40 s
==========================  ===========

2. Floorplan
============

The scan netlist holds 23,701 um2 of cells and 9,631 um2 of SRAMs, so 53%
gives a core of 306.99 x 204.66 um (53.05%). ``check_floorplan.py`` passed
all its items on ``3_place.odb``: outline, utilization, SRAM regions, grid
and orientation, 14 um channels in front of every SRAM's pins, keep-outs,
pin edges, supply layers and chains. The placement picture is
``3_place.png``, with cells coloured by unit (white cells are ABC's, whose
names carry no unit).

pdngen joins only layers that cross, and a first grid with
``add_pdn_connect -layers {M6 M8}`` stopped with::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (233.8200, 156.6090) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 straps now lie exactly over M6 straps of their own net, and
``power_grid.tcl`` adds single-cut VIA67 and VIA78 stacks where they
overlap (22,214 on VDD and 21,736 on VSS). Both nets then passed
``check_power_grid``.

3. Scan
=======

All 25,783 flip-flops became ``SDFHx1_ASAP7_75t_L`` and the 1,531 leaf
clock gates took ``scan_en`` as their test enable. Fifteen chains on
``clk`` hold 1,708 or 1,709 flip-flops each and chain 15 holds the 149
``ring_clk`` flip-flops. Seven lockup latches sit where a chain passes from
one root gate domain to the next, and the four synchronizer first stages
are each followed directly by their second stage.

4. Timing
=========

Before repair, ``scan_en`` alone drove 25,783 scan enables and 1,538 clock
gates, and global placement read a worst slack of -112,953 ps through it.
The fanout bound and a flow-only bound of 6 ns on ``scan_en`` (it switches
only in shift) removed that path from repair. After repair the placed
design reads, with estimated parasitics and ideal clocks:

=========================  ===============
Figure                     Value
=========================  ===============
Setup WNS, SS, func        -824.5 ps
Setup TNS, SS, func        -5,997 ns
Violating endpoints        14,947
Hold WNS, FF, func         +0.4 ps
Cell area with SRAMs       34,222 um2
Cells by Vt                23% L, 62% R, 15% SL
=========================  ===============

The worst endpoints by register group are listed below.

==================================  ==========  ==========
Register group                      Worst (ps)  Endpoints
==================================  ==========  ==========
``u_intake.pick_cookie``            -824.5      16
``u_intake.pick_index``             -812.8      8
``u_intake.pick_tag``               -794.2      10
``u_select.count``                  -784.2      1,536
``u_cpl.u_mt`` SRAM inputs          -768.2      36
``u_ack.s4_accept``                 -764.1      1
``u_intake.seg_follow``             -758.2      384
``u_intake.seg_link``               -750.4      1,280
``u_select.timer_arm_valid``        -729.7      1
``u_cpl.u_mt.read_address``         -700.9      32
==================================  ==========  ==========

The worst path runs from ``u_intake.pick_valid`` to
``u_intake.pick_cookie[13]`` through 41 cells in 1,883 ps, of which wire
and fanout buffers take a small part::

   u_intake.pick_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)      58.4
   ...
   _212137_/Y (BUFx3_ASAP7_75t_SL)                            507.4
   ...
   _232966_/Y (BUFx3_ASAP7_75t_SL)                           1377.2
   ...
   u_intake.pick_cookie[13]$_DFF_P_/D                        1882.5

The queue pick, the 128-way selection of the picked queue's state and the
selector's count array each take about 1.8 ns of logic in one cycle. Repair
cannot close paths of this depth, so the RTL must pipeline them.

5. Checks
=========

``signoff run signoff/lundy_txe.toml --early build/lundy_txe/3_place.odb``
took 5 min 22 s on 4 cores and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 318 s
   PASS  constrained  19 of 19 items passed, 318 s
   PASS  sdc          21 of 21 items passed, 319 s
   SIGNOFF PARTIAL lundy_txe (not signed off): 5 passed; ...

An earlier early run on ``synth.v`` had failed ``sdc`` because an early
``-cell_check`` derate of 0.90 on the SRAMs shortened their hold checks
("the derate helps, by 10%"). That derate was removed from the SDC.

``make check-floorplan-faults`` planted three faults in a copy of the
database (PMM bank 0 turned R180, ``ack_valid`` moved to the south edge,
chain 3 cut after its first flip-flop), and ``check_floorplan.py`` failed
on each::

   FAIL  macro u_ack.u_pmm.u_pmm_bank0.u_macro: orientation R180 keeps the pins on M4 tracks
   FAIL  pins: every port on its interface's edge below M8 ['ack_valid (not on the north edge)']
   FAIL  scan: chains traced from scan_in to scan_out ['chain 3: 0 successors after 1 flops']
   check_floorplan: 7 failures

The tie cell that synthesis leaves for constants drove 168 buffers across
the die with a slew of 8.4 ns. Later runs give each load its own tie
(``repair_tie_fanout``) before global placement.

6. Open
=======

* Setup misses by 0.82 ns at placement, an RTL matter.
* The flow from RTL to ``3_place.odb`` takes about an hour (31 minutes of
  synthesis), three times what CI aims at.
* ``cts.tcl`` was run once on this placement with 3 threads. The root
  gates moved to the core centre, the tree was built, the 15 SRAM clock
  pins were hung on leaves of their own trees, and the SDC was read again
  with ``clock_tree_built`` set, without error. With propagated clocks the
  setup repair then started from a WNS of -885.1 ps at a leaf clock gate
  enable (``_311225_/ENA``) and 15,912 violating endpoints, and was
  stopped after 15 minutes without a finished pass. No clock tree figures
  were reported.
* Global and detailed routing, fill and GDS streaming were not run.
