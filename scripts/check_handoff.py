#!/usr/bin/env python3
# Hand-off views against each other

import argparse
import gzip
import glob
import os
import re
import sys

# Pin and grid layers of each level, from the floorplan and power grid
LEVELS = {
    "ciu_tile": {"signal": {"M5"}, "power": {"M6"}, "top_layer": 6},
    "ciu_top": {"signal": {"M4", "M5"}, "power": {"M9"}, "top_layer": 9,
                # The GPU owns every third M7 track (x = 0.016 + 0.192 k um),
                # which the abstract leaves open with the M7 spacing beside
                # it: the obstruction covers 0.096 of every 0.192 um
                "reserved": {"layer": "M7", "first": 0.016, "step": 0.192, "share": 0.5}},
}
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
EDGE_TOLERANCE = 0.001

failures = []


def report(ok, text):
    print(f"Handoff: {'ok  ' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(path, design):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(design) + r"\b", text, re.M)
    if not start:
        return None, None
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            bits = expand(name.strip(), None if msb is None else int(msb), None if lsb is None else int(lsb))
            for bit in bits:
                ports[bit] = direction
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", body, re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return ports, masters


def lef_macro(path, design):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            section = "macro" if words[1] == design else None
        elif section is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            pin = None
            section = "obs"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif key == "END" and len(words) > 1 and words[1] == design:
            break
    return macro


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 <= EDGE_TOLERANCE:
        return "south"
    if y1 >= height - EDGE_TOLERANCE:
        return "north"
    if x0 <= EDGE_TOLERANCE:
        return "west"
    if x1 >= width - EDGE_TOLERANCE:
        return "east"
    return None


def liberty(path):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
    pins = {}
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2)
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(key + r"\s*:\s*([-0-9.]+)", text)
        nominal[key] = float(found.group(1)) if found else None
    return (cell.group(1) if cell else None), pins, nominal, text


def platform_nominal(corner):
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        return None
    opener = gzip.open if files[0].endswith(".gz") else open
    with opener(files[0], "rt") as handle:
        head = handle.read(20000)
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(key + r"\s*:\s*([-0-9.]+)", head)
        nominal[key] = float(found.group(1)) if found else None
    return nominal


def check_netlists(folder, design):
    print(f"Handoff: {design} netlists")
    ports, masters = netlist_ports(os.path.join(folder, f"{design}.v"), design)
    report(ports is not None and len(ports) > 0, f"{design}.v holds module {design} with {len(ports or {})} port bits")
    if not ports:
        return None
    physical = {name: count for name, count in masters.items() if PHYSICAL.match(name)}
    report(not physical, f"{design}.v has no fill, tap or decap cells"
           + (": " + ", ".join(f"{count} {name}" for name, count in sorted(physical.items())) if physical else ""))
    full_ports, full_masters = netlist_ports(os.path.join(folder, f"{design}.physical.v"), design)
    report(full_ports == ports, f"{design}.physical.v has the same {len(ports)} port bits")
    full_physical = {name: count for name, count in (full_masters or {}).items() if PHYSICAL.match(name)}
    taps = sum(count for name, count in full_physical.items() if name.startswith("TAPCELL"))
    report(taps > 0, f"{design}.physical.v holds the physical cells: "
           + (", ".join(f"{count} {name}" for name, count in sorted(full_physical.items())) or "none"))
    logical = sum(masters.values())
    report(sum((full_masters or {}).values()) - sum(full_physical.values()) == logical,
           f"{design}.physical.v holds the {logical} other instances of {design}.v")
    return ports


