"""Find the registers whose logic a patch changed and the gates that their new fan-in cones need.

Both synthesized netlists are read. A net of the new netlist matches one of the old where both are
driven alike: by the same input port or register output, or by gates of the same cell whose input pins
see matching nets. A register, SRAM or partition pin whose net does not match, and every new register,
takes its cone from the new netlist down to the matching nets, which are found in the routed database
by their driver's instance and pin. The edits are written as Tcl lists for the ECO stage.
"""
import argparse
import gzip
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
parser.add_argument("--new", required=True, help="netlist of the patched RTL")
parser.add_argument("--routed", required=True, help="netlist written from the routed database")
parser.add_argument("--lib", action="append", default=[], help="Liberty file for pin directions")
parser.add_argument("--tied", help="write the new netlist with its new registers held at 0, and stop")
parser.add_argument("--compared", help="equivalence report of the old netlist against the held one")
parser.add_argument("--edits", help="Tcl file of edits to write")
parser.add_argument("--summary", help="JSON summary to write")
parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
arguments = parser.parse_args()

# LIBERTY
outputs = {}
functions = {}
for path in arguments.lib:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
        cell = cell_match.group(1)
        end = text.find("\n  cell", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        pins = set()
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin_match.end():pin_match.end() + 400])
            if direction and direction.group(1) == "output":
                pins.add(pin_match.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin_match.end():pin_match.end() + 600])
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin_match.group(1)] = compile(expression, cell, "eval")
        for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus_match.end():bus_match.end() + 600])
            if direction and direction.group(1) == "output":
                pins.add(bus_match.group(1))
        outputs.setdefault(cell, set()).update(pins)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")


def is_sequential(cell):
    return bool(SEQUENTIAL.match(cell)) or "ASAP7" not in cell


# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},.;\[\]:=]")


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names take the routed database's form, with their brackets escaped.
    for token in TOKEN.findall(text):
        yield token[1:].replace("[", "\\[").replace("]", "\\]") if token.startswith("\\") else token


