# -----------------------------------------------------------------------------
# late_cones.py : fan-in cones of changed registers, for the ECO
# -----------------------------------------------------------------------------
import argparse
import re
import sys

CELL_START = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
PIN_LINE   = re.compile(r"^\s+\.(\w+)\((.*?)\),?$")
PORT_LINE  = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;$")
CONSTANT   = re.compile(r"^\d+'[bh]([01])$")
BUS        = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def bit_name(expression):
    """Net of one pin, or None where the pin is left open"""
    expression = expression.strip()
    if not expression:
        return None
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for lef_file in lef_files:
        master = None
        pin = None
        with open(lef_file) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


def read_module(netlist, suffix):
    """Ports and cells of the module whose name ends with the suffix"""
    ports = {}
    cells = {}
    inside = False
    cell = None
    with open(netlist) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("module "):
                name = line.split()[1]
                inside = name.endswith(suffix)
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break

            port = PORT_LINE.match(line)
            if port:
                direction, high, low, name = port.groups()
                name = instance_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
                continue

            start = CELL_START.match(line)
            if start and start.group(1) not in ("module", "wire", "input", "output"):
                cell = instance_name(start.group(2))
                cells[cell] = {"master": start.group(1), "pins": {}}
                continue
            pin = PIN_LINE.match(line)
            if pin and cell:
                cells[cell]["pins"][pin.group(1)] = bit_name(pin.group(2))
                continue
            if line.strip() == ");":
                cell = None
            elif line.strip().startswith("assign "):
                sys.exit(f"late_cones: assign statements are not handled: {line.strip()}")
    if not cells:
        sys.exit(f"late_cones: no module ending in {suffix} in {netlist}")
    return ports, cells


def register_bits(specification):
    """Register names from bus ranges such as word[63:32]"""
    names = []
    for item in specification.split():
        bus = BUS.match(item)
        if not bus:
            names.append(item)
            continue
        base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        for index in range(min(high, low), max(high, low) + 1):
            names.append(f"{base}[{index}]")
    return names


def database_name(instance, name):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return f"{instance}/{escaped}"


def tcl_list(*words):
    return " ".join("{" + word + "}" for word in words)


# =============================================================================
# Arguments
# =============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen node")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched node")
parser.add_argument("--instance", required=True, help="hierarchical path, such as u_basis_store/u_writeback")
parser.add_argument("--registers", required=True, help="changed registers, such as word[63:32]")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

directions = read_directions(arguments.lef)
suffix = "$svd_node." + arguments.instance.replace("/", ".")
frozen_ports, frozen_cells = read_module(arguments.frozen, suffix)
patched_ports, patched_cells = read_module(arguments.patched, suffix)


def outputs(cell):
    pins = directions.get(cell["master"])
    if pins is None:
        sys.exit(f"late_cones: master {cell['master']} not in the LEF files")
    return [pin for pin in cell["pins"] if pins.get(pin) == "OUTPUT"]


def sequential(cell):
    return "CLK" in directions.get(cell["master"], {})


# Registers by name before the cell suffix ($_DFFE_PP_ and the like)
def registers(cells):
    return {name.split("$")[0]: name for name, cell in cells.items() if sequential(cell)}


frozen_registers = registers(frozen_cells)
patched_registers = registers(patched_cells)
if set(frozen_registers) != set(patched_registers):
    missing = sorted(set(frozen_registers) ^ set(patched_registers))
    sys.exit(f"late_cones: registers differ between the netlists: {' '.join(missing[:10])}")

# =============================================================================
# Drivers and loads
# =============================================================================
patched_drivers = {}
for name, cell in patched_cells.items():
    for pin in outputs(cell):
        net = cell["pins"][pin]
        if net is not None:
            patched_drivers[net] = (name, pin)

# Loads of each input port in the frozen module, where the database finds
# the port's net again. Gates come before registers, whose D pin may sit
# behind hold buffers. The floorplan removes synthesis buffers, so the
# loads behind a buffer count as loads of its input.
frozen_loads = {}
for name, cell in sorted(frozen_cells.items(), key=lambda item: sequential(item[1])):
    for pin, net in cell["pins"].items():
        if pin in outputs(cell) or net is None:
            continue
        frozen_loads.setdefault(net, []).append((name, pin))


def port_loads(net):
    loads = list(frozen_loads.get(net, []))
    for name, pin in frozen_loads.get(net, []):
        cell = frozen_cells[name]
        if cell["master"].startswith("BUF"):
            loads += port_loads(cell["pins"]["Y"])
    return loads

# =============================================================================
# Cones
# =============================================================================
changed = register_bits(arguments.registers)
for name in changed:
    if name not in patched_registers:
        sys.exit(f"late_cones: register {name} not in the patched netlist")

cone = []
boundary = {}
seen = set()
pending = [patched_cells[patched_registers[name]]["pins"]["D"] for name in changed]
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)

    # The flow ties constants after synthesis, and a cone that reads one
    # would need its own tie cell
    if CONSTANT.match(net):
        sys.exit(f"late_cones: a cone reads the constant {net}")
    if patched_ports.get(net) == "input":
        loads = port_loads(net)
        if not loads:
            sys.exit(f"late_cones: input {net} has no load in the frozen netlist")
        boundary[net] = ("input", loads)
        continue
    if net not in patched_drivers:
        sys.exit(f"late_cones: net {net} has no driver")

    name, pin = patched_drivers[net]
    cell = patched_cells[name]
    if sequential(cell):
        register = frozen_registers[name.split("$")[0]]
        boundary[net] = ("register", register, pin)
        continue
    cone.append(name)
    for input_pin, input_net in cell["pins"].items():
        if input_pin not in outputs(cell) and input_net is not None:
            pending.append(input_net)

# =============================================================================
# Output
# =============================================================================
# One Tcl list a line: boundary nets, new cells with their connections, and
# the D pins that move to the new cones.
instance = arguments.instance
with open(arguments.output, "w") as handle:
    for net, (kind, *detail) in sorted(boundary.items()):
        if kind == "register":
            handle.write(tcl_list("register", net, database_name(instance, detail[0]), detail[1]) + "\n")
        else:
            loads = []
            for name, pin in detail[0]:
                loads += [database_name(instance, name), pin]
            handle.write(tcl_list("input", net, *loads) + "\n")
    for name in sorted(cone):
        cell = patched_cells[name]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if net is not None:
                pins += [pin, net]
        handle.write(tcl_list("cell", name, cell["master"], *pins) + "\n")
    for name in changed:
        register = patched_registers[name]
        handle.write(tcl_list("sink", database_name(instance, register), "D",
                              patched_cells[register]["pins"]["D"]) + "\n")

kinds = [kind for kind, *detail in boundary.values()]
print(f"late_cones: {len(changed)} registers, {len(cone)} cells in their cones, "
      f"{kinds.count('input')} inputs, {kinds.count('register')} register outputs")
