#!/usr/bin/env python3
# Release 1.0's trunk rule spaces M6 and M7 only, so on M4 and M5 the ECO's
# routes could take the track right beside a trunk and load it. Obstructions
# there are cut back wherever release 1.0 already has a shape that they would
# break a spacing rule against.
import argparse
import re
from collections import defaultdict

LAYERS = ("M4", "M5")
TRUNK_RULE = "clock_trunk"


def read_lef(path):
    layers = {}
    vias = {}
    name = None
    via = None
    via_layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and name is not None and len(words) == 2 and words[1] == name:
                name = None
            elif name is not None and words[0] in ("DIRECTION", "PITCH", "WIDTH", "OFFSET") and len(words) == 3:
                # the first of each; a spacing table repeats WIDTH
                value = words[1]
                layers[name].setdefault(words[0], value if words[0] == "DIRECTION" else float(value))
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                vias[via].append((via_layer, x0, y0, x1, y1))
            elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return layers, vias


def statements(lines):
    text = " ".join(lines)
    text = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+ ", "", text)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW ", text)[1:]:
        yield part.split(" + ")[0].split(";")[0]


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def shapes_of(statement, units, widths, vias):
    # boxes in microns, as (layer, x0, y0, x1, y1)
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not words or words[0] not in widths:
        return []
    layer = words[0]
    width = widths[layer]
    index = 1
    if index < len(words) and re.fullmatch(r"\d+", words[index]):
        width = int(words[index]) / units
        index += 1
    boxes = []
    points = []
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2:
                previous = points[-1] if points else (None, None)
                x = previous[0] if values[0] == "*" else int(values[0]) / units
                y = previous[1] if values[1] == "*" else int(values[1]) / units
                points.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) / units for value in words[index + 2:close])
            x, y = points[-1]
            boxes.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            index = close + 1
        elif word in vias:
            x, y = points[-1]
            for via_layer, x0, y0, x1, y1 in vias[word]:
                boxes.append((via_layer, x + x0, y + y0, x + x1, y + y1))
            index += 1
        else:
            index += 1
    half = width / 2
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        boxes.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return boxes


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro is not None and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, widths, vias):
    units = 1000
    components = []
    nets = {}
    def_vias = {}
    section = None
    name = None
    lines = []
    with open(path) as def_file:
        for raw in def_file:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) / units for value in POINT.findall(line)[0] + POINT.findall(line)[1]]
                die = (values[0], values[1], values[2], values[3])
            elif re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS) \d+", line):
                section = line.split()[0]
            elif line.startswith("END ") and line.split()[1] == section:
                if name is not None:
                    nets[name] = lines
                section = None
                name = None
            elif section == "COMPONENTS" and line.startswith("- "):
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    words = line.split()
                    components.append((words[2], int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)))
            elif section == "VIAS" and line.startswith("- "):
                via = line.split()[1]
                def_vias[via] = [
                    (layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)
                    for layer, x0, y0, x1, y1 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                ]
            elif section in ("NETS", "SPECIALNETS"):
                if line.startswith("- "):
                    if name is not None:
                        nets[name] = lines
                    name = (section, line.split()[1])
                    lines = [line]
                elif name is not None:
                    lines.append(line)
    vias = dict(vias)
    vias.update(def_vias)
    return units, die, nets, vias, components


