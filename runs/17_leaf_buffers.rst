==========================================================
Run 17: RETIRE_WIDTH 4, leaf buffers and the bump array
==========================================================

Run 17 reads the RTL of commit a2f1068 and the flow of commit fd72d8d
(settings and scripts unchanged since for every stage it ran), from an
empty build folder with 8 threads (``make
build/lundy_txe/5_1_global_route.odb``). It reached global routing and was
in its hold repair when this record was written. The probes in sections 4
to 6 ran on run 16's databases before run 17; their scripts were kept
outside the repository and were lost with the machine, so only their
figures stand here.

1. Changes and why
==================

* RETIRE_WIDTH 8 to 4 (a2f1068): sign-off's size check on run 16's netlist
  read 150,740 cells without buffers and ties against the bar of 150,000.
  The bench at RETIRE_WIDTH 4 passes all 16 of its runs with 1000 descriptors and
  1000 acks per 1,000 cycles and a latency of 9 cycles (sign-off's design
  and bench checks on a2f1068).
* Leaf buffers (fd72d8d, ``flow/clock_leaf.tcl``): run 16's clock slew
  reached 335.3 ps at TT against 60 ps, at leaf gates that drive up to 24
  registers with no tree below them. Every leaf gate now drives
  ``BUFx8_ASAP7_75t_L`` leaf buffers of at most 8 registers, each placed at
  the centre of its registers.
* Bump array centred on the die (``BUMP_ARRAY``, ``flow/power_sources.py``,
  ``flow/ir_estimate.tcl``): see section 5.

2. Synthesis and sign-off's size check
======================================

Synthesis gives 165,919 cells (32,600 um2 with the SRAMs). Sign-off's size
check on it (``signoff run signoff/lundy_txe.toml --only size``) passes
the bar (figure ``synth_cells`` 1.6591e+05), and reported the pending row
for size as stale, which is now removed.

3. Placement, tree and global route
===================================

==============================  ============  ============  ==============
Stage                           Place         Tree          Global route
==============================  ============  ============  ==============
Setup WNS at SS (ps)            -30.9         -87.7         -219.2, -111.2
                                                            after repair
Setup TNS (ns)                  -1.02         -2.25         -18.7, -3.5
                                                            after repair
Hold WNS (ps)                   +1.1          -40.4         -108.1 before
                                                            repair
Area (um2)                      35,928        38,373        n/a
==============================  ============  ============  ==============

Placement is within 5% of the period (-30.9 ps against -56 ps); its
worst endpoints are ``u_ack.s4_accept`` and the FSS read address
(-30.7 ps). The tree stage split 1,566 leaf gates into 366 more copies of
at most 24 registers; the 1,932 gates drive 4,344 leaf buffers. A trunk of
four buffers over 116 um reaches the root gates, and the 16 branches were
balanced to 559.5 ps (606.7 ps in run 16) with 62 delay buffers. Hold
repair after the tree found 9,549 endpoints and inserted 15,308 hold
buffers (run 16: 14,013). The worst setup endpoint after the tree is a
copy of a selector leaf gate's enable (``_286316__copy6/ENA``, -87.7 ps),
then the selector's ``config_word_count`` bits (-59.7 ps).

