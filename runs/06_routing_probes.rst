=========================================================
Run 06: placement density and leaf gates against overflow
=========================================================

1. Runs
=======

Run 05's global routing probe overflowed by 83,687 after the clock tree,
almost all on the horizontal layers over the selector's state array. Two
settings were tried against that, each from run 05's flow and settings
with one change, and judged by the same probe: global routing with a 0.25
layer adjustment, two overflow iterations and no pin access. Both ran with 4
threads.

========  ==========================================  ===========
Variant   Change                                      RTL
========  ==========================================  ===========
06a       ``PLACE_DENSITY`` 0.56 instead of 0.62      7204d6f
06b       ``LEAF_GATE_MIN`` 16 instead of 4           d562bd0
========  ==========================================  ===========

The RTL of 06b adds the intake's local chunk clear (commit 8a1f824) to that
of 06a, which changes neither the probe's hot spot nor its clock gates.

2. Results
==========

The probe's total overflow and the setup figures compare as follows. The
placement probe runs without a clock tree, so its clock nets are ideal.

=================================  ==========  ==========  ==========
Figure                             Run 05      06a         06b
=================================  ==========  ==========  ==========
Cells after synthesis              150,747     150,747     172,584
Leaf clock gates                   1,575       1,575       276
Setup WNS at placement (ps)        -769.7      -727.5      -694.6
Setup TNS at placement (ns)        -3,932      -4,194      -1,740
Overflow at placement              39,218      24,964      n/a
Setup WNS after the tree (ps)      -873.0      -839.1      -873.1
Hold WNS after the tree (ps)       -161.5      -177.6      -123.7
Overflow after the tree            83,687      64,210      59,071
=================================  ==========  ==========  ==========

The tree adds about 40,000 overflow in both of run 05's settings, and the
added overflow lies in the same place as the rest, over the selector's
state array, whose per-flow word enables each got a leaf gate with a tree
of up to three BUFx12. In 06a, 12.7% of the net names in the overflow report
are clock nets, against 0.1% at placement. With fewer leaf gates (06b) the
tree adds less, but synthesis then puts a feedback multiplexer on every
flop it no longer gates, for 21,800 more cells. The TNS at placement falls
by more than half in 06b, which suggests that the leaf gates' enable pins,
checked ahead of the tree, were many of the violating endpoints (the
endpoints were not counted by kind).

3. Setup repair probe
=====================

Setup repair had been left out since run 03, whose repair of the worst 10%
of endpoints did not finish a pass in 30 minutes. On run 05's placed
database, repair of the worst endpoint only (``-repair_tns 0``), bounded
to 200 passes, ran as follows::

   Iter | ... |   WNS    |  StTNS    |   EnTNS    | Endpts | Worst
      0*| ... | -769.664 | -310887.2 | -3931884.8 |  17877 | u_select.u_state.grant_word[7]
   final| ... | -500.049 | -250650.9 | -2422721.0 |  15942 | u_select.u_state.config_word[6]

It took 456 s, resized 1,096 cells and added 8 buffers, for 4 um2. Which
cells carried the gain was not read. The worst endpoint moved from the
grant word to the credit word, both behind the selector's 64-to-1 peer
read.

4. Decision
============

The density of 0.56 is kept from commit 5cdcf93: it lowers overflow by a
third at placement and a quarter after the tree, and improves setup. Setup
repair is on again from commit a61d4e8, on the worst endpoint for at most
200 passes at placement, after the tree and at global routing.
``LEAF_GATE_MIN`` stays at 4, since 06b costs 14% more cells and clocks
every ungated flop in idle, against the idle power budget. Neither setting
brings the overflow near zero. The selector's state array needs fewer
wires, and the tree below its leaf gates fewer buffers, before detailed
routing is worth starting.

5. Selector alternatives
========================

Two other forms of the selector's pick were tried against the pending
writes of run 05, each bench-clean and matched against the current
selector in a differential simulation, and neither was kept.

========================================  ====================================================
Form                                      Result
========================================  ====================================================
copy of the picked peer's four flows,     placed at -775.3 ps on the whole block (run 05:
read a cycle ahead from the intake's      -769.7 ps); the path moves to the intake's pick
next pick                                 multiplexer and the 64-to-1 read
registered 11-bit choice per peer, read   pick to grant word -20.9 ps in a placement of the
64-to-1 at the pick                       selector alone (was -113.4 ps), but 54,141 cells
                                          against 29,107 and routing overflow 93,466 against
                                          8,996 for the selector alone
========================================  ====================================================

The per-peer choice needs CREDIT and ENABLE for every flow of every peer.
A three-bit room code per flow, min(4, free slots), would fold them in and
remove most of its multiplexers. That is the next form to try.

6. Not checked
==============

Neither variant went past the probe. Hold repair, the shift mode and the
combination of both settings were not run.
