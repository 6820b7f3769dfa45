=====================
lundy_txe flow runs
=====================

1. Runs
=======

Each run below was made with ``make`` from this repository, with 8 threads.
Setup figures are at the SS corner and hold figures at the FF corner, both
in the functional mode as the flow times it (``scan_en`` free). Placement
figures come from estimated parasitics, so they are estimates. The table
lists the stage that each run reached and its figures there.

===  =======  ==========================  ===========  =========  ===========  =========  ==========  =====  ============
Run  RTL      What changed                Stage        WNS (ps)   TNS (ns)     Hold (ps)  Overflow    DRC    Area (um2)
===  =======  ==========================  ===========  =========  ===========  =========  ==========  =====  ============
00   8741ab5  per-unit count, no gating   synthesis    n/a        n/a          n/a        n/a         n/a    n/a
01   8741ab5  first synthesis             synthesis    n/a        n/a          n/a        n/a         n/a    31,247
02   8741ab5  first placement             place        -824.5     -5,997       +0.4       n/a         n/a    34,222
03   4994955  restructure and pipelining  place (a)    -1,205.5   -5,024       +1.3       n/a         n/a    33,388
===  =======  ==========================  ===========  =========  ===========  =========  ==========  =====  ============

(a) legalized after ``repair_design`` only; setup repair was stopped.
The RTL column names the commit whose RTL the run read. The flow scripts of
each run are those of the commit that adds its record.

Area is that of standard cells and SRAMs. Overflow is the global router's
and DRC the detailed router's count, neither of which was reached yet. The
placement picture of run 02 is ``3_place.png``.

2. Records
==========

The records of the runs are listed below.

* ``00_first_count.rst``: the count of the first full RTL by
  ``scripts/count_cells.tcl``, without clock gates.
* ``01_flow_synthesis.rst``: cell counts per unit and the flat netlist.
* ``02_first_placement.rst``: floorplan, grid, scan and placement of the
  first netlist.
* ``03_timing_pass.rst``: the restructured selector and the pipelined
  paths, placed without setup repair.
