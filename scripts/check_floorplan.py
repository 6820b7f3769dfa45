# ==========================================================================
# check_floorplan.py: floorplan and scan targets on a placed database
# ==========================================================================

import os
import re
import sys

import odb

TARGET_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.5
MIN_CHANNEL_UM = 12.0
CHAINS = 16
CORE_CHAINS_SPREAD = 0.10
TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
STRAP_LAYERS = ("M1", "M2", "M5", "M6", "M8", "M9")
PIN_EDGES = (
    (r"^(wr|cpl)_", "west"),
    (r"^desc_", "east"),
    (r"^ack_", "north"),
    (r"^(ring_|clk$|rst_n$|scan_)", "south"),
)
SRAM_AREAS = (
    ("fakeram_256x64", r"mt_bank\d", "north", "west"),
    ("fakeram_256x128", r"pmm_bank\d", "north", "east"),
    ("fakeregfile_128x64", r"(fas|wb)", "north", None),
    ("fakeregfile_128x64", r"fss", None, "east"),
    ("fakeram7_128x64", r"qc", None, "west"),
)

placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
settings_path = os.environ.get("FLOW_SETTINGS", "flow/settings.mk")

failures = []


def check(condition, what):
    print(f"{'PASS' if condition else 'FAIL'}  {what}")
    if not condition:
        failures.append(what)


def open_database(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


settings = {}
with open(settings_path) as source:
    for line in source:
        match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

block = open_database(placed_path)
floorplan = open_database(floorplan_path)
scale = block.getDbUnitsPerMicron()


def um(value):
    return value / scale


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL")


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
check(float(settings.get("CORE_UTILIZATION", "0")) == TARGET_UTILIZATION,
      f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, target {TARGET_UTILIZATION}")
check(float(settings.get("CORE_ASPECT", "0")) == TARGET_ASPECT,
      f"settings: CORE_ASPECT is {settings.get('CORE_ASPECT')}, target {TARGET_ASPECT}")
check(float(settings.get("MACRO_CHANNEL_UM", "0")) >= MIN_CHANNEL_UM,
      f"settings: MACRO_CHANNEL_UM is {settings.get('MACRO_CHANNEL_UM')}, at least {MIN_CHANNEL_UM}")
check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
      f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {TOP_SIGNAL_LAYER}")
check(int(settings.get("SCAN_CHAINS", "0")) == CHAINS,
      f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, target {CHAINS}")

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------
core = block.getCoreArea()
core_width, core_height = um(core.dx()), um(core.dy())
check(abs(core_width / core_height - TARGET_ASPECT) < 0.005,
      f"outline: core {core_width:.3f} x {core_height:.3f} um, aspect {core_width / core_height:.4f}")

fp_core = floorplan.getCoreArea()
check(fp_core.xMin() == core.xMin() and fp_core.yMax() == core.yMax() and fp_core.dx() == core.dx(),
      "outline: placed core equals the floorplan's")
area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if not is_physical(master):
        area += um(master.getWidth()) * um(master.getHeight())
utilization = area / (um(fp_core.dx()) * um(fp_core.dy()))
check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization: {100 * utilization:.2f}% at floorplan (cells and SRAMs, taps aside)")

# --------------------------------------------------------------------------
# SRAMs: grid, orientation, regions, channels, keep-outs
# --------------------------------------------------------------------------
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(srams) == 12, f"macros: {len(srams)} SRAMs placed, 12 planned")
boxes = {inst.getName(): odb.Rect(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()) for inst in srams}
halo = float(settings.get("MACRO_HALO_UM", "2"))

for inst in srams:
    name = inst.getName()
    box = boxes[name]
    orient = inst.getOrient()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name}: fixed ({inst.getPlacementStatus()})")
    check(orient in ("R0", "MY"), f"macro {name}: orientation {orient} keeps the pins on M4 tracks")
    check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and
          box.yMin() >= core.yMin() and box.yMax() <= core.yMax(), f"macro {name}: inside the core")
    x, y = inst.getLocation()
    check(round(um(x) * 1000) % 54 == 0 and round(um(y) * 1000) % 48 == 0,
          f"macro {name}: origin ({um(x):.3f}, {um(y):.3f}) on the site and M4 track grid")

    for other in srams:
        other_box = boxes[other.getName()]
        if other is not inst and box.xMax() > other_box.xMin() and box.xMin() < other_box.xMax() and \
                box.yMax() > other_box.yMin() and box.yMin() < other_box.yMax():
            check(False, f"macro {name}: overlaps {other.getName()}")

    # Pins on the west edge in R0, on the east edge in MY
    if orient == "MY":
        front = (um(box.xMax()), um(box.xMax()) + MIN_CHANNEL_UM)
    else:
        front = (um(box.xMin()) - MIN_CHANNEL_UM, um(box.xMin()))
    clear = front[0] >= um(core.xMin()) - 1e-6 and front[1] <= um(core.xMax()) + 1e-6
    for other in srams:
        other_box = boxes[other.getName()]
        if other is inst:
            continue
        if um(other_box.xMax()) > front[0] + 1e-6 and um(other_box.xMin()) < front[1] - 1e-6 and \
                other_box.yMax() > box.yMin() and other_box.yMin() < box.yMax():
            clear = False
    check(clear, f"macro {name}: pin edge faces a channel of at least {MIN_CHANNEL_UM} um")


