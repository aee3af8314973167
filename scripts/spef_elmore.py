#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_elmore.py : Elmore delay of one net of a SPEF from its port to a pin
# -----------------------------------------------------------------------------
# spef_elmore.py SPEF NET PORT PIN PIN_CAP_FF
#
# Prints "elmore <ps> ps over <n> resistors, <wire> fF of wire" for the net
# NET of the SPEF, from its port PORT to the load pin PIN (instance:pin),
# with PIN_CAP_FF as that pin's capacitance. The net's coupling capacitance
# counts as grounded. The net must be a tree that reaches PIN from PORT,
# and PIN must be its only load, since no other pin's capacitance is known
# here. Anything that does not read exits non-zero with a FAIL line.

import sys


def fail(message):
    print(f"FAIL spef_elmore: {message}")
    sys.exit(1)


def unit(tokens, scales):
    if len(tokens) != 3 or tokens[2].upper() not in scales:
        fail(f"unit line not understood: {' '.join(tokens)}")
    return float(tokens[1]) * scales[tokens[2].upper()]


def main():
    if len(sys.argv) != 6:
        fail("usage: spef_elmore.py SPEF NET PORT PIN PIN_CAP_FF")
    spef, net, port, pin, pin_cap = sys.argv[1:]
    try:
        pin_cap = float(pin_cap)
    except ValueError:
        fail(f"pin capacitance {pin_cap} is not a number")

    names = {}
    divider = ":"
    cap_scale = res_scale = None
    section = None
    found = False
    caps = {}
    resistors = []
    loads = []
    try:
        handle = open(spef)
    except OSError as error:
        fail(f"{spef} does not open: {error}")

    def resolve(token):
        if token.startswith("*"):
            head, sep, tail = token.partition(divider)
            if head not in names:
                fail(f"name {head} is not in the name map")
            return names[head] + sep + tail
        return token

    with handle:
        for line in handle:
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                continue
            key = tokens[0]
            if key == "*DELIMITER":
                divider = tokens[1]
            elif key == "*C_UNIT":
                cap_scale = unit(tokens, {"FF": 1.0, "PF": 1e3})
            elif key == "*R_UNIT":
                res_scale = unit(tokens, {"OHM": 1.0, "KOHM": 1e3})
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if found:
                    break
                if resolve(tokens[1]) == net:
                    found = True
                section = "net"
            elif not found:
                if section == "map" and key.startswith("*") and len(tokens) == 2:
                    names[key] = tokens[1]
                continue
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                break
            elif section == "conn":
                if key == "*I":
                    loads.append(resolve(tokens[1]))
                elif key != "*P":
                    fail(f"connection line of {net} not understood: {line.strip()}")
            elif section == "cap":
                if len(tokens) not in (3, 4):
                    fail(f"capacitance line of {net} not understood: {line.strip()}")
                node = resolve(tokens[1])
                caps[node] = caps.get(node, 0.0) + float(tokens[-1])
            elif section == "res":
                if len(tokens) != 4:
                    fail(f"resistance line of {net} not understood: {line.strip()}")
                resistors.append((resolve(tokens[1]), resolve(tokens[2]), float(tokens[3])))
            else:
                fail(f"line of {net} outside its sections: {line.strip()}")

    if cap_scale is None or res_scale is None:
        fail(f"{spef} gives no *C_UNIT or *R_UNIT")
    if not found:
        fail(f"net {net} is not in {spef}")
    if loads != [pin]:
        fail(f"net {net} loads {loads}, not {pin} alone")
    if not resistors:
        fail(f"net {net} has no resistor")

    # Tree from the port, each node with its parent resistor
    neighbours = {}
    for one, other, value in resistors:
        neighbours.setdefault(one, []).append((other, value))
        neighbours.setdefault(other, []).append((one, value))
    if port not in neighbours:
        fail(f"port {port} is not a node of {net}")
    if pin not in neighbours:
        fail(f"pin {pin} is not a node of {net}")
    parent = {port: (None, 0.0)}
    order = [port]
    for node in order:
        for other, value in neighbours[node]:
            if other == parent[node][0]:
                continue
            if other in parent:
                fail(f"net {net} has a loop at {other}")
            parent[other] = (node, value)
            order.append(other)
    if len(parent) != len(neighbours):
        fail(f"net {net} is not connected")

    # Capacitance downstream of each node, then the delay along the path
    downstream = {node: caps.get(node, 0.0) * cap_scale for node in order}
    downstream[pin] += pin_cap
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = 0.0
    steps = 0
    node = pin
    while node != port:
        up, value = parent[node]
        delay += value * res_scale * downstream[node] * 1e-3
        steps += 1
        node = up
    wire = sum(caps.values()) * cap_scale
    print(f"elmore {delay:.3f} ps over {steps} resistors, {wire:.3f} fF of wire")


if __name__ == "__main__":
    main()
