.. ==========================================================================
.. first_synthesis.rst: cell count of the first full RTL
.. ==========================================================================

First synthesis
===============

1 Run
-----

The first complete RTL (every unit at full size, all 12 macros, RETIRE_WIDTH
8) was synthesized with Yosys, keeping the unit hierarchy, with ``dfflibmap``
and ``abc`` on the asap7 RVT SS libraries and the macros as black boxes. No
clock gates were inserted, so every enable is a multiplexer here. The script
is ``scripts/count_cells.tcl`` (``make count``), on the files of
``design.json`` at the commit that records this run.

2 Result
--------

The count per unit is listed below against the plan's estimate.

================  ========  ========  =====
Unit              Cells     Estimate  Ratio
================  ========  ========  =====
txe_intake        94,659    10,000    9.5
txe_select        34,331    9,000     3.8
txe_cpl, txe_mt   24,896    7,000     3.6
txe_ack, txe_pmm  25,273    10,000    2.5
txe_rtx           9,738     3,000     3.2
txe_tags          5,345     3,000     1.8
txe_desc_out      4,941     3,000     1.6
txe_ring, top     1,472     5,000     0.3
Total             200,655   50,000    4.0
================  ========  ========  =====

The total holds 26,952 flip-flops. The sign-off size check allows 150,000
logic cells against the specification's 100,000, so this netlist fails it.

3 Cause
-------

The intake keeps 86 bits per queue (11,700 flip-flops) and writes each
per-queue field from several places, so every bit carries its own
multiplexer, and it reads the array through four 128-to-1 ports. The
selector recomputes a 6-bit subtract and compare for each of 256 flows every
cycle and exports the whole span array to the ack and retransmit units,
which multiplex it again. The completion unit compares two done tags with all
128 queue heads. ``RETIRE_WIDTH`` accounts for only the retire lanes of the
ack unit and its bank queues, a few thousand cells, so no value between 4 and
16 brings the block near 50,000 cells.

4 Action
--------

Both sides are restructured for area before the flow is judged: per-queue
and per-flow state written through one shared port each, narrow read ports,
fields that are needed only at chunk load kept in MT, precomputed per-flow
room bits, and queue depths derived from the throughput. ``RETIRE_WIDTH``
stays at 8 until the restructured netlist is counted.