# Each SRAM group in its plan region: the MT stack and the PMM row against
# the north edge in their halves, FAS and WB at the north edge, FSS in the
# east half and QC in the west half.
for master_name, pattern, vertical, horizontal in SRAM_AREAS:
    group = [boxes[inst.getName()] for inst in srams
             if inst.getMaster().getName() == master_name and re.search(pattern, inst.getName())]
    label = f"{master_name} ~ {pattern}"
    if not group:
        check(False, f"region {label}: no SRAM found")
        continue
    top = max(box.yMax() for box in group)
    centre_x = sum((box.xMin() + box.xMax()) / 2 for box in group) / len(group)
    if vertical == "north":
        check(core.yMax() - top <= scale * 0.1, f"region {label}: against the north edge")
    if horizontal == "west":
        check(centre_x < (core.xMin() + core.xMax()) / 2, f"region {label}: in the west half")
    if horizontal == "east":
        check(centre_x > (core.xMin() + core.xMax()) / 2, f"region {label}: in the east half")

# Hard keep-outs around every SRAM, and no cell inside one
blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
for inst in srams:
    box = boxes[inst.getName()]
    covered = any(b.xMin() <= box.xMin() and b.yMin() <= box.yMin() and
                  b.xMax() >= box.xMax() and b.yMax() >= box.yMax() for b in blockages)
    check(covered, f"keep-out: hard blockage over {inst.getName()} and its halo")

intruders = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical(master) or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    for box in boxes.values():
        if cell.xMax() > box.xMin() - scale * halo + 1 and cell.xMin() < box.xMax() + scale * halo - 1 and \
                cell.yMax() > box.yMin() - scale * halo + 1 and cell.yMin() < box.yMax() + scale * halo - 1:
            intruders.append(inst.getName())
check(not intruders, f"keep-out: {len(intruders)} cells inside SRAM halos {intruders[:5]}")

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
die = block.getDieArea()
wrong = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge = next((side for pattern, side in PIN_EDGES if re.search(pattern, name)), None)
    pins = list(bterm.getBPins())
    if edge is None or not pins:
        wrong.append(f"{name} (no edge or unplaced)")
        continue
    for pin in pins:
        for shape in pin.getBoxes():
            at = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
                  "south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax()}[edge]
            layer = shape.getTechLayer().getName()
            if not at:
                wrong.append(f"{name} (not on the {edge} edge)")
            if layer in SUPPLY_ONLY_LAYERS:
                wrong.append(f"{name} (on {layer})")
check(not wrong, f"pins: every port on its interface's edge below M8 {wrong[:5]}")

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
check(all(layer in supply_layers for layer in STRAP_LAYERS) and "M7" not in supply_layers,
      f"layers: supply straps on {sorted(supply_layers)}, planned {list(STRAP_LAYERS)} and none on M7")

high_signal = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS:
            high_signal.add(net.getName())
check(not high_signal, f"layers: no signal wire on M8 or M9 {sorted(high_signal)[:5]}")

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(inst):
    """The clock port and root gate that a register's clock comes from."""
    net = inst.findITerm("CLK").getNet()
    gate = None
    for _ in range(64):
        if net is None:
            return None, gate
        source = driver(net)
        if source is None:
            ports = [b.getName() for b in net.getBTerms()]
            return (ports[0] if ports else None), gate
        cell = source.getInst()
        if cell.getMaster().getName().startswith("ICG"):
            if "u_root_gate_" in cell.getName() and gate is None:
                gate = cell.getName()
            net = cell.findITerm("CLK").getNet()
        else:
            net = next((i.getNet() for i in cell.getITerms() if i.isInputSignal()), None)
    return None, gate


