#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_window.py    Netlist bench run and its activity window
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import subprocess
import sys

TIMEOUT = 1800
TOGGLE = re.compile(r"^(.*):(0->1|1->0)$")


def fail(message):
    print(f"POWER WINDOW FAIL: {message}")
    sys.exit(1)


def run(arguments, log):
    try:
        result = subprocess.run([options.binary] + arguments, capture_output=True, text=True,
                                timeout=TIMEOUT, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(arguments)} did not finish within {TIMEOUT} s")
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0:
        fail(f"{options.binary} exited with {result.returncode} ({log})")
    return text.splitlines()


def figure(lines, name, log):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    if len(values) != 1 or not values[0].isdigit():
        fail(f"FIGURE {name} printed {len(values)} times in {log}")
    return int(values[0])


# Toggle counts of every cell pin and top-level net, from time 0 to to_ns
def toggles(to_ns, name):
    counts_file = work / f"{options.test}.{name}.dat"
    counts_file.unlink(missing_ok=True)
    log = counts_file.with_suffix(".log")
    lines = run(common + [f"+power_to_ns={to_ns}", f"+verilator+coverage+file+{counts_file}"] + period, log)
    if not any(line.startswith("POWER STOP AT") for line in lines):
        fail(f"the run did not reach {to_ns} ns ({log})")
    if not counts_file.is_file():
        fail(f"no toggle counts in {counts_file}")

    counts = collections.Counter()
    for number, line in enumerate(counts_file.read_text(errors="replace").splitlines(), 1):
        if line.startswith("#"):
            continue
        match = re.match(r"^C '(.*)' (\d+)$", line)
        if not match:
            fail(f"{counts_file}:{number} not understood")
        fields = dict(field.split("\x02", 1) for field in match.group(1).split("\x01") if field)
        if fields.get("page", "").split("/")[0] != "v_toggle":
            continue
        pin = TOGGLE.match(fields.get("o", ""))
        hierarchy = fields.get("h", "")
        if not pin or not (hierarchy + ".").startswith(options.scope + "."):
            continue
        instance = hierarchy[len(options.scope) + 1:]
        counts[(instance, pin.group(1))] += int(match.group(2))
    if not counts:
        fail(f"{counts_file} holds no cell pin under {options.scope}")
    return counts


# Verilator writes characters outside identifiers as __0 and two hex digits.
def demangle(name):
    return re.sub(r"__0([0-9a-fA-F]{2})", lambda match: chr(int(match.group(1), 16)), name)


# Cell pins of the netlist and the nets on them: {(instance, pin): net}
def connections(netlist):
    text = pathlib.Path(netlist).read_text()
    pins = {}
    for master, name, body in re.findall(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", body):
            pins[(name.lstrip("\\"), pin)] = net.lstrip("\\")
    if not pins:
        fail(f"no cell pin found in {netlist}")
    return pins


# SAIF names escape the characters that the database escapes.
def saif_name(name):
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


parser = argparse.ArgumentParser()
parser.add_argument("binary")
parser.add_argument("test")
parser.add_argument("saif")
parser.add_argument("--scope", default="riverton_d2d_tb.dut")
parser.add_argument("--period-ns", default="13.333")
parser.add_argument("--seed", default="1")
parser.add_argument("--netlist", required=True)
options = parser.parse_args()

saif = pathlib.Path(options.saif)
saif.unlink(missing_ok=True)
work = saif.parent

# Registers and memories start at zero. From a random start the bench does
# not pass on the RTL either, so such a run gives no trusted activity.
common = [f"+verilator+seed+{options.seed}", "+verilator+rand+reset+0", f"+test={options.test}"]
period = [f"+period_ns={options.period_ns}"]

# ----------------------------------------------------------------------------
# Whole run: the bench's verdict and its window
# ----------------------------------------------------------------------------

# The bench prints the window of each of these runs as two figures.
verdict_log = work / f"{options.test}.bench.log"
lines = run(common + [f"+verilator+coverage+file+{work / options.test}.bench.dat"] + period, verdict_log)
failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
if failures or "BENCH PASS" not in lines:
    for line in failures[:10]:
        print(line)
    fail(f"bench run {options.test} does not pass on the netlist ({verdict_log})")
start_ns = figure(lines, f"{options.test}_start_ns", verdict_log)
end_ns = figure(lines, f"{options.test}_end_ns", verdict_log)
if end_ns <= start_ns:
    fail(f"window {start_ns} to {end_ns} ns is empty")

# ----------------------------------------------------------------------------
# Toggles in the window, as the difference of two repeated runs
# ----------------------------------------------------------------------------

before = toggles(start_ns, "to_start")
after = toggles(end_ns, "to_end")
if before.keys() != after.keys():
    fail("the two runs count different pins")
window = {pin: after[pin] - before[pin] for pin in after}
if min(window.values()) < 0:
    fail("a pin toggles fewer times up to the window's end than up to its start")

# ----------------------------------------------------------------------------
# Cell pins from their nets
# ----------------------------------------------------------------------------

# Verilator's count on a cell's own input port can stay at zero while the
# net on it toggles (the clock pins of the flip-flops with a reset, run
# flow_6), so every cell pin takes the count of the netlist's net on it.
nets = {demangle(pin): count for (instance, pin), count in window.items() if not instance}
replaced = 0
differed = 0
for (instance, pin), net in connections(options.netlist).items():
    if net in ("1'b0", "1'b1"):
        count = 0
    elif net in nets:
        count = nets[net]
    else:
        fail(f"net {net} on {instance}/{pin} has no toggle count")
    if window.get((instance, pin)) != count:
        differed += 1
    window[(instance, pin)] = count
    replaced += 1
print(f"{options.test}: {replaced} cell pins take their net's count, {differed} of them differed from the cell's own")

# ----------------------------------------------------------------------------
# SAIF file
# ----------------------------------------------------------------------------

# Toggle counts carry no high time, so every pin is given a duty of one half.
duration_ps = (end_ns - start_ns) * 1000
pins = collections.defaultdict(list)
for (instance, pin), count in sorted(window.items()):
    pins[instance].append((pin, count))

text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_window.py")',
        "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration_ps})"]
for name in options.scope.split("."):
    text.append(f"(INSTANCE {name}")
# Top-level nets stand in the design's own scope, where only its ports are
# looked up.
for instance, entries in pins.items():
    if instance:
        text += [f"  (INSTANCE {saif_name(instance)}"]
    text += ["    (NET"]
    for pin, count in entries:
        text.append(f"      ({saif_name(pin)} (T0 {duration_ps // 2}) (T1 {duration_ps - duration_ps // 2}) "
                    f"(TX 0) (TC {count}))")
    text += ["    )"]
    if instance:
        text += ["  )"]
text += [")"] * len(options.scope.split(".")) + [")"]
saif.write_text("\n".join(text) + "\n")

toggled = sum(1 for count in window.values() if count > 0)
print(f"{options.test}: bench passes on the netlist; window {start_ns} to {end_ns} ns; "
      f"{len(window)} counted signals in {len(pins)} scopes, {toggled} toggle in the window")
