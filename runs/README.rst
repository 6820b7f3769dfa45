=====================
lundy_txe flow runs
=====================

1. Runs
=======

Each run below was made with ``make`` from this repository, with 8 threads.
Setup figures are at the SS corner and hold figures at the FF corner, both
in the functional mode as the flow times it (``scan_en`` free). Placement
figures come from estimated parasitics, so they are estimates. The table
lists the stage that each run reached and its figures there.

===  =======  ==========================  ===========  =========  ===========  =========  ==========  =======  ============
Run  RTL      What changed                Stage        WNS (ps)   TNS (ns)     Hold (ps)  Overflow    DRC      Area (um2)
===  =======  ==========================  ===========  =========  ===========  =========  ==========  =======  ============
00   8741ab5  per-unit count, no gating   synthesis    n/a        n/a          n/a        n/a         n/a      n/a
01   8741ab5  first synthesis             synthesis    n/a        n/a          n/a        n/a         n/a      31,247
02   8741ab5  first placement             place        -824.5     -5,997       +0.4       n/a         n/a      34,222
03   4994955  restructure and pipelining  place (a)    -1,205.5   -5,024       +1.3       n/a         n/a      33,388
04   b3aba2b  first tree, setup repair    CTS (b)      -1,151.7   -6,098       -158.3     78,481 (c)  n/a      35,030
              left out
05   7204d6f  selector writes pipelined,  CTS (b)      -873.0     -6,076       -161.5     83,687 (c)  n/a      35,455
              ring copies per unit
06a  7204d6f  placement density 0.56      CTS (b)      -839.1     -6,930       -177.6     64,210 (c)  n/a      35,519
06b  d562bd0  leaf gates for 16 flops     CTS (b)      -873.1     -3,147       -123.7     59,071 (c)  n/a      36,652
              or more
07   7204d6f  clock structure below the   CTS (b)      -788.5     -4,099       -159.0     n/a         n/a      n/a
              root gates (run 06a's
              placement)
08   8a1f824  clock structure, setup and  droute (e)   -460.5     -572         +4.8       24,599 (d)  166,425  35,559
              hold repair; routing with
              overflow kept
09   8a1f824  run 08's global route, one  final (f)    -1,609.0   -3,582       -619.6     24,599 (d)  250,851  35,559
              detailed pass, fill, GDS,
              first sign-off run
10   47f8397  room code computed per      gpl (g)      n/a        n/a          n/a        31,741 (g)  n/a      31,125 (h)
              flow; placement blockage
              and fence trials
11   900fb25  root gate enables from      place        -395.7     -1,698       +0.9       n/a         n/a      33,830
              flops in every unit
12   759b6e1  copy of count and setting   groute (i)   -322.4     -656         -106.6     2,051       n/a      36,768
              for the flow reads, with
              run 11's enables
13   759b6e1  synthesis buffers removed,  CTS          -253.9     -216         -67.7      n/a         n/a      37,160
              timing-driven placement,
              clock trunk, gate
              insertion delay in the
              tree (13b)
14   1aa905d  selector and retransmit     CTS          -204.2     -25.6        -33.6      n/a         n/a      36,906
              paths, doubled M8 and M9
              mesh (placement -84.5 ps)
15   691f218  second pass on deep paths,  place        -41.7      -0.6         n/a        n/a         n/a      n/a
              ``scan_en`` tree by
              location (-306.7 ps with
              the chain)
16   392afa4  frozen RTL from an empty    final (k)    -116.1     -37.6        -47.3      0           70       38,157
              build folder (placement
              -22.1 ps, tree -103.5 ps,
              global route -91.3 ps and
              +2.4 ps), six detailed
              passes, GDS, sign-off run
16a  392afa4  run 16's tree, global       groute (j)   -149.7     -30.5        -77.4      0           n/a      37,878
              routing without repairs
17   a2f1068  RETIRE_WIDTH 4, leaf        groute (l)   -219.2     -18.7        -108.1     531         n/a      n/a
              buffers below every leaf
              gate (placement -30.9 ps,
              tree -87.7 ps)
18   a2f1068  delay cells for hold,       groute (m)   -212.0     -108.5       -86.8      489         n/a      38,380
              stage 5 registers ungated
              (tree -121.1 ps)
