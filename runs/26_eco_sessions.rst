==============================================================
Runs 25 and 26: the ECO in three sessions, and a cloned root
==============================================================

1. Run 25's detailed routing
============================

Run 25 (RTL dbbabd4) routed in detail from its global route without
overflow. The router converged in 13 of its 20 allowed passes and left 3
violations, in 1 hour 13 minutes at 12 threads (peak 36.3 GB)::

    126,813  37,903  35,383  3,625  940  407  179  105  38  31  10  10  3

2. The ECO stage
================

2.1 Memory
----------

The ECO stage read run 25's routed database, extracted it, read the
parasitics into both corners and repaired. Its detailed routing then
started in the same session and was killed by the kernel for memory at
47 GB, with the machine to itself (``Out of memory: Killed process ...
anon-rss:47469908kB``). Run 19's ECO had been killed the same way beside
other runs. Extraction, repair and detailed routing now each take a
session of their own: the repair writes the database with the touched
nets' wires removed and their new guides, and the router reads that alone.

2.2 Pins without an access point
--------------------------------

The first routing attempt stopped after 14 minutes with DRT-1231 on two
pins of untouched flops (``u_intake.seg_chunk[1854]`` D and
``u_rtx.held_start[0][47]`` SE). The repair now also removes the wires of
every net on the cells within 1 um of a new, resized or moved cell
(43,980 nets on run 25). The second attempt stopped on the same SE pin,
which has no changed cell within 2 um: the router keeps the untouched
wires around a pin and finds no access point among them. A stopped
attempt now names its pins, and the next one clears the wires of the nets
on the cells within 2 um of them (181 nets here), up to three attempts.

The third attempt, with that pin's surroundings cleared, passed the
point where the second had stopped, but its first pass had reached
78,840 violations at 60% (the 44,007 rerouted nets) when it was killed
for memory at 34 GB beside two RTL syntheses and proofs. No repaired
database of run 25 exists. The repairs themselves, on the extracted
parasitics, took setup from -93.9 ps (117 endpoints) to -12.5 ps (one
endpoint, ``u_select.busy_any``) with 232 cells resized, and hold from
-26.0 ps to +5.0 ps with 296 hold buffers::

    final |  0 | 232 | 1 | 0 | 22 | +0.0% | -12.465 | -1282.7 | -12.5 | 1 | u_select.busy_any$_SDFF_PP0_/D
    hold_repair: 723 cells added, worst hold 5.0 ps

3. Run 26: a cloned root
========================

Run 26 took the RTL of b273d94 (the six area changes) through the tree.
Its first tree read -189.1 ps (TNS -63.2 ns) and hold -27.5 ps, led by
the ``desc_ready`` input paths into ``u_desc_out.output_data``::

    538.34  538.34   clock network delay (propagated)
    450.00  988.34 v input external delay
    ...
            1499.70  data arrival time
    248.65 1359.65   clock network delay (propagated)
                     -189.07   slack (VIOLATED)

The tree builder clones any unfixed driver of a net it is given, or a
clock gate below it, when the driver's sinks fall into clusters far
apart, and it builds no tree below the copy. It had cloned the ungated
root (``clone_1_clk_ungated_root``) beside the output descriptor, where
the copy drove 82 ``output_data`` registers directly. Their clocks
arrived at 340 to 360 ps against a mean of 594 ps over all clock pins;
in run 25's tree, which had no clone, the same registers sat at 581 to
628 ps. The root buffer and every clock gate are now held FIRM while the
tree is built, and the stage stops if any clone appears
(``check_clock_clones``, which fails on run 26's first tree database and
passes on run 25's).

The second tree, without the clone, reads -158.4 ps, TNS -65.6 ns, hold
-27.3 ps (9,512 delay cells), against run 25's -103.3 ps and -14.0 ns. The
worst families now start in the selector's ``access_addr`` and
``s5_flow``, the retransmit unit's ``held_span`` and the tag allocator's
``taken_bit``, which the area changes lengthened::

    -170.7     1 _281483_/QN -> u_select.busy_any
    -160.5    11 u_select.s5_flow[*] -> u_select.peer_room[*]
    -151.6     2 u_select.access_addr[*] -> u_select.timer_arm_flow[*]
    -136.9    22 u_select.access_addr[*] -> u_select.u_state.grant_word_count[*][*]
    -123.6    11 u_rtx.held_span[*][*] -> u_rtx.lane_busy[*]
    -119.3    44 u_rtx.held_span[*][*] -> u_rtx.deadline_following[*][*]
    -109.7     8 u_tags.taken_bit[*] -> u_tags.tag_next0[*]
    -105.3   109 u_select.u_state.dec_word_count[*] -> u_select.peer_room[*]

The global route of that tree was stopped after eight minutes, since
repair from a TNS of -65.6 ns had taken run 22's stage nearly three
hours.

4. Run 25 finished without the ECO
==================================

With no repaired database, run 25's routed database went through the
finish stage and the GDS as it was (the stage scripts run directly, since
the tree script's change would have restamped the folder). The finish
stage's report, on the extraction at both corners::

    == 6_final
    worst slack max -93.9
    tns max -1633.6
    worst slack min -26.0
    tns min -481.8
    Design area 40198 um^2 60% utilization.

A subset of sign-off (``signoff run signoff/lundy_txe.toml -D
build=build/r25 --only placement,macros,grid,routing,antenna,power,ir,
lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,structure,equiv,crossings``) judged that database. The
results that it had reported when this record was written are below; the
picture is ``25_final.png``.

==============  ======  ===================================================
Check           Result  Figures
==============  ======  ===================================================
structure       PASS    7 of 7
equiv           PASS    6 of 6, final against synthesized netlist
placement       PASS    4 of 4
power           PASS    4 of 4 (full load, TT)
crossings       PASS    6 of 6
lvs             PASS    7 of 8, the eighth only asks to remove the pending
                        row; no short or open (run 16: 7 shorts)
==============  ======  ===================================================

The power runs of ``make power-ratios`` ran as the same sign-off command
on the other two workloads (``--only power -D workload=...``):

============  ==============  ==========  ==============  ==========
Workload      Window (ns)     Total (mW)  SRAM est. (mW)  Cells (mW)
============  ==============  ==========  ==============  ==========
partial_load  732.8-5180.8    117.632     83.933          33.699
idle          6679.8-10015.8  49.446      47.547          1.899
============  ==============  ==========  ==============  ==========

No SRAM enable toggles in the idle window (24 enable pins).

5. Not run
==========

The ECO of run 25 has no routed result, so sign-off judged the database
before its repairs. The rule deck (drc), the RTL check and the function
checks were left out of the subset. Run 26 stopped after its second tree.
