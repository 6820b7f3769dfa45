================================================================
Runs 14 and 15: deep paths shortened, and a tree for ``scan_en``
================================================================

1. Changes
==========

Run 14 read the RTL of commit 1aa905d: the selector's pending words, choice
and decrement taken off each other's paths, and the retransmit unit's scan,
probe start and offer taken off the burst's drop checks. It used the flow
of commit 89ec9ee (run 13's flow with timing-driven global placement as a
setting) and the power grid of commit 3abe720, whose M8 and M9 straps stand
5.4 um apart for each rail.

Run 15 read the RTL of commit 691f218, which adds the second pass on the
completion, intake, ack and PMM paths, the per-unit copies of the last core
reset stage, and the done events, ready summary and walk pick from
registers. Its flow was run 14's until placement, where a tree for
``scan_en`` was added (commit aa96874).

Both runs used 6 threads. Their databases and logs were on a machine that
has since been replaced; the figures below are those read from their
reports while they ran, and are not reproducible from this folder until
the runs are repeated.

2. Cause found in run 15
========================

Run 15's placement read -306.7 ps and TNS -178.7 ns at SS, where run 14's
had read -84.5 ps and -2.0 ns. The worst endpoints were scan flops whose
``SE`` pin hung at the end of a chain of 1,512 buffers on ``scan_en``
(8.7 ns from the port to the last scan flop). Synthesis leaves ``scan_en``
unbuffered; with the synthesis buffers removed (run 13), ``repair_design``
buffered the net of 29,000 loads as a chain after timing-driven global
placement, and setup repair then spent its passes on those endpoints.

``scan_en`` is free in the flow's SDC (sign-off holds it by case analysis
in each mode), so the chain's delay counts in the functional setup figures
as a path from an input port.

3. Fix
======

``flow/fanout_tree.tcl`` removes the buffers that earlier repair left on
the net and builds a tree by location: loads are grouped at most 24 to a
buffer at the group's centre, and the buffers grouped again until the port
drives at most 24. On run 15 the tree has three levels and 2,184 buffers
(``SCAN_EN_BUFFERS``: ``BUFx4``, ``BUFx8``, ``BUFx12`` by level).

4. Results
==========

SS, func, estimated parasitics.

==============================  ============  ============  ============
Figure                          Run 14        Run 15        Run 15
==============================  ============  ============  ============
``scan_en``                     chain         chain         tree
Cells after synthesis           160,621       167,816       167,816
Core (um)                       312.66 x      316.71 x      316.71 x
                                208.44        211.14        211.14
Placement setup WNS (ps)        -84.5         -306.7        -41.7
Placement setup TNS (ns)        -2.0          -178.7        -0.6
Tree setup WNS (ps)             -204.2        n/a           n/a
Tree setup TNS (ns)             -25.6         n/a           n/a
Tree hold WNS (ps)              -33.6         n/a           n/a
Tree hold buffers               13,031        n/a           n/a
Tree area (um2)                 36,906        n/a           n/a
==============================  ============  ============  ============

Run 15 with the tree is the first placement within the 5% of the period
(-56 ps) that placement is held to. Its worst endpoints were the FSS read
address and the tags unit's ``tag_next0``.

Run 14's tree stage lost 120 ps against its placement. Its worst endpoints
after the tree ran from the ring's ``unit_addr`` through the selector's
leaf clock gate enables and the FSS read address: the ring access was
decoded in the same cycle as the selector's peer read. Commit 392afa4
registers the ring access beside the selector one cycle before its decode.
Run 15's tree stage was lost with the machine.