def subtract(interval, blocked):
    start, end = interval
    pieces = []
    for low, high in sorted(blocked):
        if high <= start or low >= end:
            continue
        if low > start:
            pieces.append((start, low))
        start = max(start, high)
    if start < end:
        pieces.append((start, end))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--shortest", type=float, default=0.5, help="shortest obstruction kept, um")
    parser.add_argument("--edge", type=float, default=1.0, help="distance kept from the die edge, um")
    args = parser.parse_args()

    layers, lef_vias = read_lef(args.lef)
    widths = {name: values["WIDTH"] for name, values in layers.items() if "WIDTH" in values and "PITCH" in values}
    units, die, nets, vias, components = read_def(args.def_file, widths, lef_vias)

    # macros with their pins and obstructions, kept clear by half a micron
    sizes = read_macro_sizes(args.macro_lef)
    macros = []
    for master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW", "R90", "R270"):
                w, h = h, w
            macros.append((x - 0.5, y - 0.5, x + w + 0.5, y + h + 0.5))

    # every shape on the guarded layers, by net, and the trunk segments
    boxes = defaultdict(list)
    segments = []
    for (section, name), lines in nets.items():
        trunk = section == "NETS" and any(f"NONDEFAULTRULE {TRUNK_RULE} " in line + " " for line in lines)
        for statement in statements(lines):
            shapes = shapes_of(statement, units, widths, vias)
            for shape in shapes:
                if shape[0] in LAYERS:
                    boxes[shape[0]].append((name, shape[1:]))
            if trunk and statement.split()[0] in LAYERS and "(" in statement:
                points = POINT.findall(statement)
                if len(points) >= 2 and not re.search(r"\bRECT\b", statement):
                    for shape in shapes_of(statement, units, widths, {}):
                        segments.append((name, shape))

    # shapes binned by the tracks that they or their spacing reach
    bins = {}
    for layer in LAYERS:
        pitch = layers[layer]["PITCH"]
        vertical = layers[layer]["DIRECTION"] == "VERTICAL"
        table = defaultdict(list)
        for entry in boxes[layer]:
            bx0, by0, bx1, by1 = entry[1]
            low, high = (bx0, bx1) if vertical else (by0, by1)
            for key in range(int((low - 0.072) // pitch), int((high + 0.072) // pitch) + 1):
                table[key].append(entry)
        bins[layer] = table

    guards = []
    for name, (layer, x0, y0, x1, y1) in segments:
        pitch = layers[layer]["PITCH"]
        width = widths[layer]
        vertical = layers[layer]["DIRECTION"] == "VERTICAL"
        length = (y1 - y0) if vertical else (x1 - x0)
        if length < args.shortest + 2 * width:
            continue
        centre = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
        low_end = (y0 if vertical else x0) + width
        high_end = (y1 if vertical else x1) - width
        for side in (-1, 1):
            track = centre + side * pitch
            across = (track - width / 2, track + width / 2)
            nearby = {}
            for key in range(int(across[0] // pitch), int(across[1] // pitch) + 1):
                for entry in bins[layer].get(key, ()):
                    nearby[id(entry)] = entry
            blocked = []
            for owner, (bx0, by0, bx1, by1) in nearby.values():
                box_across = (bx0, bx1) if vertical else (by0, by1)
                box_along = (by0, by1) if vertical else (bx0, bx1)
                wide = min(bx1 - bx0, by1 - by0) > width + 1e-6
                across_margin = 0.072 if wide else width
                along_margin = 0.072
                if box_across[1] + across_margin <= across[0] + 1e-6 or box_across[0] - across_margin >= across[1] - 1e-6:
                    continue
                blocked.append((box_along[0] - along_margin, box_along[1] + along_margin))
            for mx0, my0, mx1, my1 in macros:
                macro_across = (mx0, mx1) if vertical else (my0, my1)
                if macro_across[1] > across[0] and macro_across[0] < across[1]:
                    blocked.append((my0, my1) if vertical else (mx0, mx1))
            edge_low = (die[1] if vertical else die[0]) + args.edge
            edge_high = (die[3] if vertical else die[2]) - args.edge
            for start, end in subtract((max(low_end, edge_low), min(high_end, edge_high)), blocked):
                if end - start < args.shortest:
                    continue
                if vertical:
                    guards.append((name, layer, across[0], start, across[1], end))
                else:
                    guards.append((name, layer, start, across[0], end, across[1]))

    guards = sorted(set(guards))
    with open(args.out, "w") as out:
        out.write("# generated by flow/floor_guard.py from release 1.0's final DEF; net layer x0 y0 x1 y1 in database units\n")
        for name, layer, gx0, gy0, gx1, gy1 in guards:
            out.write(f"{name} {layer} {round(gx0 * units)} {round(gy0 * units)} {round(gx1 * units)} {round(gy1 * units)}\n")
    total = sum(max(g[4] - g[2], g[5] - g[3]) for g in guards)
    trunks = len({g[0] for g in guards})
    print(f"floor_guard: {len(segments)} trunk segments on {' '.join(LAYERS)}, {len(guards)} obstructions, {total:.1f} um of track on {trunks} trunk nets")


if __name__ == "__main__":
    main()
