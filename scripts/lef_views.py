# ----------------------------------------------------------------------------
# lef_views.py  Macros and layer rules read from LEF text
# ----------------------------------------------------------------------------

import re
from collections import defaultdict


# ============================================================================
# Macros
# ============================================================================

# A pin keeps its direction, use, shapes and antenna figures. The kit and
# the routable abstract give one antenna figure a pin. Where one is given
# per layer (the 1.0 abstract), each counts the area reached up to that
# layer, so the largest is kept. A number that does not parse stops the
# reader with an exception.
def read_macros(path):
    macros = {}
    macro = pin = layer = section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}, "obs": defaultdict(list)}
                macros[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": [], "model": None,
                       "gate": None, "gate_model": None, "diffusion": None}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"][layer].append(box)
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif section == "pin" and key == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and key == "USE":
                pin["use"] = words[1]
            elif section == "pin" and key == "ANTENNAMODEL":
                pin["model"] = words[1]
            elif section == "pin" and key == "ANTENNAGATEAREA":
                pin["gate"] = max(pin["gate"] or 0.0, float(words[1]))
                pin["gate_model"] = pin["model"]
            elif section == "pin" and key == "ANTENNADIFFAREA":
                pin["diffusion"] = max(pin["diffusion"] or 0.0, float(words[1]))
            elif key == "END" and len(words) == 1:
                if section == "obs":
                    section = None
            elif key == "END" and section == "pin" and words[1] in macro["pins"]:
                section = None
            elif key == "END" and words[1] in macros:
                macro = None
    return macros


# ============================================================================
# Layer rules
# ============================================================================

# Minimum width and spacing of each routing layer. The kit gives spacing as
# a table (PARALLELRUNLENGTH 0, WIDTH 0 first), and its plain SPACING lines
# are commented out, so the first entry of the table is taken, or the least
# plain SPACING where there is no table.
def read_layer_rules(path):
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    rules = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        statements = [statement.split() for statement in body.split(";")]
        if ["TYPE", "ROUTING"] not in statements:
            continue
        width = None
        spacings = []
        for words in statements:
            if words[:1] == ["WIDTH"] and len(words) == 2:
                width = float(words[1])
            elif words[:1] == ["SPACING"]:
                spacings.append(float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                row = words.index("WIDTH")
                spacings.append(float(words[row + 2]))
        rules[name] = {"width": width, "spacing": min(spacings) if spacings else None}
    return rules