def check_lef(folder, design, ports):
    print(f"Handoff: {design} abstract")
    rules = LEVELS[design]
    macro = lef_macro(os.path.join(folder, f"{design}.lef"), design)
    report(macro["size"] is not None, f"{design}.lef has macro {design} with a size"
           + (" of %.3f x %.3f um" % macro["size"] if macro["size"] else ""))
    if macro["size"] is None:
        return None
    width, height = macro["size"]
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    report(not missing and not extra, f"LEF pins equal the netlist's {len(ports)} ports"
           + (f" (missing {len(missing)}: {' '.join(missing[:5])}; extra {len(extra)}: {' '.join(extra[:5])})" if missing or extra else ""))
    wrong = [name for name, pin in signal.items() if name in ports and pin["direction"] != ports[name].upper()]
    report(not wrong, f"LEF pin directions match the netlist" + (f" (not {' '.join(wrong[:5])})" if wrong else ""))

    # Pin table by edge and layer
    table = {}
    off_edge = []
    off_layer = []
    for name, pin in signal.items():
        if not pin["shapes"]:
            off_edge.append(name)
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge is None:
            off_edge.append(name)
        if layer not in rules["signal"]:
            off_layer.append(name)
        entry = table.setdefault((edge, layer), {"count": 0, "low": None, "high": None})
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        entry["count"] += 1
        entry["low"] = along if entry["low"] is None else min(entry["low"], along)
        entry["high"] = along if entry["high"] is None else max(entry["high"], along)
    for (edge, layer), entry in sorted(table.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        print(f"Handoff:        {entry['count']} pins on the {edge} edge on {layer}, "
              f"{entry['low']:.3f} to {entry['high']:.3f} um along it")
    report(not off_edge, "every signal pin touches the outline" + (f" (not {' '.join(off_edge[:5])})" if off_edge else ""))
    report(not off_layer, f"every signal pin is on {' or '.join(sorted(rules['signal']))}"
           + (f" (not {' '.join(off_layer[:5])})" if off_layer else ""))
    uses = {name: pin["use"] for name, pin in power.items()}
    report(uses == {"VDD": "POWER", "VSS": "GROUND"}, "power pins VDD and VSS: "
           + ", ".join(f"{name} {use}" for name, use in sorted(uses.items())))
    layers = {layer for pin in power.values() for layer, _ in pin["shapes"]}
    report(layers and layers <= rules["power"], f"power pins on {' '.join(sorted(layers)) or 'no layer'}")

    # Obstructions on every routing layer up to the level's top
    needed = [f"M{level}" for level in range(1, rules["top_layer"] + 1)]
    cover = {}
    for layer in needed:
        boxes = macro["obstructions"].get(layer, [])
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        cover[layer] = area / (width * height)
    print("Handoff:        obstructions cover " + ", ".join(f"{layer} {100 * cover[layer]:.1f}%" for layer in needed))
    reserved = rules.get("reserved")
    full = [layer for layer in needed if not reserved or layer != reserved["layer"]]
    report(all(cover[layer] > 0.5 for layer in full), f"obstructions on {', '.join(full)}")
    if reserved:
        # The reserved layer is covered to its share, and no obstruction
        # crosses an owned track's centre line
        layer = reserved["layer"]
        tracks = int((width - reserved["first"]) / reserved["step"]) + 1
        covered = 0
        for box in macro["obstructions"].get(layer, []):
            first = max(0, int((box[0] - reserved["first"]) / reserved["step"]) - 1)
            for index in range(first, tracks):
                x = reserved["first"] + index * reserved["step"]
                if x > box[2]:
                    break
                if box[0] < x < box[2]:
                    covered += 1
        report(cover[layer] >= reserved["share"] - 0.001 and covered == 0,
               f"obstructions on {layer} cover {100 * cover[layer]:.1f}% (at least {100 * reserved['share']:.0f}%) "
               f"and leave the GPU's {tracks} tracks open ({covered} covered)")
    return macro["size"]


def check_liberty(folder, design, ports):
    print(f"Handoff: {design} Liberty")
    texts = {}
    for role, corner in CORNERS:
        path = os.path.join(folder, f"{design}_{role}.lib")
        cell, pins, nominal, text = liberty(path)
        texts[role] = re.sub(r"^library\s*\([^)]*\)", "", text, count=1)
        signal = {name: direction for name, direction in pins.items() if name not in ("VDD", "VSS")}
        report(cell == design, f"{design}_{role}.lib describes cell {cell}")
        missing = sorted(set(ports) - set(signal))
        extra = sorted(set(signal) - set(ports))
        report(not missing and not extra, f"{design}_{role}.lib has the {len(ports)} ports"
               + (f" (missing {len(missing)}: {' '.join(missing[:5])}; extra {len(extra)}: {' '.join(extra[:5])})" if missing or extra else ""))
        expected = platform_nominal(corner)
        report(expected is not None and nominal == expected,
               f"{design}_{role}.lib is at {corner}: {nominal['nom_voltage']} V, {nominal['nom_temperature']} C"
               + (f" (the kit's {corner} is {expected['nom_voltage']} V, {expected['nom_temperature']} C)" if expected and nominal != expected else ""))
    roles = [role for role, _ in CORNERS]
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            report(texts[first] != texts[second], f"{design}_{first}.lib and {design}_{second}.lib differ")


def check_gds(folder, design, size, black_boxes):
    print(f"Handoff: {design} GDS")
    try:
        import klayout.db as db
    except ImportError:
        report(False, "klayout.db cannot be imported, so the GDS is not read")
        return
    layout = db.Layout()
    layout.read(os.path.join(folder, f"{design}.gds"))
    top_cells = [cell.name for cell in layout.top_cells()]
    report(top_cells == [design], f"{design}.gds has the one top cell {design}" + (f" (found {' '.join(top_cells)})" if top_cells != [design] else ""))
    top = layout.cell(design)
    if top is None:
        return
    box = top.dbbox()
    print(f"Handoff:        {layout.cells()} cells, top cell extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if size is not None:
        inside = box.left >= -EDGE_TOLERANCE and box.bottom >= -EDGE_TOLERANCE and \
            box.right <= size[0] + EDGE_TOLERANCE and box.top <= size[1] + EDGE_TOLERANCE
        report(inside and box.width() > 0.95 * size[0] and box.height() > 0.95 * size[1],
               "the layout fills the abstract's outline and stays inside it")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != design)
    unexpected = [name for name in empty if name not in black_boxes]
    report(not unexpected, "every cell has layout but the black boxes"
           + (f" ({len(unexpected)} empty: {' '.join(unexpected[:5])})" if unexpected else ""))
    for name in black_boxes:
        cell = layout.cell(name)
        if cell is None:
            report(False, f"black box {name} is in the layout")
        else:
            print(f"Handoff:        {name} is a black box ({'empty' if cell.is_empty() else 'not empty'})")
    for name in ("ciu_tile",) if design == "ciu_top" else ():
        cell = layout.cell(name)
        report(cell is not None and not cell.is_empty(), f"the tile's layout is merged under {name}")


def main():
    parser = argparse.ArgumentParser(description="compare a level's hand-off views")
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--design", required=True, choices=sorted(LEVELS))
    parser.add_argument("--black-box", action="append", default=[], help="a cell that has no layout")
    arguments = parser.parse_args()

    ports = check_netlists(arguments.folder, arguments.design)
    if ports:
        size = check_lef(arguments.folder, arguments.design, ports)
        check_liberty(arguments.folder, arguments.design, ports)
        check_gds(arguments.folder, arguments.design, size, arguments.black_box)
    print(f"Handoff: {arguments.design} views {'FAIL, ' + str(len(failures)) + ' items' if failures else 'agree'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
