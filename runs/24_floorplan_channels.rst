==========================================================
Runs 23 and 24: scaled estimate and floorplan channels
==========================================================

1. Scaled estimate through the tree (run 23)
============================================

Run 23 is run 22's RTL and floorplan with the placement and tree
estimates' signal wires scaled by 1.5 (``SIGNAL_WIRE_FACTOR``). It was
placed at -134.1 ps and its tree stage ended at -274.4 ps (TNS
-113.6 ns), hold +4.8 ps, with the tree's setup repair held for 200 passes
on one endpoint, the enable of the output descriptor's leaf gate::

    final |  1 |  1708 |  6 |  0 |  93 | +0.0% | -274.388 | -29189.7 | -111340.7 | 2324 | _286083_/ENA

The gate's enable is ``u_desc_out.load_output``, which follows the
``desc_ready`` port, and the gate is clocked ahead of its registers by the
tree below it. Its global route without repair (the flow's stage with
``GROUTE_REPAIR=0``) read -192.2 ps (TNS -20.4 ns) and hold -132.5 ps
(TNS -17.6 ns), against run 22's -232.1 ps (TNS -105.3 ns) and -91.4 ps.
The worst eight setup endpoints were the enables of the output
descriptor's gate and of the intake skid's gate, and the second worst
hold path was an intake skid register behind a gate copy and its leaf
buffer (115.5 and 117.4 ps of clock delay there). The TNS after the
scaled estimate's repairs is a fifth of run 22's at the global route.
The worst hold endpoints on the route are scan inputs, which read 0 to
25 ps on the estimate, so the hold gap lies in the clock wires as before.

2. Port registers
=================

A probe on run 22's tree database (estimated wires, SS) gives the clock
arrivals of the register families at the data ports:

====================================  =========  =========  =========  =========
Family                                Registers  Min (ps)   Mean (ps)  Max (ps)
====================================  =========  =========  =========  =========
``u_intake.port_*``                   54         586.4      681.7      738.5
``u_intake.skid_*``                   54         586.6      682.8      746.1
``u_ack.skid_*``                      194        570.0      583.6      615.6
``u_desc_out.output_data*``           83         655.5      683.5      797.1
``u_cpl.cpl_*``                       27         621.8      638.0      640.4
``u_cpl.skid_*``                      49         617.8      621.0      650.4
====================================  =========  =========  =========  =========

Sign-off allows 55.6 ps about the port registers' mean, and run 19 read
138.6 ps. The late families are gated, and the ungated ones (the ack
skid, ``ack_ready``, ``desc_valid``) sit at 584 to 586 ps. The intake's
port and skid registers, the output descriptor and the completion port
registers therefore join ``UNGATED_REGISTERS``, so that their enables
become multiplexers at their data inputs and no port path meets a gate
enable. A synthesis of the RTL of 6e42cfd with them grows by 21 um2
(32,611 to 32,632 um2). No run with them has reached the tree yet.

3. Floorplan channels (run 24)
==============================

Run 22's congestion report put its overflowing tiles at x 40 to 50 um,
y 86 to 126 um, below the MT stack's channel mouth and above QC, and at
the ends of the FSS pin edge (x 283 um). Run 23's report put 32 tiles in
the same two places. The placer had packed logic against the channel
mouth and the macros' pin faces, where only the 2 um halo kept it off.
Each channel's soft blockage now reaches one channel width (14 um) past
its south mouth, and QC and FSS, which face no partner, get a soft
channel of their own in front of their pins, as the plan asks of every
macro. Run 24 is run 23's netlist on that floorplan.

=====================================  ================  ================
Figure                                 Run 23            Run 24
=====================================  ================  ================
Placement WNS (ps), scaled estimate    -134.1            -116.7
Tree WNS (ps), TNS (ns)                -274.4, -113.6    -237.1, -135.7
Global route WNS (ps), TNS (ns)        -192.2, -20.4     -203.6, -32.8
Global route hold (ps), TNS (ns)       -132.5, -17.6     -76.0, -16.2
Overflow M4 / M6 / total               549 / 210 / 858   436 / 223 / 710
Tiles in the congestion report         32                7
Wirelength (m)                         2.72              2.66
=====================================  ================  ================

Run 24's global route::

    M4   1589949   815092   51.27%   6 / 1 / 436
    M6   1137091   411802   36.22%   3 / 0 / 223
    Total 9124121 3790486   41.54%  13 / 3 / 710

Its seven reported tiles lie at x 226 to 235 um, y 94 to 119 um, south
and west of PMM bank 0. The MT/QC band and the FSS edge no longer appear.
The two runs are separate placements, so part of the difference is the
placer's spread. Overflow is not yet zero, so neither run went on to
detailed routing.

4. Detailed routing passes
==========================

Run 19's detailed routing left 379 violations after seven passes and was
still losing a third of them with each pass (1,246, 578, 379). The bound
is now 20 passes (``DETAIL_ROUTE_ITERATIONS``); the router stops by itself
once no violation is left. No run has routed with it yet.

5. Not run
==========

Neither run was routed in detail or judged by sign-off. The scaled
estimate's figures are the flow's own. The port register change has been
synthesized but not placed.
