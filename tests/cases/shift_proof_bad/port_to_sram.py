"""Copy a top netlist with the write enable of its first SRAM taken from a port's core_rd_valid output."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
port = re.search(r"channel_port \S+ +\((.*?)\);", text, re.S)
if not port:
    sys.exit(f"no channel_port instance found in {source}")
output = re.search(r"\.core_rd_valid\(([^()]+)\)", port.group(1))
if not output:
    sys.exit(f"no core_rd_valid connection found on the first port in {source}")
text, count = re.subn(r"\.we_in\([^()]*\)", f".we_in({output.group(1)})", text, count=1)
if count != 1:
    sys.exit(f"no SRAM write enable found in {source}")
open(target, "w").write(text)
