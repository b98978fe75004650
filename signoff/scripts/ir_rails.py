#!/usr/bin/env python3
# Seen to fail (exit 1): --odb on a copy of the placed database without the TopMetal2 strap of u_pad_vdd_north gave "IR SUPPLY PADS FAIL: ... no path from its VDD pin to the core ring" and IR DROP FAIL.
"""Per-rail static drop fed from the supply pads, each pad's join to the grid, and the drop run's power."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.colors import BoundaryNorm, ListedColormap  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SCOPE = "TOP/otc_power_top/bench/dut/u_netlist"

SUPPLY_V = 1.2
# The specification's limit: 2% at 1.25 times the backprojection power, so 1.6% at the power measured.
BUDGET_SCALE = 1.25
BUDGET_PCT = 2.0
LIMIT_PCT = BUDGET_PCT / BUDGET_SCALE
LIMIT_MV = SUPPLY_V * LIMIT_PCT * 10
PADS_PER_RAIL = 5
POWER_MATCH = 0.05
LEAST_ANNOTATED_PCT = 95.0
MAP_BIN_UM = 10.0

failures = []


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def verdict(name, passed, text):
    print(f"{name} {'PASS' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(name)


def shown(path):
    """A path as the reports print it: from the repository's root where it lies below it."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def read_table(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def solve_report(log):
    """Figures of analyze_power_grid's report, or None where the solve stopped."""
    text = log.read_text() if log.is_file() else ""
    if "SOLVE STOPPED" in text or "IR report" not in text:
        return None
    figures = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"), ("worst_v", "Worstcase voltage"),
                       ("worst_drop_v", "Worstcase IR drop"), ("average_drop_v", "Average IR drop")):
        match = re.search(label + r"\s*:\s*([-+0-9.eE]+)", text)
        if match is None:
            return None
        figures[key] = float(match.group(1))
    figures["unconnected"] = len(re.findall(r"PSM-00(?:38|39)", text))
    return figures


def scale_top(drop_mv):
    """The drop rounded up to a step of 1, 1.5, 2, 2.5, 3, 4, 5, 6 or 8 times a power of ten."""
    if drop_mv <= 0:
        return 1.0
    decade = 10 ** math.floor(math.log10(drop_mv))
    return next(step * decade for step in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10) if step * decade >= drop_mv)


def draw_map(net, voltages, outlines, feeds, worst_mv, power_mw, png):
    """Worst drop in each 10 um bin, on a scale from zero to the rail's own worst drop, with the limit marked."""
    die = next(row for row in outlines if row[0] == "die")[2:]
    columns = int((die[2] - die[0]) / MAP_BIN_UM) + 1
    rows = int((die[3] - die[1]) / MAP_BIN_UM) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, drop in voltages:
        column = int((x - die[0]) / MAP_BIN_UM)
        row = int((y - die[1]) / MAP_BIN_UM)
        grid[row, column] = drop if numpy.isnan(grid[row, column]) else max(grid[row, column], drop)
    worst = max(voltages, key=lambda point: point[2])

    # Ten bands up to the rounded worst drop. Where the limit falls inside the scale, it becomes a
    # band edge and every band above it shows in magenta. Bins with no cell pin stay white.
    top = scale_top(max(worst_mv, worst[2]))
    edges = numpy.linspace(0.0, top, 11)
    if LIMIT_MV < top:
        edges = numpy.union1d(edges, [LIMIT_MV])
    viridis = plt.get_cmap("viridis")
    colours = ["#ff00ff" if low >= LIMIT_MV else viridis(low / top / 0.9) for low in edges[:-1]]
    palette = ListedColormap(colours)
    palette.set_bad("#ffffff")
    norm = BoundaryNorm(edges, len(colours), clip=True)
    figure, axes = plt.subplots(figsize=(5.6, 4.8), dpi=100)
    image = axes.imshow(grid, origin="lower", cmap=palette, norm=norm, interpolation="nearest",
                        extent=(die[0], die[0] + columns * MAP_BIN_UM, die[1], die[1] + rows * MAP_BIN_UM))
    for kind, name, x1, y1, x2, y2 in outlines:
        if kind in ("core", "block"):
            axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, linewidth=0.6,
                                     edgecolor="#404040", linestyle="--" if kind == "core" else "-"))
    axes.plot([x for x, _ in feeds], [y for _, y in feeds], "r^", markersize=5, label=f"{net} feed points")
    axes.plot([worst[0]], [worst[1]], "kx", markersize=7, label="worst pin")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.tick_params(labelsize=7)
    axes.legend(loc="upper right", fontsize=6)
    axes.set_title(f"{net} static drop at backprojection power {power_mw:.1f} mW\nworst {worst_mv:.2f} mV "
                   f"({worst_mv / (SUPPLY_V * 10):.2f}%), limit {LIMIT_MV:.1f} mV", fontsize=8)

    # colour bar and the limit
    ticks = numpy.linspace(0.0, top, 6)
    bar = figure.colorbar(image, ax=axes, spacing="proportional")
    if LIMIT_MV < top:
        ticks = [tick for tick in ticks if abs(tick - LIMIT_MV) > 0.06 * top] + [LIMIT_MV]
        bar.ax.axhline(LIMIT_MV, color="#000000", linewidth=1.5)
    else:
        bar.ax.set_title(f"limit {LIMIT_MV:.1f} mV,\n{LIMIT_MV / top:.1f} times\nthe top", fontsize=7, color="#c00000")
    bar.set_ticks(ticks)
    bar.set_ticklabels([f"limit {tick:.1f}" if tick == LIMIT_MV else f"{tick:g}" for tick in ticks])
    bar.ax.tick_params(labelsize=7)
    bar.set_label(f"drop at measured power (mV); {LIMIT_MV:.1f} mV is {BUDGET_PCT * SUPPLY_V * 10:.0f} mV "
                  f"at {BUDGET_SCALE}x", fontsize=7)
    figure.tight_layout()
    figure.savefig(png)
    plt.close(figure)


