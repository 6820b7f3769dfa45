# lundy-txe

lundy-txe is the reliable-datagram send engine of one 400 Gb/s port of an
RDMA NIC. It takes work requests from 128 send queues, cuts them into
packets, sends each packet on the least-loaded open flow of its peer (four
flows to each of 64 peers), retires packets from cumulative and selective
acks, retransmits on timeout and returns completions in posting order. It is
one flat block, `lundy_txe`, in the asap7 kit at 900 MHz, with 12 SRAM
macros.

**Status: not signed off.** See the table below and `signoff/pending`.

## Targets and results

FIGURES

## Building

The project needs these tools on the PATH: `signoff` (the sign-off
command), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, and the OpenROAD-flow-scripts asap7 platform in
`$FLOW_HOME`. `rumur` (Debian package) runs the protocol models.

| Command         | What it does                                                     |
|-----------------|------------------------------------------------------------------|
| `make ci`       | the test command: lock, design, bench and mutants, the flow through global placement, early sign-off and the floorplan check |
| `make bench`    | the testbench runs on the RTL                                    |
| `make model`    | the Murphi protocol models                                       |
| `make place`    | synthesis, floorplan, scan, placement                            |
| `make signoff`  | every stage to GDS from a clean checkout, then full sign-off     |

## Documents

- `doc/specification.rst`: the datasheet and micro-architecture
- `doc/interface.rst`: ports, record formats, registers, behaviour at the ports
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/models.rst`: the protocol models and the reference model
- `runs/`: the run table and the records of the runs that decided something