19   a2f1068  grant word registers        groute (m)   -267.1     -86.6        -67.4      534         n/a      38,321
              ungated (placement
              -60.6 ps, tree -48.0 ps)
20   5e58319  busy bits in flops, leaf    groute (m)   -274.2     -150.4       -145.0     411         n/a      38,783
              groups split by span
              (placement -29.4 ps,
              tree -79.0 ps)
19b  a2f1068  run 19's global route with  final (n)    -170.1     -61.0        -17.8      534         379      38,616
              its repairs (-142.7 ps),
              seven detailed passes,
              sign-off subset
21   5e58319  run 20's placement, macro   CTS          -57.1      -7.7         -67.7      n/a         n/a      38,401
              sinks grouped by 10 in
              40 um, count-only leaf
              split
22   5e58319  run 21 with a driver at     groute (o)   -232.1     -105.3       -91.4      622         n/a      38,253
              each SRAM clock pin (tree
              -52.5 ps, hold -7.0 ps;
              after repair -86.7 ps,
              -54.2 ps)
23   5e58319  run 22's floorplan, signal  groute (p)   -192.2     -20.4        -132.5     858         n/a      39,146
              wires of the estimate
              times 1.5 (placement
              -134.1 ps, tree
              -274.4 ps, TNS -113.6 ns)
24   5e58319  run 23's netlist, channels  groute (p)   -203.6     -32.8        -76.0      710         n/a      39,262
              in front of QC and FSS
              and past each channel
              mouth (placement
              -116.7 ps, tree
              -237.1 ps, TNS -135.7 ns)
25   dbbabd4  timing changes in six       final (q)    -93.9      -1.43        -26.0      0           3        40,198
              units, ungated port
              registers, run 24's
              floorplan (placement
              -72.3 ps, tree -103.3 ps,
              global route -53.5 ps
              before repair)
26   b273d94  area changes; tree without  CTS          -158.4     -65.6        -27.3      n/a         n/a      39,461
              clones (first tree with
              a cloned root -189.1 ps)
27   94ef9b9  retransmit probe room and   CTS          -230.9     -80.6        -51.9      n/a         n/a      39,485
              completion head loads
              registered (placement
              -151.5 ps, TNS -12.8 ns)
27b  94ef9b9  run 27's placement, direct  CTS          -189.5     -74.2        -24.6      n/a         n/a      39,709
              registers delayed to the
              gated registers' median
28   4460850  port repairs, busy_any from  groute (r)   -38.9      -1.43        -111.7     943         n/a      39,958
              the busy bit, direct
              registers balanced
              (placement -114.1 ps,
              tree -135.2 ps, global
              route -126.6 ps before
              repair)
29   4460850  PMM mouth blockages, hold   groute (s)   -38.9      -1.54        +5.0       686         n/a      39,908
              repair on routed
              parasitics read back
              (placement -131.2 ps,
              tree -200.4 ps)
30   71ab22a  retransmit, retire and      groute (t)   -121.7     -1.16        -34.7      1,465       n/a      40,502
              intake repairs (placement
              -148.3 ps, tree
              -178.9 ps)
31r  9416a15  rehearsal of run 31's flow  CTS          -216.0     -38.6        +4.4       n/a         n/a      39,389
              (placement -206.5 ps)
31   663e912  early decrement read, two-  final (w)    -228.9     -26          -33.1      1,317       2 (u)    40,177
              tag merge table, intake
              stage buffer, ring read
              skew (placement
              -195.3 ps, tree
              -204.1 ps, global route
              -205.0 ps)
32a  1f0f9b3  selector reads from         CTS          -198.9     -84.1        -3.4 (x)   n/a         n/a      39,628
              registered selects, run
              31's flow (placement
              -16.2 ps)
32   d8cb347  run 32a's RTL and the       final (y)    -91.9      -3.61        -29.1      1,506       2        40,298
              intake's deferred load
              results, no ring read
              skew (placement
              -108.3 ps, tree
              -160.0 ps, global route
              -58.4 ps)
===  =======  ==========================  ===========  =========  ===========  =========  ==========  =======  ============

(a) legalized after ``repair_design`` only; setup repair was stopped.
(b) after the clock tree, without setup or hold repair; runs 05 and 06
    ran with 4 threads, as did run 07.
