# ==========================================================================
# vt_mix.py: threshold-voltage mix of the standard cells
# ==========================================================================

import json
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.25
FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Taps, fillers and decaps carry no logic, so they are left out of the
# share. A database marks them by LEF class, a netlist only by master name.
PHYSICAL_GROUPS = (("taps", re.compile(r"^TAPCELL")), ("fillers", re.compile(r"^FILLER")), ("decaps", re.compile(r"^DECAP")))
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

if len(sys.argv) != 2:
    sys.exit("usage: vt_mix.py DATABASE.odb | NETLIST.v")
source = Path(sys.argv[1])
if not source.is_file():
    sys.exit(f"vt_mix: FAIL, {source} does not exist")


def physical_group(master):
    return next((group for group, pattern in PHYSICAL_GROUPS if pattern.match(master)), "other physical-only")


# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------
def database_masters(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"vt_mix: FAIL, {path} holds no block")
    found = Counter()
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getType().startswith(PHYSICAL_TYPES):
            kind = "physical"
        else:
            kind = "cell"
        found[(master.getName(), kind)] += 1
    return found


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "defparam", "genvar", "integer"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)


def netlist_masters(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        contents = Counter()
        statements = match[2].split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                sys.exit(f"vt_mix: FAIL, {path}: module {match[1]} has a statement that is not understood: {statement[:80]}")
            contents[instance[1].lstrip("\\")] += 1
        modules[match[1].lstrip("\\")] = contents
    if not modules:
        sys.exit(f"vt_mix: FAIL, {path} holds no module")

    # Top from design.json, else the one module that nothing instantiates
    design = json.loads(Path("design.json").read_text()) if Path("design.json").is_file() else {}
    top = design.get("top")
    if top not in modules:
        used = {name for contents in modules.values() for name in contents}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            sys.exit(f"vt_mix: FAIL, {path} has no single top module ({', '.join(roots) or 'none'})")
        top = roots[0]

    def flatten(name, depth):
        if depth > 64:
            sys.exit(f"vt_mix: FAIL, {path}: module {name} instantiates itself")
        leaves = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in flatten(master, depth + 1).items():
                    leaves[leaf] += inner * count
            else:
                leaves[master] += count
        return leaves

    macros = set(design.get("macros") or [])
    found = Counter()
    for master, count in flatten(top, 0).items():
        if master in macros:
            kind = "macro"
        elif any(pattern.match(master) for _, pattern in PHYSICAL_GROUPS):
            kind = "physical"
        else:
            kind = "cell"
        found[(master, kind)] += count
    return found, top


# --------------------------------------------------------------------------
# Count
# --------------------------------------------------------------------------
if source.suffix == ".odb":
    found, where = database_masters(source), "database"
else:
    found, top = netlist_masters(source)
    where = f"netlist, top {top}"

flavours = Counter()
left_out = Counter()
unknown = Counter()
for (master, kind), count in found.items():
    suffix = VT_SUFFIX.search(master)
    if kind == "macro":
        left_out["macros"] += count
    elif kind == "physical":
        left_out[physical_group(master)] += count
    elif suffix:
        flavours[suffix[1]] += count
    else:
        unknown[master] += count

total = sum(flavours.values())
print(f"vt_mix: {source} ({where})")
print()
print(f"{'flavour':<10}{'cells':>10}{'share':>10}")
for suffix, label in FLAVOURS:
    share = f"{100 * flavours[suffix] / total:.1f}%" if total else "-"
    print(f"{label:<10}{flavours[suffix]:>10}{share:>10}")
print(f"{'total':<10}{total:>10}")
print()
print("left out: " + (", ".join(f"{group} {count}" for group, count in sorted(left_out.items())) or "nothing"))
if not any(group in left_out for group, _ in PHYSICAL_GROUPS):
    print("note: no tap, filler or decap was found; a netlist before placement holds none")
print()

failures = []
if unknown:
    failures.append("cells of no known flavour: " + ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:5]))
if total == 0:
    failures.append("no standard cell was counted")
else:
    share = flavours["SL"] / total
    line = f"SLVT {100 * share:.1f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}%"
    if share > SLVT_LIMIT:
        failures.append(line)
    else:
        print(f"PASS  {line}")
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    print("vt_mix: FAIL")
    sys.exit(1)
print("vt_mix: PASS")
