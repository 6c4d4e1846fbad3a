#!/usr/bin/env python3

import argparse
import re
import sys

CLOCKS = re.compile(r"^(clk\w*|pclk|scan_clk)$")
RESETS = re.compile(r"^(rst\w*|\w*_presetn|\w*_reset_n)$")
TEST = re.compile(r"^(scan_\w+|test_mode)$")
TOLERANCE = 0.001

# Statements that carry nothing for the table but are valid LEF
IGNORED = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "FOREIGN", "CLASS", "ORIGIN",
    "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "TAPERRULE",
    "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "WIDTH", "SPACING",
}


class LefError(Exception):
    pass


def read_macro(path, wanted):
    """The named macro, or the only one, with its SIZE and the shapes of every pin."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")

    macros = {}
    macro = None
    pin = None
    layer = None
    block = None
    units = False
    number, raw = 0, ""
    try:
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            keyword = words[0]
            where = f"{path}:{number}"

            if units:
                if keyword == "END" and words[1:2] == ["UNITS"]:
                    units = False
                elif keyword != "DATABASE":
                    raise LefError(f"{where}: unexpected line in UNITS: {raw.strip()}")
                continue

            if keyword == "UNITS" and macro is None:
                units = True
            elif keyword == "MACRO" and macro is None:
                macro = {"name": words[1], "size": None, "pins": {}}
            elif keyword == "END" and len(words) == 1 and macro is None:
                raise LefError(f"{where}: END without a name")
            elif keyword == "END" and words[1:2] == ["LIBRARY"]:
                break
            elif macro is None:
                if keyword not in IGNORED:
                    raise LefError(f"{where}: unreadable line outside a macro: {raw.strip()}")
            elif keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise LefError(f"{where}: unreadable SIZE: {raw.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and pin is None and block is None:
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword in ("PORT", "OBS"):
                block = keyword
                layer = None
            elif keyword == "LAYER" and block is not None:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and block is not None:
                if layer is None:
                    raise LefError(f"{where}: shape before any LAYER")
                numbers = words[1:-1] if words[-1] == ";" else words[1:]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                try:
                    values = [float(value) for value in numbers]
                except ValueError:
                    raise LefError(f"{where}: unreadable {keyword}: {raw.strip()}")
                if len(values) < 4 or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
                    raise LefError(f"{where}: unreadable {keyword}: {raw.strip()}")
                xs, ys = values[0::2], values[1::2]
                if block == "PORT":
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA" and block is not None:
                continue
            elif keyword == "END" and block is not None and len(words) <= 2:
                block = None
            elif keyword == "END" and pin is not None and words[1:2] == [pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif keyword == "END" and words[1:2] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
            elif keyword in IGNORED or keyword.startswith("ANTENNA"):
                continue
            else:
                raise LefError(f"{where}: unreadable line: {raw.strip()}")
    except (ValueError, IndexError):
        raise LefError(f"{path}:{number}: unreadable line: {raw.strip()}")

    if macro is not None or pin is not None or block is not None:
        raise LefError(f"{path}: ends inside a MACRO, PIN or PORT")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if wanted is None:
        if len(macros) > 1:
            raise LefError(f"{path}: holds {len(macros)} macros, name one with --macro")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise LefError(f"{path}: no MACRO {wanted}")
    macro = macros[wanted]
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {wanted} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {wanted} has no PIN")
    return macro


def outline_edges(points):
    """Edges of a rectilinear outline, each as (name, fixed axis, position, low, high)."""
    corners = list(zip(points[0::2], points[1::2]))
    if len(corners) < 4:
        raise LefError("the outline needs at least four corners")
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    if area < 0:
        corners.reverse()
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if abs(y0 - y1) < TOLERANCE:
            name = "south" if x1 > x0 else "north"
            outer = abs(y0 - (box[1] if name == "south" else box[3])) < TOLERANCE
            edges.append((name if outer else f"{name} (notch)", "y", y0, min(x0, x1), max(x0, x1)))
        elif abs(x0 - x1) < TOLERANCE:
            name = "east" if y1 > y0 else "west"
            outer = abs(x0 - (box[2] if name == "east" else box[0])) < TOLERANCE
            edges.append((name if outer else f"{name} (notch)", "x", x0, min(y0, y1), max(y0, y1)))
        else:
            raise LefError(f"the outline is not rectilinear at ({x0}, {y0})")
    return corners, edges


def inside(corners, x, y):
    """True for a point inside the outline or on its boundary."""
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        on_vertical = abs(x0 - x1) < TOLERANCE and abs(x - x0) < TOLERANCE
        on_horizontal = abs(y0 - y1) < TOLERANCE and abs(y - y0) < TOLERANCE
        if on_vertical and min(y0, y1) - TOLERANCE <= y <= max(y0, y1) + TOLERANCE:
            return True
        if on_horizontal and min(x0, x1) - TOLERANCE <= x <= max(x0, x1) + TOLERANCE:
            return True
    crossings = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
    return crossings % 2 == 1


def edge_of(edges, rect, gap):
    """The edge that a shape touches, or stands off by at most gap inside the die, and the distance."""
    for name, axis, position, low, high in edges:
        if axis == "y":
            distance = max(rect[1] - position, position - rect[3], 0.0)
            along = (rect[0], rect[2])
        else:
            distance = max(rect[0] - position, position - rect[2], 0.0)
            along = (rect[1], rect[3])
        if distance <= gap + TOLERANCE and low - TOLERANCE <= along[0] and along[1] <= high + TOLERANCE:
            return name, axis, distance
    return None, None, None


def group_of(name, use):
    if use in ("POWER", "GROUND"):
        return "supplies"
    base = name.split("[", 1)[0]
    if CLOCKS.match(base):
        return "clocks"
    if RESETS.match(base):
        return "resets"
    if TEST.match(base):
        return "scan and test"
    return base.split("_", 1)[0] + "_*" if "_" in base else base


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(
        description="The pins of a LEF macro by interface, as an RST list-table.")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to read where the LEF holds several")
    parser.add_argument("--edge-gap", type=float, default=0.0,
                        help="how far inside the die, in um, a pin may stop short of its edge")
    parser.add_argument("--outline",
                        help="die corners in um, x y pairs, where the macro is not its SIZE rectangle")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef, arguments.macro)
        width, height = macro["size"]
        if arguments.outline:
            try:
                points = [float(value) for value in arguments.outline.split()]
            except ValueError:
                raise LefError(f"unreadable outline: {arguments.outline}")
            if len(points) % 2:
                raise LefError(f"the outline has an odd count of numbers: {arguments.outline}")
        else:
            points = [0, 0, width, 0, width, height, 0, height]
        corners, edges = outline_edges(points)
        if max(points[0::2]) > width + TOLERANCE or max(points[1::2]) > height + TOLERANCE:
            raise LefError(f"the outline reaches beyond the macro's SIZE {width} by {height}")

        rows = {}
        faults = []
        for name, pin in macro["pins"].items():
            if not pin["shapes"]:
                raise LefError(f"pin {name} has no shape")
            group = group_of(name, pin["use"])
            for layer, rect in pin["shapes"]:
                for x, y in ((rect[0], rect[1]), (rect[2], rect[3]), (rect[0], rect[3]), (rect[2], rect[1])):
                    if not inside(corners, x, y):
                        faults.append(f"pin {name} has a {layer} shape at ({number(x)}, {number(y)}), "
                                      "outside the die")
                if group == "supplies":
                    edge, axis = "over the block", None
                else:
                    edge, axis, distance = edge_of(edges, rect, arguments.edge_gap)
                    if edge is None:
                        faults.append(f"pin {name} has a {layer} shape that touches no die edge: "
                                      f"{' '.join(number(value) for value in rect)}")
                        continue
                    if distance > TOLERANCE:
                        edge = f"{edge}, {number(distance)} inside"
                key = (group, name if group in ("clocks", "resets") else None, edge)
                row = rows.setdefault(key, {"pins": set(), "layers": set(), "axis": axis,
                                            "low": None, "high": None})
                row["pins"].add(name)
                row["layers"].add(layer)
                if axis is not None:
                    low, high = (rect[0], rect[2]) if axis == "y" else (rect[1], rect[3])
                    row["low"] = low if row["low"] is None else min(row["low"], low)
                    row["high"] = high if row["high"] is None else max(row["high"], high)
        if faults:
            raise LefError("\n".join(faults))
    except LefError as error:
        for line in str(error).splitlines():
            print(f"pin_table: {line}", file=sys.stderr)
        return 1

    def order(key):
        group, name, edge = key
        rank = {"clocks": 2, "resets": 3, "scan and test": 4, "supplies": 5}.get(group, 1)
        digits = re.findall(r"\d+", group)
        return (rank, re.sub(r"\d+", "", group), int(digits[0]) if digits else -1, name or "", edge)

    print(f".. Generated by scripts/pin_table.py from {arguments.lef} (MACRO {macro['name']}).")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Pins")
    print("     - Count")
    print("     - Edge")
    print("     - Layers")
    print("     - Span (um)")
    for key in sorted(rows, key=order):
        group, name, edge = key
        row = rows[key]
        layers = ", ".join(sorted(row["layers"], key=lambda layer: (len(layer), layer)))
        if row["axis"] is None:
            span = "straps"
        else:
            span = f"{'x' if row['axis'] == 'y' else 'y'} {number(row['low'])} to {number(row['high'])}"
        if group in ("supplies", "scan and test"):
            label = ", ".join(f"``{base}``" for base in sorted({pin.split("[", 1)[0] for pin in row["pins"]}))
        else:
            label = f"``{name or group}``"
        print(f"   * - {label}")
        print(f"     - {len(row['pins'])}")
        print(f"     - {edge}")
        print(f"     - {layers}")
        print(f"     - {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
