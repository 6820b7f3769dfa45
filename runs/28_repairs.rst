===========================================================
Run 28: the port repairs and the balanced direct registers
===========================================================

1. Inputs
=========

Run 28 read the RTL of 4460850: the repairs of a packet-less completion,
the one-cycle ring reset, the FLOW_CONFIG write's wait and the timeouts of
flows that expire together, and the selector change that takes
``busy_any`` from the decrement's busy bit (specification, section 8). The
flat netlist has 149,627 cells without buffers and ties. The tree stage
delays each root gate's directly clocked registers to the median arrival
of its gated registers (``runs/27_selector_tree.rst``, section 3). The run
took its synthesis from the size check's netlist of the same RTL, whose
input stamps it shares.

2. Results
==========

The stage reports give the figures below.

===================  ==========  ==========  ==========
Stage                Run 27      Run 28      Note
===================  ==========  ==========  ==========
Placement WNS        -151.5 ps   -114.1 ps   FSS read address
Placement TNS        -12.8 ns    -1.75 ns
Tree WNS             -230.9 ps   -135.2 ps   ``s5_flow``
Tree TNS             -80.6 ns    -35.1 ns
Tree hold, repaired  -51.9 ps    -21.1 ps
GR overflow          n/a         943         run 25: 0
GR WNS, no repair    n/a         -126.6 ps   TNS -3.4 ns
GR WNS, repaired     n/a         -38.9 ps    TNS -1.43 ns
GR hold, no repair   n/a         -111.7 ps   TNS -21.6 ns
===================  ==========  ==========  ==========

After the tree, the worst endpoints are the selector's stage 5 choice and
the grant words (``s5_flow``, ``grant_word_count``, ``chosen_seen`` and
``grant_pending_hot``, -135 to -100 ps). They start at the intake's
``u_intake.pick_valid`` and pass the peer read and the least-loaded
compare (three MAJ cells)::

    u_select.s5_flow[0]$_DFFE_PP_/D  1609.72 1744.92 -135.20 (VIOLATED)
    u_select.u_state.grant_word_count[0][5]$_DFFE_PP_/D  1593.87 1720.03 -126.16 (VIOLATED)

``busy_any`` and ``empty_seen``, the worst endpoints of run 27, are no
longer among them.

Global routing overflowed by 943, where run 25's did not. Sixteen of the
18 congested cells of its report lie at x 220 to 240 um and y 100 to
120 um, below the PMM row, on nets of the PMM read data, the selector's
register tree and repair buffers (``congestion.rpt``)::

    Total  9118671  4039373  44.30%  15 / 2 / 943

On global-route parasitics setup repair took the worst endpoint from
-126.6 ps to -38.9 ps (an ICG enable, ``_283178_/ENA``). Hold started at
-111.7 ps at 3,812 endpoints, mostly scan inputs between neighbouring
registers, and its repair had not reported after 38 minutes, when the run was
stopped. No database of the global-route stage was written.

3. Not run
==========

Detailed routing, the ECO stage, the final database and sign-off have not
run on this RTL, because setup is still far from met after the tree.
``runs/28_cts.png`` shows the tree database by unit.
