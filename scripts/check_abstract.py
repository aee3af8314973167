#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_abstract.py : LEF abstract against the frozen one
# -----------------------------------------------------------------------------
# python3 scripts/check_abstract.py FROZEN.lef PATCHED.lef
#
# Statements are compared as read, one a line as OpenROAD writes them, so
# that only their order in the file, spacing and the writing of numbers
# may differ.

import sys


def statements(path):
    """Words of each line, without the closing semicolon"""
    result = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                result.append(words)
    return result


def number(word):
    try:
        return round(float(word) * 1000)
    except ValueError:
        return word


def text(shape_list):
    """Shapes as LEF writes them, in microns"""
    return "; ".join(f"{layer} {kind} " + " ".join(f"{value / 1000:g}" for value in values)
                     for layer, kind, values in shape_list)


def shapes(body):
    """Layer and geometry of each shape, in database units"""
    found = []
    layer = None
    for words in body:
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            found.append((layer, words[0], tuple(number(word) for word in words[1:])))
    return sorted(found)


def read_abstract(path):
    macro = {"header": [], "properties": [], "pins": {}, "obstructions": []}
    words_list = statements(path)
    index = 0
    while index < len(words_list):
        words = words_list[index]
        index += 1
        if words[0] == "MACRO":
            macro["name"] = words[1]
            break
        if words[0] == "UNITS":
            while words_list[index][0] != "END":
                macro["header"].append(tuple(words_list[index]))
                index += 1
            index += 1
        elif words[0] != "END":
            macro["header"].append(tuple(words))
    else:
        sys.exit(f"FAIL {path} holds no MACRO")

    while index < len(words_list):
        words = words_list[index]
        index += 1
        if words[0] == "PIN":
            name = words[1]
            attributes = []
            ports = []
            while words_list[index][:2] != ["END", name]:
                words = words_list[index]
                index += 1
                if words[0] == "PORT":
                    body = []
                    while words_list[index] != ["END"]:
                        body.append(words_list[index])
                        index += 1
                    index += 1
                    ports.append(tuple(shapes(body)))
                else:
                    attributes.append(tuple(number(word) for word in words))
            index += 1
            macro["pins"][name] = (sorted(attributes), sorted(ports))
        elif words[0] == "OBS":
            body = []
            while words_list[index] != ["END"]:
                body.append(words_list[index])
                index += 1
            index += 1
            macro["obstructions"] = shapes(body)
        elif words[:2] == ["END", macro["name"]]:
            break
        else:
            macro["properties"].append((tuple(number(word) for word in words), " ".join(words)))
    return macro


if len(sys.argv) != 3:
    sys.exit("usage: check_abstract.py FROZEN.lef PATCHED.lef")
for path in sys.argv[1:]:
    try:
        open(path).close()
    except OSError:
        print(f"FAIL no abstract {path}")
        sys.exit(1)
frozen = read_abstract(sys.argv[1])
patched = read_abstract(sys.argv[2])
failures = 0


def fail(message):
    global failures
    print(f"FAIL {message}")
    failures += 1


# Outline and header
if patched["name"] != frozen["name"]:
    fail(f"macro is {patched['name']}, frozen {frozen['name']}")
if patched["header"] != frozen["header"]:
    fail(f"header {patched['header']} differs from the frozen {frozen['header']}")
def outline(macro):
    """Statements of the macro by keyword, such as SIZE or CLASS"""
    result = {}
    for values, written in macro["properties"]:
        result.setdefault(values[0], []).append((values, written))
    return {keyword: sorted(entries) for keyword, entries in result.items()}


frozen_outline = outline(frozen)
patched_outline = outline(patched)
for keyword in sorted(set(frozen_outline) | set(patched_outline)):
    frozen_entries = frozen_outline.get(keyword, [])
    patched_entries = patched_outline.get(keyword, [])
    if [values for values, written in frozen_entries] != [values for values, written in patched_entries]:
        fail(f"outline statement {', '.join(written for values, written in patched_entries) or keyword + ' missing'}, "
             f"frozen {', '.join(written for values, written in frozen_entries) or 'none'}")

# Pins
for name in sorted(set(frozen["pins"]) - set(patched["pins"])):
    fail(f"pin {name} is gone")
for name in sorted(set(patched["pins"]) - set(frozen["pins"])):
    fail(f"pin {name} is new")
moved = 0
for name in sorted(set(frozen["pins"]) & set(patched["pins"])):
    frozen_attributes, frozen_ports = frozen["pins"][name]
    patched_attributes, patched_ports = patched["pins"][name]
    if frozen_attributes != patched_attributes:
        fail(f"pin {name} has {patched_attributes}, frozen {frozen_attributes}")
    if frozen_ports != patched_ports:
        moved += 1
        if moved <= 10:
            fail(f"pin {name} has shapes " + " | ".join(text(port) for port in patched_ports)
                 + ", frozen " + " | ".join(text(port) for port in frozen_ports))
if moved > 10:
    fail(f"{moved} pins have other shapes")

# Obstructions, which the top routes against
if frozen["obstructions"] != patched["obstructions"]:
    only_frozen = sorted(set(frozen["obstructions"]) - set(patched["obstructions"]))
    only_patched = sorted(set(patched["obstructions"]) - set(frozen["obstructions"]))
    fail(f"obstructions differ: frozen only {text(only_frozen[:5])}, new {text(only_patched[:5])}")

if failures:
    print(f"check_abstract: FAILED with {failures} findings")
    sys.exit(1)
print(f"check_abstract: passed, {len(frozen['pins'])} pins, outline and "
      f"{len(frozen['obstructions'])} obstructions as frozen")
