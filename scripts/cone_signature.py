#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_signature.py  Structure of a register's data cone in a gate netlist
# ----------------------------------------------------------------------------
"""Usage: cone_signature.py NETLIST REGISTER [REGISTER ...]

For each register instance (the name as the netlist writes it, without the
leading backslash), walks the cone of its D pin back to register outputs,
macro outputs and ports, and prints the number of gates in the cone and a
signature of its structure. The signature hashes each gate's kind (the cell
name without its drive strength), the pin that the cone leaves it by, and the
signatures of its inputs by pin name; cone leaves count by the register or
port name. Net and gate names do not count, nor do drive strengths, so two
netlists that build the cone with the same gates in the same way give the
same signature, and any other build gives another one.

Exit 1 if the netlist cannot be read, a register is not found, or a net of the
cone has no driver and is not a port.
"""
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)\s*;")
PORT = re.compile(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cone_signature: {error}")
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name.lstrip("\\")] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                drivers[net.strip()] = (name.lstrip("\\"), pin)
    assigns = dict((a.strip(), b.strip()) for a, b in ASSIGN.findall(text))
    ports = {p.lstrip("\\") for p in PORT.findall(text)}
    return cells, drivers, assigns, ports


def signature(cells, drivers, assigns, ports, register):
    memo = {}
    gates = set()

    def walk(net):
        seen = set()
        while net in assigns and net not in drivers and net not in seen:
            seen.add(net)
            net = assigns[net]
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            memo[net] = "CONST:" + net
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            base = net.lstrip("\\").split("[")[0].strip()
            if base in ports:
                memo[net] = "PORT:" + net.lstrip("\\")
                return memo[net]
            sys.exit(f"cone_signature: net {net} has no driver and is no port")
        name, pin = driver
        kind, pins = cells[name]
        if pin in ("Q", "Q_N") or pin.startswith("dout"):
            memo[net] = "REG:" + re.sub(r"\$_\w+$", "", name) + ":" + pin
            return memo[net]
        memo[net] = "LOOP"
        gates.add(name)
        inputs = sorted((p, walk(n.strip())) for p, n in pins.items()
                        if p not in OUTPUT_PINS)
        plain = re.sub(r"_\d+$", "", kind.split("__")[-1])
        memo[net] = hashlib.sha256(repr((plain, pin, inputs)).encode()).hexdigest()
        return memo[net]

    if register not in cells:
        sys.exit(f"cone_signature: no register {register}")
    kind, pins = cells[register]
    if "D" not in pins:
        sys.exit(f"cone_signature: {register} has no D pin")
    top = walk(pins["D"].strip())
    return top[:12], len(gates)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sys.setrecursionlimit(200000)
    cells, drivers, assigns, ports = read(sys.argv[1])
    for register in sys.argv[2:]:
        digest, count = signature(cells, drivers, assigns, ports, register)
        print(f"{register}: {count} gates, signature {digest}")


if __name__ == "__main__":
    main()
