#!/usr/bin/env python3
"""Test enables of the clock gates in the final netlist, traced back to their sources in synthesis."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
SCAN_ENABLE_PORT = "scan_en"

# Output pins of the standard cells and of the input pad
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

# Repair and hold fixing put buffers and delay cells into a net; both pass A to X unchanged.
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:#=])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


class Unread(Exception):
    pass


class Netlist:
    """Cells, pin connections and drivers of one flat netlist."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()
        self.modules = 0
        ends = 0
        text = path.read_text()
        statement = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.unread(text, match.start(), match.group())
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            statement.append((kind, value, match.start()))
            if kind == "name" and value == "endmodule":
                if len(statement) > 1:
                    self.unread(text, statement[0][2], text[statement[0][2]:match.end()])
                ends += 1
                statement = []
            elif kind == "symbol" and value == ";":
                try:
                    self.read_statement(statement)
                except (Unread, IndexError):
                    self.unread(text, statement[0][2], text[statement[0][2]:match.end()])
                statement = []
        if statement:
            self.unread(text, statement[0][2], "".join(token[1] for token in statement))
        if self.modules != 1:
            raise SystemExit(f"TEST ENABLE FAIL: {path} holds {self.modules} modules, not one flat module")
        if ends != 1:
            raise SystemExit(f"TEST ENABLE FAIL: {path} ends without endmodule")
        if not self.cells:
            raise SystemExit(f"TEST ENABLE FAIL: {path} holds no cell")

    def unread(self, text, position, statement):
        line = text.count("\n", 0, position) + 1
        raise SystemExit(f"TEST ENABLE FAIL: {self.path} line {line}: cannot read '{' '.join(statement.split())[:100]}'")

    def read_statement(self, tokens):
        if len(tokens) < 2:
            raise Unread
        first = tokens[0][1]
        if tokens[0][0] == "name" and first == "module":
            self.modules += 1
            return
        if tokens[0][0] == "name" and first in DECLARATIONS:
            if first == "input":
                self.read_inputs(tokens[1:-1])
            return
        if tokens[0][0] == "name" and first == "assign":
            self.read_assign(tokens[1:])
            return
        self.read_instance(tokens)

    def read_inputs(self, tokens):
        bits = [""]
        if tokens[0][1] == "[":
            if [token[0] for token in tokens[1:5]] != ["number", "symbol", "number", "symbol"]:
                raise Unread
            high, low = int(tokens[1][1]), int(tokens[3][1])
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            tokens = tokens[5:]
        for kind, value, _ in tokens:
            if kind in ("name", "escaped"):
                self.inputs.update(value + bit for bit in bits)
            elif value != ",":
                raise Unread

    def read_assign(self, tokens):
        split = [index for index, token in enumerate(tokens) if token[:2] == ("symbol", "=")]
        if len(split) != 1:
            raise Unread
        left, position = expression(tokens, 0)
        right, end = expression(tokens, split[0] + 1)
        if position != split[0] or end != len(tokens) - 1 or len(left) != 1 or len(right) != 1 or is_constant(left[0]):
            raise Unread
        self.drivers.setdefault(left[0], []).append(("assign", right[0]))

    def read_instance(self, tokens):
        if len(tokens) < 4 or tokens[0][0] != "name" or tokens[1][0] not in ("name", "escaped") or tokens[2][1] != "(":
            raise Unread
        cell, name = tokens[0][1], tokens[1][1]
        if name in self.cells:
            raise SystemExit(f"TEST ENABLE FAIL: {self.path}: instance {name} appears twice")
        pins = {}
        position = 3
        while tokens[position][1] != ")":
            if tokens[position][1] != "." or tokens[position + 1][0] != "name" or tokens[position + 2][1] != "(":
                raise Unread
            pin = tokens[position + 1][1]
            bits, position = expression(tokens, position + 3)
            if tokens[position][1] != ")":
                raise Unread
            pins[pin] = bits
            position += 1
            if tokens[position][1] == ",":
                position += 1
        if position != len(tokens) - 2:
            raise Unread
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1 and not is_constant(bits[0]):
                self.drivers.setdefault(bits[0], []).append((name, pin))

    def net(self, instance, pin):
        bits = self.pins.get(instance, {}).get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def pad_output(self, port):
        """The input pad whose pad pin is on a port, and its core-side pin."""
        pads = [name for name, pins in self.pins.items() if pins.get("pad") == [port] and "p2c" in pins]
        return (pads[0], "p2c") if len(pads) == 1 else None

    def trace(self, net):
        """The source of a net behind buffers and delay cells, and the cells passed on the way."""
        passed = []
        seen = set()
        while True:
            if is_constant(net):
                return ("constant", net), passed
            if net in seen:
                return ("loop", net), passed
            seen.add(net)
            sources = self.drivers.get(net, [])
            if not sources:
                return (("port", net) if net in self.inputs else ("undriven", net)), passed
            if len(sources) > 1:
                return ("drivers", net), passed
            instance, pin = sources[0]
            if instance == "assign":
                net = pin
                continue
            if PASS_THROUGH.fullmatch(self.cells[instance]) and pin == "X" and self.net(instance, "A"):
                passed.append(instance)
                net = self.net(instance, "A")
                continue
            return (instance, pin), passed


