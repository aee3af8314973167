#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# text_faults.py : one fault in a copy of a netlist or source
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"text_faults: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def instance_span(text, name):
    # An escaped name ends in a space before its bracket
    pattern = re.compile(r"^ \S+ " + re.escape(name) + r"\s*\(", re.MULTILINE)
    found = pattern.search(text)
    if not found:
        fail(f"no instance {name}")
    end = text.find(");\n", found.end())
    if end < 0:
        fail(f"instance {name} does not end")
    return found.start(), end + 3


def identifier(text):
    # An escaped identifier keeps the space that ends it
    name = text.strip()
    return name + " " if name.startswith("\\") else name


def pin_net(instance, pin):
    found = re.search(r"\." + re.escape(pin) + r"\((.*?)\)[,)]", instance, re.DOTALL)
    if not found:
        fail(f"no pin {pin} in {instance.splitlines()[0].strip()}")
    return found.group(1)


# Flop on one bit of an instance input
def insert_stage(arguments):
    text = read(arguments.input)
    start, end = instance_span(text, arguments.instance)
    instance = text[start:end]

    opening = f".{arguments.port}({{"
    first = instance.find(opening)
    if first < 0:
        fail(f"{arguments.instance}.{arguments.port} is not connected to a concatenation")
    first += len(opening)
    last = instance.find("})", first)
    nets = instance[first:last].split(",")
    if len(nets) <= arguments.bit:
        fail(f"{arguments.instance}.{arguments.port} has {len(nets)} bits")

    # Concatenations list the most significant bit first
    index = len(nets) - 1 - arguments.bit
    source = identifier(nets[index])
    nets[index] = nets[index].replace(source.strip(), arguments.name + "_q")
    clock = identifier(pin_net(instance, "clk"))
    instance = instance[:first] + ",".join(nets) + instance[last:]

    stage = (f" wire {arguments.name}_q;\n"
             f" DFFHQNx1_ASAP7_75t_R {arguments.name} (.CLK({clock}),\n"
             f"    .D({source}),\n"
             f"    .QN({arguments.name}_q));\n")
    write(arguments.output, text[:start] + stage + instance + text[end:])
    print(f"text_faults: {arguments.name} on {arguments.instance}.{arguments.port}[{arguments.bit}], "
          f"D from {source.strip()}, clock {clock}")


# Loads of a flop moved onto its data
def bypass_register(arguments):
    text = read(arguments.input)
    start, end = instance_span(text, arguments.instance)
    instance = text[start:end]
    data = pin_net(instance, "D")
    output = pin_net(instance, "QN")

    before, after = text[:start], text[end:]
    loads = before.count(f"({output})") + after.count(f"({output})")
    if loads == 0:
        fail(f"{output.strip()} of {arguments.instance} has no loads")
    before = before.replace(f"({output})", f"({data})")
    after = after.replace(f"({output})", f"({data})")
    write(arguments.output, before + instance + after)
    print(f"text_faults: {loads} loads of {output.strip()} moved onto {data.strip()}, "
          f"around {arguments.instance}")


# Text that occurs once, replaced
def replace(arguments):
    text = read(arguments.input)
    count = text.count(arguments.old)
    if count != 1:
        fail(f"{arguments.input} holds '{arguments.old}' {count} times, not once")
    write(arguments.output, text.replace(arguments.old, arguments.new))
    print(f"text_faults: '{arguments.old.strip()}' became '{arguments.new.strip()}' "
          f"in {arguments.output}")


