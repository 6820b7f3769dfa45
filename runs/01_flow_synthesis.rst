=======================================
Run 01: flow synthesis of the full RTL
=======================================

1. Run
======

The RTL as listed in ``design.json`` was synthesised twice with
``flow/synth.tcl`` at the SS corner, LVT first with RVT and SLVT, an empty
adder map, ``synth -noabc`` and the ABC speed script at 1,111 ps. The flat
pass (``make synth``) gives the netlist that the flow uses. The second pass
(``make units``) keeps every module whole so that cells can be counted per
unit. Both read the RTL as it stood before the later edits to
``txe_cpl``, ``txe_desc_out``, ``txe_intake`` and ``txe_tags``, which are
not in these figures.

The flat pass ended with these lines::

   170773 3.12E+04 cells
   Chip area for module '\lundy_txe': 31246.616440
   Time spent: 80% 1x abc (1555 sec), 5% 74x opt_expr (101 sec), ...

2. Cells per unit
=================

The hierarchical pass counted the cells below, SRAM macros aside. The plan
column is the estimate of the architecture's unit table.

========================  ==========  ========  ==========
Unit                      Cells       Plan      Area (um2)
========================  ==========  ========  ==========
``txe_intake``            50,771      10,000    7,386
``txe_select``            53,050      9,000     5,781
``txe_ack`` with PMM      25,835      10,000    3,003
``txe_cpl`` with MT       25,745      7,000     3,434
``txe_rtx``               10,982      3,000     1,432
``txe_tags``              7,070       3,000     876
``txe_desc_out``          2,435       3,000     353
``txe_ring``              1,225       3,000     168
top, init and resets      160         2,000     20
**Total**                 177,285     50,000    22,452
========================  ==========  ========  ==========

``txe_ack`` includes the four PMM request queues (3,648 to 3,668 cells
each) and ``txe_cpl`` includes the MT bank logic (3,040 cells).

3. Flat netlist
===============

The flat netlist holds 170,773 cells, among them 25,783 flip-flops, 1,531
leaf clock gates (``ICGx1_ASAP7_75t_R``), the 7 root gates and 19,065
buffers from ABC. By flavour it is 17.5% LVT, 67.5% RVT and 15.0% SLVT,
within the SLVT share of the requirements (section 8). Standard cells take
21,615 um2 and the SRAMs 9,631 um2.

4. Findings
===========

The design is 3.4 times the planned 50,000 cells. ``txe_intake`` and
``txe_select`` alone exceed the whole plan. Without buffers the flat count
is about 151,700, just over the sign-off size bar of 1.5 times the locked
100,000, so the ``size`` check is expected to fail until those two units
shrink.

At 53% utilization the outline grows from the planned 226 x 151 um to about
302 x 201 um.

The flat synthesis took 31 minutes, 26 of them in ABC, and the
hierarchical pass 25. The flat pass alone exceeds the 20 minutes that CI
aims at.
