# ==========================================================================
# plant.py: a cut chain and a short listing for scan_shift
# ==========================================================================

import os
import re
import sys

netlist, listing, output = sys.argv[1], sys.argv[2], sys.argv[3]
CUT_CHAIN = 9
SHORT_CHAIN = 4

chains = {}
lines = [line for line in open(listing) if line.strip()]
for line in lines:
    fields = line.split()
    chains[int(fields[1])] = fields[3:]

# --------------------------------------------------------------------------
# Cut chain
# --------------------------------------------------------------------------
# The middle flop of the chain gets its scan input tied low, so every flop
# after it loads a constant.
victim = chains[CUT_CHAIN][len(chains[CUT_CHAIN]) // 2].replace("\\", "")
instance_line = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
text = open(netlist).read().split("\n")
start = next((number for number, line in enumerate(text)
              if (match := instance_line.match(line)) and match.group(1).lstrip("\\") == victim), None)
if start is None:
    sys.exit(f"plant: {victim} is not in {netlist}")
end = start
while ");" not in text[end]:
    end += 1
body = "\n".join(text[start:end + 1])
cut_body, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit(f"plant: {victim} has {count} SI pins")
with open(os.path.join(output, "cut.v"), "w") as cut:
    cut.write("\n".join(text[:start] + [cut_body] + text[end + 1:]))

# --------------------------------------------------------------------------
# Short listing
# --------------------------------------------------------------------------
with open(os.path.join(output, "short.chains"), "w") as short:
    for line in lines:
        fields = line.split()
        if int(fields[1]) == SHORT_CHAIN:
            names = fields[3:]
            del names[len(names) // 2]
            fields = fields[:2] + [str(len(names))] + names
        short.write(" ".join(fields) + "\n")

print(f"plant: chain {CUT_CHAIN} cut at {victim}, chain {SHORT_CHAIN} listed one flop short")
