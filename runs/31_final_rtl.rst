===========================================
Run 31: the merged RTL of 663e912 to layout
===========================================

1. Inputs
=========

Run 31 read the RTL of 663e912: the retransmit and retire repairs of
9416a15, the merge table that takes two new tags a cycle, the selector's
decrement read one cycle early, and the intake's stage buffer with the
LINK ahead of loads on the MT channel. Its flat netlist has 148,758 cells
without buffers and ties (sign-off's size check, against 150,000). The
flow is that of 1e30705, which adds four useful-skew stages on the
selector's ring read data registers to the flow of run 30. Every stage ran
through ``make`` with 8 threads, and detailed routing with 12.

A rehearsal of the same flow without the new skew target on the RTL of
9416a15 (run 31r) went to the end of its tree stage. It shows what the
early decrement read changed.

2. Results
==========

The stage reports and logs give the figures below.

=========================  ==========  ==========  ===================================
Figure                     Run 31r     Run 31      Note
=========================  ==========  ==========  ===================================
Placement WNS              -206.5 ps   -195.3 ps   31r ``busy_any``; 31 FSS read address
Placement TNS              -15.0 ns    -25.95 ns
Tree WNS, before repair    -449.2 ps   -492.7 ps   completion root gate enable
Tree WNS, 200 passes       -218.2 ps   -253.1 ps   leaf gate enables
Tree hold repair           9,763       9,692       delay cells, to +5.0 ps
Tree final WNS             -216.0 ps   -204.1 ps   31 ``grant_word_count``
Tree final TNS             -38.6 ns    -102.0 ns
Tree area                  39,389      39,746      um2
GR layer overflow          not run     1,317       910 on M4, 318 on M6
GR congested cells         not run     65          most at x 240 to 270, y 0 to 30 um
GR WNS, no repair          not run     -385.7 ps   TNS -21.4 ns
GR WNS, setup repaired     not run     -171.3 ps   200 passes, ``peer_room``
GR hold, no repair         not run     -107.9 ps   TNS -17.3 ns, on the read-back SPEF
GR hold, repaired          not run     +3.6 ps     176 hold buffers
GR final WNS               not run     -205.0 ps   TNS -11.38 ns, ``config_word_count``
GR final hold              not run     -9.2 ps     TNS -0.03 ns
GR final area              not run     40,177      um2, 60% of the core
=========================  ==========  ==========  ===================================

The early decrement read took ``busy_any`` and the decrement words off the
top of the list. At run 31r's placement ``busy_any`` led at -206.5 ps and
the decrement's credit and count words followed at -174.8 to -116.8 ps. At
run 31's placement ``busy_any`` reads -93.0 ps, and the early read's own
registers -91.8 ps (``dec_early_setting``) and -72.8 ps
(``dec_early_count``)::

    u_select.u_fss_ram.u_macro/raddr_in[0] (fakeregfile_128x64) 1026.00 1221.26 -195.26 (VIOLATED)
    u_select.u_state.grant_word_count[2][5]$_DFFE_PP_/D          1057.66 1198.12 -140.47 (VIOLATED)
    u_select.reg_rdata[8]$_SDFF_PP0_/D                           1056.83 1174.03 -117.19 (VIOLATED)

The misses are now spread over many units. After the tree, 2,532
endpoints missed among the first 3,000 paths. The intake's segment words
and link fields lead the total (``seg_link``, 390 endpoints, -14.6 ns, worst
-113.1 ps), followed by the selector's ``peer_room`` (128, -8.5 ns), the
completion walk's ``walk_issue_hit`` (119, -5.2 ns) and the intake's
``seg_chunk`` (176, -3.7 ns). The tree's 200 setup passes ended at the
enables of the leaf gates of ``u_intake.seg_chunk``, whose path starts at
the stage buffer's tag compare (``load_tag``) and met with 44 ps to spare
on ideal clocks at placement. Among the first 3,000 paths of each tree
database, the intake's missing endpoints number 902 and sum to -31.9 ns on
run 31, against 392 and -6.6 ns on run 31r, so most of the rise in TNS
comes with the stage buffer.

The ring read data registers, delayed by four stages, read -97.2 ps after
the tree, against -189.7 ps on run 31r's tree without the delay.

Global routing overflowed by 1,317, close to run 30's 1,465, but the
congested cells moved again. Of its 65, 40 lie in a column at x 240 to
270 um against the south edge, where the ring, clock, reset and scan pins
enter (``runs/31_congestion.png``). The first route read -385.7 ps, and
the stage's repairs reached -171.3 ps setup and +3.6 ps hold before its
last incremental route, after which its final report reads -205.0 ps
(TNS -11.38 ns) and -9.2 ps.

3. Detailed routing
===================

Detailed routing ran 20 passes with 12 threads in 1 hour 43 minutes (peak
36.8 GB) and wrote ``5_route.odb`` with 2 violations left, both M4 metal
spacing at y 171.8 um (x 18.9 and 32.9 um), and no antenna violation. The
violation count after each pass is listed below::

    143573 43903 40417 3976 995 428 233 192 103 43 13 13 3 3 3 3 2 2 2 2 2

4. Not met, not run
===================

Timing is not met at any stage and global routing overflows, so this run
did not meet the flow's own rule for starting detailed routing. It went
on to detailed routing because the routing, LVS, clock, electrical, power
and IR checks of sign-off need a final database of the current RTL. The
ECO stage, the finish stage, the GDS and sign-off have not run on the
routed database, which is kept outside the repository. The south-edge pin
column, the intake's paths through the stage buffer, the selection loop
(``grant_word_count``, ``peer_room``, ``timer_arm_valid``) and the
completion walk need work before a run can close. ``runs/31_cts.png``
shows the tree database by unit.
