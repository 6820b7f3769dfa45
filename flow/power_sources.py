# ==========================================================================
# power_sources.py: bump feed points for the sign-off drop analysis
# ==========================================================================

import re
import sys

sys.path.insert(0, "flow")
import flowdb

source, config = sys.argv[1], sys.argv[2]
tech, design = flowdb.load(source)
block = design.getBlock()

pitch = flowdb.setting_float("BUMP_PITCH_UM")
pad = flowdb.setting_float("BUMP_PAD_UM")
BEGIN = "# --- begin: written by flow/power_sources.py, do not edit by hand ---"
END = "# --- end: written by flow/power_sources.py ---"


def um(value):
    return flowdb.microns(block, value)


# --------------------------------------------------------------------------
# M9 straps of each rail
# --------------------------------------------------------------------------
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                straps[name].append((um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax())))
    if not straps[name]:
        sys.exit(f"power_sources: {name} has no M9 straps")

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------
# VDD and VSS bumps alternate in a checkerboard at the bump pitch. With
# BUMP_ARRAY = centred the array is centred on the die, with as many rows
# and columns as fit whole pads on it, and the lower left bump is VDD; with
# BUMP_ARRAY = corner the first bump sits half a pitch in from the die's
# lower left corner. Each bump lands on a square pad and feeds the straps of
# its rail that cross the pad, at the pad's centre line and a quarter pad to
# either side. flow/ir_estimate.tcl places the bumps by the same rule.
die = block.getDieArea()
core = block.getCoreArea()
arrangement = flowdb.setting("BUMP_ARRAY")


def axis(low, high):
    """Bump centres along one side of the die, from low to high."""
    if arrangement == "centred":
        count = int((high - low - pad) // pitch) + 1
        first = (low + high) / 2 - pitch * (count - 1) / 2
    elif arrangement == "corner":
        count = int((high - low - pitch / 2) // pitch) + 1
        first = low + pitch / 2
    else:
        sys.exit(f"power_sources: BUMP_ARRAY is {arrangement!r}, not centred or corner")
    return [first + pitch * index for index in range(count)]


points = {"VDD": [], "VSS": []}
for column, x in enumerate(axis(um(die.xMin()), um(die.xMax()))):
    for row, y in enumerate(axis(um(die.yMin()), um(die.yMax()))):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        for xa, ya, xb, yb in straps[net]:
            centre = (xa + xb) / 2
            if abs(centre - x) > pad / 2:
                continue
            for feed_y in (y - pad / 4, y, y + pad / 4):
                if ya <= feed_y <= yb:
                    points[net].append((round(centre, 3), round(feed_y, 3)))

for net, found in points.items():
    if not found:
        sys.exit(f"power_sources: no {net} bump reaches an M9 strap")
    print(f"power_sources: {net} {len(found)} feed points")

# --------------------------------------------------------------------------
# Configuration block
# --------------------------------------------------------------------------
# The workload and its window come from [vars], so that each workload is
# measured by a -D on the command line.
lines = [BEGIN, f"# Bumps at {pitch:g} um pitch on {pad:g} um pads ({arrangement} array), from {source}.", "[power]"]
lines += ['workload = "$workload"', 'from_ns  = "$window_start"', 'to_ns    = "$window_end"']
for net, found in points.items():
    lines.append(f"sources.{net} = [")
    for fx, fy in found:
        lines.append(f'  ["M9", {fx:.3f}, {fy:.3f}],')
    lines.append("]")
lines.append(END)

with open(config) as handle:
    text = handle.read()
block_text = "\n".join(lines)
if BEGIN in text:
    text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda match: block_text, text, flags=re.S)
else:
    text = text.rstrip("\n") + "\n\n" + block_text + "\n"
with open(config, "w") as handle:
    handle.write(text)
