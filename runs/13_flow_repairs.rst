==============================================================
Run 13: synthesis buffers, the clock trunk and tree balancing
==============================================================

1. Cause
========

Run 12's tree database was read path by path (SS, func, estimated
parasitics, the SDC with the tree built). Of the 5,000 worst endpoints,
the start to end groups below show where the time went.

======================================================  ======  =========  ==========
Group (start -> end)                                    Slack   Levels     Buffers
======================================================  ======  =========  ==========
``u_ack.credit_load_flow`` -> selector ``config_word``  -357.1  15         458 ps
``u_intake.pick_peer`` -> ``u_select.busy_flows``       -344.2  20         255 ps
``u_cpl.ring_tag`` -> 432 leaf gate enables             -295.3  10         379 ps
``u_core_reset.reset_stage`` -> 458 selector flops      -190.6  2          864 ps
``u_cpl.reuse_valid`` -> intake root gate enable        -193.8  4          358 ps
======================================================  ======  =========  ==========

Every buffer in those paths was a ``BUFx2`` from ABC, which buffers each
net of more than ten loads by a chain without knowing placement. The clock
cost more. The launch registers of the worst paths were clocked 100 to
200 ps after their capture registers:

::

    u_intake.pick_peer[5] -> u_select.busy_flows[8]    -344.2 (VIOLATED)
      launch clock  554.4 ps   (intake tree, root gate clocked at 213.8)
      capture clock 399.5 ps   (selector tree, root gate clocked at 104.9)

The clock port's wire to the root gates at the core centre got four
buffers from the repair of long clock wires, after the branches had been
balanced, and the root gates hung at different points of that chain. The
branch balancing itself judged each branch by the first 400 registers that
its search met, and the tree builder ran without gate insertion delay, so
registers behind leaf gates were clocked a gate and a net after the plain
registers of their tree.

2. Fix
======

* Global placement removes the synthesis buffers first (16,005) and is
  timing-driven, so that repair builds buffer trees by location.
* A trunk of ``BUFx12`` every 35 um carries the clock from the port to the
  roots, and its last buffer drives all eight roots (four buffers over
  113.9 um).
* Branch balancing takes the mean over every register of a branch.
* The tree builder balances gate insertion delay inside each tree (13b).
  A script that splits direct registers off mixed leaf nets and delays
  every leaf to the 95th percentile was tried as 13a.

Both variants started from run 13's placement, with run 12's RTL (commit
759b6e1) and 6 threads each.

3. Results
==========

==============================  ============  ============  ============  ============
Figure                          Run 12        Run 13        Run 13a       Run 13b
==============================  ============  ============  ============  ============
Stage                           tree          placement     tree          tree
Setup WNS (ps)                  -322.4        -353.6        -263.7        -253.9
Setup TNS (ns)                  -656          -318          -190          -216
Hold WNS (ps)                   -106.6        +1.1          -91.4         -67.7
Hold TNS (ns)                   n/a           0             -15.8         -1.5
Hold buffers                    16,869        n/a           11,943        12,929
Clock delay buffers             26            n/a           5,418         68
Area (um2)                      36,768        35,642        37,679        37,160
==============================  ============  ============  ============  ============

Placement alone got worse at its worst endpoint (``u_cpl.ready_any``,
whose repair stalled) and halved TNS. Run 13b is kept: the same setup as
13a with 5,350 fewer clock buffers and less hold to repair. Its worst
endpoints are the selector's choice words and busy count, the intake's
``pick_valid`` and the completion's ``ready_any``, all logic of 15 to 21
levels, which the RTL change of run 14 shortens. The clock latency still
spreads from 246 to 667 ps over all registers (SRAM clock pins included).

Not done in this run: global routing, and a setup repair of more than the
worst endpoint (``REPAIR_TNS_PERCENT`` is still 0).