def read_netlist(path):
    """Instances {name: (cell, {pin: [nets, most significant first]})}, input ports and aliases."""
    instances = {}
    inputs = set()
    aliases = {}
    stream = tokens(path)
    statement = []
    for token in stream:
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "endmodule", "output", "inout", "wire", "reg"):
            pass
        elif head == "input":
            rest = [t for t in statement[1:] if t not in ("[", "]", ":", ",")]
            bounds = [t for t in statement[1:4] if t.isdigit()]
            if "[" in statement[1:2]:
                high, low = int(statement[2]), int(statement[4])
                for name in statement[6:]:
                    if name != ",":
                        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.update(t for t in rest if t != ",")
        elif head == "assign":
            aliases[statement[1]] = statement[3]
        else:
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    nets = []
                    index += 2
                    while True:
                        token = statement[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in ("{", "}", ","):
                            nets.append(token)
                        index += 1
                    pins[pin] = nets
                index += 1
            instances[name] = (cell, pins)
        statement = []
    if "" in inputs:
        inputs.discard("")
    return instances, inputs, aliases


def pin_bits(cell, pin, nets):
    """(pin bit name, net) pairs, with a bus pin's bits numbered from the least significant."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]


def connectivity(instances):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"no Liberty for cell {cell} of {name}")
        for pin, nets in pins.items():
            for bit, net in pin_bits(cell, pin, nets):
                if net is None:
                    continue
                if pin in outputs[cell]:
                    drivers[net] = (name, bit)
                else:
                    loads.setdefault(net, []).append((name, bit))
    return drivers, loads


old_instances, old_inputs, _ = read_netlist(arguments.old)
new_instances, new_inputs, _ = read_netlist(arguments.new)
old_drivers, _ = connectivity(old_instances)
new_drivers, new_loads = connectivity(new_instances)

# MATCHING
# Every net gets the number of its driving structure. Tie cells are never matched, so that each cone
# takes ties of its own beside its gates.
keys = {}


def number(key):
    return keys.setdefault(key, len(keys))


def net_numbers(instances, inputs, drivers):
    numbers = {}
    for net in inputs:
        numbers[net] = number(("input", net))

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in numbers:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                numbers[current] = number(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            cell, pins = instances[name]
            if is_sequential(cell):
                numbers[current] = number(("register", name, pin))
                stack.pop()
                continue
            if cell.startswith("TIE"):
                numbers[current] = number(("tie", id(instances), name))
                stack.pop()
                continue
            pending = [n for p, ns in pins.items() if p not in outputs[cell]
                       for _, n in pin_bits(cell, p, ns) if n not in numbers]
            if pending:
                stack.extend(pending)
                continue
            signature = tuple(sorted((p, numbers[n]) for p, ns in pins.items() if p not in outputs[cell]
                                     for p, n in pin_bits(cell, p, ns)))
            numbers[current] = number(("gate", cell, signature, pin))
            stack.pop()
        return numbers[net]

    for net in list(drivers) + list(inputs):
        resolve(net)
    return numbers, resolve


old_numbers, _ = net_numbers(old_instances, old_inputs, old_drivers)
old_net_of = {}
for net, key_number in old_numbers.items():
    old_net_of.setdefault(key_number, net)
new_numbers, new_resolve = net_numbers(new_instances, new_inputs, new_drivers)

# CHANGED REGISTERS
# A register has changed where the equivalence checker finds its next state apart from the frozen
# netlist's with every new register held at a constant, or where its cone reads a new register. Scan
# pins are left out, since the chains are stitched in the layout.
SCAN_PINS = re.compile(r"^(SE|SI|scan_in(\\?\[\d+\\?\])?|scan_en)$")
added_registers = sorted(name for name, (cell, _) in new_instances.items()
                         if is_sequential(cell) and name not in old_instances)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


if arguments.tied:
    # Each new register goes, and a tie cell holds its output at the value of reset, 0 (QN high).
    with open(arguments.new) as stream:
        text = stream.read()
    for index, name in enumerate(added_registers):
        cell, pins = new_instances[name]
        escaped = "\\" + name.replace("\\[", "[").replace("\\]", "]")
        block = re.compile(r"  " + re.escape(cell) + r" " + re.escape(escaped) + r"\s+\(.*?\);\n", re.S)
        ties = "".join(f"  TIEHIx1_ASAP7_75t_R {arguments.prefix}tie_{index}_{k} (\n"
                       f"    .H({verilog_name(nets[0])})\n  );\n"
                       for k, (pin, nets) in enumerate(sorted(pins.items())) if pin in outputs[cell])
        text, count = block.subn(lambda match: ties, text)
        if count != 1:
            sys.exit(f"register {name} not found once in {arguments.new}")
    with open(arguments.tied, "w") as stream:
        stream.write(text)
    print(f"{len(added_registers)} new registers held at 0 in {arguments.tied}")
    sys.exit(0)

if not arguments.compared:
    sys.exit("--compared is needed: the checker's report on the frozen netlist against the held one")
with open(arguments.compared) as stream:
    comparison = json.load(stream)

# The sweep lists each point that differs and counts those that it left undecided. A point left
# undecided, a count that the list does not match, or any other answer stops the ECO. The report's
# diagnosis is a later estimate of its own and is not read.
failing = set()
if comparison.get("verdict") != "EQUIVALENT":
    reasons = comparison.get("reasons", [])
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided",
                       reasons[0].get("detail", "") if len(reasons) == 1 else "")
    if len(reasons) != 1 or reasons[0].get("code") != "points-left" or not counts or int(counts.group(2)) != 0:
        sys.exit(f"the comparison in {arguments.compared} is no complete sweep: {comparison.get('why')}")
    objects = reasons[0]["objects"]
    if len(objects) != reasons[0]["objects_count"] or len(objects) != int(counts.group(1)) \
            or any(not item.startswith("differs ") for item in objects):
        sys.exit(f"the comparison in {arguments.compared} leaves points open: {objects[:5]}")
    for item in objects:
        point = item.split(" ", 1)[1].rsplit(":", 1)[0]
        failing.add(point.replace("[", "\\[").replace("]", "\\]"))

reads_new = {}


def reads_added(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in reads_new:
            stack.pop()
            continue
        driver = new_drivers.get(current)
        if driver is None:
            reads_new[current] = False
            stack.pop()
            continue
        name, _ = driver
        cell, pins = new_instances[name]
        if is_sequential(cell):
            reads_new[current] = name in added_registers
            stack.pop()
            continue
        inputs = [n for p, ns in pins.items() if p not in outputs[cell] for _, n in pin_bits(cell, p, ns)]
        pending = [n for n in inputs if n not in reads_new]
        if pending:
            stack.extend(pending)
            continue
        reads_new[current] = any(reads_new[n] for n in inputs)
        stack.pop()
    return reads_new[net]


changed = []
for name, (cell, pins) in sorted(new_instances.items()):
    if not is_sequential(cell) or name in added_registers:
        continue
    old_cell, old_pins = old_instances[name]
    data = [(pin, bit, net) for pin, nets in pins.items()
            if pin not in outputs[cell] and pin != "CLK" and not SCAN_PINS.match(pin)
            for bit, net in pin_bits(cell, pin, nets)]
    if name not in failing and not any(reads_added(net) for _, _, net in data):
        continue
    for pin, bit, net in data:
        old_bits = dict(pin_bits(old_cell, pin, old_pins.get(pin, [])))
        if bit not in old_bits or new_resolve(net) != old_numbers.get(old_bits[bit]):
            changed.append((name, bit, net))
unknown = failing - set(new_instances)
if unknown:
    sys.exit(f"the comparison names registers that the new netlist lacks: {sorted(unknown)[:5]}")
removed_registers = sorted(name for name, (cell, _) in old_instances.items()
                           if is_sequential(cell) and name not in new_instances)
if removed_registers:
    sys.exit(f"the patch removes registers, which this stage does not handle: {removed_registers[:5]}")

# CONES
routed_instances, routed_inputs, routed_aliases = read_netlist(arguments.routed)
routed_nets = set()
for cell, pins in routed_instances.values():
    for nets in pins.values():
        routed_nets.update(nets)

cone = {}
new_nets = {}
references = {}
rebuilt = set()


def reference(net):
    """The routed database's end of a matching net: an instance's pin, or an input port."""
    old_net = old_net_of[new_numbers[net]]
    driver = old_drivers.get(old_net)
    if driver is None:
        if old_net in old_inputs:
            return ("port", old_net)
        sys.exit(f"matching net {old_net} has no driver")
    name, pin = driver
    if name in routed_instances:
        return ("pin", name, pin)
    if old_net in routed_nets:
        return ("net", old_net)
    return None


def collect(net):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in new_nets or current in references:
            continue
        # A matching net whose driver the routed database no longer has (repair removed or merged
        # it) is built again from the new netlist, like an unmatched one.
        if new_numbers[current] in old_net_of:
            found = reference(current)
            if found is not None:
                references[current] = found
                continue
            rebuilt.add(current)
        driver = new_drivers.get(current)
        if driver is None:
            sys.exit(f"new net {current} has no driver")
        new_nets[current] = f"{arguments.prefix}net_{len(new_nets)}"
        name, _ = driver
        cell, pins = new_instances[name]
        if is_sequential(cell):
            continue
        cone[name] = cell
        for pin, nets in pins.items():
            for _, other in pin_bits(cell, pin, nets):
                if pin not in outputs[cell]:
                    stack.append(other)
                elif other not in new_nets:
                    new_nets[other] = f"{arguments.prefix}net_{len(new_nets)}"


for _, _, net in changed:
    collect(net)
for name in added_registers:
    cell, pins = new_instances[name]
    for pin, nets in pins.items():
        if pin not in outputs[cell] and pin != "CLK":
            for _, net in pin_bits(cell, pin, nets):
                collect(net)

# EDITS
# Tcl lists: cells {name master}, connections {cell pin kind target}, where kind is new (a net of this
# ECO), pin (the net on a routed cell's pin), net (a routed net) or port; registers to rewire.
gate_names = {name: f"{arguments.prefix}cell_{k}" for k, name in enumerate(sorted(cone))}
connections = []


def target(net):
    if net in new_nets:
        return ["new", new_nets[net]]
    kind, *rest = references[net]
    return [kind, *rest]


for name in sorted(cone):
    cell, pins = new_instances[name]
    for pin, nets in sorted(pins.items()):
        for bit, net in pin_bits(cell, pin, nets):
            connections.append([gate_names[name], bit, *target(net)])
for name in added_registers:
    cell, pins = new_instances[name]
    for pin, nets in sorted(pins.items()):
        if pin == "CLK":
            continue
        for bit, net in pin_bits(cell, pin, nets):
            if pin in outputs[cell] and net not in new_nets:
                continue
            connections.append([name, bit, *target(net)])
rewired = [[name, bit, *target(net)] for name, bit, net in changed]


def tcl(items):
    def word(item):
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text
    return " ".join("{" + " ".join(word(part) for part in entry) + "}" for entry in items)


with open(arguments.edits, "w") as stream:
    stream.write("# Written by scripts/eco/cones.py from the two synthesized netlists\n")
    stream.write(f"set eco_gates {{{tcl([[gate_names[n], cone[n], n] for n in sorted(cone)])}}}\n")
    stream.write(f"set eco_registers {{{tcl([[n, new_instances[n][0]] for n in added_registers])}}}\n")
    stream.write(f"set eco_connections {{{tcl(connections)}}}\n")
    stream.write(f"set eco_rewired {{{tcl(rewired)}}}\n")

summary = {
    "changed_pins": [[name, bit] for name, bit, _ in changed],
    "changed_registers": sorted({name for name, _, _ in changed}),
    "added_registers": added_registers,
    "cone_gates": len(cone),
    "cone_cells": {cell: sum(1 for c in cone.values() if c == cell) for cell in sorted(set(cone.values()))},
    "matched_leaves": len(references),
    "rebuilt_nets": len(rebuilt),
}
with open(arguments.summary, "w") as stream:
    json.dump(summary, stream, indent=2)
print(f"{len(summary['changed_registers'])} registers changed on {len(changed)} pins, "
      f"{len(added_registers)} registers added, {len(cone)} gates in their cones, {len(references)} leaves matched, {len(rebuilt)} matching nets rebuilt")
