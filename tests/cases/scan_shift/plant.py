# ==========================================================================
# plant.py: planted scan and SRAM enable faults for scan_shift
# ==========================================================================

import os
import re
import sys

netlist, listing, output = sys.argv[1], sys.argv[2], sys.argv[3]
CUT_CHAIN    = 9
SHORT_CHAIN  = 4
ENABLE_MACRO = "u_select.u_fss_ram.u_macro"
ENABLE_PIN   = "wen_in"

chains = {}
lines = [line for line in open(listing) if line.strip()]
for line in lines:
    fields = line.split()
    chains[int(fields[1])] = fields[3:]

# --------------------------------------------------------------------------
# Ungated SRAM enable
# --------------------------------------------------------------------------
# The gate that drives the FSS write enable gets its scan_en term tied to
# the value that the term has when scan_en is 0, so the enable follows the
# shifting flops. The term is found by tracing buffers and inverters from
# the scan_en port.
def ungated_enable(source):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    repeaters = []
    drivers = {}
    macro_net = None
    for match in instance.finditer(source):
        master, name = match.group(1), match.group(2).lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        if name == ENABLE_MACRO:
            macro_net = pins.get(ENABLE_PIN)
        if "Y" in pins:
            drivers[pins["Y"]] = (master, match, pins)
        if re.match(r"^(BUF|INV|HB)", master) and set(pins) == {"A", "Y"}:
            repeaters.append((master.startswith("INV"), pins["A"], pins["Y"]))
    if macro_net is None:
        sys.exit(f"plant: {ENABLE_MACRO} has no {ENABLE_PIN} in {netlist}")

    inverted = {"scan_en": False}
    grown = True
    while grown:
        grown = False
        for inverting, net_in, net_out in repeaters:
            if net_in in inverted and net_out not in inverted:
                inverted[net_out] = inverted[net_in] ^ inverting
                grown = True

    net = macro_net
    while net in drivers and re.match(r"^(BUF|HB)", drivers[net][0]) and net not in inverted:
        net = drivers[net][2]["A"]
    if net not in drivers:
        sys.exit(f"plant: no gate drives {ENABLE_MACRO}.{ENABLE_PIN}")
    master, match, pins = drivers[net]
    terms = [pin for pin, term_net in pins.items() if pin != "Y" and term_net in inverted]
    if len(terms) != 1:
        sys.exit(f"plant: {master} driving {ENABLE_MACRO}.{ENABLE_PIN} has {len(terms)} scan_en terms")
    tie = "1'b1" if inverted[pins[terms[0]]] else "1'b0"
    body = re.sub(r"\." + terms[0] + r"\s*\([^()]*\)", f".{terms[0]}({tie})", match.group(0))
    print(f"plant: {ENABLE_MACRO}.{ENABLE_PIN} ungated at {match.group(2).strip()} ({master}), "
          f"{terms[0]} tied to {tie}")
    return source[:match.start()] + body + source[match.end():]


# --------------------------------------------------------------------------
# Cut chain
# --------------------------------------------------------------------------
# The middle flop of the chain gets its scan input tied low, so every flop
# after it loads a constant.
victim = chains[CUT_CHAIN][len(chains[CUT_CHAIN]) // 2].replace("\\", "")
instance_line = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
text = ungated_enable(open(netlist).read()).split("\n")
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
with open(os.path.join(output, "planted.v"), "w") as planted:
    planted.write("\n".join(text[:start] + [cut_body] + text[end + 1:]))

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
