=====================================================
Run 32: selector reads from registered selects
=====================================================

1. Inputs
=========

Run 31's sign-off showed that the selector held most of the missing
endpoints after routing, and that about half of each of its paths was wire
and buffer delay. The RTL of d8cb347 changes the selector and the intake:

- the peer read's 64 selects come from the intake's registered one-hot
  pick peer and a registered decode of the ring address, in place of a
  decode of a multiplexed address;
- the credit read's select is the AND of two registered 16-bit decodes;
- the grant and decrement words register each member's room beside its
  count, so ``peer_room`` no longer waits for ``room_of``;
- the intake writes a plain load result in a later cycle in which the main
  port is free, and a one-packet result goes straight to the pick.

Every bench figure except those of ``test=retransmit`` and
``test=random_queues`` is unchanged, and the selector change alone left all
of them unchanged. Sign-off's size check reads 149,870 cells against
150,000. The flow is that of 82ef0ac, which no longer delays the ring read
data registers (they are port registers, and run 31 failed the clock check
on them). Run 32 ran with 8 threads, detailed routing with 12.

Run 32a took the selector change alone (RTL 1f0f9b3) with run 31's flow, 6
threads, to its tree. Its global-route stage was killed by the kernel for
memory beside other jobs (``Out of memory: Killed process 25093
(openroad.bin)``) and has no result.

2. Results
==========

The stage reports and logs give the figures below.

=========================  ==========  ==========  ==========  ===================================
Figure                     Run 31      Run 32a     Run 32      Note (run 32)
=========================  ==========  ==========  ==========  ===================================
Placement WNS              -195.3 ps   -16.2 ps    -108.3 ps   ``dec_early_setting``
Placement TNS              -25.95 ns   -0.24 ns    -15.96 ns
Tree WNS, before repair    -492.7 ps   -501.3 ps   -402.7 ps   leaf gate enables
Tree final WNS             -204.1 ps   -198.9 ps   -160.0 ps   ``grant_word_room``
Tree final TNS             -102.0 ns   -84.1 ns    -96.5 ns
Tree hold repair           9,692       9,020       9,739       delay cells
Tree area                  39,746      39,628      39,969      um2
GR overflow                1,317       not run     1,506       1,069 on M4, 405 on M6
GR congested cells         65          not run     12          overflow 1 or 2 each, scattered
GR WNS, no repair          -385.7 ps   not run     -119.6 ps
GR hold, read back         -107.9 ps   not run     -81.6 ps    3,071 cells to +5.0 ps
GR final WNS               -205.0 ps   not run     -58.4 ps    TNS -0.71 ns, 45 endpoints
GR final hold              -9.2 ps     not run     -2.4 ps     TNS -0.01 ns
GR final area              40,177      not run     40,298      um2, 60% of the core
=========================  ==========  ==========  ==========  ===================================

The run's global-route stage ends 147 ps better than run 31's, with a
sixteenth of its total negative slack. The stage's final report reads::

    == 5_1_global_route
    worst slack max -58.4
    tns max -714.3
    worst slack min -2.4
    tns min -10.2
    Design area 40298 um^2 60% utilization.

Its worst endpoints are the new room registers of the grant word
(``grant_word_room``, -58.4 to -50.5 ps), which end about as late as the
counts beside them, then ``grant_word_count`` (-50.5 ps), ``s5_flow``
(-42.5 ps) and one leaf gate enable (-32.7 ps). The intake's paths no
longer appear in the report. The leaf gate enables led after the tree in
both runs: their path starts at a gated register and ends at a gate whose
clock arrives before that register's, so it loses the gate's insertion
delay and an 88 ps setup time. In run 32a they came from the stage
buffer's tag compare (``u_intake.load_tag``).

Placement figures differ widely between the two netlists (run 32a -16.2 ps,
run 32 -108.3 ps); both trees land near -160 to -200 ps before the
global-route repairs, which then close most of the gap on run 32.

The overflow is spread. Of the 12 congested cells, none lies in the column
at the south-edge pins that held 40 of run 31's 65
(``runs/32_congestion.png``). ``runs/32_cts.png`` shows the tree database
by unit.

3. Detailed routing
===================

Detailed routing ran 20 passes with 12 threads in 1 hour 21 minutes (peak
36.5 GB) and left 2 violations and no antenna violation. The count after
each pass is listed below::

    136094 39576 35523 2537 377 198 122 62 7 7 7 2 2 2 2 2 2 2 2 2 2

Both violations are the M4 spacing of run 31, in the same places: bank 0's
``data_out[0]`` wire against the bank 1 macro (x 18.9 um) and bank 2's
against bank 3 (x 32.9 um), both at y 171.8 um. They follow from the
floorplan of the MT banks and not from this run's netlist.

The finish stage then ran ``flow/finish.tcl`` on the routed database
directly, without the ECO stage, and the GDS followed
(``runs/32_final.png``). Its report on the extracted parasitics reads::

    == 6_final
    worst slack max -91.9
    tns max -3605.6
    worst slack min -29.1
    tns min -468.6
    Design area 40298 um^2 60% utilization.

Against run 31's final database, setup went from -228.9 ps to -91.9 ps and
the total from -24.3 ns to -3.6 ns. The worst endpoints are the grant
word's count and room registers (-91.9 to -65.9 ps), two leaf gate enables
(-77.8 and -71.7 ps) and ``peer_room`` (-58.5 ps). Hold is 29.1 ps short,
where the ECO stage's hold repair on these parasitics belongs.

4. Not met, not run
===================

Setup and hold are not met at the end of the global-route stage, and its
first route overflowed by 1,506, so by the flow's own rule detailed
routing should have waited. It started anyway, because the finish stage,
the ECO and sign-off need a routed database of this RTL and the overflow
was spread over single cells. The ECO stage and sign-off have not run on
the routed database, which is kept outside the repository. The mutant
check on this RTL catches 27 of 30 (19 of 20 in control logic). Its
survivors are listed in ``signoff/pending``.
