# ==========================================================================
# scan_replace.py: swap every flip-flop for its scan twin
# ==========================================================================

import re
import sys

import odb

sys.path.insert(0, "flow")
import flowdb

netlist, output = sys.argv[1], sys.argv[2]
tech, design = flowdb.load(netlist)
block = design.getBlock()
db = block.getDataBase()

scan_en = block.findBTerm("scan_en").getNet()
if scan_en is None:
    sys.exit("scan_replace: port scan_en drives no net")

# --------------------------------------------------------------------------
# Flip-flops
# --------------------------------------------------------------------------
# ASAP7 has scan twins only for the QN flops, and no scan flop has an
# asynchronous set or reset, so any other register stops the flow here.
plain = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
swapped = {}
refused = []
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if not flowdb.is_flop(inst) or name.startswith("SDF"):
        continue
    match = plain.match(name)
    if match is None:
        refused.append(f"{inst.getName()} ({name})")
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    pins = {term: inst.findITerm(term).getNet() for term in ("CLK", "D", "QN")}
    inst_name = inst.getName()
    odb.dbInst.destroy(inst)

    scan_flop = odb.dbInst.create(block, master, inst_name)
    for term, net in pins.items():
        if net is not None:
            scan_flop.findITerm(term).connect(net)
    scan_flop.findITerm("SE").connect(scan_en)
    swapped[master.getName()] = swapped.get(master.getName(), 0) + 1

if refused:
    sys.exit("scan_replace: registers without a scan twin:\n  " + "\n  ".join(refused))

# --------------------------------------------------------------------------
# Leaf gates with a constant enable
# --------------------------------------------------------------------------
# Optimization can tie a leaf gate's enable high after clockgate has made
# it. OpenSTA passes no edge through such a gate, so its registers would be
# untimed; they go back on the gate's own clock and the gate is removed.
bypassed = 0
for inst in list(block.getInsts()):
    if not flowdb.is_clock_gate(inst) or inst.getName().startswith("u_root_gate_"):
        continue
    enable = inst.findITerm("ENA").getNet()
    drivers = [] if enable is None else [term for term in enable.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("TIEHI"):
        continue
    clock = inst.findITerm("CLK").getNet()
    gated = inst.findITerm("GCLK").getNet()
    for term in list(gated.getITerms()):
        if term.getInst() != inst:
            term.disconnect()
            term.connect(clock)
    odb.dbInst.destroy(inst)
    odb.dbNet.destroy(gated)
    bypassed += 1

# --------------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------------
# Synthesis ties the leaf gates' SE low. Every gate must open in shift, so
# each SE joins scan_en.
moved = 0
for inst in block.getInsts():
    if not flowdb.is_clock_gate(inst):
        continue
    test_enable = inst.findITerm("SE")
    if test_enable.getNet() is not None and test_enable.getNet().getName() == scan_en.getName():
        continue
    test_enable.disconnect()
    test_enable.connect(scan_en)
    moved += 1

# Tie cells left without a load
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
        continue
    output_net = inst.getFirstOutput().getNet()
    if output_net is None or output_net.getITermCount() == 1 and output_net.getBTermCount() == 0:
        odb.dbInst.destroy(inst)
        if output_net is not None:
            odb.dbNet.destroy(output_net)

for master, count in sorted(swapped.items()):
    print(f"scan_replace: {count:6d} x {master}")
print(f"scan_replace: {bypassed} leaf clock gates with a constant enable removed")
print(f"scan_replace: {moved} clock gate test enables moved to scan_en")
design.writeDb(output)
