# lundy-txe

lundy-txe is the reliable-datagram send engine of one 400 Gb/s port of an
RDMA NIC. It takes work requests from 128 send queues, cuts them into
packets, sends each packet on the least-loaded open flow of its peer (four
flows to each of 64 peers), retires packets from cumulative and selective
acks, retransmits on timeout and returns completions in posting order. It is
one flat block, `lundy_txe`, in the asap7 kit at 900 MHz, with 12 SRAM
macros.

![lundy_txe routed and filled, cells coloured by unit: intake blue, selector red, ack green, completion purple, retransmit yellow, tags cyan, output descriptors pink, ring grey, unassigned, clock and repair cells white, SRAMs dark grey with their keep-outs hatched (run 32's final database, RTL d8cb347; run 31's is runs/31_final.png)](runs/32_final.png)

**Status: not signed off.** The RTL is complete at full size and was frozen
at commit 392afa4, with the outline that 53% gives on its netlist (core
317.52 x 211.68 um). The changes after freeze, each with its reason and its
proof or test, are listed in section 8 of the specification. The current
RTL (d8cb347) adds to the RTL of run 31 (663e912) the selector's peer and
credit reads from registered selects with the grant's and decrement's
rooms registered beside their counts, and the intake's deferred write of
plain load results. All 12 testbench runs pass on it, sign-off's bench,
coverage and mutant checks pass, and the size check reads 149,870 cells
against 150,000. Full load with requests on random queues is now met in the
random case (995 per 1,000 cycles at seed 7) but not with four queues
posting in turn, and the message capacity is not met (`make bench-misses`).

Run 32 lays out the current RTL (`runs/32_selector_reads.rst`). Its
global-route stage ended at setup -58.4 ps (TNS -0.71 ns) and hold
-2.4 ps, against run 31's -205.0 ps and TNS -11.38 ns. Its detailed
routing converged to 2 violations in 20 passes, and its finish stage,
without the ECO stage, reads setup -91.9 ps (TNS -3.61 ns) and hold
-29.1 ps on the extracted parasitics, against run 31's -228.9 ps and TNS
-24.3 ns. Its ECO stage and sign-off have not run. Run 31 (RTL 663e912) is the latest run
that sign-off judged, by a full run on its final database without the ECO
stage (`runs/31_final_rtl.rst`): 23 checks pass, among them DRC, LVS, IR
drop, power, gate-level simulation and equivalence, and slack (setup
-228.9 ps, hold -33.1 ps), electrical, clocks, routing, rtl and record are
open. The flow's figures below come from the commits that
`runs/README.rst` names for each run; this README's text is of the commit
that adds run 32's record and the session's closing changes.

Closed:

- sign-off's bench, coverage and mutant checks on the current RTL (at
  d8cb347): all twelve testbench runs with the throughput and latency
  targets of the full-load and latency runs, 99.67% of lines and 99.45%
  of branches, and 27 of 30 mutants (19 of 20 in control logic) caught;
- ack retire throughput (requirement 6), in `test=retire_rate` outside
  sign-off's run list, at 663e912 and again on the current RTL: at
  RETIRE_WIDTH 4, 0.994 acks a cycle across the flows, 1.000 flow by flow
  and 0.997 on windows mixed from four messages a peer, and 7.66 cycles a
  whole-window ack; at RETIRE_WIDTH 16, 1.000, 1.000, 1.000 and 1.94
  cycles (`make bench-misses`, which builds both widths); acks that each
  bring chunks the merge table does not hold are bound by one MT countdown
  a chunk, a limit that the interface document, section 4.3, states with
  its figure;
- full load with requests on random queues in the random case: 995, 996
  and 996 descriptors per 1,000 cycles at seeds 7, 1 and 2 (the four-queue
  case is open below);
