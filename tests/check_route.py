#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py  CI check of the routed layout's flow reports
# ----------------------------------------------------------------------------
"""Usage: tests/check_route.py [FLOW_DIR]

Reads the route and final logs and the final DEF of the flow, and fails on a router
violation, an antenna violation, an unrouted net, or negative setup or hold slack at a
corner, unless tb/pending lists the item under its key (route_setup, route_hold,
route_drc, route_antenna, route_unrouted). A missing log or an unparsed figure fails.
"""
import re
import sys
from pathlib import Path

flow = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
pending_file = Path("tb/pending")
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

failures = []
listed = []


def judge(key, ok, text):
    if ok:
        print(f"PASS  {key:15s} {text}")
    elif key in pending:
        print(f"OPEN  {key:15s} {text} (listed in tb/pending)")
        listed.append(key)
    else:
        print(f"FAIL  {key:15s} {text}")
        failures.append(key)


def read(path):
    if not path.exists():
        print(f"FAIL  missing     {path}")
        failures.append(str(path))
        return ""
    return path.read_text(errors="replace")


# Slack per mode and corner
final_log = read(flow / "logs" / "final.log")
timing_log = read(flow / "logs" / "final_timing.log")
runs = re.findall(r"^final: (\S+) (\S+) setup WNS (\S+) TNS (\S+), hold WNS (\S+) TNS (\S+)", timing_log, re.M)
expected = {(mode, corner) for mode in ("func", "func_110", "scan_shift") for corner in ("ss", "ff")}
found = [(mode, corner) for mode, corner, *_ in runs]
if len(found) != len(expected) or set(found) != expected:
    missing = sorted(expected - set(found))
    judge("route_setup", False, f"{len(found)} slack lines in the final timing log, one for each of "
          f"{len(expected)} modes and corners expected" + (f", none for {missing}" if missing else ""))
for mode, corner, setup, setup_tns, hold, hold_tns in runs:
    judge("route_setup", float(setup) >= 0, f"{mode} {corner} setup WNS {setup} ns, TNS {setup_tns} ns")
    judge("route_hold", float(hold) >= 0, f"{mode} {corner} hold WNS {hold} ns, TNS {hold_tns} ns")

# Router and antenna checks of the final database
drc = re.findall(r"check_drc: (\d+) violations", final_log)
judge("route_drc", bool(drc) and int(drc[-1]) == 0,
      f"router check {drc[-1] if drc else 'not found'} violations")
antenna = re.findall(r"Found (\d+) (net|pin) violations", final_log)
judge("route_antenna", len(antenna) >= 2 and all(int(count) == 0 for count, _ in antenna),
      "antenna " + (", ".join(f"{count} {kind}" for count, kind in antenna) or "not found"))

# Unrouted signal nets in the final DEF
def_text = read(flow / "final" / "heze_demod.def")
nets = def_text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0] if "\nNETS " in def_text else ""
unrouted = []
for record in nets.split(";")[1:] if nets else []:
    body = record.strip()
    if not body.startswith("- "):
        continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])
    if len(pins) >= 2 and "ROUTED" not in body:
        unrouted.append(body.split()[1])
judge("route_unrouted", bool(nets) and not unrouted,
      f"{len(unrouted)} unrouted nets" + (f", such as {unrouted[0]}" if unrouted else "")
      if nets else "no NETS section in the final DEF")

print(f"route check: {len(failures)} failed, {len(listed)} listed as open")
sys.exit(1 if failures else 0)