(c) a global routing probe of two overflow iterations without pin access.
(d) global routing with pin access and ten overflow iterations, before the
    repairs on its parasitics.
(e) timing, hold and area after the clock stage; the DRC count is the
    detailed router's after the third of its four passes.
(f) extracted timing of the final database at SS (setup) and FF (hold),
    after one detailed routing pass; the DRC count is the detailed
    router's after that pass.
(g) the global routing probe (two overflow iterations, no pin access) on
    the globally placed database; run 08's RTL gives 25,082 there.
(h) synthesis area, SRAMs included; run 10 stopped at the probe.
(i) timing, hold and area after the clock stage; the overflow is global
    routing's after ten iterations with pin access, before its repairs.
(j) timing on global-route parasitics without repair after routing; area
    is the tree's.

(k) timing on the extracted parasitics of the finish stage, which ran on
    the routed database without the ECO stage; hold is the worst of both
    corners (-25.9 ps at FF).
(l) the first global route before repair: WNS -219.2 ps and TNS -18.7 ns
    at SS, hold -108.1 ps before its repair; after setup repair -111.2 ps
    (517 endpoints). Hold repair was running when this row was written.

(m) timing on a side global route of the tree database without repair
    (section 4 of ``18_clock_spans.rst``); the overflow is the flow's
    global-route stage's, whose repair was stopped; area is the tree's.
    Run 19 ran with 6 threads to the tree and run 20 with 10 from the
    place stage on.

(n) extracted timing of the finish stage on the routed database without
    the ECO stage, which equals sign-off's slack check (section 1 of
    ``21_sram_clock_drivers.rst``); the DRC count is the detailed router's
    after its seventh pass. Its detailed routing, finish and GDS ran the
    repository's stage scripts directly rather than through ``make``,
    because the Makefile's stamps would have rebuilt the folder from the
    current RTL; detailed routing took 12 threads.
(o) the global-route stage's own figures before repair; area is the
    tree's.
(p) the global-route stage's own figures with its repairs turned off
    (``GROUTE_REPAIR=0``, written to a side database); area is the
    tree's. Run 24 took run 23's synthesis and scan databases, and its
    tree and global route ran the stage scripts directly, because the
    synthesis settings had changed after its placement.
(q) sign-off's slack check on the final database, finished from the routed
    database without the ECO stage, whose detailed routing did not
    complete (``26_eco_sessions.rst``); hold is the worst of both corners
    (FF). The DRC count is the detailed router's after its 13th pass. Its
    ECO, finish and GDS ran the stage scripts directly.

(r) the global-route stage's figures after its setup repair; hold is
    before its repair, which had not finished when the run was stopped
    after 38 minutes; area is the tree's.

(s) the global-route stage's figures after its setup repair; hold after
    its repair on the routed parasitics read back from SPEF, after which
    the stage crashed in the router and wrote no database
    (``29_groute_hold.rst``); area is the tree's.
(t) the global-route stage's final report, after its repairs and the
    route of their cells; the overflow is that of its first route.
(u) 2 after 20 passes of detailed routing (``31_final_rtl.rst``); the
    routing check of sign-off found the same two.
(w) sign-off's slack check on the final database, finished from the routed
    database without the ECO stage; hold is the worst of all corners (SS,
    on scan-in pins).
(x) the tree stage's own report; its global-route stage was killed for
    memory.
(y) the finish stage's report on its extracted parasitics, finished from
    the routed database without the ECO stage; the DRC count is the
    detailed router's after 20 passes (``32_selector_reads.rst``).

The RTL column names the commit whose RTL the run read. The flow scripts of
each run are those of the commit that adds its record, except run 09,
whose routing and earlier stages are run 08's, and runs 31 and 32a, whose
flow is that of 1e30705 (four stages on the ring read data registers).

Area is that of standard cells and SRAMs. Overflow is the global router's
and DRC the detailed router's count. The placement picture of run 02 is
``3_place.png``, the routed picture of run 09 is ``09_route.png``, and run
16's are ``16_route.png`` (cells by unit) and ``16_route_metal.png`` (M4 to
M7 of its GDS). ``19_cts.png`` shows run 19's tree database by unit and
``19_route.png`` its final database; ``25_cts.png`` shows run 25's tree
database and ``25_final.png`` its final database, ``28_cts.png`` run
28's tree database, ``30_cts.png`` run 30's and ``31_cts.png`` run 31's;
``31_congestion.png`` marks run 31's congested global-route cells, and
``31_final.png`` shows its final database. ``32_cts.png`` shows run 32's
tree database, ``32_congestion.png`` its congested global-route cells and
``32_final.png`` its final database.