- the size check: 149,870 cells without buffers and ties on the current RTL
  against 150,000 (`signoff run --only size` on run 32's flat netlist);
- CI in a clean clone with an empty HOME: CI's run of the landing at
  e61f5a2 passed in 1,282 s (21.4 minutes), against about 20;
- on run 31's final database (RTL 663e912), in sign-off's full run: LVS,
  DRC on the 146 of 726 windows that the check draws, IR drop (VDD 1.90%,
  VSS 1.58% against 2.4%), power (129.73 mW at full load with the SRAM
  estimates), gate-level simulation of the synthesised and final netlists,
  equivalence, structure, crossings, placement, macros, grid, corners,
  parasitics, SDC, constrained and exceptions checks;
- global routing without overflow in runs 16 and 25, and detailed routing
  to 3 violations in run 25 and 2 in run 31;
- the project's own floorplan, scan chain, Vt mix (11.0% SLVT on run 16's
  final database), scan shift (all 16 chains of run 16's final netlist),
  four-state and tree clone checks, each seen to fail on a bad input.

Open:

- full load with four queues posting in turn (requirements 3 and 8): 674
  descriptors and 741 requests per 1,000 cycles at seed 7, and at seeds 1
  and 2 a backlog that drains past the run's 6,000-cycle limit
  (`test=random_queues`), because the load engine runs one load at a time
  and a queue's next message is not loaded before its current one ends;
- message capacity (requirement 5): 897 messages in flight on one queue
  and 904 on eight queues against 1,024; the interface document promises
  896 in any pattern (`test=capacity`);
- timing: run 32's final database (current RTL, no ECO stage) reads
  setup -91.9 ps (TNS -3.61 ns) and hold -29.1 ps on the finish stage's
  extracted parasitics, led by the selector's grant word count and room
  registers, two leaf gate enables and `peer_room`; its ECO stage and
  sign-off have not run; run 31's final database (older RTL, no ECO) read
  setup -228.9 ps, hold -33.1 ps and 254 slew misses at SS in sign-off;
- routing: runs 31 and 32 both leave 2 M4 spacing violations where an
  MT bank's `data_out[0]` wire meets the next bank macro (x 18.9 and
  32.9 um, y 171.8 um), which the MT banks' placement in the floorplan
  causes;
- the ECO on a routed database: on run 25 its repairs reached -12.5 ps setup
  and +5.0 ps hold, but its detailed routing has not completed (memory,
  then pins without an access point, which it now retries around); it was
  not run on run 31;
- run 31's clock check: the ring read data registers, which that run's
  flow delayed by four stages, lay 108.0 ps from the port registers' mean
  against 55.6 ps (the flow now puts no stages there), and 109 clock pins
  were over the 60 ps slew limit at TT; its routing check found the
  router's 2 M4 spacing violations;
- the RTL check, which the kernel killed for memory twice on run 31's
  database, and the power ratios, whose partial-load and idle runs on run
  31 were stopped to free memory;
- `make signoff` from a clean checkout, which takes longer than a working
  session, and the sign-off record (`runs/signoff.csv`), which needs a
  whole passing run;
- weaknesses of the bench: the scan-bound case counts timeouts, and flows
  time out again while they wait, so it bounds the flows served only
  loosely; burst order is judged only in the random case of
  `test=retransmit`; the FAS and WB debug reads are checked for two
  even-numbered flows only; the scan delay with a mix of marked and
  unmarked flows and the 24-cycle bound under a probe storm with ring reads
  rest on reasoning and a scratch simulation, not on a bench case; four
  mutants survive on the current RTL (`signoff/pending`), among them the
  selector's wake term and a scan-enable pin, which change no output at
  the ports in a functional run;
- weaknesses of the latest RTL changes: the stage buffer, the deferred
  load results and the selector's registered selects and rooms are held
  by simulation-only comparisons and assertions in every bench run, with
  no equivalence proof; the selector's early decrement read has its
  registers on the ack unit's clock, and their skew against the
  selector's tree is judged only by the layout's timing; interface 4.3's
  rule that the chunk limits apply over bursts up to the table size is
  checked in the retire-rate cases only.

`signoff/pending` lists every open item with its figure.

## Targets and results

