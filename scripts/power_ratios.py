# ==========================================================================
# power_ratios.py: idle and partial-load power against full load
# ==========================================================================

import json
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.40

# Enable pins of each SRAM master, and whether the pin must also stay low.
# A fakeram write enable may rest at either level while ce_in is low.
ENABLE_PINS = {
    "fakeram": (("ce_in", True), ("we_in", False)),
    "fakeregfile": (("ren_in", True), ("wen_in", True)),
}

if len(sys.argv) != 4:
    sys.exit("usage: power_ratios.py FULL_LOAD_DIR PARTIAL_LOAD_DIR IDLE_DIR")
full_folder, partial_folder, idle_folder = (Path(argument) for argument in sys.argv[1:])

failures = []


def check(condition, what):
    print(f"{'PASS' if condition else 'FAIL'}  {what}")
    if not condition:
        failures.append(what)
    return condition


def require(condition, what):
    if not condition:
        check(False, what)
    return condition


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and value == value


# --------------------------------------------------------------------------
# Power runs
# --------------------------------------------------------------------------
# Each folder is the --out of one 'signoff run --only power'. Its run name
# and window are read back so that a folder from another workload, or a run
# over the whole test with its traffic and drain, is never taken.
def measure(label, run, folder):
    path = folder / "report.json"
    if not require(path.is_file(), f"{label}: {path} does not exist"):
        return None
    try:
        power = json.loads(path.read_text()).get("checks", {}).get("power")
    except ValueError as error:
        check(False, f"{label}: {path} is not JSON ({error})")
        return None
    if not require(isinstance(power, dict), f"{label}: {path} holds no power check"):
        return None

    missed = [item for item in power.get("items", []) if item.get("status") != "pass"]
    reason = f" ({missed[0].get('name')}: {missed[0].get('text')})" if missed else ""
    if not require(power.get("status") == "pass", f"{label}: power check status {power.get('status')}{reason}"):
        return None

    total_text = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    seen_run = re.search(r"on the run (\S+), mode", total_text)
    if not require(seen_run is not None and seen_run[1] == run,
                   f"{label}: measured on run {seen_run[1] if seen_run else '(not stated)'}, expected {run}"):
        return None

    window = next((match for note in power.get("notes", [])
                   if (match := re.search(r"activity is counted from (\S+) to (\S+) ns", note))), None)
    if not require(window is not None, f"{label}: activity is counted over the whole run, not a window"):
        return None

    figures = {name: entry.get("value") for name, entry in power.get("figures", {}).items() if isinstance(entry, dict)}
    needed = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
    absent = [name for name in needed if not is_number(figures.get(name))]
    if not require(not absent, f"{label}: figures missing from the power check: {', '.join(absent)}"):
        return None

    cells_mw = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return {
        "label": label,
        "start": float(window[1]),
        "end": float(window[2]),
        "total_mw": figures["power_mw"],
        "macro_mw": figures["macro_power_mw"],
        "cells_mw": cells_mw,
        "window_ns": figures["workload_ns"],
    }


full = measure("full_load", "test=full_load", full_folder)
partial = measure("partial_load", "test=partial_load", partial_folder)
idle = measure("idle", "test=idle", idle_folder)

# --------------------------------------------------------------------------
# Ratios
# --------------------------------------------------------------------------
print()
print(f"{'workload':<14}{'window (ns)':>24}{'total mW':>12}{'SRAM mW est':>14}{'cells mW':>12}{'of full':>10}{'limit':>8}")
for entry, limit in ((full, None), (partial, PARTIAL_LIMIT), (idle, IDLE_LIMIT)):
    if not entry:
        continue
    share = f"{100 * entry['cells_mw'] / full['cells_mw']:.1f}%" if full and full["cells_mw"] > 0 else "-"
    bound = f"{100 * limit:.0f}%" if limit else "-"
    window = f"{entry['start']:.1f} to {entry['end']:.1f}"
    print(f"{entry['label']:<14}{window:>24}{entry['total_mw']:>12.3f}{entry['macro_mw']:>14.3f}"
          f"{entry['cells_mw']:>12.3f}{share:>10}{bound:>8}")
print("SRAM power is an estimate, the specification's figure per macro in power.macro_mw, and is left out of the ratios.")
print()

if full and check(full["cells_mw"] > 0, f"full_load: standard-cell power {full['cells_mw']:.3f} mW is above zero"):
    for entry, limit in ((partial, PARTIAL_LIMIT), (idle, IDLE_LIMIT)):
        if entry:
            ratio = entry["cells_mw"] / full["cells_mw"]
            check(ratio <= limit, f"{entry['label']}: standard-cell power {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
else:
    check(False, "ratios: no full-load figure to compare with")

# --------------------------------------------------------------------------
# SRAM enables in idle
# --------------------------------------------------------------------------
# The power check leaves no VCD or SAIF. activity/activity.tcl holds each
# pin's transitions a second and its share of time high over the window,
# and power/instances.tsv gives each instance's master.
def plain(name):
    return name.replace("\\", "").replace("/", ".")


def idle_enables(folder, window_ns):
    table = folder / "power" / "instances.tsv"
    script = folder / "activity" / "activity.tcl"
    design = Path("design.json")
    for path in (table, script, design):
        if not require(path.is_file(), f"idle: {path} does not exist"):
            return

    rows = [line.split("\t") for line in table.read_text().splitlines()]
    if not require(rows and rows[0][:2] == ["instance", "cell"], f"idle: {table} has no instance and cell header"):
        return
    macros = {plain(row[0]): row[1] for row in rows[1:] if len(row) > 1 and row[1].startswith(tuple(ENABLE_PINS))}

    masters = json.loads(design.read_text()).get("macros") or []
    for master in masters:
        if require(master.startswith(tuple(ENABLE_PINS)), f"idle: {master} has no known enable pins"):
            require(master in macros.values(), f"idle: {master} has no instance in {table}")

    setter = re.compile(r'^set "((?:[^"\\]|\\.)*)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(script.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = setter.match(line)
        name = re.sub(r"\\(.)", r"\1", match[1]) if match else ""
        if not name.startswith("::so::activity(") or not name.endswith(")"):
            check(False, f"idle: {script} line {number} not understood: {line[:80]}")
            return
        try:
            activity[name[len("::so::activity("):-1]] = (float(match[2]), float(match[3]))
        except ValueError:
            check(False, f"idle: {script} line {number} not understood: {line[:80]}")
            return

    pins = toggles = 0
    for instance, master in sorted(macros.items()):
        prefix = next(key for key in ENABLE_PINS if master.startswith(key))
        for pin, held_low in ENABLE_PINS[prefix]:
            found = activity.get(f"{instance}.{pin}")
            if not require(found is not None, f"idle: {instance}.{pin} has no activity from the run"):
                continue
            rate, high = found
            count = max(round(rate * window_ns * 1e-9), 1 if rate else 0)
            pins += 1
            toggles += count
            if rate != 0:
                check(False, f"idle: {instance}.{pin} toggles {count} times in the idle window")
            if held_low and high != 0:
                check(False, f"idle: {instance}.{pin} is high for {100 * high:.3g}% of the idle window")
    check(pins > 0 and toggles == 0, f"idle: {len(macros)} SRAMs, {pins} enable pins, {toggles} toggles in the idle window")


if idle:
    idle_enables(idle_folder, idle["window_ns"])
else:
    check(False, "idle: no measured idle run, so the SRAM enables are not checked")

print()
if failures:
    print(f"power_ratios: FAIL, {len(failures)} of the checks above")
    sys.exit(1)
print("power_ratios: PASS")
