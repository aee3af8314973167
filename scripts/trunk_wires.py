#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trunk_wires.py : the clock trunk's routed wires on M6 and M7
# -----------------------------------------------------------------------------
# trunk_wires.py DEF LEF...
#
# Reads the routed DEF of the top and the LEFs of the cells and blocks that
# it places. A trunk net is the clock port's net or a net on the nondefault
# rule clock_trunk. Each of its wire segments must lie on M6 or M7, but for
# the access to its own pins and the detailed router's short jogs: a
# segment on another layer must lie wholly within ten routing cells
# (GCELLGRID steps) of a pin of the net, a port's shape or an instance pin's
# shapes placed by the DEF, or be at most two routing cells long. Prints the wire length a
# layer and a verdict; exits non-zero on a stray segment, on fewer than 10
# trunk nets, on an unrouted trunk net and on anything that does not read.

import re
import sys

ALLOWED = {"M6", "M7"}
# Pin access may reach this many routing cells from a pin's shape, and a
# jog anywhere may be this many long
ACCESS_CELLS = 10
JOG_CELLS = 2
KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK", "RECT", "VIRTUAL"}


def fail(message):
    print(f"FAIL trunk_wires: {message}")
    sys.exit(1)


def statements(handle):
    """Statements of the NETS section, each as one list of tokens."""
    inside = False
    tokens = []
    for line in handle:
        if not inside:
            if re.match(r"\s*NETS\s+\d+\s*;", line):
                inside = True
            continue
        if re.match(r"\s*END\s+NETS", line):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    fail("no complete NETS section")


def segments(tokens):
    """(layer, length, box) of each wire segment of a net statement."""
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    fail(f"point {' '.join(tokens[index:close + 1])} not understood")
                if last is None:
                    last = (values[0], values[1])
                    point = last
                else:
                    point = (last[0] if values[0] == "*" else values[0],
                             last[1] if values[1] == "*" else values[1])
                    try:
                        length = abs(int(point[0]) - int(last[0])) + abs(int(point[1]) - int(last[1]))
                    except ValueError:
                        fail(f"point {' '.join(tokens[index:close + 1])} not understood")
                    yield layer, length, (min(int(point[0]), int(last[0])), min(int(point[1]), int(last[1])),
                                          max(int(point[0]), int(last[0])), max(int(point[1]), int(last[1])))
                    last = point
                index = close + 1
            elif token in KEYWORDS:
                if token in ("RECT", "VIRTUAL"):
                    close = tokens.index(")", index)
                    index = close + 1
                else:
                    index += 2
            else:
                # A via: a wire that goes on from it lies on a layer that
                # this check does not look up, so it counts as off M6 and M7
                layer = "a layer after a via"
                index += 1


def lef_pins(paths):
    """Size and pin rectangles (in microns) of every macro of the LEFs."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"{path} does not open: {error}")
        macro = pin = None
        with handle:
            for line in handle:
                tokens = line.replace(";", " ").split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    macro = macros.setdefault(tokens[1], {"size": None, "pins": {}})
                elif macro is None:
                    continue
                elif tokens[0] == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "PIN":
                    pin = macro["pins"].setdefault(tokens[1], [])
                elif tokens[0] == "END" and len(tokens) == 2 and pin is not None and tokens[1] in macro["pins"]:
                    pin = None
                elif tokens[0] == "RECT" and pin is not None:
                    values = [float(value) for value in tokens[-4:]]
                    pin.append(values)
    return macros


def place(box, size, origin, orient):
    """A macro's rectangle placed at origin (database units) in orient."""
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            moved.append((x, y))
        elif orient == "S":
            moved.append((width - x, height - y))
        elif orient == "FN":
            moved.append((width - x, y))
        elif orient == "FS":
            moved.append((x, height - y))
        elif orient == "W":
            moved.append((height - y, x))
        elif orient == "E":
            moved.append((y, width - x))
        elif orient == "FW":
            moved.append((y, x))
        elif orient == "FE":
            moved.append((height - y, width - x))
        else:
            fail(f"orientation {orient} not understood")
    return (origin[0] + min(p[0] for p in moved), origin[1] + min(p[1] for p in moved),
            origin[0] + max(p[0] for p in moved), origin[1] + max(p[1] for p in moved))


def near(box, pins, margin):
    """Whether the segment lies wholly within margin of one of the pins."""
    return any(box[0] >= pin[0] - margin and box[2] <= pin[2] + margin and
               box[1] >= pin[1] - margin and box[3] <= pin[3] + margin for pin in pins)