def next_stage(net):
    """Scan input, latch or port that a chain net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        cell = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_flop(cell) and pin == "SI":
            found.append(("flop", cell))
        elif cell.getMaster().getName().startswith("DLL") and pin == "D":
            found.append(("latch", cell))
        elif is_buffer(cell) and iterm.isInputSignal():
            found.extend(next_stage(cell.getFirstOutput().getNet()))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    return found


all_flops = {inst.getName() for inst in block.getInsts() if is_flop(inst)}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check(not plain, f"scan: {len(plain)} flip-flops without scan {plain[:5]}")

seen = set()
lengths = {}
chain_clock = {}
problems = []
for index in range(CHAINS):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        problems.append(f"scan_in[{index}] missing")
        continue
    stages = next_stage(bterm.getNet())
    length = 0
    clocks = set()
    previous = None
    last = None
    for _ in range(len(all_flops) + 100):
        if len(stages) != 1:
            problems.append(f"chain {index}: {len(stages)} successors after {length} flops")
            break
        kind, item = stages[0]
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                problems.append(f"chain {index}: ends on {item.getName()}")
            break
        if kind == "latch":
            stages = next_stage(item.findITerm("Q").getNet())
            continue
        name = item.getName()
        if name in seen:
            problems.append(f"chain {index}: {name} is in two chains")
            break
        seen.add(name)
        clock, gate = clock_of(item)
        clocks.add(clock)
        length += 1
        last = item
        net = item.findITerm("QN").getNet()
        if net is None:
            problems.append(f"chain {index}: {name} has no QN net")
            break
        stages = next_stage(net)
    lengths[index] = length
    chain_clock[index] = clocks
    if len(clocks) != 1:
        problems.append(f"chain {index}: clocks {sorted(c or '?' for c in clocks)}")

    # A first synchronizer stage takes its data from the other clock
    if last is not None:
        source = driver(last.findITerm("D").getNet()) if last.findITerm("D").getNet() else None
        while source is not None and is_buffer(source.getInst()) or \
                source is not None and source.getInst().getMaster().getName().startswith("INV"):
            upstream = next((i.getNet() for i in source.getInst().getITerms() if i.isInputSignal()), None)
            source = driver(upstream) if upstream else None
        if source is not None and is_flop(source.getInst()) and \
                clock_of(source.getInst())[0] != clock_of(last)[0]:
            problems.append(f"chain {index}: ends on synchronizer first stage {last.getName()}")

check(not problems, f"scan: chains traced from scan_in to scan_out {problems[:5]}")
check(seen == all_flops, f"scan: {len(seen)} of {len(all_flops)} flip-flops on a chain")
ring = [index for index, clocks in chain_clock.items() if clocks == {"ring_clk"}]
core_chains = [index for index, clocks in chain_clock.items() if clocks == {"clk"}]
check(len(ring) == 1 and len(core_chains) == CHAINS - 1,
      f"scan: {len(core_chains)} chains on clk, ring_clk chains {ring}")
core_lengths = [lengths[index] for index in core_chains]
if core_lengths:
    spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
    check(spread <= CORE_CHAINS_SPREAD,
          f"scan: clk chains of {min(core_lengths)} to {max(core_lengths)} flops, spread {100 * spread:.1f}%")

lockups = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("DLL"):
        continue
    lockups += 1
    source = driver(inst.findITerm("D").getNet())
    target = next_stage(inst.findITerm("Q").getNet())
    source_flop = source.getInst() if source is not None else None
    while source_flop is not None and is_buffer(source_flop):
        upstream = next((i.getNet() for i in source_flop.getITerms() if i.isInputSignal()), None)
        source_flop = driver(upstream).getInst() if upstream is not None and driver(upstream) else None
    if source_flop is None or len(target) != 1 or target[0][0] != "flop" or \
            clock_of(source_flop) == clock_of(target[0][1]):
        check(False, f"scan: lockup {inst.getName()} does not sit between two root gate domains")
print(f"scan: {lockups} lockup latches")

print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
