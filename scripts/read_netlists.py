# ----------------------------------------------------------------------------
# read_netlists.py  Hand-off netlists against the abstract and kit views
# ----------------------------------------------------------------------------
# Run: python3 scripts/read_netlists.py HANDOFF_DIR [TOP]
# Env: CELL_LEF, SRAM_KIT_LEF (defaults from PDK_ROOT)

import os
import sys
from collections import Counter, defaultdict

from lef_views import read_macros
from netlist_views import Netlist, NetlistError

handoff = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) > 2 else "heze_demod"
kit_dir = f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/sky130A/libs.ref"
cell_lef = os.environ.get("CELL_LEF", f"{kit_dir}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
sram_lef = os.environ.get("SRAM_KIT_LEF",
                          f"{kit_dir}/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")

TOLERANCE = 1e-4
EXAMPLES = ["adc_clk", "bbf_in[113]", "sym_valid", "prdata[0]", "stop_ack[0]"]
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
LISTED = 8

faults = []


def fault(text):
    faults.append(text)
    print("FAIL  " + text)


def fault_group(what, names):
    if names:
        shown = " ".join(sorted(names)[:LISTED])
        fault(f"{len(names)} {what}: {shown}{' ...' if len(names) > LISTED else ''}")


# ============================================================================
# Views
# ============================================================================

lef = read_macros(f"{handoff}/{top_name}.lef")[top_name]
pins = lef["pins"]
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
cell_macros = read_macros(cell_lef)
kit = {**cell_macros, **read_macros(sram_lef)}

netlists = {}
for view in (f"{top_name}.v", f"{top_name}_pwr.v"):
    path = f"{handoff}/{view}"
    if not os.path.exists(path):
        fault(f"{view} missing")
        continue
    try:
        netlists[view] = Netlist(path)
    except (NetlistError, ValueError, IndexError) as error:
        fault(f"{view} not read: {error}")
        continue
    netlist = netlists[view]
    print(f"{view}: {len(netlist.ports)} port bits, {len(netlist.buses)} buses, "
          f"{len(netlist.instances)} instances")

# ============================================================================
# Ports
# ============================================================================

# The timing netlist has the signal pins as ports, the power netlist the
# supply pins as well
for view, netlist in netlists.items():
    expected = pins if view.endswith("_pwr.v") else signal_pins
    declared = {name.split("[")[0] for name in netlist.ports}
    for name in sorted(set(netlist.header) ^ declared):
        fault(f"{view}: {name} is in the module's port list or its declarations, not both")
    for name in sorted(set(netlist.ports) - set(expected)):
        fault(f"port {name} of {view} has no LEF pin")
    for name in sorted(set(expected) - set(netlist.ports)):
        fault(f"LEF pin {name} is no port of {view}")
    for name in sorted(set(netlist.ports) & set(expected)):
        if netlist.ports[name] != expected[name]["direction"]:
            fault(f"{view}: {name} {netlist.ports[name]}, LEF {expected[name]['direction']}")
    lef_buses = Counter(name.split("[")[0] for name in expected if "[" in name)
    for bus, count in sorted(netlist.buses.items()):
        if lef_buses.get(bus) != count:
            fault(f"{view}: bus {bus} of {count} bits, LEF {lef_buses.get(bus, 0)}")

# ============================================================================
# Antenna figures
# ============================================================================

# Gate and diffusion areas of every cell pin on each port's net, from the
# cell LEF. A port net that reaches a cell without antenna figures in that
# LEF (the SRAM) cannot be summed, so it fails.
timing = netlists.get(f"{top_name}.v")
if timing is not None:
    port_nets = {timing.find(name): name for name in timing.ports}
    loads = defaultdict(list)
    for instance, (cell, connections) in timing.instances.items():
        for pin, net in connections.items():
            if net is not None and timing.find(net) in port_nets:
                loads[timing.find(net)].append((instance, cell, pin))

    mismatched = []
    for name in sorted(set(timing.ports) & set(signal_pins)):
        gate = diffusion = 0.0
        summed = Counter()
        for instance, cell, pin in loads[timing.find(name)]:
            if cell not in cell_macros or pin not in kit[cell]["pins"]:
                fault(f"{name}: reaches {instance} ({cell}/{pin}), which the cell LEF does not give")
                continue
            gate += kit[cell]["pins"][pin]["gate"] or 0.0
            diffusion += kit[cell]["pins"][pin]["diffusion"] or 0.0
            summed[f"{cell.replace('sky130_fd_sc_hd__', '')}/{pin}"] += 1
        lef_pin = signal_pins[name]
        lef_gate = lef_pin["gate"] or 0.0
        lef_diffusion = lef_pin["diffusion"] or 0.0
        if abs(gate - lef_gate) > TOLERANCE or abs(diffusion - lef_diffusion) > TOLERANCE:
            mismatched.append(name)
            if len(mismatched) <= LISTED:
                fault(f"{name}: LEF gate {lef_gate:.4f} diffusion {lef_diffusion:.4f} um2, "
                      f"netlist gate {gate:.4f} diffusion {diffusion:.4f} um2")
        if lef_pin["gate"] and lef_pin["gate_model"] != "OXIDE1":
            fault(f"{name}: ANTENNAGATEAREA without a preceding ANTENNAMODEL OXIDE1")
        if name in EXAMPLES:
            cells = ", ".join(f"{count} {cell}" for cell, count in sorted(summed.items()))
            print(f"antenna {name:<12} gate {gate:.4f} diffusion {diffusion:.4f} um2 "
                  f"(LEF {lef_gate:.4f} {lef_diffusion:.4f}) from {cells}")
    if len(mismatched) > LISTED:
        fault(f"{len(mismatched)} pins with antenna figures other than the netlist's")

    fault_group("input pins without ANTENNAGATEAREA",
                [name for name, pin in signal_pins.items() if pin["direction"] == "INPUT" and not pin["gate"]])
    fault_group("output pins without ANTENNADIFFAREA",
                [name for name, pin in signal_pins.items() if pin["direction"] == "OUTPUT" and not pin["diffusion"]])
    print(f"antenna: {len(signal_pins) - len(mismatched)} of {len(signal_pins)} pins agree within {TOLERANCE} um2")

# ============================================================================
# Supply connections
# ============================================================================

# Every supply pin of every instance is tied to VDD (USE POWER) or VSS (USE
# GROUND). The two netlists must hold the same instances with the same
# cells and signal connections.
power = netlists.get(f"{top_name}_pwr.v")
if power is not None:
    unknown = set()
    unsupplied = []
    for instance, (cell, connections) in power.instances.items():
        if cell not in kit:
            unknown.add(cell)
            continue
        for pin, view in kit[cell]["pins"].items():
            wanted = SUPPLY_NETS.get(view["use"])
            if wanted and power.find(connections.get(pin, "")) != power.find(wanted):
                unsupplied.append(f"{instance}/{pin}={connections.get(pin, 'open')}")
    fault_group("cells of the power netlist not in the kit LEFs", unknown)
    fault_group("supply pins not tied to their supply in the power netlist", unsupplied)
    print(f"power netlist: {len(power.instances)} instances, {len(unsupplied)} supply pins off their supply")

if power is not None and timing is not None:
    fault_group("instances of the timing netlist only", set(timing.instances) - set(power.instances))
    fault_group("instances of the power netlist only", set(power.instances) - set(timing.instances))
    changed = []
    for instance in set(timing.instances) & set(power.instances):
        cell, connections = timing.instances[instance]
        power_cell, power_connections = power.instances[instance]
        supply = {pin for pin, view in kit.get(cell, {"pins": {}})["pins"].items() if view["use"] in SUPPLY_NETS}
        signals = {pin: net for pin, net in power_connections.items() if pin not in supply}
        if cell != power_cell or signals != connections:
            changed.append(instance)
    fault_group("instances whose cell or signal connections differ between the netlists", changed)

print(f"read_netlists: {len(faults)} mismatches")
sys.exit(1 if faults else 0)
