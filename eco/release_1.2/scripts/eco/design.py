"""Write the design description of the patched copy from the frozen design's.

Every RTL, model and testbench file is taken from the patched copy, and the testbench gains the runs
named on the command line.
"""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("frozen")
parser.add_argument("output")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--run", action="append", default=[], help="testbench run added by the ECO")
arguments = parser.parse_args()

with open(arguments.frozen) as stream:
    design = json.load(stream)


def patched(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        moved = os.path.join(arguments.source, path)
        if not os.path.exists(moved):
            raise SystemExit(f"{moved} is missing from the patched copy")
        return moved
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
for run in arguments.run:
    plusarg = f"+test={run}"
    if plusarg in design["bench"]["plusargs"]:
        raise SystemExit(f"{plusarg} is already a run of {arguments.frozen}")
    design["bench"]["plusargs"].append(plusarg)

with open(arguments.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
