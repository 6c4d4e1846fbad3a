import argparse
import re

parser = argparse.ArgumentParser(description="Copy of a netlist with one flop's D pin tied to its own QN")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("register", help="register name, to which synthesis may have added a $ suffix")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()

# Instance statement up to its semicolon
pattern = r"^ *\S+ \\" + re.escape(arguments.register) + r"(\$\S*)? +\("
starts = list(re.finditer(pattern, text, re.MULTILINE))
if len(starts) != 1:
    raise SystemExit(f"{len(starts)} flops of {arguments.register} in {arguments.netlist}, expected one")
start = starts[0].start()
end = text.index(";", start)
statement = text[start:end]

output = re.search(r"\.QN\(([^()]+)\)", statement)
data = re.search(r"\.D\(([^()]+)\)", statement)
if not output or not data:
    raise SystemExit(f"{arguments.register} has no QN and D pins")

# The flop then toggles from its start value, which stays unknown, and its synchronous reset never
# reaches it.
edited = statement[:data.start(1)] + output.group(1) + statement[data.end(1):]
with open(arguments.output, "w") as output_file:
    output_file.write(text[:start] + edited + text[end:])
print(f"{arguments.register}: D {data.group(1)} replaced by its QN {output.group(1)}")
