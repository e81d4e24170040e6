#!/usr/bin/env python3
# Pin placement table

import argparse
import re
import sys
from collections import OrderedDict


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the pin placement of the partition's LEF and the top's DEF "
                                                 "as reStructuredText tables, one row per bus.")
    parser.add_argument("--lef", required=True, help="the partition's abstract (rex_tap.lef)")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--run", required=True, help="the run that made both views, named in the document")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    return parser.parse_args()


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    return min(gaps, key=gaps.get)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        use = re.search(r"USE\s+(\w+)", body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body).group(1)
        boxes = [tuple(float(value) for value in rect.groups())
                 for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
        pins.append({"name": name, "direction": direction, "use": use.group(1) if use else "SIGNAL",
                     "layer": layer, "boxes": boxes})
    return width, height, pins


def read_def(path):
    width = height = None
    scale = 1000.0
    pins = []
    inside = False
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                width, height = numbers[2] / scale, numbers[3] / scale
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if start:
                    current = {"name": start.group(1), "direction": re.search(r"DIRECTION\s+(\w+)", line).group(1),
                               "use": re.search(r"USE\s+(\w+)", line).group(1), "shapes": [], "boxes": []}
                    pins.append(current)
                    continue
                shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if shape:
                    current["layer"] = shape.group(1)
                    current["shapes"].append([float(value) / scale for value in shape.groups()[1:]])
                place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
                    current["boxes"] = [(x + a, y + b, x + c, y + d) for a, b, c, d in current["shapes"]]
    return width, height, pins


def bus_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(width, height, pins):
    buses = OrderedDict()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["boxes"][0]
        base, bit = bus_name(pin["name"])
        edge = edge_of(box, width, height)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        key = (base, edge, pin["layer"])
        entry = buses.setdefault(key, {"bits": [], "along": [], "direction": pin["direction"]})
        if bit is not None:
            entry["bits"].append(bit)
        entry["along"].append(along)
    rows = []
    for (base, edge, layer), entry in buses.items():
        if entry["bits"]:
            label = "``%s[%d:%d]``" % (base, max(entry["bits"]), min(entry["bits"]))
        else:
            label = "``%s``" % base
        first, last = min(entry["along"]), max(entry["along"])
        span = "{:,.2f}".format(first) if first == last else "{:,.2f} to {:,.2f}".format(first, last)
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(entry["direction"], entry["direction"].lower())
        rows.append((edge, first, label, direction, layer, span))
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = sorted(pin["boxes"])
        upright = (boxes[0][2] - boxes[0][0]) < (boxes[0][3] - boxes[0][1])
        width = (boxes[0][2] - boxes[0][0]) if upright else (boxes[0][3] - boxes[0][1])
        centres = sorted(((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2) for box in boxes)
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        rows.append(("``%s``" % pin["name"], pin["layer"], "vertical" if upright else "horizontal", "%d" % len(boxes),
                     "%.2f" % width, "%.2f" % pitch, "{:,.2f} to {:,.2f}".format(centres[0], centres[-1])))
    return rows


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def level_section(title, width, height, pins):
    signals = signal_rows(width, height, pins)
    supplies = supply_rows(pins)
    count = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    text = [title, "-" * len(title), "",
            "The outline is {:,.2f} x {:,.2f} um with {:d} signal pins. Positions are pin centres in um from the "
            "outline's west edge (south and north pins) or south edge (west and east pins).".format(width, height, count),
            "",
            table(("Port", "Dir", "Edge", "Layer", "Position (um)"),
                  [(label, direction, edge, layer, span) for edge, first, label, direction, layer, span in signals]),
            "",
            "The supply pins are straps. Positions are strap centres in um from the west edge "
            "(vertical straps) or south edge (horizontal straps).",
            "",
            table(("Pin", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "Position (um)"), supplies),
            ""]
    return "\n".join(text)


def main():
    arguments = parse_arguments()
    print("pin_table: reading %s" % arguments.lef)
    tap_width, tap_height, tap_pins = read_lef(arguments.lef)
    print("pin_table: %d pins in the partition's abstract" % len(tap_pins))
    print("pin_table: reading %s" % arguments.def_file)
    top_width, top_height, top_pins = read_def(arguments.def_file)
    print("pin_table: %d pins in the top's DEF" % len(top_pins))
    if not tap_pins or not top_pins:
        print("pin_table: FAIL: a view has no pins")
        return 1
    title = "Pearlfish-REX pin placement"
    text = [title, "=" * len(title), "",
            "This document is generated by scripts/pin_table.py from the partition's abstract and the top's "
            "final DEF of %s. Run the script again on new views rather than editing it." % arguments.run,
            "",
            level_section("Tap partition", tap_width, tap_height, tap_pins),
            level_section("Top level", top_width, top_height, top_pins)]
    with open(arguments.out, "w") as output:
        output.write("\n".join(text))
    print("pin_table: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
