# ==========================================================================
# plant.py: planted floorplan and scan faults for check_floorplan
# ==========================================================================

import sys

import odb

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# An SRAM turned so that its pins leave the M4 tracks
sram = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "pmm_bank0" in inst.getName())
sram.setPlacementStatus("PLACED")
sram.setOrient("R180")
sram.setPlacementStatus("FIRM")

# An ack pin moved to the south edge
pin = next(iter(block.findBTerm("ack_valid").getBPins()))
box = next(iter(pin.getBoxes()))
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(block.findBTerm("ack_valid"))
odb.dbBox.create(pin, layer, block.getDieArea().xMin() + 40000, 0, block.getDieArea().xMin() + 40000 + width, 192)
pin.setPlacementStatus("PLACED")

# A chain cut after its first flip-flop
net = block.findBTerm("scan_in[3]").getNet()
first = None
while first is None:
    load = next(iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal())
    if load.getMaster().getName().startswith("BUF"):
        net = load.getFirstOutput().getNet()
    else:
        first = load
following = [iterm for iterm in first.getITerms() if iterm.getMTerm().getName() == "QN"][0].getNet()
for iterm in following.getITerms():
    if iterm.getMTerm().getName() == "SI":
        iterm.disconnect()
        break

odb.write_db(database, output)
print(f"plant: {sram.getName()} R180, ack_valid on the south edge, chain 3 cut after {first.getName()}")
