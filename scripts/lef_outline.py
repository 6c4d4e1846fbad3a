#!/usr/bin/env python3
"""Redraw the obstructions of a block's LEF to its outline and its own layers."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--rect", action="append", required=True,
                        help="one rectangle of the outline, as 'x0 y0 x1 y1' in um")
    parser.add_argument("--layers", required=True, help="the layers to keep, such as 'M1 M2 M3'")
    args = parser.parse_args()

    rects = [[float(v) for v in rect.split()] for rect in args.rect]
    keep = args.layers.split()
    lines = open(args.lef).read().splitlines()

    # OBS SECTION
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
        end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END")
    except StopIteration:
        sys.exit(f"{args.lef}: no OBS section")
    layers = []
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER (\S+) ;$", line)
        if match:
            layers.append(match.group(1))
        elif not re.match(r"\s*(RECT|POLYGON) ", line):
            sys.exit(f"{args.lef}: unread line in OBS: {line.strip()}")
    missing = [layer for layer in keep if layer not in layers]
    if missing:
        sys.exit(f"{args.lef}: OBS has no {' '.join(missing)}")

    obstruction = ["  OBS"]
    for layer in layers:
        if layer.startswith("M") and layer not in keep or layer == "Pad":
            continue
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in rects]
    dropped = [layer for layer in layers if layer.startswith("M") and layer not in keep or layer == "Pad"]

    note = [f"# Obstructions redrawn by scripts/lef_outline.py to the outline, with {' '.join(dropped)} left open."]
    with open(args.output, "w") as handle:
        handle.write("\n".join(note + lines[:start] + obstruction + lines[end:]) + "\n")
    print(f"{args.output}: {len(layers) - len(dropped)} layers closed over {len(rects)} rectangles, {' '.join(dropped)} open")


if __name__ == "__main__":
    main()
