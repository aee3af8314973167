#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trunk_wires.py : the clock trunk's routed wires on M6 and M7
# -----------------------------------------------------------------------------
# trunk_wires.py DEF
#
# Reads the routed DEF of the top. A trunk net is the clock port's net or a
# net on the nondefault rule clock_trunk. Each of its wire segments must lie
# on M6 or M7, but for the pin access below them: a segment on another layer
# may be at most one routing cell long (the GCELLGRID step). Prints one line
# a layer and a verdict; exits non-zero on a stray segment, on fewer than 10
# trunk nets, on an unrouted trunk net and on anything that does not read.

import re
import sys

ALLOWED = {"M6", "M7"}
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
    """(layer, length) of each wire segment of a net statement."""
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
                    yield layer, length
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


def main():
    if len(sys.argv) != 2:
        fail("usage: trunk_wires.py DEF")
    path = sys.argv[1]
    units = None
    step = None
    clock_net = None
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path} does not open: {error}")
    with handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*GCELLGRID [XY] \S+ DO \d+ STEP (\d+)", line)
            if found:
                step = max(step or 0, int(found.group(1)))
            if re.match(r"\s*NETS\s+\d+\s*;", line):
                break
        if units is None or step is None:
            fail(f"{path} gives no UNITS DISTANCE MICRONS or GCELLGRID")
        handle.seek(0)
        for tokens in statements(handle):
            if tokens[0] != "-":
                fail(f"net statement not understood: {' '.join(tokens[:6])}")
            name = tokens[1]
            pins = [tokens[i + 1:i + 3] for i, token in enumerate(tokens) if token == "("
                    and i + 3 < len(tokens) and tokens[i + 3] == ")" and tokens[i + 1] == "PIN"]
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            if ["PIN", "clk"] in pins:
                clock_net = name
            if rule == "clock_trunk" or ["PIN", "clk"] in pins:
                nets[name] = list(segments(tokens))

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
        for layer, length in wires:
            lengths[layer] = lengths.get(layer, 0) + length
            if layer not in ALLOWED and length > step:
                strays.append(f"{name} runs {length / units:.2f} um on {layer}")
    for layer in sorted(lengths):
        print(f"trunk_wires: {layer:<3} {lengths[layer] / units:9.1f} um of wire")
    if unrouted:
        fail(f"{len(unrouted)} trunk nets have no routed wire, first {unrouted[0]}")
    if strays:
        fail(f"{len(strays)} wire segments of trunk nets leave M6 and M7 for more than one "
             f"routing cell ({step / units:.2f} um), first: {strays[0]}")
    print(f"ok   trunk_wires: {len(nets)} trunk nets routed on M6 and M7 but for pin access "
          f"of at most {step / units:.2f} um a segment")


if __name__ == "__main__":
    main()
