import argparse
import re

parser = argparse.ArgumentParser(description="Copy of a netlist with one scan flop's SI tied low")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain order of the netlist's level")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=1)
arguments = parser.parse_args()

flops = []
chain = -1
with open(arguments.chains) as chain_file:
    for line in chain_file:
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif words and words[0] == "flop" and chain == arguments.chain:
            flops.append(words[1])
if not flops:
    raise SystemExit(f"chain {arguments.chain} has no flops of this level")

# The layout database escapes brackets in its names; the netlist writes such a name as an escaped identifier.
name = flops[len(flops) // 2].replace("\\", "")
identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()
start = text.find(" " + identifier + " (")
if start < 0:
    raise SystemExit(f"{name} not found in {arguments.netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    raise SystemExit(f"{name} has {count} SI pins")

with open(arguments.output, "w") as output:
    output.write(text[:start] + cell + text[end:])
print(f"chain {arguments.chain} cut at {name}, flop {len(flops) // 2 + 1} of {len(flops)}: SI tied low")
