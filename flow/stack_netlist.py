# ============================================================================
# stack_netlist.py       Column of abutted pmi instances for timing
# ============================================================================
import argparse
import re
import sys

SHARED = ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_enable", "test_mode"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--module", default="pmi")
parser.add_argument("--top", default="pmi_stack")
parser.add_argument("--instances", type=int, default=2)
arguments = parser.parse_args()

# Block ports
declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
ports = {}
order = []
inside = False
with open(arguments.netlist) as handle:
    for line in handle:
        if not inside:
            inside = re.match(r"\s*module\s+%s\b" % re.escape(arguments.module), line) is not None
            continue
        if re.match(r"\s*endmodule\b", line):
            break
        match = declaration.match(line)
        if not match:
            continue
        direction, bus, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            ports[name] = (direction, bus and "[%s:%s]" % (msb, lsb) or "")
            order.append(name)

if not ports:
    sys.exit("stack_netlist: no ports of module %s in %s" % (arguments.module, arguments.netlist))
for name in SHARED:
    if ports.get(name, ("",))[0] != "input":
        sys.exit("stack_netlist: shared pin %s is not an input of %s" % (name, arguments.module))

# North to south pairs
# A north pin carries "out" as a whole word of its name, and the south pin it
# continues has "in" in the same place (rpt_out_ready and rpt_in_ready too).
north_to_south = {}
for name in order:
    partner = re.sub(r"(^|_)in(_|$)", r"\1out\2", name)
    if partner == name or name in SHARED:
        continue
    if partner not in ports:
        sys.exit("stack_netlist: south pin %s has no north pin %s" % (name, partner))
    if {ports[name][0], ports[partner][0]} != {"input", "output"} or ports[name][1] != ports[partner][1]:
        sys.exit("stack_netlist: %s and %s differ in direction or width" % (partner, name))
    north_to_south[partner] = name
south_pins = set(north_to_south.values())
for name in order:
    if re.search(r"(^|_)out(_|$)", name) and name not in north_to_south:
        sys.exit("stack_netlist: north pin %s has no south pin" % name)

# Connections per instance
count = arguments.instances
top_ports = [name for name in order if name in SHARED]
wires = []
connections = [dict() for _ in range(count)]
for index in range(count):
    for name in order:
        if name in SHARED:
            connections[index][name] = name
        elif name in north_to_south and index < count - 1:
            net = "u%d_%s" % (index, name)
            wires.append(net)
            connections[index][name] = net
            connections[index + 1][north_to_south[name]] = net
        elif name in south_pins and index > 0:
            continue
        else:
            net = "u%d_%s" % (index, name)
            top_ports.append(net)
            connections[index][name] = net

def width_of(net):
    pin = net if net in ports else net.split("_", 1)[1]
    return ports[pin]

with open(arguments.output, "w") as out:
    out.write("module %s (\n    %s);\n" % (arguments.top, ",\n    ".join(top_ports)))
    for net in top_ports:
        direction, bus = width_of(net)
        out.write(" %s %s%s;\n" % (direction, bus + " " if bus else "", net))
    for net in wires:
        bus = width_of(net)[1]
        out.write(" wire %s%s;\n" % (bus + " " if bus else "", net))
    for index in range(count):
        pins = ",\n    ".join(".%s(%s)" % (name, connections[index][name]) for name in order)
        out.write("\n %s u%d (\n    %s);\n" % (arguments.module, index, pins))
    out.write("endmodule\n")

print("stack_netlist: %s with %d x %s, %d joined buses per hop, %d top ports"
      % (arguments.top, count, arguments.module, len(north_to_south), len(top_ports)))
