# ==========================================================================
# flowdb.py: shared OpenDB loading and queries for flow scripts
# ==========================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"flowdb: setting {name} is not in the environment (run through make)")
    return value


def setting_float(name):
    return float(setting(name))


def load(path, with_libs=False):
    """Reads a netlist (.v) or a database (.odb) with the kit's views."""
    tech = Tech()
    design = Design(tech)
    design.evalTclString("suppress_message STA 1212")
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        tech.readLef(setting("TECH_LEF"))
        for lef in setting("SC_LEFS").split() + setting("MACRO_LEFS").split():
            tech.readLef(lef)
        with_libs = True
    if with_libs:
        for lib in setting("SLOW_LIB_FILES").split():
            tech.readLiberty(lib)
    if not path.endswith(".odb"):
        design.readVerilog(path)
        design.link(setting("DESIGN"))
    return tech, design


def microns(block, value):
    return block.dbuToMicrons(value)


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


# --------------------------------------------------------------------------
# Object queries
# --------------------------------------------------------------------------

FLOP_PATTERN = re.compile(r"^(DFF|SDF)[A-Z]*x\d+_ASAP7_75t_(L|R|SL)$")


def is_flop(inst):
    return FLOP_PATTERN.match(inst.getMaster().getName()) is not None


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# Each SRAM is found by its master and a word in its instance path.
MACRO_ROLES = {
    "fss": ("fakeregfile_128x64", r"fss"),
    "fas": ("fakeregfile_128x64", r"fas"),
    "wb": ("fakeregfile_128x64", r"wb"),
    "pmm0": ("fakeram_256x128", r"pmm_bank0"),
    "pmm1": ("fakeram_256x128", r"pmm_bank1"),
    "pmm2": ("fakeram_256x128", r"pmm_bank2"),
    "pmm3": ("fakeram_256x128", r"pmm_bank3"),
    "mt0": ("fakeram_256x64", r"mt_bank0"),
    "mt1": ("fakeram_256x64", r"mt_bank1"),
    "mt2": ("fakeram_256x64", r"mt_bank2"),
    "mt3": ("fakeram_256x64", r"mt_bank3"),
    "qc": ("fakeram7_128x64", r"qc"),
}


def find_macros(block):
    """Maps each role to its one instance, or stops naming what is missing."""
    found = {}
    candidates = macros(block)
    for role, (master, word) in MACRO_ROLES.items():
        pattern = re.compile(r"(^|[./_])" + word + r"([./_]|$)")
        hits = [inst for inst in candidates
                if inst.getMaster().getName() == master and pattern.search(inst.getName())]
        if len(hits) != 1:
            names = [inst.getName() for inst in hits]
            sys.exit(f"flowdb: role {role} ({master}, '{word}') matches {len(hits)} macros {names}")
        found[role] = hits[0]
    if len(found) != len(candidates):
        extra = {inst.getName() for inst in candidates} - {inst.getName() for inst in found.values()}
        sys.exit(f"flowdb: macros without a role: {sorted(extra)}")
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None
