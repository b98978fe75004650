#!/usr/bin/env python3
"""Compares the ECO's final netlist with release 1.2's, connection by connection."""
import argparse
import re
import sys
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(rf"(?:^|(?<=[\s,(]))\.(\w+)\s*\(\s*({NAME}|[^()]*?)\s*\)")
PIN_START = re.compile(r"(?:^|(?<=[\s,(]))\.\w+\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "assign"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    if not path.is_file():
        sys.exit(f"NETLIST DIFF FAIL: {path} is missing")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pins = {}
    cells = {}
    assigns = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "endmodule" or word.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
        if word in KEYWORDS - {"assign"}:
            continue
        if word == "assign":
            match = ASSIGN.match(statement + ";")
            if not match:
                sys.exit(f"NETLIST DIFF FAIL: {path}: cannot read '{statement[:80]}'")
            assigns.add((clean(match.group(1)), clean(match.group(2))))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"NETLIST DIFF FAIL: {path}: cannot read '{statement[:80]}'")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if name in cells:
            sys.exit(f"NETLIST DIFF FAIL: {path}: instance {name} appears twice")
        cells[name] = master
        connections = PIN.findall(body)
        if len(connections) != len(PIN_START.findall(body)):
            sys.exit(f"NETLIST DIFF FAIL: {path}: cannot read the pins of {name}")
        for pin, net in connections:
            pins[(name, pin)] = clean(net)
    if not cells:
        sys.exit(f"NETLIST DIFF FAIL: {path} holds no cell")
    return cells, pins, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path, help="release 1.2's netlist")
    parser.add_argument("eco", type=Path, help="the ECO's netlist")
    parser.add_argument("--moved", action="append", default=[], metavar="INSTANCE/PIN:OTHER_PIN",
                        help="a pin expected to move onto the net of another pin of its own instance")
    args = parser.parse_args()

    base_cells, base_pins, base_assigns = read_netlist(args.base)
    eco_cells, eco_pins, eco_assigns = read_netlist(args.eco)
    print(f"{args.base}: {len(base_cells)} cells, {len(base_pins)} connections")
    print(f"{args.eco}: {len(eco_cells)} cells, {len(eco_pins)} connections")

    differences = []
    for name in sorted(base_cells.keys() | eco_cells.keys()):
        before, after = base_cells.get(name), eco_cells.get(name)
        if before != after:
            differences.append((f"cell {name}", f"{before} -> {after}"))
    for key in sorted(base_pins.keys() | eco_pins.keys()):
        before, after = base_pins.get(key), eco_pins.get(key)
        if before != after:
            differences.append((f"pin {key[0]}/{key[1]}", f"{before} -> {after}"))
    for assign in sorted(base_assigns ^ eco_assigns):
        differences.append((f"assign {assign[0]}", "only in " + ("base" if assign in base_assigns else "eco")))

    expected = {}
    for item in args.moved:
        pin_path, other = item.rsplit(":", 1)
        instance, pin = pin_path.rsplit("/", 1)
        expected[f"pin {instance}/{pin}"] = (instance, pin, other)

    failures = []
    found = set()
    for what, change in differences:
        print(f"difference {what}: {change}")
        if what not in expected:
            failures.append(f"{what} is not an expected change")
            continue
        instance, pin, other = expected[what]
        target = eco_pins.get((instance, other))
        if eco_pins.get((instance, pin)) != target or target is None:
            failures.append(f"{what} is on {eco_pins.get((instance, pin))}, not on the net of {other} ({target})")
            continue
        found.add(what)
    for what in sorted(expected.keys() - found):
        failures.append(f"expected change {what} is missing")

    print(f"{len(differences)} differences, {len(found)} of {len(expected)} expected")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"NETLIST DIFF FAIL: {len(failures)} unexpected or missing changes")
        sys.exit(1)
    print(f"NETLIST DIFF PASS: the netlists differ in exactly the {len(expected)} expected connections")


if __name__ == "__main__":
    main()
