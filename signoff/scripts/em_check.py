#!/usr/bin/env python3
# Seen to fail (exit 1): --limit-scale 0.1 on the clean build, and --ir tests/cases/em_bad (make em-check-test).
"""Average-current electromigration on the supply grid, from the segment currents of sign-off's IR run."""

import argparse
import collections
import hashlib
import json
import math
import os
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]
RAILS = ("VDD", "VSS")

# The specification's load: 1.25 times the backprojection-phase power, which sign-off's run measured.
LOAD_SCALE = 1.25
BACKPROJECTION_WINDOW = ("bp_start_ns", "bp_end_ns")
BIN = 10000

# The solver merges nodes within half its node pitch, min(10 um, ten routing pitches), and merged
# nodes merge again, so a via's rows can sit up to a pitch from its cuts. Arrays closer than half a
# pitch share rows and are judged together.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}

problems = []


def problem(text):
    problems.append(text)
    print(f"EM FAIL: {text}")


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def read_lef_limits(path):
    """{layer: (TYPE, DCCURRENTDENSITY AVERAGE)} of the technology LEF's layers."""
    limits = {}
    kinds = {}
    block = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in LEF_BLOCKS and len(words) > 1:
                block = (keyword, words[1])
            elif keyword in LEF_SECTIONS:
                block = (keyword, words[0])
            continue
        if keyword == "END" and len(words) > 1 and words[1] == block[1]:
            block = None
            continue
        if block[0] != "LAYER":
            continue
        layer = block[1]
        if keyword == "TYPE":
            kinds[layer] = words[1].upper()
        elif keyword == "DCCURRENTDENSITY":
            # Only the single-value form is read; a width or cut-area table would need its own reading.
            try:
                value = float(words[2])
            except (IndexError, ValueError):
                value = None
            if value is None or words[1].upper() != "AVERAGE" or words[3:4] != [";"] or value <= 0:
                problem(f"{shown(path)} line {number}: DCCURRENTDENSITY of {layer} not in the form AVERAGE value ;")
                continue
            if layer in limits:
                problem(f"{shown(path)} line {number}: a second DCCURRENTDENSITY for {layer}")
            limits[layer] = value
    return {layer: (kinds.get(layer, "?"), value) for layer, value in limits.items()}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


