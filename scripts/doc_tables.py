#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# doc_tables.py  Build figures for the integration notes
# ----------------------------------------------------------------------------
"""Write the tables of doc/generated from the outputs of one build."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SIDES = ("north", "east", "south", "west")
EDGE_TOLERANCE = 0.001


class InputError(Exception):
    pass


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text()


# ============================================================================
# LEF pins
# ============================================================================

def parse_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise InputError(f"{path}: pin {name}: unreadable line '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    if not pins:
        raise InputError(f"{path}: no pins")

    # Obstruction layers and whether each covers the whole die
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = map(float, words[1:5])
            whole = x0 <= 0 and y0 <= 0 and x1 >= width - EDGE_TOLERANCE and y1 >= height - EDGE_TOLERANCE
            obstructions[layer] = obstructions.get(layer, False) or whole
    return width, height, pins, obstructions


def pin_side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touches = []
    if abs(y1 - height) < EDGE_TOLERANCE:
        touches.append("north")
    if abs(x1 - width) < EDGE_TOLERANCE:
        touches.append("east")
    if abs(y0) < EDGE_TOLERANCE:
        touches.append("south")
    if abs(x0) < EDGE_TOLERANCE:
        touches.append("west")
    return touches


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_pins(width, height, pins):
    """One row per pin: side, layer and the centre along its edge, in um."""
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        touches = pin_side(shape, width, height)
        if len(touches) != 1:
            raise InputError(f"pin {name} touches edges {touches or 'none'}")
        side = touches[0]
        _, x0, y0, x1, y1 = shape
        position = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
        bus, bit = split_name(name)
        rows.append({"name": name, "bus": bus, "bit": bit, "side": side,
                     "layer": shape[0], "position": position,
                     "direction": pin["direction"].lower()})
    return rows


def group_buses(rows):
    groups = {}
    for row in rows:
        groups.setdefault((row["side"], row["bus"], row["layer"]), []).append(row)
    summary = []
    for (side, bus, layer), members in groups.items():
        bits = [row["bit"] for row in members if row["bit"] is not None]
        label = f"{bus}[{max(bits)}:{min(bits)}]" if bits else bus
        positions = [row["position"] for row in members]
        summary.append({"side": side, "label": label, "layer": layer,
                        "direction": members[0]["direction"], "count": len(members),
                        "low": min(positions), "high": max(positions)})
    summary.sort(key=lambda row: (SIDES.index(row["side"]), row["low"]))
    return summary


def supply_pins(width, height, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        places = {"west": [], "east": [], "across": [], "inside": []}
        layers = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            layers.add(layer)
            if x0 < EDGE_TOLERANCE and x1 > width - EDGE_TOLERANCE:
                places["across"].append((y0 + y1) / 2)
            elif x0 < EDGE_TOLERANCE:
                places["west"].append((y0 + y1) / 2)
            elif x1 > width - EDGE_TOLERANCE:
                places["east"].append((y0 + y1) / 2)
            else:
                places["inside"].append((y0 + y1) / 2)
        rows.append({"name": name, "use": pin["use"].lower(), "layers": ", ".join(sorted(layers)),
                     **{key: sorted(value) for key, value in places.items()}})
    if not rows:
        raise InputError("the LEF has no supply pin")
    return rows


# ============================================================================
# Clock report
# ============================================================================

CLOCK_ROW = re.compile(
    r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?[\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+(\d+)"
    r"\s+(-?[\d.]+)\s+([\d.]+)\s+(pass|FAIL.*)$")


def parse_clocks(path):
    lines = read_text(path).splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("Clock ") and "Insertion" in line)
    except StopIteration:
        raise InputError(f"{path}: no table of the clock script")
    source = next((line.split("parasitics", 1)[1].strip() for line in lines[:start]
                   if line.startswith("check_clocks:") and "parasitics" in line), "unknown")
    rows = []
    verdict = None
    for line in lines[start + 2:]:
        if not line.strip():
            continue
        if line.startswith("check_clocks:"):
            verdict = line.split(":", 1)[1].strip()
            break
        match = CLOCK_ROW.match(line)
        if not match:
            raise InputError(f"{path}: unparsed line '{line}'")
        fields = match.groups()
        rows.append({"clock": fields[0], "corner": fields[1], "sinks": int(fields[2]),
                     "insertion": float(fields[3]), "insertion_limit": float(fields[4]),
                     "skew": float(fields[5]), "skew_limit": float(fields[6]),
                     "result": fields[10]})
    if verdict is None:
        raise InputError(f"{path}: the table has no closing verdict line")
    if not rows:
        raise InputError(f"{path}: the table is empty")
    return source, verdict, rows


# ============================================================================
# Scan chains
# ============================================================================

def parse_scan(path):
    rows = []
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise InputError(f"{path}: unparsed line '{line}'")
        rows.append({"chain": int(words[0]), "clock": words[1], "length": int(words[2])})
    if not rows:
        raise InputError(f"{path}: no chain")
    return rows


# ============================================================================
# IR drop
# ============================================================================

def find_ir(signoff_dir, chosen=None):
    """The named sign-off report, or else the newest that ran the ir check."""
    if chosen:
        reports = [signoff_dir / chosen / "report.json"]
        read_text(reports[0])
    else:
        reports = sorted(signoff_dir.glob("*/report.json"), key=lambda path: path.stat().st_mtime)
    for path in reversed(reports):
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
        check = report.get("checks", {}).get("ir")
        if check:
            return path, report, check
    raise InputError(f"no report under {signoff_dir} holds the ir check")


def figure(check, name, path):
    value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: the ir check gives no {name}")
    return float(value)


# ============================================================================
# Output
# ============================================================================

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def shown(path):
    """A build path as the project names it, build/ and below."""
    parts = path.resolve().parts
    return "/".join(parts[parts.index("build"):]) if "build" in parts else str(path)


def write(out_dir, name, sources, run, body):
    listed = ", ".join(f"``{shown(path)}`` (sha256 {digest(path)})" for path in sources)
    head = f".. {name}  Generated by scripts/doc_tables.py from run {run}, edits are overwritten\n\n"
    tail = f"\nGenerated by ``scripts/doc_tables.py`` from run {run}"
    tail += f", reading {listed}.\n" if listed else ".\n"
    (out_dir / name).write_text(head + body + tail)


def pin_tables(out_dir, lef, run, width, height, pins, obstructions):
    sources = [lef]
    rows = signal_pins(width, height, pins)

    summary = group_buses(rows)
    body = table(["Side", "Pins", "Direction", "Layer", "Position (um)"],
                 [[row["side"], f"``{row['label']}``", row["direction"], row["layer"],
                   f"{row['low']:.2f}" if row["count"] == 1
                   else f"{row['low']:.2f} to {row['high']:.2f}"] for row in summary],
                 [10, 30, 12, 10, 38])
    write(out_dir, "pins.rst", sources, run, body)

    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["position"]))
    body = table(["Pin", "Side", "Layer", "Position (um)"],
                 [[f"``{row['name']}``", row["side"], row["layer"], f"{row['position']:.3f}"]
                  for row in rows],
                 [40, 20, 20, 20])
    write(out_dir, "pin_list.rst", sources, run, body)

    supplies = supply_pins(width, height, pins)
    body = table(["Net", "Use", "Layer", "West ends", "East ends", "Full-width straps", "Inside"],
                 [[f"``{row['name']}``", row["use"], row["layers"],
                   len(row["west"]), len(row["east"]), len(row["across"]), len(row["inside"])]
                  for row in supplies],
                 [12, 10, 10, 14, 14, 22, 10])
    straps = sorted({y for row in supplies for y in row["west"] + row["east"] + row["across"]})
    body += (f"\nThe die is {width:.2f} x {height:.2f} um. The strap centres lie from "
             f"y = {straps[0]:.2f} to {straps[-1]:.2f} um.\n") if straps else ""
    whole = [layer for layer, covers in obstructions.items() if covers]
    partial = [layer for layer, covers in obstructions.items() if not covers]
    if whole:
        body += f"\nThe abstract obstructs the whole die on {', '.join(whole)}.\n"
    if partial:
        body += f"\nIt obstructs part of the die on {', '.join(partial)}.\n"
    write(out_dir, "supply_pins.rst", sources, run, body)


def clock_table(out_dir, report, run, older_than):
    source, verdict, rows = parse_clocks(report)
    body = table(["Clock", "Corner", "Sinks", "Insertion (ns)", "Limit (ns)", "Skew (ns)",
                  "Limit (ns)", "Result"],
                 [[row["clock"], row["corner"], row["sinks"], f"{row['insertion']:.3f}",
                   f"{row['insertion_limit']:.3f}", f"{row['skew']:.3f}",
                   f"{row['skew_limit']:.3f}", row["result"]] for row in rows],
                 [10, 8, 8, 14, 10, 10, 10, 20])
    body += f"\nParasitics {source}. The clock script ends with {verdict}.\n"
    if older_than:
        body += (f"\nThis report is older than ``{shown(older_than)}``, so it was made on an "
                 f"earlier layout than the other tables.\n")
    write(out_dir, "clocks.rst", [report], run, body)


def scan_table(out_dir, chains, run):
    rows = parse_scan(chains)
    body = table(["Chain", "Ports", "Domain", "Flops"],
                 [[row["chain"], f"``scan_in[{row['chain']}]``, ``scan_out[{row['chain']}]``",
                   row["clock"], row["length"]] for row in rows],
                 [10, 50, 20, 20])
    write(out_dir, "scan_chains.rst", [chains], run, body)


def ir_table(out_dir, signoff_dir, run, skip, chosen):
    name = "ir_drop.rst"
    if skip:
        body = (f"No IR drop is given for this run. No report under ``{shown(signoff_dir)}`` held "
                f"the sign-off ir check when the tables were generated.\n")
        write(out_dir, name, [], run, body)
        return
    report, whole, check = find_ir(signoff_dir, chosen)
    drop_mv = figure(check, "ir_drop_mv", report)
    drop_pct = figure(check, "ir_drop_pct", report)
    items = check.get("items", [])
    if not items:
        raise InputError(f"{report}: the ir check has no item")
    body = table(["Item", "Status", "Drop and place"],
                 [[f"``{item.get('name', '')}``", item.get("status", ""), item.get("text", "")]
                  for item in items],
                 [16, 10, 74])
    layouts = [key for key in whole.get("inputs", {}) if key.endswith((".odb", ".def"))]
    body += (f"\nThe worst drop is {drop_mv:.1f} mV, {drop_pct:.2f}% of the supply, and the check "
             f"reports {check.get('status', 'no status')}. The sign-off run in "
             f"``{shown(report.parent)}`` judged ``{', '.join(layouts) or 'an unnamed layout'}``.\n")
    for note in check.get("notes", []):
        body += f"\nSign-off note: {note}.\n"
    write(out_dir, name, [report], run, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the run that made the build, as runs/ names it")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--out", default="doc/generated", type=Path)
    parser.add_argument("--skip", action="append", default=[], choices=["ir"])
    parser.add_argument("--allow-stale", action="store_true",
                        help="accept a clock report older than the hand-off LEF, and say so")
    parser.add_argument("--ir-report", help="folder under build/signoff that holds the ir check")
    args = parser.parse_args()

    flow = args.build / "flow"
    lef = flow / "handoff" / "heze_demod.lef"
    clocks = flow / "logs" / "check_clocks.log"
    chains = flow / "scan_chains.txt"

    # Every input is read before anything is written
    try:
        width, height, pins, obstructions = parse_lef(lef)
        signal_pins(width, height, pins)
        supply_pins(width, height, pins)
        parse_clocks(clocks)
        stale = lef if clocks.stat().st_mtime < lef.stat().st_mtime else None
        if stale and not args.allow_stale:
            raise InputError(f"{clocks} is older than {lef}, so it may belong to another layout")
        parse_scan(chains)
        if "ir" not in args.skip:
            find_ir(args.build / "signoff", args.ir_report)
    except InputError as error:
        print(f"doc_tables: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    pin_tables(args.out, lef, args.run, width, height, pins, obstructions)
    clock_table(args.out, clocks, args.run, stale)
    scan_table(args.out, chains, args.run)
    ir_table(args.out, args.build / "signoff", args.run, "ir" in args.skip, args.ir_report)
    print(f"doc_tables: wrote {args.out} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