The first global route took 19 minutes and ended with an overflow of 531
(M4 360, M6 124, M5 30, M2 12, M7 5), where run 16's had none. The
router's congestion report puts it at the read data of the MT banks near
x 48, y 131 um and of PMM queue 1 near x 232, y 162 um, at SRAM pin
edges. On its parasitics, setup repair took the worst path from -219.2 ps
(a selector gate copy's enable) to -111.2 ps (FSS read address), and hold
repair started at -108.1 ps on 4,754 endpoints, the worst a scan input
(``u_intake.seg_chunk[2425]/SI``). Against run 16 at the same point
(-91.3 ps after repair, no overflow), run 17 is about 20 ps worse in setup
and has lost the routing margin at the SRAM pin edges. A count of the
tree database's cells in the two boxes (a short OpenDB script, not kept)
found, in x 220 to 246, y 150 to 172 um at PMM queue 1's pins, 104 hold
buffers beside 90 logic cells and no leaf buffer (4% of the box's area in
cells), and in x 38 to 62, y 120 to 144 um at the MT banks, 55 hold
buffers and 27 leaf buffers among 1,478 logic cells (34%). So the hold
buffers on the SRAM pins, rather than the leaf buffers, crowd the PMM
edge; run 16's cells in the same boxes were not counted, since its
database was lost.

4. Leaf buffer probe (run 16's tree database)
=============================================

Before fd72d8d, leaf buffers were built on run 16's tree database and the
clock pins' slew read at TT with estimated wires: 13,212 pins over 60 ps
without them, 4 with ``BUFx8`` buffers of at most 8 registers (worst
87.6 ps), 55 with ``BUFx4`` at 8 and 45 with ``BUFx4`` at 6. The setting
took the first.

5. Bump array probe (run 16's final database)
=============================================

With the configuration's bump points corrected to the straps (commit
f05c782), sign-off's IR check on run 16 read VSS within 2.4% and VDD at
2.70% (18.9 mV at ``clkbuf_leaf_10_ack_gclk``, 141.7, 210.3 um). That point
lies in the north channel between FAS and WB, 48 um from the nearest VDD
bump: an array that starts half a pitch in from the lower left leaves the
north 41 um without a row. Sign-off's own drop scripts, rerun with other
source lists on the same database, read these worst drops:

=============================================  ==========  ==========
Array (VDD bump named)                         VDD (%)     VSS (%)
=============================================  ==========  ==========
rows from the bottom, columns at 25 + 50k um    2.70        2.51
rows from the top (191 to 41), VDD top left     1.85        2.56
columns at 16.7 + 50k, rows 191 to 41           2.10        2.37
columns at 16.7 + 50k, rows 200 to 50           1.92        2.29
=============================================  ==========  ==========

A row near the north edge is what helps either rail. The flow now takes
the array centred on the die with whole pads (7 columns at 10.92 + 50k um,
5 rows at 8 + 50k um, VDD at the lower left), which puts a row 8 um from
each edge; ``doc/specification.rst`` section 9 states it as what the block
asks of the package. The configuration's 162 VDD and 144 VSS points were
written from run 17's floorplan by ``flow/power_sources.py``; with
``BUMP_ARRAY = corner`` the script writes the previous 108 and 108 points
exactly. The project's own estimate (``flow/ir_estimate.tcl`` on run 17's
placement, the standard cells' 39 mW spread by area and sign-off's SRAM
estimates, 2 threads) compared the two arrays:

=============================  ==========  ==========
Array                          VDD (%)     VSS (%)
=============================  ==========  ==========
corner (the previous points)   2.04        1.59
centred                        1.61        1.47
=============================  ==========  ==========

No sign-off IR run has judged the centred array yet; the estimate read
below sign-off's figures on run 16 before (section 5's first row against
its 2.10% and 1.58% on run 12), so it ranks arrays and does not replace
the check.

6. ECO probe (run 16's routed database)
=======================================

The ECO stage with leaf buffers added before its repair was started on run
16's routed database (4 threads, 6 for routing). Its figures before the
machine was replaced: setup -116.1 ps and hold -47.3 ps on entry, 538 slew
misses; ``repair_design`` added 2,660 buffers; setup repair reached
-62.97 ps and stopped at ``u_rtx.lane_busy[9]/D``; hold repair found
-94.4 ps on 3,178 endpoints and added 3,564 buffers; 8,087 cells were
added and 13,905 nets were rerouted. Its detailed routing did not finish,
so no figure on the rerouted database exists.

7. Next
=======

Run 17's global route must end without overflow before detailed routing
is worth its 2.5 hours. The selector's stage 5 gate enables (23 to 30
levels from ``u_intake.pick_valid``), its FSS read address and the
retransmit lanes' busy bits remain the paths that repair does not close.
