#!/usr/bin/env python3
"""Re-reference one clock's arcs in a block's timing view to the mean arrival at its registers.

The timer writes a block's view with every arc counted from the clock pin, so the block's own clock
tree stands inside each setup, hold and clock-to-output value. Where the specification counts a clock's
port budgets from the mean clock arrival at the registers, and all of those registers stand inside the
block, the level above has no register of its own to count from. This script moves the reference of
the named clock's arcs from the pin to that mean arrival: a setup value grows by the mean, and a hold
and a clock-to-output value shrink by it. Output transitions, the clock pin's own checks and the
clock tree path groups, which describe the tree itself, stay as written.

    reference_view.py --clock clk_ch --mean 155.4 --note "..." IN.lib OUT.lib

The mean is in the view's time unit. Every timing group of the clock must be one of the kinds below,
or the script stops, so that a new kind of arc is never carried over unchanged.

With --floor-pins, --floor-clock and --floor-value the hold arcs of the floor clock at the input pins
that match the pattern are raised to at least the value, so that the level above must keep an arrival
that the block was signed off with. Every such pin must have a hold arc, or the script stops.
"""

import fnmatch

import argparse
import re
import sys

SHIFTED = {
    "setup_rising": (1, ("rise_constraint", "fall_constraint")),
    "setup_falling": (1, ("rise_constraint", "fall_constraint")),
    "hold_rising": (-1, ("rise_constraint", "fall_constraint")),
    "hold_falling": (-1, ("rise_constraint", "fall_constraint")),
    "rising_edge": (-1, ("cell_rise", "cell_fall")),
    "falling_edge": (-1, ("cell_rise", "cell_fall")),
}
KEPT = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(text, amount):
    """Add amount to every number inside the double-quoted strings of text."""
    def quoted(match):
        return '"' + NUMBER.sub(lambda n: format(float(n.group(0)) + amount, ".6g"), match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', quoted, text)


def floor_values(text, floor):
    """Raise every number inside the double-quoted strings of text to at least floor."""
    def quoted(match):
        return '"' + NUMBER.sub(lambda n: format(max(float(n.group(0)), floor), ".6g"), match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', quoted, text)


def floor_group(lines, clock, floor):
    """lines hold one timing() group; return it with a hold arc of clock raised to floor, and whether it was one."""
    body = "".join(lines)
    related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', body)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
    if not related or related.group(1) != clock or not kind or kind.group(1) not in ("hold_rising", "hold_falling"):
        return lines, False
    out = []
    inside = False
    for line in lines:
        start = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if start and start.group(1) in ("rise_constraint", "fall_constraint"):
            inside = True
        if inside and ("values" in line or line.lstrip().startswith('"')):
            line = floor_values(line, floor)
        if inside and line.strip() == "}":
            inside = False
        out.append(line)
    return out, True


def rewrite_group(lines, clock, mean, counts):
    """lines hold one timing() group, braces balanced; return it with the clock's arcs moved."""
    body = "".join(lines)
    related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', body)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
    if not related or related.group(1) != clock:
        return lines
    kind = kind.group(1) if kind else "combinational"
    if kind in KEPT:
        counts[kind] = counts.get(kind, 0) + 1
        return lines
    if kind not in SHIFTED:
        sys.exit(f"reference_view.py: a {kind} arc of {clock} is of no kind that this script knows")
    sign, tables = SHIFTED[kind]
    counts[kind] = counts.get(kind, 0) + 1
    out = []
    inside = None
    for line in lines:
        start = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if start and inside is None and start.group(1) in tables:
            inside = start.group(1)
        if inside and "values" in line or (inside and line.lstrip().startswith('"')):
            line = shift_values(line, sign * mean)
        if inside and line.strip() == "}":
            inside = None
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--clock", required=True)
    parser.add_argument("--mean", required=True, type=float)
    parser.add_argument("--note", required=True, help="one line for the header comment")
    parser.add_argument("--floor-pins", help="pattern of the input pins whose hold arcs are raised")
    parser.add_argument("--floor-clock", help="the clock of those hold arcs")
    parser.add_argument("--floor-value", type=float, help="the least hold value, in the view's time unit")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    floors = (args.floor_pins, args.floor_clock, args.floor_value)
    if any(value is not None for value in floors) and not all(value is not None for value in floors):
        sys.exit("reference_view.py: --floor-pins, --floor-clock and --floor-value go together")
    with open(args.source) as handle:
        lines = handle.readlines()

    out = []
    counts = {}
    group = None
    depth = 0
    header_done = False
    pin = None
    floor_pins = set()
    floored_pins = set()
    for line in lines:
        if not header_done and re.match(r"\s*library\s*\(", line):
            floor_note = ""
            if args.floor_pins:
                floor_note = (f" Hold arcs of {args.floor_clock} at the {args.floor_pins} inputs at least "
                              f"{args.floor_value:.3f}.")
            out.append(f"/* Generated by scripts/reference_view.py from {args.source.split('/')[-1]}: "
                       f"{args.clock} arcs counted from its mean register arrival of {args.mean:.3f}."
                       f"{floor_note} {args.note} */\n")
            header_done = True
        if group is None:
            named = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if named:
                pin = named.group(2) if named.group(1) == "pin" else None
            if args.floor_pins and pin and re.match(r"\s*direction\s*:\s*input\s*;", line) \
                    and fnmatch.fnmatchcase(pin, args.floor_pins):
                floor_pins.add(pin)
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if pin in floor_pins:
                    group, floored = floor_group(group, args.floor_clock, args.floor_value)
                    if floored:
                        floored_pins.add(pin)
                out.extend(rewrite_group(group, args.clock, args.mean, counts))
                group = None
            continue
        out.append(line)
    if group is not None:
        sys.exit("reference_view.py: the view ends inside a timing group")
    if not header_done:
        sys.exit("reference_view.py: no library group in the view")
    moved = sum(counts.get(kind, 0) for kind in SHIFTED)
    if moved == 0:
        sys.exit(f"reference_view.py: no arc of {args.clock} in the view")

    if args.floor_pins:
        if not floor_pins:
            sys.exit(f"reference_view.py: no input pin matches {args.floor_pins}")
        missing = sorted(floor_pins - floored_pins)
        if missing:
            sys.exit(f"reference_view.py: {len(missing)} {args.floor_pins} inputs have no {args.floor_clock} "
                     f"hold arc, such as {missing[0]}")

    with open(args.target, "w") as handle:
        handle.writelines(out)
    print(f"{args.target}: {args.clock} arcs moved by its mean arrival {args.mean:.3f}: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    if args.floor_pins:
        print(f"{args.target}: {args.floor_clock} hold arcs of {len(floored_pins)} {args.floor_pins} inputs "
              f"at least {args.floor_value:.3f}")


if __name__ == "__main__":
    main()
