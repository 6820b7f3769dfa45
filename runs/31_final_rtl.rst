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

4. Finish, GDS and sign-off
===========================

The finish stage ran ``flow/finish.tcl`` on the routed database directly,
without the ECO stage, because the ECO's repair and routing sessions need
most of the machine's memory for more than an hour and would not have
changed the verdict on setup. The GDS and both timing views followed. The
finish stage's own report on the extracted parasitics reads::

    == 6_final
    worst slack max -228.9
    tns max -24263.9
    worst slack min -33.1
    tns min -1068.7
    Design area 40177 um^2 60% utilization.

A full ``signoff run`` (version 1.6d, 8 jobs, 2 hours 45 minutes) then
judged the final database and ended with ``SIGNOFF OPEN``: 23 checks
passed, and rtl, routing, slack, clocks, electrical and record are open.
The table below lists its verdicts.

==============  =======  ==============================================
Check           Verdict  Figure
==============  =======  ==============================================
lock, design    pass
bench           pass     16 of 16 items
coverage        pass
mutants         pass     28 of 30, the two survivors of the pending list
size            pass     148,758 against 150,000
structure       pass
crossings       pass
equiv           pass     final netlist equal to the synthesised one
rtl             error    the proof's Yosys was killed for memory (a)
gatesim         pass     24 of 24 items
lvs             pass     7 of 7 items
drc             pass     146 of 726 windows drawn
grid            pass
placement       pass
power           pass     full-load window of test=full_load
ir              pass     VDD and VSS
corners         pass
parasitics      pass
slack           open     setup -228.9 ps at SS in func, 481 of 71,138
                         endpoints, TNS -26 ns; hold -33.1 ps at SS,
                         -15.7 ps at TT, -21.5 ps at FF (192 endpoints)
electrical      open     254 pins over the 320 ps slew limit at SS,
                         49 at TT, 41 at FF, in both modes
clocks          open     port register skew 108.0 ps at SS against
                         55.6 ps (3 of 465, ``u_select.reg_rdata``);
                         clock slew up to 116.0 ps at TT against 60 ps
                         (109 of 33,964 pins)
routing         open     the router's 2 M4 spacing violations at the
                         MT bank macros (x 18.9 and 32.9 um, y 171.9 um)
sdc, macros     pass
constrained     pass
exceptions      pass     6 exceptions, 280 endpoints
record          open     no row in ``runs/signoff.csv``
==============  =======  ==============================================

The run's last lines read::

    fail setup/func/SS: -0.22885 ns (at least 0), u_select.credit_held_flow[1]$_DFFE_PP_/QN
        to u_select.u_state.config_word_count[4]$_DFFE_PP_/D; 481 of 71138 endpoints miss, by 26 ns in all
    SIGNOFF OPEN lundy_txe (not signed off): 23 passed; open: rtl, routing, slack, clocks,
        electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

(a) the kernel killed the Yosys process of the RTL proof for memory
(``Out of memory: Killed process ... yosys.bin ... anon-rss:14823440kB``)
while two probes of 8 GB each ran beside sign-off. The check has to run
again alone.

The worst setup path runs from ``u_select.credit_held_flow`` through the
256-to-1 credit read to ``u_select.u_state.config_word_count``, and the
selector holds most of the missing endpoints: ``peer_room`` (128
endpoints, TNS -11.7 ns, worst -171.5 ps), ``grant_word_count`` (-169.8
ps), ``timer_arm_valid`` (-180.2 ps) and the FSS read address (-157.7
ps). Of the intake's paths, which led after the tree, only ``pending``
(-48.9 ps) is left after routing. The paths share one shape: about half
of each is wire and buffer delay, because the selector's 256 flows of
registers spread over the lower right quarter of the die
(``runs/31_final.png``), and the peer read's select is decoded from a
multiplexed address before a fanout of 60 gates a peer.

Hold misses lie on scan-in pins at SS and on short register-to-register
paths at FF. The port register skew comes from the flow itself: the four
useful-skew stages that run 31 put on the selector's ring read data
registers delay port registers, which sign-off holds near the mean
arrival. The flow after this run puts no stages there.

5. Not met, not run
===================

Timing, hold, slew, the clock checks and routing are not met, so the run
is not signed off. The ECO stage was not run on this database, the RTL
check has to run again alone, and the power ratios of the partial-load and
idle workloads were not measured on it. Sign-off's full-load power reads
129.73 mW with the SRAM estimates.
