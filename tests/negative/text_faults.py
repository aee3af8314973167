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

arguments = parser.parse_args()
arguments.function(arguments)
