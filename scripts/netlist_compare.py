#!/usr/bin/env python3
"""Fails unless two releases have the same Verilog netlist and the same DEF components."""

import argparse
import re
import sys

SHOWN = 5

# Escaped identifiers run to the next white space, and may hold any other character
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DATE = re.compile(r"\b(19|20)\d\d\b|\b\d\d:\d\d(:\d\d)?\b|\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun|Jan|Feb|Mar|Apr|May|Jun"
                  r"|Jul|Aug|Sep|Oct|Nov|Dec)\b")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


# Verilog

def strip_comments(path, text):
    """The text without comments, which are not compared. Those that carry a date are named."""
    comments = re.findall(r"//[^\n]*|/\*.*?\*/", text, re.DOTALL)
    dated = [comment.splitlines()[0].strip() for comment in comments if DATE.search(comment)]
    for line in dated[:SHOWN]:
        print(f"skipped in {path}: {line}")
    if comments:
        print(f"skipped in {path}: {len(comments)} comments, {len(dated)} of them with a date")
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)


def statements(path, text):
    tokens = TOKEN.findall(strip_comments(path, text))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise Unreadable(f"{path}: statement without ';' before endmodule: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise Unreadable(f"{path}: unfinished statement at the end: {' '.join(statement[:8])}")


def connections(path, tokens):
    """{pin: net tokens} of an instance's named port list, tokens from '(' to ')'."""
    if tokens[0] != "(" or tokens[-1] != ")":
        raise Unreadable(f"{path}: port list not understood: {' '.join(tokens[:8])}")
    pins = {}
    position = 1
    while position < len(tokens) - 1:
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Unreadable(f"{path}: port not connected by name: {' '.join(tokens[position:position + 6])}")
        pin = tokens[position + 1]
        end = position + 2
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        if pin in pins:
            raise Unreadable(f"{path}: pin {pin} connected twice")
        pins[pin] = " ".join(tokens[position + 3:end])
        position = end + 1
        if tokens[position] == ",":
            position += 1
    return pins


def read_verilog(path):
    """{module: {"ports": [...], "declarations": set, "assigns": set, "instances": {name: (master, pins)}}}"""
    modules = {}
    module = None
    for statement in statements(path, read_text(path)):
        keyword = statement[0] if statement else ""
        if keyword == "module":
            module = modules.setdefault(statement[1], {"ports": statement[2:], "declarations": set(),
                                                       "assigns": set(), "instances": {}})
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise Unreadable(f"{path}: statement outside a module: {' '.join(statement[:8])}")
        elif keyword in DECLARATIONS:
            module["declarations"].add(" ".join(statement))
        elif keyword == "assign":
            module["assigns"].add(" ".join(statement))
        elif len(statement) >= 4 and statement[2] == "(":
            master, name = statement[0], statement[1]
            if name in module["instances"]:
                raise Unreadable(f"{path}: instance {name} appears twice")
            module["instances"][name] = (master, connections(path, statement[2:]))
        else:
            raise Unreadable(f"{path}: statement not understood: {' '.join(statement[:8])}")
    if module is not None:
        raise Unreadable(f"{path} ends inside a module, without endmodule")
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def compare_verilog(old, new):
    differences = []
    for name in sorted(set(old) | set(new)):
        if name not in new or name not in old:
            differences.append(f"module {name} only in the {'reference' if name in old else 'layout'}")
            continue
        before, after = old[name], new[name]
        if before["ports"] != after["ports"]:
            differences.append(f"module {name}: port lists differ")
        for kind in ("declarations", "assigns"):
            for line in sorted(before[kind] ^ after[kind])[:SHOWN]:
                side = "reference" if line in before[kind] else "layout"
                differences.append(f"module {name}: '{line}' only in the {side}")
        for instance in sorted(set(before["instances"]) | set(after["instances"])):
            if instance not in after["instances"] or instance not in before["instances"]:
                side = "reference" if instance in before["instances"] else "layout"
                differences.append(f"instance {instance} only in the {side}")
                continue
            (old_master, old_pins), (new_master, new_pins) = before["instances"][instance], after["instances"][instance]
            if old_master != new_master:
                differences.append(f"instance {instance}: {old_master} in the reference, {new_master} in the layout")
            for pin in sorted(set(old_pins) | set(new_pins)):
                if old_pins.get(pin) != new_pins.get(pin):
                    differences.append(f"instance {instance} pin {pin}: {old_pins.get(pin)} in the reference, "
                                       f"{new_pins.get(pin)} in the layout")
    return differences


# DEF components

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.DOTALL)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b|\+\s*(UNPLACED)\b")


def read_components(path):
    """Units and {name: (master, status, x, y, orientation)} of the COMPONENTS section."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        raise Unreadable(f"{path} has no {'UNITS DISTANCE MICRONS' if not units else 'COMPONENTS section'}")

    components = {}
    for statement in section[2].split(";"):
        if not statement.strip():
            continue
        component = COMPONENT.fullmatch(statement.strip())
        places = PLACEMENT.findall(component[3]) if component else []
        if not component or len(places) != 1:
            raise Unreadable(f"{path}: component not understood: {' '.join(statement.split())[:100]}")
        status, x, y, orientation, unplaced = places[0]
        if component[1] in components:
            raise Unreadable(f"{path}: component {component[1]} appears twice")
        components[component[1]] = (component[2], status or unplaced, x, y, orientation)
    if len(components) != int(section[1]):
        raise Unreadable(f"{path} declares {section[1]} components and lists {len(components)}")
    return units[1], components


def compare_components(old, new):
    (old_units, before), (new_units, after) = old, new
    if old_units != new_units:
        return [f"DEF units are {old_units} and {new_units} per micron"]
    differences = []
    for name in sorted(set(before) | set(after)):
        if name not in after or name not in before:
            differences.append(f"component {name} only in the {'reference' if name in before else 'layout'}")
        elif before[name] != after[name]:
            differences.append(f"component {name}: {' '.join(before[name])} in the reference, "
                               f"{' '.join(after[name])} in the layout")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-verilog", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    try:
        old_netlist, new_netlist = read_verilog(arguments.reference_verilog), read_verilog(arguments.verilog)
        old_components, new_components = read_components(arguments.reference_def), read_components(arguments.def_path)
    except Unreadable as error:
        print(f"NETLISTS DIFFER: {error}")
        return 1

    instances = sum(len(module["instances"]) for module in old_netlist.values())
    print(f"verilog: {len(old_netlist)} modules, {instances} instances in the reference")
    print(f"def: {len(old_components[1])} components in the reference")

    differences = compare_verilog(old_netlist, new_netlist) + compare_components(old_components, new_components)
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if differences:
        print(f"NETLISTS DIFFER: {len(differences)} differences, first {differences[0]}")
        return 1
    print("NETLISTS EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
