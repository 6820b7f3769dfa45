==============================================
Run 25: the timing changes after run 23
==============================================

1. Cause
========

Run 23's placement, on the estimate with signal wires scaled to the global
route, missed setup at 1,557 endpoints (worst -134.1 ps, TNS -48.2 ns).
The misses fell into families by unit, listed from the placed database by
start and end register (``side`` listing of run 23, worst first)::

    -134.1     1 u_intake.pick_valid -> u_intake.pick_valid
    -123.6     1 u_intake.pick_valid -> u_select.u_fss_ram.u_macro/raddr_in[*]
    -102.1    14 u_select.s6_flow[*] -> u_select.u_fss_ram.u_macro/wdata_in[*]
     -88.3   119 u_intake.load_next_valid -> u_intake.load_mask[*]
     -79.1     3 u_rtx.scan_hot[*] -> u_rtx.lane_late[*]
     -77.0     4 u_tags.free_map[*] -> u_tags.tag_next0[*]
     -75.6    15 u_ack.u_pmm.g_queue[*].u_queue.read_pointer[*] -> ...entry_flow[*][7]
     -74.7   125 u_cpl.entry_valid -> u_cpl.walk_mask[*]
     -70.0   123 u_cpl.entry[*] -> u_cpl.ready[*]
     -63.8   110 u_ack.u_pmm.g_queue[*].u_queue.read_pointer[*] -> ...bank0.u_macro/wd_in[*]

2. Fix
======

Thirteen RTL changes in the intake, the selector, the tag allocator, the
completion unit, the ack unit's PMM queues and the retransmit scan
(f50eec5 to 1578998, merged at dbbabd4) shorten those paths without
changing a cycle at the ports. Section 8 of the specification gives each
change, its probe arrivals and its proof. The testbench passes all 16 of
sign-off's bench items on the merged RTL. The port registers are ungated
(``UNGATED_REGISTERS``), and the floorplan has run 24's channels.

3. Figures
==========

Run 25 is the merged RTL from synthesis, with 8 threads.

==============================================  ===============  ===============
Figure                                          Run 24           Run 25
==============================================  ===============  ===============
Cells after synthesis                           165,782 (a)      173,543
Size check, cells without buffers and ties      148,500 (a)      155,440
Placement WNS (ps), TNS (ns), scaled estimate   -116.7, -40.1    -72.3, -1.5
Placement, failing endpoints                    1,557 (b)        136
Tree WNS (ps), TNS (ns)                         -237.1, -135.7   -103.3, -14.0
Tree hold (ps), delay cells                     +3.5, 9,816      +3.7, 9,026
Area after the tree (um2)                       39,262           39,886
==============================================  ===============  ===============

(a) run 23's synthesis, which run 24 reused. (b) run 23's placement.

At placement only the FSS read address misses the 56 ps target, the path
that the tree's useful skew serves (4 delay stages on the FSS read clock,
``USEFUL_SKEW``); the next worst is the FSS read enable at -51.2 ps. After
the tree 718 endpoints miss on the stage's database (the same listing),
and the worst families are the selector's::

    -105.8     1 _299802_/QN -> u_select.busy_any
     -98.7     7 u_intake.pick_valid -> u_select.u_state.grant_word_count[*][*]
     -90.6     1 _299802_/QN -> u_select.empty_seen
     -74.5   116 u_select.u_state.config_word_count[*] -> u_select.peer_room[*]
     -74.4     2 ack_valid -> u_ack.skid_count[*]
     -72.9     1 ack_valid -> u_ack.ack_ready

The tree stage's setup repair starts from -328.6 ps at the enables of the
intake's ``seg_chunk`` leaf gates, whose clock pins sit ahead of their
registers by the gate and its leaf buffer, and ends at -100.6 ps
(``final | ... | -100.577 | -6629.0 | -13963.3 | 623 | u_select.busy_any``).

Its global route, before the stage's repairs, ends without overflow, the
first since run 16, and reads setup -53.5 ps (TNS -0.30 ns) and hold
-72.8 ps (TNS -9.29 ns)::

    global_route: before repair
    worst slack max -53.5
    tns max -297.6
    worst slack min -72.8
    tns min -9294.6

    Total          9118270       3796487           41.64%             0 /  0 /  0

The wirelength is 2.66 m, as in run 24. Against run 24's global route
(-203.6 ps, TNS -32.8 ns, hold -76.0 ps, overflow 710), setup gains
150 ps and TNS a factor of 110, and the overflow is gone with the same
floorplan and a slightly larger netlist. Setup on the route is 50 ps
better than on the tree's scaled estimate, which the estimate's
pessimism beyond the worst paths would explain; it was not traced
further. The stage's setup repair then took setup to -24.1 ps::

    final | 2 | 129 | 3 | 1 | 0 | +0.0% | -24.144 | -1266.2 | -33.7 | 2 | u_select.busy_any$_SDFF_PP0_/D

and its hold repair worked on 3,008 endpoints (-72.8 ps, most of them
scan inputs). The stage took 55 minutes, against 2 hours 42 minutes for
run 22's, and its report reads::

    == 5_1_global_route
    worst slack max -29.4
    tns max -56.0
    worst slack min -15.7
    tns min -35.9
    Design area 40198 um^2 60% utilization.

with RSZ-0064 (hold not repaired within its margin at every endpoint).
Detailed routing (up to 20 passes) started from this database; its first
three passes left 126,813, 37,903 and 35,383 violations, and it was still
running when this record was written.

4. Size
=======

The thirteen changes raised sign-off's size count (cells without buffers
and ties) from 148,500 to 155,440 against its 150,000. Six later changes
(a502285 to 8054bb4, merged at b273d94, section 8 of the specification)
bring it to 147,703, where the size check passes. Run 25 read the RTL
before them. Run 26 placed the RTL of b273d94 (3 threads, beside run 25's
detailed routing) at -58.9 ps, TNS -8.0 ns, area 37,198 um2, against run
25's -72.3 ps and -1.5 ns; it went no further.

5. Not run
==========

Run 25 has not been routed in detail to the end or judged by sign-off.
The size check fails on its netlist and passes on the later RTL. The
``ack_valid`` path to ``ack_ready``, which none of the changes touches,
reads 790 ps in the synthesis probe against 745 ps before them and now
misses after the tree.
