#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state_check.py    Icarus run for unknown outputs after reset
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import subprocess
import sys

OUTPUTS = 11
TIMEOUT = 900


def fail(message):
    print(f"FOUR STATE FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl-root", default=".", help="directory that the RTL paths of design.json are read from")
parser.add_argument("--work", default="build/four_state")
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design = json.load(open("design.json"))
root = pathlib.Path(options.rtl_root)
sources = [root / name for name in design["files"]]
models = [pathlib.Path("tb/models") / f"{macro}.sv" for macro in design["macros"]]
bench = pathlib.Path("tests/four_state_tb.sv")
for path in sources + models + [bench]:
    if not path.is_file():
        fail(f"missing file {path}")

work = pathlib.Path(options.work)
work.mkdir(parents=True, exist_ok=True)
binary = work / "four_state.vvp"
binary.unlink(missing_ok=True)

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(binary)]
command += [f"-I{root / include}" for include in design["inc"]]
# The bench goes first, so that its timescale (the design's 1ns/1ps) also
# holds for the RTL and the SRAM model, which set none.
command += [str(path) for path in [bench] + sources + models]
compiled = subprocess.run(command, capture_output=True, text=True)
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0 or not binary.is_file():
    for line in (compiled.stdout + compiled.stderr).splitlines()[:40]:
        print(line)
    fail(f"Icarus could not compile the RTL (exit {compiled.returncode}, log {work / 'compile.log'})")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

try:
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    fail(f"the run did not finish within {TIMEOUT} s")
log = run.stdout + run.stderr
(work / "run.log").write_text(log)
lines = log.splitlines()
for line in lines:
    if not line.startswith("VCD info"):
        print(line)

known = [line for line in lines if line.startswith("known  ")]
unknown = [line for line in lines if line.startswith("FOUR STATE FAIL")]
if run.returncode != 0:
    fail(f"vvp exited with {run.returncode}")
if unknown:
    sys.exit(1)
if len(known) != OUTPUTS or "FOUR STATE PASS" not in lines:
    fail(f"{len(known)} of {OUTPUTS} outputs reported known, and no verdict line")
