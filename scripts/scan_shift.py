# ==========================================================================
# scan_shift.py: shift a pattern through every scan chain
# ==========================================================================

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("listing")
parser.add_argument("work")
parser.add_argument("--model", help="folder of the compiled netlist, shared between runs")
arguments = parser.parse_args()

HARNESS         = "scripts/scan_shift.sv"
TAIL_CYCLES     = 256
MIN_COMPARED    = 128
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S   = 900
started = time.time()


def fail(message):
    print(f"scan_shift: FAIL  {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        fail(f"setting {name} is not in the environment (run through make)")
    return value


for path in (arguments.netlist, arguments.listing):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
os.makedirs(arguments.work, exist_ok=True)
model_dir = arguments.model or os.path.join(arguments.work, "model")
chain_count = int(setting("SCAN_CHAINS"))

# --------------------------------------------------------------------------
# Chain listing
# --------------------------------------------------------------------------
chains = {}
with open(arguments.listing) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{arguments.listing}:{number} is not a chain line")
        index, length, names = int(fields[1]), int(fields[2]), fields[3:]
        if length == 0 or len(names) != length:
            fail(f"{arguments.listing}:{number} gives length {length} but names {len(names)} flops")
        if index in chains:
            fail(f"{arguments.listing}:{number} repeats chain {index}")
        chains[index] = [name.replace("\\", "") for name in names]
if sorted(chains) != list(range(chain_count)):
    fail(f"{arguments.listing} lists chains {sorted(chains)}, not 0 to {chain_count - 1}")

# --------------------------------------------------------------------------
# Netlist cells
# --------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
instance_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
masters = {}
scan_flops = set()
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = instance_line.match(line)
        if match is None or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        masters[master] = masters.get(master, 0) + 1
        if master.startswith("SDF"):
            scan_flops.add(name)

listed = [name for index in sorted(chains) for name in chains[index]]
missing = scan_flops - set(listed)
unknown = set(listed) - scan_flops
repeated = len(listed) - len(set(listed))
print(f"scan_shift: {sum(masters.values())} cells of {len(masters)} masters, "
      f"{len(scan_flops)} scan flops in the netlist, {len(listed)} in the listing")
listing_faults = []
for name in sorted(missing)[:10]:
    listing_faults.append(f"scan flop {name} is not in the listing")
for name in sorted(unknown)[:10]:
    listing_faults.append(f"listed flop {name} is not a scan flop of the netlist")
if repeated:
    listing_faults.append(f"{repeated} flops are listed twice")
if len(missing) + len(unknown) > 20:
    listing_faults.append(f"{len(missing)} flops missing from the listing, {len(unknown)} unknown in total")

# --------------------------------------------------------------------------
# Cell models from Liberty
# --------------------------------------------------------------------------
# Each model is the Liberty function of the cell, so the simulation sees
# what timing sees. SRAMs take the project's own models.
design = json.load(open("design.json"))
macro_models = {name: f"sim/macros/{name}.sv" for name in design["macros"]}
wanted = set(masters) - set(macro_models)


def verilog_expression(text, cell):
    if re.search(r"[^\w\s!*+^()&|]", text):
        fail(f"Liberty function '{text}' of {cell} has an operator that this script does not read")
    text = re.sub(r"\)\s+\(", ") & (", text.strip())
    text = re.sub(r"(\w)\s+(?=[\w(!])", r"\1 & ", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


cells = {}
current = None
group = None
for path in setting("SLOW_LIB_FILES").split():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        for line in library:
            stripped = line.strip()
            if stripped.startswith("cell ("):
                name = stripped[6:stripped.index(")")].strip().strip('"')
                current = {"pins": {}, "ff": None, "latch": None, "icg": False} if name in wanted else None
                if current is not None:
                    cells[name] = current
                group = None
                continue
            if current is None:
                continue
            match = re.match(r"^(pin|ff|latch|statetable|bus)\s*\(\s*\"?([^,\")]*)", stripped)
            if match:
                kind = match.group(1)
                if kind == "pin":
                    group = current["pins"].setdefault(match.group(2), {})
                elif kind in ("ff", "latch"):
                    group = current[kind] = {"state": match.group(2)}
                elif kind == "bus":
                    fail(f"{name} has a bus pin")
                else:
                    group = None
                continue
            match = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match is None:
                continue
            key, value = match.groups()
            if key == "clock_gating_integrated_cell":
                current["icg"] = value
            elif key in ("clear", "preset") and group is not None:
                fail(f"{name} has an asynchronous {key}, which this script does not model")
            elif group is not None and key in ("direction", "function", "next_state", "clocked_on", "data_in",
                                               "enable", "clock_gate_enable_pin", "clock_gate_test_pin",
                                               "clock_gate_clock_pin", "clock_gate_out_pin"):
                group.setdefault(key, value)

# Taps, fillers and decaps have no logic and get empty modules
empty = sorted(master for master in wanted if re.match(r"^(TAPCELL|FILLER|DECAP)", master))
for master in empty:
    cells.pop(master, None)
lacking = sorted(wanted - set(cells) - set(empty))
if lacking:
    fail("no Liberty model for " + ", ".join(lacking))

models = []
for master in sorted(cells):
    cell = cells[master]
    pins = {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output")}
    ports = ", ".join(f"{pins[name]['direction']} logic {name}" for name in pins)
    body = []
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            fail(f"{master} is a {cell['icg']} clock gate")
        clock = next(name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true")
        enables = [name for name, pin in pins.items()
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        gated = next(name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true")
        body.append("  logic enable_latch;")
        body.append(f"  always_latch if (!{clock}) enable_latch = {' | '.join(enables)};")
        body.append(f"  assign {gated} = {clock} & enable_latch;")
    for kind in ("ff", "latch"):
        state = cell[kind]
        if state is None:
            continue
        body.append(f"  logic {state['state']};")
        if kind == "ff":
            clock = state["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            body.append(f"  always_ff @({edge} {clock.lstrip('!').strip()}) "
                        f"{state['state']} <= {verilog_expression(state['next_state'], master)};")
        else:
            body.append(f"  always_latch if ({verilog_expression(state['enable'], master)}) "
                        f"{state['state']} = {verilog_expression(state['data_in'], master)};")
    for name, pin in pins.items():
        if pin["direction"] == "output" and "function" in pin:
            body.append(f"  assign {name} = {verilog_expression(pin['function'], master)};")
    if not body:
        fail(f"{master} has neither a function nor a state in Liberty")
    models.append(f"module {master} ({ports});\n" + "\n".join(body) + "\nendmodule\n")
for master in empty:
    models.append(f"module {master};\nendmodule\n")

os.makedirs(model_dir, exist_ok=True)
cell_file = os.path.join(model_dir, "cells.sv")
cell_text = "\n".join(models)
if not os.path.exists(cell_file) or open(cell_file).read() != cell_text:
    with open(cell_file, "w") as output:
        output.write(cell_text)
print(f"scan_shift: {len(models)} cell models from Liberty, SRAMs from {', '.join(sorted(macro_models))}")

# --------------------------------------------------------------------------
# Verilator build
# --------------------------------------------------------------------------
# The build is kept with a stamp of its inputs, so a run on a changed
# listing reuses the compiled netlist.
sources = [HARNESS, arguments.netlist, cell_file] + [macro_models[name] for name in sorted(macro_models)]
digest = hashlib.sha256()
for path in sources:
    stat = os.stat(path)
    digest.update(f"{os.path.realpath(path)} {stat.st_size} {stat.st_mtime_ns}\n".encode())
stamp_file = os.path.join(model_dir, "stamp")
binary = os.path.join(model_dir, "obj", "scan_shift_sim")
stamp = digest.hexdigest()
if not (os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp):
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
               "--Mdir", os.path.join(model_dir, "obj"), "-o", "scan_shift_sim",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + sources
    build_started = time.time()
    with open(os.path.join(model_dir, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"Verilator build ran past {BUILD_TIMEOUT_S} s")
    if result.returncode != 0 or not os.path.exists(binary):
        fail(f"Verilator build failed, see {model_dir}/build.log")
    with open(stamp_file, "w") as output:
        output.write(stamp)
    print(f"scan_shift: netlist compiled in {time.time() - build_started:.0f} s")
else:
    print(f"scan_shift: netlist model reused from {model_dir}")

# --------------------------------------------------------------------------
# Shift run
# --------------------------------------------------------------------------
# Every chain gets its own random stream. The first samples of a chain show
# its flops' initial state and are not compared.
lengths = {index: len(names) for index, names in chains.items()}
cycles = max(lengths.values()) + TAIL_CYCLES
streams = random.Random(1).getrandbits(chain_count * cycles)
pattern = [[(streams >> (index * cycles + cycle)) & 1 for cycle in range(cycles)] for index in range(chain_count)]
pattern_file = os.path.join(arguments.work, "pattern.mem")
out_file = os.path.join(arguments.work, "scan_out.txt")
with open(pattern_file, "w") as output:
    for cycle in range(cycles):
        output.write("".join(str(pattern[index][cycle]) for index in reversed(range(chain_count))) + "\n")
if os.path.exists(out_file):
    os.remove(out_file)

run_started = time.time()
command = [binary, f"+cycles={cycles}", f"+pattern={pattern_file}", f"+out={out_file}",
           "+verilator+rand+reset+2", "+verilator+seed+7"]
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"shift simulation ran past {RUN_TIMEOUT_S} s")
if result.returncode != 0 or not os.path.exists(out_file):
    fail(f"shift simulation failed, see {arguments.work}/run.log")
samples = [line.strip() for line in open(out_file)]
if len(samples) != cycles or any(re.fullmatch(f"[01]{{{chain_count}}}", sample) is None for sample in samples):
    fail(f"{out_file} does not hold {cycles} words of {chain_count} bits")
print(f"scan_shift: {cycles} shift cycles at 10 ns simulated in {time.time() - run_started:.0f} s")

# --------------------------------------------------------------------------
# Chain results
# --------------------------------------------------------------------------
# Each SDFH flop stores SI and drives QN, so a chain of L flops shows its
# input L cycles later, inverted when L is odd.
print(f"scan_shift: {'':6s}{'chain':>6s}  {'length':>6s}  {'polarity':10s}  {'measured':>8s}")
failed_chains = 0
for index in range(chain_count):
    length = lengths[index]
    inverting = length % 2 == 1
    sent = "".join(str(bit) for bit in pattern[index])
    sent_inverted = sent.translate(str.maketrans("01", "10"))
    seen = "".join(sample[chain_count - 1 - index] for sample in samples)

    found = []
    for delay in range(0, cycles - MIN_COMPARED + 1):
        if seen[delay:] == sent[:cycles - delay]:
            found.append((delay, False))
        if seen[delay:] == sent_inverted[:cycles - delay]:
            found.append((delay, True))
    polarity = "inverting" if inverting else "true"
    if found == [(length, inverting)]:
        print(f"scan_shift: PASS  {index:6d}  {length:6d}  {polarity:10s}  {length:8d}")
        continue
    if found:
        delay, flipped = found[0]
        reason = f"scan_out[{index}] shows the pattern after {delay} cycles, {'inverted' if flipped else 'true'}"
        seen_text = f"{delay:8d}"
    else:
        settled = seen[length:]
        stuck = settled.strip(settled[:1]) == "" if settled else False
        reason = f"scan_out[{index}] stuck at {settled[:1]}" if stuck else f"scan_out[{index}] matches no delay"
        seen_text = f"{'-':>8s}"
    print(f"scan_shift: FAIL  {index:6d}  {length:6d}  {polarity:10s}  {seen_text}  {reason}")
    failed_chains += 1

# --------------------------------------------------------------------------
# SRAM enables
# --------------------------------------------------------------------------
# The harness binds a counter to every enable pin of every macro. Each macro
# must report both of its pins, and each pin must see clock edges, because a
# macro whose clock stops in shift has not been checked.
macro_count = sum(masters.get(name, 0) for name in macro_models)
enable_line = re.compile(r"^scan_shift: enable (\w+) (\d+) (\d+) (\S+) (.+)$")
enables = {}
for line in open(os.path.join(arguments.work, "run.log")):
    match = enable_line.match(line.strip())
    if match:
        pin, edges, active, first, path = match.groups()
        macro = path.rsplit(".", 1)[0].replace("\\", "").replace(" ", "")
        enables.setdefault(macro, {})[pin] = (int(edges), int(active), float(first))
print(f"scan_shift: {'':6s}{'pin':8s}  {'edges':>6s}  {'active':>6s}  macro")
enable_faults = []
for macro in sorted(enables):
    for pin, (edges, active, first) in sorted(enables[macro].items()):
        if edges == 0:
            enable_faults.append(f"{macro} {pin} saw no clock edge in shift")
            verdict = "FAIL"
        elif active:
            enable_faults.append(f"{macro} {pin} high at {active} of {edges} shift edges, first at {first:.1f} ns")
            verdict = "FAIL"
        else:
            verdict = "PASS"
        print(f"scan_shift: {verdict}  {pin:8s}  {edges:6d}  {active:6d}  {macro}")
pins_seen = sum(len(pins) for pins in enables.values())
if len(enables) != macro_count or pins_seen != 2 * macro_count:
    enable_faults.append(f"{len(enables)} macros and {pins_seen} enable pins reported, "
                         f"expected {macro_count} and {2 * macro_count}")

for fault in listing_faults + enable_faults:
    print(f"scan_shift: FAIL  {fault}")
elapsed = time.time() - started
if failed_chains or listing_faults or enable_faults:
    print(f"scan_shift: FAIL  {failed_chains} of {chain_count} chains, {len(listing_faults)} listing faults, "
          f"{len(enable_faults)} SRAM enable faults, {elapsed:.0f} s")
    sys.exit(1)
print(f"scan_shift: PASS  {chain_count} chains, {len(listed)} flops, "
      f"{2 * macro_count} SRAM enables low at every shift edge, {elapsed:.0f} s")