class Index:
    """Rectangles in 10 um bins."""

    def __init__(self):
        self.items = []
        self.bins = collections.defaultdict(list)

    def add(self, rect, tag=None):
        self.items.append((rect, tag))
        for column in range(rect[0] // BIN, rect[2] // BIN + 1):
            for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[(column, row)].append(len(self.items) - 1)

    def near(self, x1, y1, x2, y2):
        found = set()
        for column in range(x1 // BIN, x2 // BIN + 1):
            for row in range(y1 // BIN, y2 // BIN + 1):
                found.update(self.bins.get((column, row), ()))
        return [self.items[item] for item in sorted(found)]


def chebyshev(rect, point):
    return max(rect[0] - point[0], 0, point[0] - rect[2], rect[1] - point[1], 0, point[1] - rect[3])


def width_along(indexes, start, end):
    """Narrowest cross-section of the metal under a segment, across its longer direction as the solver
    takes it; None where some stretch of the segment has no metal under it."""
    (x0, y0), (x1, y1) = start, end
    along_x = abs(x1 - x0) > abs(y1 - y0)
    if along_x:
        a0, q0, a1, q1 = x0, y0, x1, y1
    else:
        a0, q0, a1, q1 = y0, x0, y1, x1
    if a0 > a1:
        a0, q0, a1, q1 = a1, q1, a0, q0
    rects = []
    for index in indexes:
        for rect, _ in index.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            rects.append(rect if along_x else (rect[1], rect[0], rect[3], rect[2]))
    stops = sorted({a0, a1} | {edge for rect in rects for edge in (rect[0], rect[2]) if a0 < edge < a1})
    if len(stops) == 1:
        stops *= 2
    narrowest = None
    for low_stop, high_stop in zip(stops, stops[1:]):
        middle = (low_stop + high_stop) / 2
        across = q0 + (q1 - q0) * (middle - a0) / (a1 - a0) if a1 > a0 else q0
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= middle <= rect[2])
        width = None
        low = high = None
        for span_low, span_high in spans + [(math.inf, math.inf)]:
            if high is not None and span_low <= high:
                high = max(high, span_high)
                continue
            if high is not None and low <= across <= high:
                width = high - low
                break
            low, high = span_low, span_high
        if width is None:
            return None
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def net_geometry(block, name):
    """The rail's special wiring (wires and via metal), the pins it joins, and its vias by layer pair."""
    net = block.findNet(name)
    if net is None:
        return None
    grid = collections.defaultdict(Index)
    pins = collections.defaultdict(Index)
    vias = collections.defaultdict(Index)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                grid[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = []
            for shape in via.getBoxes():
                rect = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                if shape.getTechLayer().getRoutingLevel() == 0:
                    cuts.append((shape.getTechLayer().getName(), rect))
                else:
                    grid[shape.getTechLayer().getName()].add(rect)
            if not cuts or len({layer for layer, _ in cuts}) != 1:
                problem(f"{name}: via {via.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) has no single cut layer")
                continue
            extent = (min(rect[0] for _, rect in cuts), min(rect[1] for _, rect in cuts),
                      max(rect[2] for _, rect in cuts), max(rect[3] for _, rect in cuts))
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias[pair].add(extent, {"name": via.getName(), "cut": cuts[0][0], "cuts": len(cuts)})
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            pins[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return grid, pins, vias


def via_arrays(vias, radius):
    """Via instances of one layer pair joined into arrays where their cuts lie within the merge radius."""
    parent = list(range(len(vias.items)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    positions = {id(tag): number for number, (_, tag) in enumerate(vias.items)}
    for number, (rect, _) in enumerate(vias.items):
        for other, tag in vias.near(rect[0] - radius, rect[1] - radius, rect[2] + radius, rect[3] + radius):
            gap = max(other[0] - rect[2], rect[0] - other[2], other[1] - rect[3], rect[1] - other[3], 0)
            if gap <= radius:
                parent[root(positions[id(tag)])] = root(number)
    return [root(number) for number in range(len(vias.items))]


def check_rail(name, path, block, pitch, limits, scale):
    """Worst wire segment and worst via array of one rail, with the per-layer figures."""
    if not path.is_file():
        problem(f"no such file {shown(path)}")
        return None
    geometry = net_geometry(block, name)
    if geometry is None:
        problem(f"no net {name} in the database")
        return None
    grid, pins, vias = geometry

    wires = {}
    via_rows = collections.defaultdict(list)
    counts = collections.Counter()
    unknown = collections.Counter()
    lost = []
    with open(path) as file:
        header = file.readline().strip()
        if header != HEADER:
            problem(f"{shown(path)}: header is not the solver's ({header[:60]})")
            return None
        for number, line in enumerate(file, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                start = (round(float(fields[1]) * 1000), round(float(fields[2]) * 1000))
                end = (round(float(fields[4]) * 1000), round(float(fields[5]) * 1000))
                current = float(fields[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except ValueError:
                problem(f"{shown(path)} line {number} cannot be read: {line.strip()[:80]}")
                continue
            counts["rows"] += 1
            layers = (fields[0], fields[3])
            if any(layer not in pitch for layer in layers):
                unknown[" and ".join(sorted({layer for layer in layers if layer not in pitch}))] += 1
                continue

            if layers[0] == layers[1]:
                layer = layers[0]
                width = width_along([grid[layer]], start, end)
                on = "grid"
                if width is None:
                    width = width_along([grid[layer], pins[layer]], start, end)
                    on = "pins"
                if width is None:
                    lost.append(f"line {number}, {layer} segment ({fields[1]}, {fields[2]}) to ({fields[4]}, {fields[5]}) "
                                "has no metal of the rail under it")
                    continue
                counts[on] += 1
                counts[(layer, on)] += 1
                density = current * 1000 * scale / (width / 1000)
                key = (layer, on)
                if key not in wires or density > wires[key]["density"]:
                    wires[key] = {"density": density, "current": current * 1000 * scale, "width": width / 1000,
                                  "start": start, "end": end}
                continue

            # via rows go to the nearest via of their layer pair
            lower, upper = sorted(layers, key=lambda layer: pitch[layer][0])
            points = (start, end) if layers[0] == lower else (end, start)
            reach = max(pitch[lower][1], pitch[upper][1])
            box = (min(start[0], end[0]) - reach, min(start[1], end[1]) - reach,
                   max(start[0], end[0]) + reach, max(start[1], end[1]) + reach)
            best = None
            for rect, tag in vias[(lower, upper)].near(*box):
                distance = max(chebyshev(rect, point) for point in points)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, tag)
            if best is None:
                lost.append(f"line {number}, {lower} to {upper} at ({fields[1]}, {fields[2]}) has no via of the rail "
                            f"within {reach / 1000:g} um")
                continue
            counts["via rows"] += 1
            via_rows[id(best[1])].append(current)

    if counts["rows"] == 0:
        problem(f"{shown(path)} holds no rows")
        return None
    for layers, count in unknown.items():
        problem(f"{shown(path)}: {count} row{'s' if count > 1 else ''} on {layers}, which the database does not know")
    for text in lost[:5]:
        problem(f"{shown(path)} {text}")
    if len(lost) > 5:
        problem(f"{shown(path)}: {len(lost) - 5} more rows that match no metal or via of the rail")

    # via arrays: their rows' current shared over their cuts
    arrays = {}
    for (lower, upper), index in vias.items():
        roots = via_arrays(index, max(pitch[lower][1], pitch[upper][1]) // 2)
        for (rect, tag), root in zip(index.items, roots):
            array = arrays.setdefault((lower, upper, root), {"cut": tag["cut"], "level": pitch[lower][0], "cuts": 0,
                                                              "rows": 0, "current": 0.0, "names": set(), "vias": 0,
                                                              "extent": rect})
            array["cuts"] += tag["cuts"]
            array["vias"] += 1
            array["names"].add(tag["name"])
            array["extent"] = (min(array["extent"][0], rect[0]), min(array["extent"][1], rect[1]),
                               max(array["extent"][2], rect[2]), max(array["extent"][3], rect[3]))
            currents = via_rows.get(id(tag), [])
            array["rows"] += len(currents)
            array["current"] += sum(currents)
    cuts = {}
    for array in arrays.values():
        if array["rows"] == 0:
            continue
        array["per_cut"] = array["current"] * 1000 * scale / array["cuts"]
        layer = array["cut"]
        counts[(layer, "cut")] += 1
        if layer not in cuts or array["per_cut"] > cuts[layer]["per_cut"]:
            cuts[layer] = array

    # limits
    table = []
    for (layer, on), worst in sorted(wires.items(), key=lambda item: (pitch[item[0][0]][0], item[0][1])):
        kind, limit = limits.get(layer, (None, None))
        if limit is None or kind != "ROUTING":
            problem(f"{layer}: no DC current limit for a routing layer in the technology LEF")
            continue
        worst["limit"] = limit * worst["width"]
        worst["share"] = worst["density"] / limit
        worst["count"] = counts[(layer, on)]
        table.append(("wire", layer, on, worst))
    for layer, worst in sorted(cuts.items(), key=lambda item: item[1]["level"]):
        kind, limit = limits.get(layer, (None, None))
        if limit is None or kind != "CUT":
            problem(f"{layer}: no DC current limit for a cut layer in the technology LEF")
            continue
        worst["limit"] = limit
        worst["share"] = worst["per_cut"] / limit
        worst["count"] = counts[(layer, "cut")]
        table.append(("via", layer, "cut", worst))
    return {"counts": counts, "arrays": sum(1 for array in arrays.values() if array["rows"]), "table": table}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, type=Path, help="the database that sign-off judged")
    parser.add_argument("--ir", type=Path, default=ROOT / "build/signoff/otc_chip/ir", help="sign-off's IR folder")
    parser.add_argument("--signoff-report", type=Path, default=ROOT / "build/signoff/otc_chip/report.json")
    parser.add_argument("--lef", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef", help="the kit's technology LEF")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/otc_chip.limits.toml")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on every LEF limit")
    parser.add_argument("--report", type=Path, default=ROOT / "build/otc_chip/reports/em.txt")
    parser.add_argument("--run", default=os.environ.get("RUN_NAME", ""), help="name of the run, for the report")
    args = parser.parse_args()

    for path in (args.odb, args.signoff_report, args.lef, args.limits):
        if not path.is_file():
            problem(f"no such file {shown(path)}")
    if problems:
        sys.exit(1)
    if args.limit_scale <= 0:
        problem(f"--limit-scale {args.limit_scale} is not positive")
        sys.exit(1)

    # the IR run's power: that of sign-off's power check, over the backprojection window
    window = tomllib.loads(args.limits.read_text()).get("power", {})
    if (window.get("from_ns"), window.get("to_ns")) != BACKPROJECTION_WINDOW:
        problem(f"{shown(args.limits)} [power] does not measure from {BACKPROJECTION_WINDOW[0]} to "
                f"{BACKPROJECTION_WINDOW[1]}, so the run's power is not the backprojection phase's")
    report = json.loads(args.signoff_report.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "pad_power_mw", "workload_ns"):
        if key not in figures:
            problem(f"{shown(args.signoff_report)} has no figure {key}")
    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")]
    if not judged:
        problem(f"{shown(args.signoff_report)} names no database among its inputs")
    elif sha256(args.odb) not in judged:
        problem(f"{shown(args.odb)} is not the database that sign-off judged")

    limits = read_lef_limits(args.lef)
    if not limits:
        problem(f"{shown(args.lef)} gives no DCCURRENTDENSITY")
    limits = {layer: (kind, value * args.limit_scale) for layer, (kind, value) in limits.items()}

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        problem(f"{shown(args.odb)} holds no design")
        sys.exit(1)
    pitch = {}
    for layer in block.getTech().getLayers():
        if layer.getRoutingLevel() > 0:
            pitch[layer.getName()] = (layer.getRoutingLevel(),
                                      min(round(NODE_PITCH_UM * 1000), NODE_PITCH_TRACKS * max(1, layer.getPitch())))

    rails = {}
    for name in RAILS:
        rails[name] = check_rail(name, args.ir / f"{name}.current.csv", block, pitch, limits, LOAD_SCALE)
        if rails[name] is None:
            continue
        log = args.ir / f"{name}.log"
        resistors = None
        if log.is_file():
            resistors = next((int(line.split(":")[1]) for line in log.read_text().splitlines()
                              if line.startswith("Number of resistors")), None)
        if resistors is None:
            problem(f"{shown(log)} gives no number of resistors to hold the rows to")
        elif resistors != rails[name]["counts"]["rows"]:
            problem(f"{name}: {rails[name]['counts']['rows']} rows against {resistors} resistors in the solver's log")

    # report
    power_mw = figures.get("power_mw", 0.0) - figures.get("pad_power_mw", 0.0)
    lines = ["Electromigration on the supply grid", "===================================", "",
             f"Run {args.run or 'without a name (RUN_NAME unset)'}.",
             f"Currents: sign-off's IR run in {shown(args.ir)}, on {shown(args.odb)}, at the power of",
             f"  sign-off's power check over the backprojection phase, {power_mw:.3f} mW without pads over "
             f"{figures.get('workload_ns', 0.0) / 1000:.2f} us,",
             f"  times {LOAD_SCALE} for the specification's load.",
             f"Limits: DCCURRENTDENSITY AVERAGE of each layer in {shown(args.lef)},",
             "  mA per um of width for wires and mA per cut for vias"
             + (f", here times {args.limit_scale:g}." if args.limit_scale != 1.0 else "."), "",
             "A wire segment is as wide as the narrowest cross-section of the rail's metal under it. A via",
             "array's current, summed over its rows, is shared evenly over its cuts. Segments that leave the",
             "rail's special wiring for the pins of cells, SRAMs and pads (on pins) are held to the same limits.", ""]
    verdicts = []
    for name, rail in rails.items():
        if rail is None:
            verdicts.append(f"EM {name} FAIL: not checked")
            continue
        counts = rail["counts"]
        lines += [f"{name}: {counts['rows']} rows, {counts['grid']} wire segments on the grid and {counts['pins']} on pins, "
                  f"{counts['via rows']} via rows in {rail['arrays']} arrays.", "",
                  f"{'layer':<11}{'on':<6}{'count':>7}{'worst mA':>10}{'width um':>10}{'cuts':>6}{'limit mA':>10}"
                  f"{'share':>8}  where"]
        for kind, layer, on, worst in rail["table"]:
            if kind == "wire":
                where = (f"({worst['start'][0] / 1000:.3f}, {worst['start'][1] / 1000:.3f}) to "
                         f"({worst['end'][0] / 1000:.3f}, {worst['end'][1] / 1000:.3f})")
                lines.append(f"{layer:<11}{on:<6}{worst['count']:>7}{worst['current']:>10.4f}{worst['width']:>10.3f}"
                             f"{'':>6}{worst['limit']:>10.4f}{100 * worst['share']:>7.1f}%  {where}")
            else:
                extent = worst["extent"]
                where = (f"{' '.join(sorted(worst['names']))} at ({(extent[0] + extent[2]) / 2000:.3f}, "
                         f"{(extent[1] + extent[3]) / 2000:.3f})")
                lines.append(f"{layer:<11}{on:<6}{worst['count']:>7}{worst['per_cut']:>10.4f}{'':>10}{worst['cuts']:>6}"
                             f"{worst['limit']:>10.4f}{100 * worst['share']:>7.1f}%  {where}")
        lines.append("")

        def worst_of(kind, on):
            rows = [row for row in rail["table"] if row[0] == kind and row[2] == on]
            return max(rows, key=lambda row: row[3]["share"], default=None)

        wire, pin, via = worst_of("wire", "grid"), worst_of("wire", "pins"), worst_of("via", "cut")
        if wire is None or via is None:
            problem(f"{name}: no {'wire' if wire is None else 'via'} judged")
            verdicts.append(f"EM {name} FAIL: nothing judged")
            continue
        over = [row for row in rail["table"] if row[3]["share"] > 1.0]
        for kind, layer, on, worst in over:
            problem(f"{name}: {kind} on {layer} ({on}) at {100 * worst['share']:.1f}% of its limit")
        verdicts.append(f"EM {name} {'FAIL' if over else 'PASS'}: worst wire {wire[1]} {100 * wire[3]['share']:.1f}% "
                        f"({wire[3]['current']:.3f} mA in {wire[3]['width']:.2f} um)"
                        + (f", on pins {pin[1]} {100 * pin[3]['share']:.1f}%" if pin else "")
                        + f", worst via {via[1]} {100 * via[3]['share']:.1f}% ({via[3]['per_cut']:.4f} mA a cut)")
    lines += ["Limits apply at 100%."] + ([""] + [f"Failed: {text}" for text in problems] if problems else [])
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")

    for line in verdicts:
        print(line)
    print(f"EM {'FAIL' if problems else 'PASS'}: report in {shown(args.report)}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
