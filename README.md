# lundy-txe

lundy-txe is the reliable-datagram send engine of one 400 Gb/s port of an
RDMA NIC. It takes work requests from 128 send queues, cuts them into
packets, sends each packet on the least-loaded open flow of its peer (four
flows to each of 64 peers), retires packets from cumulative and selective
acks, retransmits on timeout and returns completions in posting order. It is
one flat block, `lundy_txe`, in the asap7 kit at 900 MHz, with 12 SRAM
macros.

![Placed lundy_txe, cells coloured by unit (run 03)](runs/03_place.png)

**Status: not signed off.** The RTL is complete at full size and passes all
twelve testbench runs. The block is placed on its designed floorplan, but
it is about three times the planned size and misses setup at placement by
1.2 ns, so the RTL is being pipelined and cut down before the clock tree
and routing. The clock tree, routing, fill and GDS stages are written but
have never been run, so `make signoff` is untried and no whole sign-off run
exists. `signoff/pending` lists every open item with its figure.

## Targets and results

Figures come from the runs named in each row. Bench and mutant figures are
from `signoff run signoff/lundy_txe.toml --only design,bench,mutants` at
the commit named; `runs/README.rst` lists the flow runs with the commit of
the RTL that each read.

| Target (requirements)                         | Limit                  | Measured                           | Run                         |
|-----------------------------------------------|------------------------|------------------------------------|-----------------------------|
| Descriptors per 1,000 cycles, full load       | 995 or more            | 1000                               | bench `test=full_load`, fb9a707 |
| Acks per 1,000 cycles, full load              | 995 or more            | 1000                               | bench `test=full_load`, fb9a707 |
| Work request to first descriptor              | 9 cycles at most       | 9                                  | bench `test=latency`, fb9a707 |
| Testbench runs                                | all pass               | 12 of 12                           | bench, fb9a707              |
| Mutants caught, all modules / control         | 26 of 30 / 14 of 20    | 24 of 30 / 15 of 20                | mutants, fb9a707            |
| Standard cells                                | about 50,000 (limit 150,000 logic cells) | 146,895 (131,401 without ABC buffers and ties) | run 03 |
| Setup at SS, func, after placement            | within 56 ps of 0      | -1,205.5 ps without setup repair   | run 03                      |
| Hold at FF, func, after placement             | 0 or more              | +1.3 ps (estimated parasitics)     | run 03                      |
| Outline                                       | 3:2 at 53%             | 302.13 x 201.42 um, 53.00%         | run 03                      |
| SLVT share of cells                           | 25% at most            | 14%                                | run 03                      |
| Scan chains                                   | 16, clk chains within 10% | 15 x 1,911 or 1,912 on clk, one on ring_clk | run 03           |
| Setup and hold in both modes, SS and FF       | met, routed            | not run yet                        |                             |
| Static IR drop per rail at full load          | 2.4% (3% at 1.25x)     | not run yet                        |                             |
| Idle standard-cell power                      | 15% of full load       | not run yet                        |                             |
| Partial-load standard-cell power              | 40% of full load       | not run yet                        |                             |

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
| `make ci`      | the test command: lock, design, bench and mutants, the flow through global placement and chain stitching, the floorplan check with its planted faults, and the early sign-off |
| `make bench`   | the testbench runs on the RTL                                               |
| `make model`   | the Murphi protocol models (outside CI)                                     |
| `make place`   | synthesis, scan replacement, floorplan, grid, placement and repair          |
| `make count`   | per-unit cell count of the RTL                                              |
| `make signoff` | every stage to GDS from an empty build folder, then the full sign-off      |

## Documents

- `doc/specification.rst`: the datasheet, with its companion documents in
  `doc/spec/` for the units, their interfaces, clocks, resets and the ring
- `doc/interface.rst`: ports, record formats, registers, behaviour at the ports
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/models.rst`: the protocol models and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
