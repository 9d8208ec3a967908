#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ValueError("unbalanced parentheses")


def split_items(text):
    items, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current.strip())
    return items


def interface(text, name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b\s*" % name, text)
    if match is None:
        return None
    position = match.end()
    parameters = {}
    if text.startswith("#", position):
        block, position = balanced(text, text.index("(", position))
        for item in split_items(block):
            found = re.match(r"parameter\s+(?:\w+\s+)?(\w+)\s*=\s*(.+)", item, re.S)
            parameters[found.group(1)] = found.group(2).strip()
    port_block, position = balanced(text, text.index("(", position))
    body = text[position:text.index("endmodule", position)]
    if not parameters:
        for key, value in re.findall(r"^\s*parameter\s+(?:\w+\s+)?(\w+)\s*=\s*([^;]+);", body, re.M):
            parameters[key] = value.strip()
    ports = {}
    direction = None
    for item in split_items(port_block):
        found = re.match(r"(input|output|inout)\b(.*)", item, re.S)
        if found:
            direction = found.group(1)
            item = found.group(2)
        port = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", "", item).split()[-1]
        ports[port] = direction
    ansi = direction is not None
    for declared, names in [] if ansi else re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        for port in re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", "", names).replace(",", " ").split():
            ports[port] = declared
    return parameters, ports


def normal(value):
    value = value.strip().strip('"')
    number = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F_]+)", value)
    if number:
        base = {"h": 16, "d": 10, "b": 2}[number.group(2)]
        return str(int(number.group(3).replace("_", ""), base))
    return value


def main():
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    library_files = [Path(share.stdout.strip()) / "ecp5" / "cells_bb.v",
                     Path(share.stdout.strip()) / "ecp5" / "cells_sim.v"]
    models = sorted(Path("sim/ecp5").glob("*.sv"))
    if not models:
        print("no models in sim/ecp5")
        return 1
    problems = 0
    for model in models:
        name = model.stem
        expected = None
        for library in library_files:
            expected = expected or interface(library.read_text(), name)
        found = interface(model.read_text(), name)
        if expected is None or found is None:
            print(f"FAIL  {name}: no declaration in the {'yosys library' if expected is None else 'model'}")
            problems += 1
            continue
        errors = []
        for kind, want, have in (("parameter", expected[0], found[0]), ("port", expected[1], found[1])):
            for key in sorted(set(want) | set(have)):
                if key not in have:
                    errors.append(f"{kind} {key} missing")
                elif key not in want:
                    errors.append(f"{kind} {key} not in the yosys declaration")
                elif want[key] is None or have[key] is None or \
                        (kind == "port" and want[key] != have[key]) or \
                        (kind == "parameter" and normal(want[key]) != normal(have[key])):
                    errors.append(f"{kind} {key} is {have[key]}, yosys has {want[key]}")
        problems += len(errors)
        for error in errors:
            print(f"FAIL  {name}: {error}")
        print(f"{'ok   ' if not errors else 'FAIL '} {name}: {len(expected[0])} parameters and {len(expected[1])} ports")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
