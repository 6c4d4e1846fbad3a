"""Write the [frozen] exceptions of the ECO's sign-off from the ECO stage's report.

The cells that the stage removed, which were the changed registers' old cones, and the registers that it
added to the clock tree are listed by name, in the form in which the sign-off command prints them.
"""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("report", help="reports/eco.log of the ECO stage")
parser.add_argument("cones", help="results/eco_cones.json of the ECO stage")
parser.add_argument("output")
arguments = parser.parse_args()


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


removed = []
with open(arguments.report) as stream:
    for line in stream:
        match = re.match(r"^  removed (\S+) \S+$", line)
        if match:
            removed.append(plain(match.group(1)))
with open(arguments.cones) as stream:
    added = [plain(name) for name in json.load(stream)["added_registers"]]
if not removed or not added:
    raise SystemExit(f"no removed cells or no added registers in {arguments.report} and {arguments.cones}")

with open(arguments.output, "w") as stream:
    stream.write("# Written by scripts/eco/frozen_except.py from the ECO stage's report (make eco-frozen-list).\n")
    stream.write(f"# {len(removed)} cells of the changed registers' old cones removed, {len(added)} registers added.\n")
    stream.write("[frozen]\nexcept = [\n")
    for name in sorted(removed) + added:
        stream.write(f"  {json.dumps(name)},\n")
    stream.write("]\n")
print(f"{arguments.output}: {len(removed)} removed cells and {len(added)} added registers")