def main():
    if len(sys.argv) < 3:
        fail("usage: trunk_wires.py DEF LEF...")
    path = sys.argv[1]
    macros = lef_pins(sys.argv[2:])
    units = None
    step = None
    clock_net = None
    nets = {}
    placed = {}
    ports = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path} does not open: {error}")
    with handle:
        section = None
        port = None
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*GCELLGRID [XY] \S+ DO \d+ STEP (\d+)", line)
            if found:
                step = max(step or 0, int(found.group(1)))
            if re.match(r"\s*(COMPONENTS|PINS)\s+\d+\s*;", line):
                section = line.split()[0]
                continue
            if re.match(r"\s*END\s+(COMPONENTS|PINS)", line):
                section = None
                continue
            if re.match(r"\s*NETS\s+\d+\s*;", line):
                break
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    placed[found.group(1)] = (found.group(2), (int(found.group(3)), int(found.group(4))),
                                              found.group(5))
            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    port = found.group(1)
                    ports[port] = {"rects": [], "at": None}
                found = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and port:
                    ports[port]["rects"].append([int(value) for value in found.groups()])
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", line)
                if found and port:
                    ports[port]["at"] = (int(found.group(1)), int(found.group(2)))
        if units is None or step is None:
            fail(f"{path} gives no UNITS DISTANCE MICRONS or GCELLGRID")
        handle.seek(0)
        for tokens in statements(handle):
            if tokens[0] != "-":
                fail(f"net statement not understood: {' '.join(tokens[:6])}")
            name = tokens[1]
            head = tokens[:tokens.index("+")] if "+" in tokens else tokens
            pins = [head[i + 1:i + 3] for i, token in enumerate(head) if token == "("
                    and i + 3 < len(head) and head[i + 3] == ")"]
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            if ["PIN", "clk"] in pins:
                clock_net = name
            if rule == "clock_trunk" or ["PIN", "clk"] in pins:
                nets[name] = (pins, list(segments(tokens)))

    # Pin shapes of each trunk net, in database units
    pin_boxes = {}
    for name, (pins, wires) in nets.items():
        boxes = []
        for owner, pin in pins:
            if owner == "PIN":
                if pin not in ports or ports[pin]["at"] is None:
                    fail(f"port {pin} of {name} has no placed shape")
                x, y = ports[pin]["at"]
                boxes += [[x + r[0], y + r[1], x + r[2], y + r[3]] for r in ports[pin]["rects"]]
                continue
            if owner not in placed:
                fail(f"instance {owner} of {name} is not placed")
            master, origin, orient = placed[owner]
            if master not in macros or macros[master]["size"] is None or pin not in macros[master]["pins"]:
                fail(f"no LEF pin {master}/{pin} for {owner} on {name}")
            size = macros[master]["size"]
            for rect in macros[master]["pins"][pin]:
                boxes.append(place([value * units for value in rect], (size[0] * units, size[1] * units),
                                   origin, orient))
        if not boxes:
            fail(f"trunk net {name} has no pin shape")
        pin_boxes[name] = boxes
    nets = {name: wires for name, (pins, wires) in nets.items()}

    if clock_net is None:
        fail("no net reaches the pin clk")
    if len(nets) < 10:
        fail(f"{len(nets)} trunk nets found, the trunk has at least 10")

    lengths = {}
    strays = []
    unrouted = []
    for name, wires in sorted(nets.items()):
        if not wires:
            unrouted.append(name)
        for layer, length, box in wires:
            lengths[layer] = lengths.get(layer, 0) + length
            if layer not in ALLOWED and length > JOG_CELLS * step and not near(box, pin_boxes[name], ACCESS_CELLS * step):
                strays.append(f"{name} runs {length / units:.2f} um on {layer} from "
                              f"({box[0] / units:.2f}, {box[1] / units:.2f}) to "
                              f"({box[2] / units:.2f}, {box[3] / units:.2f})")
    for layer in sorted(lengths):
        print(f"trunk_wires: {layer:<3} {lengths[layer] / units:9.1f} um of wire")
    if unrouted:
        fail(f"{len(unrouted)} trunk nets have no routed wire, first {unrouted[0]}")
    if strays:
        fail(f"{len(strays)} wire segments of trunk nets leave M6 and M7 for more than "
             f"{JOG_CELLS * step / units:.2f} um and not wholly within {ACCESS_CELLS * step / units:.2f} um "
             f"of their pins, first: {strays[0]}")
    print(f"ok   trunk_wires: {len(nets)} trunk nets routed on M6 and M7 but for jogs of at most "
          f"{JOG_CELLS * step / units:.2f} um and the access to their own pins within "
          f"{ACCESS_CELLS * step / units:.2f} um")


if __name__ == "__main__":
    main()