2. Records
==========

The records of the runs are listed below.

* ``00_first_count.rst``: the count of the first full RTL by
  ``scripts/count_cells.tcl``, without clock gates.
* ``01_flow_synthesis.rst``: cell counts per unit and the flat netlist.
* ``02_first_placement.rst``: floorplan, grid, scan and placement of the
  first netlist.
* ``03_timing_pass.rst``: the restructured selector and the pipelined
  paths, placed without setup repair.
* ``04_first_tree.rst``: three clock trees on run 03's RTL and the global
  routing that stopped on them.
* ``05_select_pipeline.rst``: the selector's writes taken out of its loop,
  the ring copies, placement at -769.7 ps and the routing hot spot.
* ``06_routing_probes.rst``: placement density and leaf clock gates against
  the overflow over the selector.
* ``07_clock_structure.rst``: leaf gates without trees, root nets balanced
  by branch, and the scan order against hold and routing.
* ``08_first_full_pass.rst``: the first run past the clock tree, with the
  root gates' enable paths and the routing overflow.
* ``09_first_gds.rst``: one detailed routing pass to the first GDS, and the
  first full sign-off run.
* ``10_selector_array.rst``: placement density, a fence and a computed room
  code against the overflow over the selector's array.
* ``12_array_copy.rst``: the root gate enables from flops (run 11) and the
  copy of the array for the flow reads.
* ``13_flow_repairs.rst``: synthesis buffers removed, the clock trunk and
  gate insertion delay in the tree.
* ``14_placement_met.rst``: shorter selector and retransmit paths (run 14),
  and the ``scan_en`` tree that brought placement within 5% of the period
  (run 15).
* ``16_frozen_netlist.rst``: the frozen netlist through the tree, global
  routing without overflow, with repairs (16) and without (16a), detailed
  routing to 70 violations, the GDS and the full sign-off run, and the
  useful-skew probes on its global route.
* ``17_leaf_buffers.rst``: RETIRE_WIDTH 4 for the size check, leaf
  buffers below every leaf gate, the centred bump array, and run 17
  through the tree to a global route that overflowed.
* ``18_clock_spans.rst``: delay cells for hold repair, the selector's
  stage 5 and grant word registers without clock gates (runs 18 and 19),
  the gap between the tree's estimate and the global route, and leaf
  groups split by span (run 20).
* ``21_sram_clock_drivers.rst``: run 19 routed in detail, finished and
  judged by a subset of the sign-off checks, the ECO stage's first run,
  and the tree with compact macro-sink groups (run 21) and a driver at
  each SRAM clock pin (run 22) to its global route.
* ``24_floorplan_channels.rst``: the scaled estimate through the tree and
  global route (run 23), the channels in front of QC and FSS and past the
  channel mouths (run 24), and the ungated port registers.
* ``25_timing_changes.rst``: the thirteen RTL timing changes after run 23,
  and run 25 through its tree to a global route without overflow.
* ``26_eco_sessions.rst``: run 25's detailed routing, its ECO in three
  sessions and the pins without an access point, its final database
  judged by a sign-off subset, and run 26's cloned clock root.
* ``27_selector_tree.rst``: run 27's selector paths, the early directly
  clocked registers of each root gate, and run 27b's tree with them
  delayed.
* ``28_repairs.rst``: run 28 of the repaired RTL through global routing.
* ``29_groute_hold.rst``: the PMM mouth blockages and hold repair on
  routed parasitics read back from SPEF (run 29).
* ``30_repaired_rtl.rst``: run 30 of the retransmit, retire and intake
  repairs through global routing.
* ``31_final_rtl.rst``: run 31 of the merged RTL of 663e912 to layout, its
  rehearsal on 9416a15 (run 31r), its finish without the ECO stage and its
  full sign-off run.
* ``32_selector_reads.rst``: the selector's reads from registered selects
  and the intake's deferred load results through detailed routing and
  finish (run 32), and the selector change alone to its tree (run 32a).
