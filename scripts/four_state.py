# ==========================================================================
# four_state.py: Icarus reset check of the RTL control outputs
# ==========================================================================

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL files of design.json")
parser.add_argument("--plant", help="sed script applied to the RTL file of the same name")
arguments = parser.parse_args()

HARNESS = "scripts/four_state.sv"
COMPILE_TIMEOUT_S = 300
RUN_TIMEOUT_S = 120
started = time.time()


def fail(message):
    print(f"four_state: FAIL  {message}")
    sys.exit(1)


os.makedirs(arguments.work, exist_ok=True)
design = json.load(open("design.json"))

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
sources = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        fail(f"design.json names {path} outside rtl/")
    source = os.path.join(arguments.rtl, path[len("rtl/"):])
    if not os.path.isfile(source):
        fail(f"{source} does not exist")
    sources.append(source)

# A planted fault goes into a copy of the RTL in the work folder
if arguments.plant:
    planted_dir = os.path.join(arguments.work, "rtl")
    os.makedirs(planted_dir, exist_ok=True)
    target = os.path.splitext(os.path.basename(arguments.plant))[0] + ".sv"
    copies = []
    for source in sources:
        copy = os.path.join(planted_dir, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    planted = os.path.join(planted_dir, target)
    if planted not in copies:
        fail(f"{arguments.plant} names {target}, which is not an RTL file of design.json")
    subprocess.run(["sed", "-i", "-f", arguments.plant, planted], check=True)
    original = os.path.join(arguments.rtl, target)
    if open(planted).read() == open(original).read():
        fail(f"{arguments.plant} changed nothing in {target}")
    print(f"four_state: {arguments.plant} planted in {planted}")
    sources = copies

# The root clock gates instantiate the kit's ICG cell, whose model is read
# from the platform in place.
platform = os.environ.get("PLATFORM_DIR")
if platform is None:
    fail("PLATFORM_DIR is not in the environment (run through make)")
cell_models = sorted(glob.glob(os.path.join(platform, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v")))
if len(cell_models) != 1:
    fail(f"expected one sequential cell model under {platform}/verilog/stdcell, found {len(cell_models)}")
macro_models = [f"sim/macros/{name}.sv" for name in design["macros"]]

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------
# Concurrent assertions are left out because Icarus does not run them;
# immediate assertions stay in and count as failures.
binary = os.path.join(arguments.work, "four_state.vvp")
if os.path.exists(binary):
    os.remove(binary)
command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", binary,
           HARNESS] + sources + macro_models + cell_models
compile_log = os.path.join(arguments.work, "compile.log")
with open(compile_log, "w") as log:
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {COMPILE_TIMEOUT_S} s")
if result.returncode != 0 or not os.path.exists(binary):
    for line in open(compile_log):
        if "error:" in line or "assert:" in line:
            print(f"four_state: {line.rstrip()}")
    fail(f"iverilog could not compile the RTL, see {compile_log}")

run_log = os.path.join(arguments.work, "four_state.log")
with open(run_log, "w") as log:
    try:
        result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {RUN_TIMEOUT_S} s")

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
lines = [line.rstrip() for line in open(run_log)]
results = [line for line in lines if line.startswith("four_state:")]
assertions = [line for line in lines if line.startswith("ERROR:")]
for line in results:
    print(line)
for line in sorted(set(assertions))[:10]:
    print(f"four_state: FAIL  RTL assertion {line[len('ERROR: '):]}")
if assertions:
    print(f"four_state: FAIL  {len(assertions)} RTL assertion reports in all")
passed = (result.returncode == 0 and not assertions
          and any(line.startswith("four_state: PASS") for line in results)
          and not any(" FAIL" in line for line in results))
elapsed = time.time() - started
if not passed:
    fail(f"see {run_log} ({elapsed:.0f} s)")
print(f"four_state: PASS  in {elapsed:.0f} s")
