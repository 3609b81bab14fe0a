#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_netlist_fault.py  One wrong data pin in a netlist copy
# ----------------------------------------------------------------------------
"""Copies a netlist with the data pin of one register moved onto the data net of
another, so that a proof of the copy must fail.

Usage: plant_netlist_fault.py NETLIST COPY REGISTER OTHER
REGISTER and OTHER are register names as the netlist keeps them, for example
u_equalizer.error_real[3] and u_equalizer.error_real[4].
"""
import re
import sys


def data_pin(text, register):
    instance = re.escape("\\" + register)
    match = re.search(instance + r"\$\S*\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"plant_netlist_fault.py: no register {register}")
    pin = re.search(r"\.D\(([^()]*?)\s*\)", match.group(1))
    if pin is None:
        sys.exit(f"plant_netlist_fault.py: register {register} has no D pin")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


source, target, register, other = sys.argv[1:]
text = open(source).read()
start, end, old_net = data_pin(text, register)
new_net = data_pin(text, other)[2]
if old_net == new_net:
    sys.exit("plant_netlist_fault.py: both registers share one data net")
open(target, "w").write(text[:start] + new_net + text[end:])
print(f"{register}: D moved from {old_net} to {new_net}, the data net of {other}")