# One port delay of an SDC moved by some picoseconds
def shift_delay(arguments):
    text = read(arguments.input)
    pattern = re.compile(rf"^({arguments.command} )(-?[0-9.]+)( .* -{arguments.side} .*"
                         rf"\[get_ports \{{{re.escape(arguments.port)}\}}\])$", re.MULTILINE)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{arguments.input} holds {len(found)} {arguments.command} -{arguments.side} "
             f"lines of {arguments.port}, not one")
    line = found[0]
    delay = float(line.group(2)) + arguments.by
    shifted = f"{line.group(1)}{delay:.4f}{line.group(3)}"
    write(arguments.output, text[:line.start()] + shifted + text[line.end():])
    print(f"text_faults: '{line.group(0)}' became '{shifted}' in {arguments.output}")


# Resistances of one SPEF net multiplied
def scale_resistance(arguments):
    text = read(arguments.input)
    mapped = re.search(rf"^\*(\d+) {re.escape(arguments.net)}$", text, re.MULTILINE)
    key = f"*{mapped.group(1)}" if mapped else arguments.net
    net = re.search(rf"^\*D_NET {re.escape(key)} .*?^\*END$", text, re.MULTILINE | re.DOTALL)
    if not net:
        fail(f"{arguments.input} holds no net {arguments.net}")
    section = net.group(0)
    first = section.find("\n*RES\n")
    if first < 0:
        fail(f"net {arguments.net} has no *RES section")
    first += len("\n*RES\n")
    last = section.rfind("\n*END")

    lines = []
    before = 0.0
    after = 0.0
    for line in section[first:last].splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"net {arguments.net} has the resistor line '{line}'")
        value = float(fields[3])
        before += value
        after += value * arguments.by
        lines.append(" ".join(fields[:3] + [f"{value * arguments.by:g}"]))
    if not lines or after == before:
        fail(f"net {arguments.net} keeps its {before:g} ohm in {len(lines)} resistors")

    section = section[:first] + "\n".join(lines) + section[last:]
    write(arguments.output, text[:net.start()] + section + text[net.end():])
    print(f"text_faults: {len(lines)} resistors of {arguments.net} ({key}) scaled by {arguments.by:g}, "
          f"{before:.1f} to {after:.1f} ohm, in {arguments.output}")


# Every M6 and M7 wire of one net of a routed DEF moved to another layer
def relayer(arguments):
    text = read(arguments.input)
    nets = text.find("\nNETS ")
    net = re.compile(rf"^\s*- {re.escape(arguments.net)} .*?;\s*$", re.MULTILINE | re.DOTALL).search(text, nets)
    if nets < 0 or not net:
        fail(f"{arguments.input} holds no net {arguments.net}")
    section, count = re.subn(r"\b(ROUTED|NEW) M[67] ", rf"\1 {arguments.layer} ", net.group(0))
    if count == 0:
        fail(f"net {arguments.net} has no wire on M6 or M7")
    write(arguments.output, text[:net.start()] + section + text[net.end():])
    print(f"text_faults: {count} wires of {arguments.net} moved from M6 and M7 to {arguments.layer} "
          f"in {arguments.output}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("insert-stage")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--instance", required=True)
command.add_argument("--port", required=True)
command.add_argument("--bit", type=int, required=True)
command.add_argument("--name", default="negative_stage")
command.set_defaults(function=insert_stage)

command = commands.add_parser("bypass-register")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--instance", required=True)
command.set_defaults(function=bypass_register)

command = commands.add_parser("replace")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--old", required=True)
command.add_argument("--new", required=True)
command.set_defaults(function=replace)

command = commands.add_parser("shift-delay")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--command", choices=["set_input_delay", "set_output_delay"], required=True)
command.add_argument("--side", choices=["min", "max"], required=True)
command.add_argument("--port", required=True)
command.add_argument("--by", type=float, required=True)
command.set_defaults(function=shift_delay)

command = commands.add_parser("scale-resistance")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--net", required=True)
command.add_argument("--by", type=float, required=True)
command.set_defaults(function=scale_resistance)

command = commands.add_parser("relayer")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--net", required=True)
command.add_argument("--layer", required=True)
command.set_defaults(function=relayer)

arguments = parser.parse_args()
arguments.function(arguments)
