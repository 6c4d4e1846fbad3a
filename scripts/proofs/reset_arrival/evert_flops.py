#!/usr/bin/env python3
# evert_flops.py NETLIST.json MODULE RESET STEP.json SETTINGS.svh CLOCKED.json
# NETLIST must be on the global clock already (clk2fflogic), so that $ff is its only storage cell.
# CLOCKED is the same module before that step, from which the flops are named.

import json
import sys


def walk(module, sources, is_storage):
    """Bits reached from the source bits through cells that are not storage."""
    cells = module["cells"]
    loads = {}
    for name, cell in cells.items():
        if is_storage(cell["type"]):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append(name)
    reached = set(bit for bit in sources if isinstance(bit, int))
    frontier = list(reached)
    visited = set()
    while frontier:
        bit = frontier.pop()
        for name in loads.get(bit, []):
            if name in visited:
                continue
            visited.add(name)
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for out in bits:
                        if isinstance(out, int) and out not in reached:
                            reached.add(out)
                            frontier.append(out)
    return reached


def main():
    netlist_path, module_name, reset_name, step_path, settings_path, clocked_path = sys.argv[1:7]
    netlist = json.load(open(netlist_path))
    module = netlist["modules"][module_name]
    cells = module["cells"]

    storage = sorted(name for name, cell in cells.items() if cell["type"] == "$ff")
    others = [name for name, cell in cells.items() if cell["type"] != "$ff"]
    unknown = sorted({cells[name]["type"] for name in others if not cells[name]["type"].startswith("$")
                      or "dff" in cells[name]["type"] or "latch" in cells[name]["type"]
                      or cells[name]["type"] in ("$mem", "$mem_v2", "$check", "$print")})
    if unknown:
        sys.exit(f"evert_flops.py: cells that are neither logic nor $ff: {', '.join(unknown)}")

    reached = walk(module, module["ports"][reset_name]["bits"], lambda kind: kind == "$ff")

    # The bits of each $ff in turn; a D bit reached by the walk reads the reset directly.
    q_bits = []
    d_bits = []
    mask = []
    readers = []
    for name in storage:
        connections = cells[name]["connections"]
        q_bits += connections["Q"]
        d_bits += connections["D"]
        hits = [isinstance(bit, int) and bit in reached for bit in connections["D"]]
        mask += hits
        del cells[name]

    module["ports"]["state_q"] = {"direction": "input", "bits": q_bits}
    module["ports"]["state_d"] = {"direction": "output", "bits": d_bits}
    json.dump(netlist, open(step_path, "w"))

    width = len(q_bits)
    value = "".join("1" if hit else "0" for hit in reversed(mask))
    with open(settings_path, "w") as settings:
        settings.write(f"`define STATE_BITS {width}\n")
        settings.write(f"`define ARRIVAL_MASK {width}'b{value}\n")

    # The same walk on the clocked netlist names the flops.
    clocked = json.load(open(clocked_path))["modules"][module_name]
    flop = lambda kind: "dff" in kind or kind == "$ff"
    hit = walk(clocked, clocked["ports"][reset_name]["bits"], flop)
    for name, cell in sorted(clocked["cells"].items()):
        if flop(cell["type"]):
            count = sum(isinstance(bit, int) and bit in hit for bit in cell["connections"]["D"])
            if count:
                readers.append((name.replace("$driver$", ""), count))
    print(f"{sum(mask)} of {width} state bits, in {len(readers)} flops, read {reset_name} directly")
    for name, count in readers:
        print(f"  {count:3d}  {name}")


if __name__ == "__main__":
    main()