def expression(tokens, position):
    """The bits of a connection: empty, a net, a bit or part select, a constant or a concatenation."""
    kind, value = tokens[position][0], tokens[position][1]
    if value == ")" and kind == "symbol":
        return [], position
    if value == "{" and kind == "symbol":
        bits = []
        position += 1
        while True:
            more, position = expression(tokens, position)
            bits += more
            if tokens[position][1] == ",":
                position += 1
            elif tokens[position][1] == "}":
                return bits, position + 1
            else:
                raise Unread
    if kind == "constant":
        return constant_bits(value), position + 1
    if kind not in ("name", "escaped"):
        raise Unread
    position += 1
    if tokens[position][1] != "[":
        return [value], position
    if tokens[position + 1][0] != "number":
        raise Unread
    high = int(tokens[position + 1][1])
    if tokens[position + 2][1] == "]":
        return [f"{value}[{high}]"], position + 3
    if tokens[position + 2][1] != ":" or tokens[position + 3][0] != "number" or tokens[position + 4][1] != "]":
        raise Unread
    low = int(tokens[position + 3][1])
    step = -1 if high >= low else 1
    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5


def constant_bits(value):
    """A sized constant bit by bit, most significant first; x and z make every bit unknown."""
    width, digits = value.lower().split("'")
    digits = digits.lstrip("s")
    base, digits = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0]], digits[1:].replace("_", "")
    count = int(width) if width else 32
    if not re.fullmatch(r"[0-9a-f]+", digits):
        return ["1'bx"] * count
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(count))]


def is_constant(net):
    return net.startswith("1'b")


def tied_low(netlist, source):
    return source == ("constant", "1'b0") or (source[0] in netlist.cells and source[1] == "L_LO")


def describe(netlist, source):
    kind, detail = source
    if kind == "constant":
        return f"constant {detail[-1]}"
    if kind == "port":
        return f"port {detail}"
    if kind in ("loop", "drivers", "undriven"):
        return {"loop": "a buffer loop at", "drivers": "several drivers of", "undriven": "undriven net"}[kind] + f" {detail}"
    cell = netlist.cells[kind]
    return f"{kind}/{detail}" if cell.startswith("sg13g2_IOPad") else f"{kind}/{detail} ({cell})"


def main():
    parser = argparse.ArgumentParser(description="clock gate test enables of the final netlist against synthesis")
    parser.add_argument("synthesis", type=Path, help="synthesis netlist")
    parser.add_argument("final", type=Path, help="final netlist")
    args = parser.parse_args()
    for path in (args.synthesis, args.final):
        if not path.is_file():
            raise SystemExit(f"TEST ENABLE FAIL: {path} missing")

    synthesis = Netlist(args.synthesis)
    final = Netlist(args.final)
    synthesis_gates = {name for name, cell in synthesis.cells.items() if cell == GATE_CELL}
    final_gates = {name for name, cell in final.cells.items() if cell == GATE_CELL}
    print(f"{args.synthesis}: {len(synthesis.cells):,} cells, {len(synthesis_gates)} clock gates")
    print(f"{args.final}: {len(final.cells):,} cells, {len(final_gates)} clock gates")
    if not synthesis_gates:
        raise SystemExit(f"TEST ENABLE FAIL: {args.synthesis} holds no {GATE_CELL}")

    scan_enable = final.pad_output(SCAN_ENABLE_PORT)
    if scan_enable is None:
        raise SystemExit(f"TEST ENABLE FAIL: {args.final} has no single input pad on port {SCAN_ENABLE_PORT}")
    scan_enable_name = "/".join(scan_enable)

    failures = []
    tied = 0
    kept = Counter()
    for gate in sorted(synthesis_gates | final_gates):
        if gate not in final.cells:
            failures.append(f"{gate}: missing from the final netlist")
            continue
        if gate not in synthesis_gates:
            other = synthesis.cells.get(gate)
            failures.append(f"{gate}: " + (f"{other} in synthesis" if other else "not in the synthesis netlist"))
            continue
        if final.cells[gate] != GATE_CELL:
            failures.append(f"{gate}: {final.cells[gate]} in the final netlist")
            continue
        synthesis_net = synthesis.net(gate, "SCE")
        final_net = final.net(gate, "SCE")
        if synthesis_net is None or final_net is None:
            failures.append(f"{gate}: SCE unconnected in the {'synthesis' if synthesis_net is None else 'final'} netlist")
            continue

        before, _ = synthesis.trace(synthesis_net)
        after, passed = final.trace(final_net)
        found = f"SCE traces from {final_net} through {len(passed)} buffers to {describe(final, after)}"
        if tied_low(synthesis, before):
            if after != scan_enable:
                failures.append(f"{gate}: {found}, but synthesis tied it low, so it belongs on {scan_enable_name}")
                continue
            tied += 1
        elif before[0] == "port" or (before[0] in synthesis.cells and before[1] != "L_HI"):
            if after != before:
                failures.append(f"{gate}: {found}, not to its synthesis source {describe(synthesis, before)} on {synthesis_net}")
                continue
            kept[describe(synthesis, before)] += 1
        else:
            failures.append(f"{gate}: SCE in synthesis on {describe(synthesis, before)}, neither tied low nor a signal")

    for failure in failures:
        print(f"FAIL {failure}")
    gates = len(synthesis_gates | final_gates)
    held = ", ".join([f"{tied} tied low in synthesis now on {scan_enable_name}"] +
                     [f"{count} kept on {source}" for source, count in sorted(kept.items())])
    if failures:
        print(f"TEST ENABLE FAIL: {len(failures)} of {gates} clock gates; held: {held}")
        sys.exit(1)
    print(f"TEST ENABLE PASS: {gates} clock gates; held: {held}")


if __name__ == "__main__":
    main()