def read_voltages(path, net):
    """(x, y, drop in mV) of every instance pin that the solve reports."""
    points = []
    with open(path) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split(",")
            voltage = float(fields[-1])
            drop = (SUPPLY_V - voltage) if net == "VDD" else voltage
            points.append((float(fields[-3]), float(fields[-2]), drop * 1000))
    if not points:
        fail(f"{path} holds no voltages")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, type=Path, help="database whose netlist gave the activity")
    parser.add_argument("--activity", type=Path, default=ROOT / "build/power/activity", help="power_activity.py's folder")
    parser.add_argument("--spef", type=Path, help="extracted parasitics at the typical corner")
    parser.add_argument("--sources", type=Path, default=ROOT / "signoff/otc_chip.power.toml", help="feed points, [power] sources")
    parser.add_argument("--power-report", type=Path, default=ROOT / "build/otc_chip/reports/power_phases.json",
                        help="power_phases.py's figures")
    parser.add_argument("--signoff-report", type=Path, default=ROOT / "build/signoff/otc_chip/report.json",
                        help="signoff's report, compared as well when it has the power figures")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power/ir", help="work folder")
    parser.add_argument("--reports", type=Path, default=ROOT / "build/otc_chip/reports")
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad not found")
    for path in (args.odb, args.activity / "windows.tsv", args.sources, args.power_report) + ((args.spef,) if args.spef else ()):
        if not path.is_file():
            fail(f"no such file {path}")
    windows = [row for row in read_table(args.activity / "windows.tsv") if row["run"] == "workload" and row["phase"] == "4"]
    if len(windows) != 1:
        fail(f"{args.activity / 'windows.tsv'} has {len(windows)} backprojection windows, expected one")
    saif = Path(windows[0]["saif"])
    workload = json.loads(args.power_report.read_text())
    if "backprojection" not in workload.get("phases", {}):
        fail(f"{args.power_report} has no backprojection phase")

    # feed points of each rail
    sources = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
    feeds = []
    for net in ("VDD", "VSS"):
        if len(sources.get(net, [])) != PADS_PER_RAIL:
            fail(f"{args.sources} gives {len(sources.get(net, []))} feed points for {net}, expected {PADS_PER_RAIL}")
        feeds += [(net, layer, x, y) for layer, x, y in sources[net]]

    work = args.out.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "feeds.txt").write_text("".join(f"{net} {layer} {x} {y}\n" for net, layer, x, y in feeds))
    environment = dict(os.environ, POWER_ODB=str(args.odb.resolve()), POWER_SCOPE=SCOPE, IR_SAIF=str(saif.resolve()),
                       IR_OUT=str(work), IR_FEEDS=str(work / "feeds.txt"),
                       POWER_SPEF=str(args.spef.resolve()) if args.spef else "")
    with open(work / "openroad.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(HERE / "ir_rails.tcl")],
                                cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    for name in ("power.tsv", "power_solved.tsv", "supply_trace.tsv", "outlines.tsv"):
        if status != 0 or not (work / name).is_file():
            fail(f"openroad exited with {status} without {name}, log in {work / 'openroad.log'}")
    parasitics = next((line.split(": ", 1)[1] for line in (work / "openroad.log").read_text().splitlines()
                       if line.startswith("parasitics: ")), "not stated")

    power = read_table(work / "power.tsv")[0]
    if float(power["annotated_pct"]) < LEAST_ANNOTATED_PCT:
        fail(f"activity on {float(power['annotated_pct']):.1f}% of the pins, under {LEAST_ANNOTATED_PCT}%")
    window_mw = float(power["std_mw"]) + float(power["sram_mw"])
    solved = read_table(work / "power_solved.tsv")[0]
    pad_left_mw = float(solved["pad_mw"])
    outlines = [(row[0], row[1], *map(float, row[2:])) for row in
                (line.split("\t") for line in (work / "outlines.tsv").read_text().splitlines())]
    reports = args.reports
    reports.mkdir(parents=True, exist_ok=True)
    head = (f"Database {shown(args.odb)}, parasitics {parasitics}, typical corner.\n"
            f"Activity of the backprojection phase of the touch frame ({windows[0]['cycles']} cycles), "
            f"{window_mw:.3f} mW in cells and SRAMs.\n"
            "Resistances are the technology LEF's. Each rail is fed at its supply pads alone, at the feed\n"
            f"points of {shown(args.sources)}, each a 10 um square. Pads' own current is left out:\n"
            f"their pins get no activity for the solves, which leaves their leakage, {pad_left_mw:.4f} mW.\n")

    # drop per rail
    rails = {}
    for net in ("VDD", "VSS"):
        figures = solve_report(work / f"all_{net}.log")
        if figures is None:
            fail(f"the {net} solve stopped, log in {work / f'all_{net}.log'}")
        figures["worst_drop_mv"] = abs(figures["worst_drop_v"]) * 1000
        figures["worst_pct"] = figures["worst_drop_mv"] / (SUPPLY_V * 10)
        voltages = read_voltages(work / f"all_{net}.voltage.csv", net)
        figures["map"] = str(reports / f"ir_{net}.png")
        draw_map(net, voltages, outlines, [(x, y) for feed_net, _, x, y in feeds if feed_net == net],
                 figures["worst_drop_mv"], window_mw, figures["map"])
        rails[net] = figures

    lines = ["Static drop per rail", "====================", "", head,
             f"{'rail':<6}{'power mW':>10}{'worst mV':>10}{'worst %':>9}{'average mV':>12}{'x1.25 mV':>10}"
             f"{'limit mV':>10}{'unconnected':>13}  map"]
    for net, figures in rails.items():
        lines.append(f"{net:<6}{figures['power_w'] * 1000:>10.3f}{figures['worst_drop_mv']:>10.2f}{figures['worst_pct']:>9.3f}"
                     f"{abs(figures['average_drop_v']) * 1000:>12.2f}{figures['worst_drop_mv'] * BUDGET_SCALE:>10.2f}"
                     f"{LIMIT_MV:>10.1f}{figures['unconnected']:>13}  {Path(figures['map']).name}")
    trace = read_table(work / "supply_trace.tsv")
    off_path = [row["pad"] for row in trace if row["feed_on_path"] != "1"]
    if off_path:
        lines += ["", f"The feed point{'s' if len(off_path) > 1 else ''} of {', '.join(off_path)} "
                  f"{'do' if len(off_path) > 1 else 'does'} not reach {'their pads' if len(off_path) > 1 else 'its pad'} "
                  "(ir_supply_pads.txt),", "so the solver fed the rail from elsewhere and these figures do not count."]
    lines += ["", f"The limit is {BUDGET_PCT}% ({BUDGET_PCT * SUPPLY_V * 10:.0f} mV) at {BUDGET_SCALE} times the "
              f"backprojection power, {LIMIT_PCT}% ({LIMIT_MV:.1f} mV) at the power",
              "measured. Static drop is linear in current, so the x1.25 column scales the solved drop.",
              "The maps bin the worst drop at the instance pins into 10 um squares. Each rail's map runs from",
              "zero to its worst drop, rounded up, and marks the limit on the colour bar, or gives it above the",
              "bar where it lies off the scale. Magenta marks a bin over the limit and white one with no pin.",
              "Unconnected counts the instances and shapes that the solver found off the grid."]
    (reports / "ir_drop.txt").write_text("\n".join(lines) + "\n")

    # each supply pad into the grid
    pads = []
    problems = []
    for row in trace:
        alone = solve_report(work / f"pad_{row['pad']}.log") if row["feed_x"] != "-" else None
        joined = row["ring"] == "1" and row["feed_on_path"] == "1" and alone is not None and alone["unconnected"] == 0
        pads.append((row, alone, joined))
        if row["ring"] != "1":
            problems.append(f"{row['pad']}: no path from its {row['net']} pin to the core ring")
        if row["feed_x"] == "-":
            problems.append(f"{row['pad']}: no feed point on the pad")
        elif row["feed_on_path"] != "1":
            problems.append(f"{row['pad']}: feed point not on a shape that reaches the pad")
        elif alone is None or alone["unconnected"]:
            problems.append(f"{row['pad']}: the solve fed from this pad alone did not complete cleanly")
    for net in ("VDD", "VSS"):
        count = sum(1 for row in trace if row["net"] == net)
        if count != PADS_PER_RAIL:
            problems.append(f"{count} {net} pads, expected {PADS_PER_RAIL}")

    lines = ["Supply pads joined to the grid", "==============================", "",
             "For each supply pad we trace its own supply pin through the special wiring of its net to the",
             "core ring, check that its feed point lies on that path, and solve the rail fed from that pad",
             "alone at the backprojection power.", "",
             f"{'pad':<20}{'net':<5}{'pin shapes':>11}{'shapes':>8}{'reached':>9}{'ring':>6}{'feed on path':>14}"
             f"{'alone mV':>10}  joined"]
    for row, alone, joined in pads:
        drop = f"{abs(alone['worst_drop_v']) * 1000:.2f}" if alone else "-"
        lines.append(f"{row['pad']:<20}{row['net']:<5}{row['pin_shapes']:>11}{row['shapes']:>8}{row['reached']:>9}"
                     f"{'yes' if row['ring'] == '1' else 'no':>6}{'yes' if row['feed_on_path'] == '1' else 'no':>14}"
                     f"{drop:>10}  {'yes' if joined else 'NO'}")
    lines += ["", *problems] if problems else []
    (reports / "ir_supply_pads.txt").write_text("\n".join(lines) + "\n")

    # drop run's power against the workload report
    comparisons = [("power_phases.py, backprojection", workload["phases"]["backprojection"]["core_mw"])]
    if args.signoff_report.is_file():
        figures = json.loads(args.signoff_report.read_text()).get("figures", {})
        if "power_mw" in figures:
            comparisons.append(("signoff power, less pads", figures["power_mw"] - figures.get("pad_power_mw", 0.0)))
    solved_mw = rails["VDD"]["power_w"] * 1000
    lines = ["Drop run's power against the workload power report", "=================================================", "",
             head, f"The VDD solve carried {solved_mw:.3f} mW, the sum over the instances that it joined to the grid.", "",
             f"{'report':<36}{'mW':>10}{'difference':>12}"]
    worst = 0.0
    for name, value in comparisons:
        difference = (solved_mw - value) / value
        worst = max(worst, abs(difference))
        shown_difference = f"{100 * difference:.2f}".replace("-0.00", "0.00")
        lines.append(f"{name:<36}{value:>10.3f}{shown_difference:>11}%")
    lines += ["", f"The limit is {100 * POWER_MATCH:.0f}%."]
    (reports / "ir_power_match.txt").write_text("\n".join(lines) + "\n")

    # A feed point off its pad's path would feed the rail from somewhere else, so the maps then do not count.
    fed_from_pads = all(row["feed_on_path"] == "1" for row in trace)
    verdict("IR DROP", fed_from_pads and all(rails[net]["worst_drop_mv"] <= LIMIT_MV and rails[net]["unconnected"] == 0
                                             for net in rails),
            ", ".join(f"{net} {rails[net]['worst_drop_mv']:.2f} mV ({rails[net]['worst_pct']:.2f}%)" for net in rails)
            + f" against {LIMIT_MV:.1f} mV ({LIMIT_PCT}%)" + ("" if fed_from_pads else "; a feed point is off its pad's path"))
    verdict("IR SUPPLY PADS", not problems,
            f"{sum(1 for _, _, joined in pads if joined)} of {len(pads)} supply pads joined to the grid"
            + (f"; {problems[0]}" if problems else ""))
    verdict("IR POWER MATCH", worst <= POWER_MATCH,
            f"drop run {solved_mw:.3f} mW, " + ", ".join(f"{name} {value:.3f} mW" for name, value in comparisons)
            + f", largest difference {100 * worst:.2f}% (limit {100 * POWER_MATCH:.0f}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