Figures come from the runs named in each row. Bench, mutant and coverage
figures are from `signoff run signoff/lundy_txe.toml --only
lock,design,bench,mutants,coverage`, the checks of `make ci`, run at commit
d8cb347 in a kept checkout; the coverage at 24ccc65,
the frozen RTL itself, was 99.76% and 99.62%. `runs/README.rst` lists the flow runs with the commit
of the RTL that each read: run 09 read 8a1f824, run 12 759b6e1 and run 16
392afa4 (flow of 24ccc65 to global routing, detailed routing at 36cf493,
finish without the ECO stage). Rows marked "sign-off" for run 16 come from
its full `signoff run` at commit 70bb6c5, which had reported through LVS
and the clocks, power and IR checks when these figures were written. The own checks' figures come from the
make targets named, at the commit or on the run named.

| Target (requirements)                         | Limit                  | Measured                           | Run                         |
|-----------------------------------------------|------------------------|------------------------------------|-----------------------------|
| Descriptors per 1,000 cycles, full load       | 995 or more            | 1000 | bench `test=full_load`, d8cb347 |
| Acks per 1,000 cycles, full load              | 995 or more            | 1000 | bench `test=full_load`, d8cb347 |
| Ack retire rate, RETIRE_WIDTH 4               | about one ack a cycle of 4 packets; 8 cycles a window ack | 0.994 acks a cycle across the flows, 1.000 flow by flow, 0.997 on windows mixed from four messages a peer; 7.66 cycles a window ack | `make bench-misses` test=retire_rate, 663e912 |
| Ack retire rate, RETIRE_WIDTH 16              | about one ack a cycle of 8 packets; 2 cycles a window ack | 1.000 across the flows, 1.000 flow by flow, 1.000 on mixed windows; 1.94 cycles a window ack | `make bench-misses` test=retire_rate at 16, 663e912 |
| Acks that each bring about four chunks not held | stated limit (interface 4.3) | 0.260 acks a cycle of 4 packets at RETIRE_WIDTH 4, one DEC of the single-port MT banks a chunk | scratch driver outside the repository, ea340e0 |
| Full load with requests on random queues      | 995 or more            | 995, 996 and 996 descriptors at seeds 7, 1 and 2 (971 at 663e912); with four queues each posting every fourth cycle 674 descriptors and 741 requests at seed 7, and a backlog past the run's limit at seeds 1 and 2 (miss) | `make bench-misses` test=random_queues, d8cb347 |
| Messages in flight                            | 1,024                  | 897 on one queue, 904 on eight queues in turn; 896 certain in any pattern (miss) | `make bench-misses` test=capacity, 663e912 |
| Work request to first descriptor              | 9 cycles at most       | 9 | bench `test=latency`, d8cb347 |
| Testbench runs                                | all pass               | 12 of 12 (16 of 16 bench items) | bench, d8cb347 |
| Mutants caught, all modules / control         | 85% / 70%              | 27 of 30 (90%) / 19 of 20 (95%); four survivors listed in `signoff/pending` (a) | mutants, d8cb347 |
| Coverage, lines / branches                    | 90% each               | 99.67% / 99.45% | coverage, d8cb347 |
| Standard cells                                | about 50,000 (size check: 150,000 logic cells) | 149,870 without buffers and ties on the current RTL (d8cb347), where the size check passes; 148,758 at 663e912; 146,696 at 9416a15; 150,770 at 71ab22a before the savings, where it failed; 149,627 at 4460850; 148,048 at 94ef9b9; 165,780 after synthesis and 147,703 at b273d94; 173,543 and 155,440 at dbbabd4 (run 25), where it failed; 165,919 at RETIRE_WIDTH 4 (a2f1068); 167,990 at RETIRE_WIDTH 8, where it failed at 150,740 | sign-off size, d8cb347, 663e912, 9416a15, 71ab22a, 4460850, 94ef9b9 and b273d94; run 25; run 17; run 16 |
| Setup at SS, func, after placement (d)        | within 56 ps of 0      | -22.1 ps, TNS -34.8 ps (run 16); -30.9 ps (run 17); -35.2 ps (run 18); -60.6 ps (run 19); -29.4 ps, TNS -0.21 ns (run 20); on the estimate with signal wires times 1.5: -134.1 ps, TNS -48.2 ns (run 23), -116.7 ps, TNS -40.1 ns (run 24, channels), -72.3 ps, TNS -1.5 ns at the FSS read address, the rest -51.2 ps or better (run 25, current RTL); -131.2 ps, TNS -6.9 ns (run 29); -148.3 ps, TNS -4.6 ns (run 30, RTL 71ab22a); -195.3 ps, TNS -25.95 ns (run 31, RTL 663e912); -16.2 ps, TNS -0.24 ns (run 32a, selector change alone); -108.3 ps, TNS -15.96 ns (run 32, current RTL) | run 16 to 20, 23 to 25, 29 to 32 |
| Setup at SS, func, after the clock tree (d)   | met, routed            | -103.5 ps, TNS -1.76 ns (run 16); -87.7 ps (run 17); -121.1 ps (run 18); -48.0 ps, TNS -3.89 ns (run 19); -79.0 ps, TNS -23.2 ns (run 20); -57.1 ps, TNS -7.7 ns (run 21); -52.5 ps, TNS -10.4 ns (run 22); on the scaled estimate -274.4 ps (run 23), -237.1 ps (run 24), -103.3 ps, TNS -14.0 ns (run 25, current RTL); -200.4 ps, TNS -54.4 ns (run 29); -178.9 ps, TNS -26.8 ns (run 30, RTL 71ab22a); -204.1 ps, TNS -102.0 ns (run 31); -198.9 ps, TNS -84.1 ns (run 32a); -160.0 ps, TNS -96.5 ns (run 32, current RTL) | run 16 to 25, 29 to 32 |
| Hold, func, after the clock tree              | 0 or more              | -22.7 ps, 14,013 hold buffers (run 16); -13.7 ps, 10,104 delay cells (run 19); +3.8 ps, 9,149 delay cells (run 20); -67.7 ps, 11,718 delay cells (run 21); -7.0 ps, 10,453 delay cells (run 22); +3.7 ps, 9,026 delay cells (run 25); -42.3 ps, 10,343 delay cells (run 29); +3.2 ps, 9,858 delay cells (run 30); +4.3 ps, 9,692 delay cells (run 31); +3.4 ps, 9,020 delay cells (run 32a); -3.4 ps, 9,739 delay cells (run 32) | run 16 to 25, 29 to 32 |
| Global routing overflow                       | 0                      | 0, wirelength 2.52 m (run 16); 531, 489, 534 and 411 (runs 17 to 20); 622 (run 22); 858 (run 23); 710 with the channels at QC, FSS and the channel mouths (run 24); 0, wirelength 2.66 m (run 25, current RTL); 686, two congested cells at the QC corner, with the PMM mouth blockages (run 29); 1,465 around the FSS macro and the selector (run 30, RTL 71ab22a); 1,317, most congested cells at the south-edge pins (run 31); 1,506 over 12 scattered cells (run 32, current RTL) | run 16 to 25, 29 to 32 |
| Setup and hold on global-route parasitics (d) | met, routed            | setup -91.3 ps (TNS -6.8 ns), hold +2.4 ps after repair; -149.7 ps and -77.4 ps before (run 16, 16a); run 17: -219.2 ps before and -111.2 ps after setup repair, hold -108.1 ps before its repair; without repair -212.0 ps and -86.8 ps (run 18), -267.1 ps and -67.4 ps (run 19), -274.2 ps and -145.0 ps (run 20); run 19's stage: -195.2 ps before and -91.4 ps after setup repair, -142.7 ps after its last reroute, hold -14.6 ps after repair; run 22's stage -232.1 ps and -91.4 ps before repair, -86.7 ps (TNS -5.2 ns) and -54.2 ps after; without repair -192.2 ps and -132.5 ps (run 23), -203.6 ps and -76.0 ps (run 24); run 25's stage -53.5 ps (TNS -0.30 ns) and -72.8 ps (TNS -9.3 ns) before repair, -29.4 ps (TNS -0.06 ns) and -15.7 ps after; run 29's stage -149.6 ps and -113.6 ps before repair, -38.9 ps and +5.0 ps after (hold on the routed parasitics read back); run 30's stage -181.6 ps and -92.4 ps before, -121.7 ps (TNS -1.16 ns) and -34.7 ps in the stage's final report, after a hold repair that reached +5.0 ps on the routed parasitics read back; run 31's stage -385.7 ps and -107.9 ps before, -171.3 ps after setup repair, -205.0 ps (TNS -11.38 ns) and -9.2 ps in its final report; run 32's stage -119.6 ps and -81.6 ps before, -58.4 ps (TNS -0.71 ns, 45 endpoints) and -2.4 ps in its final report | run 16 to 25, 29 to 32 |
| Setup and hold on extracted parasitics (d)    | met, routed            | setup -116.1 ps (TNS -37.6 ns) at SS, hold -25.9 ps at FF; setup -170.1 ps (TNS -61.0 ns) at SS, hold -17.8 ps at FF (run 19, no ECO stage); setup -93.9 ps (TNS -1.63 ns), hold -26.0 ps (run 25, no ECO stage); setup -228.9 ps (TNS -24.3 ns), hold -33.1 ps (run 31, no ECO stage); setup -91.9 ps (TNS -3.61 ns), hold -29.1 ps (run 32, current RTL, no ECO stage) | run 16, 19, 25, 31 and 32, finish stage |
| Detailed routing violations                   | 0                      | 70 after six passes (115,839 after the first); 379 after seven passes (126,896 after the first) in run 19; 3 after 13 passes (126,813 after the first) in run 25; 2 after 20 passes (143,573 after the first) in run 31; 2 after 20 passes (136,094 after the first) in run 32 | run 16, 19, 25, 31, 32 |
| Outline                                       | 3:2 at 53%             | core 317.52 x 211.68 um, 52.9% (frozen) | run 16              |
| SLVT share of cells                           | 25% at most            | 11.0% of 190,585 cells on the final database | run 16, `make vt-mix` |
| Scan chains                                   | 16, clk chains within 10% | 15 x 2,219 or 2,220 on clk, 33,446 flops, 7 lockup latches | run 16, `make check-floorplan` |
| Scan shift through every chain                | all chains pass        | 16 of 16, 33,446 flops, 24 SRAM enables low at every shift edge, on run 16's final netlist | `make scan-shift`, run 16 |
| Control outputs known after reset (Icarus)    | none unknown           | none unknown (871 clk samples); Icarus could not compile 392afa4 (b) | `make four-state`, 8fc1776 |
| CI (`.ci/run`) in a clean clone, empty HOME   | passes, about 20 minutes | passes in 21.4 minutes (1,282 s) in CI's run of the landing at e61f5a2, and 20.3 minutes (1,217 s) at cecd8e9, after the bench's long process was built without optimization; 48.4 minutes (2,906 s) at f739d88 and 54 minutes (3,233 s) at 7f194c1 before; failed at c757ef5 in `make four-state` (b) | e61f5a2, cecd8e9, f739d88, 7f194c1 |
| Setup and hold in both modes, SS and FF (d)   | met, routed            | run 31 (no ECO): setup -228.9 ps at SS in func (481 endpoints, TNS -26 ns), hold -33.1 ps at SS, -15.7 ps at TT, -21.5 ps at FF, the same in shift; 254 pins over the slew limit at SS. Run 25 (no ECO): setup -93.9 ps at SS in func (99 endpoints, TNS -1.43 ns), met in shift; hold -26.0 ps at FF, -18.7 ps at SS, -16.0 ps at TT, the same in shift; 96 pins over the slew limit at SS. Run 19: setup -170.1 ps, hold -17.8 ps, 1,056 slew misses. Run 16: setup -116.1 ps, hold -25.3 ps, 538 slew misses | run 31, 25, 19 and 16, sign-off |
| DRC and LVS of the GDS                        | clean                  | DRC: no marker in the judged rules on 146 of 726 windows (runs 16 and 31); LVS: passes on the GDS of runs 25 and 31; 7 shorts between signal nets on run 16's, at the router's 70 violations | run 16, 25 and 31, sign-off |
| Full-load power (test=full_load window, TT)   | reported               | 129.73 mW with the SRAM estimates (83.97 mW), standard cells 45.76 mW (run 31); 124.5 mW, standard cells 40.6 mW (run 19) (c) | run 31 and 19, sign-off power |
| Static IR drop per rail at full load          | 2.4% (3% at 1.25x)     | array centred on the die: VSS 1.58% (11 mV), VDD 1.90% (13.3 mV) on run 31; VSS 1.59% (11.1 mV), VDD 1.68% (11.7 mV) on run 19; array from the lower left (run 16): VSS within 2.4%, VDD 2.70% | run 31 and 19, sign-off ir |
| Idle standard-cell power                      | 15% of full load       | 1.899 mW of standard cells on test=idle, no SRAM enable toggles; ratio not formed (full-load report of the same database not written) | run 25, sign-off power |
| Partial-load standard-cell power              | 40% of full load       | 33.699 mW of standard cells on test=partial_load; ratio not formed (about 83% against run 19's full load, which would fail) | run 25, sign-off power |

(a) at d8cb347 four mutants survive: `~write` stuck at 1 in
`u_cpl.u_mt.read_last` (txe_mt.sv line 311), which by reading of the RTL
only keeps the completion unit's root gate open one cycle after an MT
write; the selector's wake term stuck at 1, which only keeps its root gate
open and changes no output at the ports; scan_en stuck at 0 at the
selector's root gate, which matters only in scan shift; and
`u_intake.load_read` stuck at 1 in the stage buffer's hit, a control
mutant that a step added to `test=order` after the check ran fails in a
scratch build with only that line mutated; sign-off's mutant check has not
run again on the new bench. The draw differs with the RTL: at
663e912 the first two were the only survivors.

(b) the selector and intake passes after be52bc7 brought in an assignment to
a member of an unpacked array's element and a whole unpacked array copied
from a port, which Icarus 13 does not elaborate; 67f9327 rewrites both.

(c) sign-off's power figure (power_mw) of run 19's final netlist (379
router violations left), whose SRAM part is the requirements' estimate; the standard-cell
part is summed from its per-instance table. The activity has no cell
delays, so glitches are left out.

(d) estimates: the SRAM views exist only at the typical corner and are
derated by 10% at every corner (specification, section 7), so every timing
figure in these rows is an estimate.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off
command, whose checks are the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Python 3, and the OpenROAD-flow-scripts asap7
platform under `/opt/orfs/flow`. `rumur` (Debian package) runs the protocol
models. `build/` may be a link to a folder outside the checkout; every
stage is judged by the content of its inputs, so a kept build folder is
reused after a fresh checkout.

| Command        | What it does                                                                |
|----------------|-----------------------------------------------------------------------------|
| `make ci`      | the test command: lock, design, bench, mutants and coverage, beside the flow through global placement and chain stitching, the floorplan check with its planted faults, the early sign-off, the four-state simulation, and the planted failing inputs of the project's own checks |
| `make bench`   | the testbench runs on the RTL                                               |
| `make bench-misses` | three runs outside sign-off's list: the retire rate at RETIRE_WIDTH 4 and 16 (`WIDE_RETIRE`), which passes, and the random-queue throughput and capacity, which the RTL does not meet yet |
| `make model`   | the Murphi protocol models (outside CI)                                     |
| `make place`   | synthesis, scan replacement, floorplan, grid, placement and repair          |
| `make count`   | per-unit cell count of the RTL                                              |
| `make gds`     | every stage to the streamed GDS; `make views` adds the LEF, Liberty and SDC |
| `make four-state` | the four-state reset simulation of the RTL in Icarus                     |
| `make scan-shift` | a shift through every scan chain of the final netlist (`SHIFT_NETLIST=` for another) |
| `make vt-mix`, `make power-ratios` | the Vt mix and the idle and partial-load power ratios on the final database |
| `signoff run signoff/lundy_txe.toml -D build=build/NAME` | sign-off on a run kept in another build folder |
| `make signoff` | every stage to GDS (from a clean checkout, all of them; over a kept build folder, those whose inputs changed), the full sign-off, then the project's own checks |

## Documents

- `doc/specification.rst`: the datasheet, with its companion documents in
  `doc/spec/` for the units, their interfaces, clocks, resets and the ring
- `doc/interface.rst`: ports, record formats, registers, behaviour at the ports
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/models.rst`: the protocol models and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
