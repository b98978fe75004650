#!/usr/bin/env python3
# Seen to fail (exit 1): --activity on a copy of windows.tsv that names a missing backprojection SAIF gave "no activity file ...w17_phase4_missing.saif".
"""Workload power by frame phase, idle against full load, and partial load at 60 frames/s."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SCOPE = "TOP/otc_power_top/bench/dut/u_netlist"

PHASES = {0: "idle", 1: "slot", 2: "readout", 3: "filter", 4: "backprojection", 5: "peak finder"}
SLOTS = 8
SLOT_CYCLES = 35360
GAP_CYCLES = 1160
PARTIAL_FRAME_MS = 1000.0 / 60.0
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.35
LEAST_ANNOTATED_PCT = 95.0

failures = []


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_table(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def verdict(name, passed, text):
    print(f"{name} {'PASS' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, type=Path, help="database whose netlist gave the activity")
    parser.add_argument("--activity", type=Path, default=ROOT / "build/power/activity", help="power_activity.py's folder")
    parser.add_argument("--spef", type=Path, help="extracted parasitics at the typical corner")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power/phases", help="work folder")
    parser.add_argument("--reports", type=Path, default=ROOT / "build/otc_chip/reports")
    parser.add_argument("--run", default=os.environ.get("RUN_NAME", ""), help="name of the run, for the reports")
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad not found")
    for path in (args.odb, args.activity / "windows.tsv", args.activity / "figures.json") + ((args.spef,) if args.spef else ()):
        if not path.is_file():
            fail(f"no such file {path}")
    windows = read_table(args.activity / "windows.tsv")
    activity = json.loads((args.activity / "figures.json").read_text())
    period_ns = activity["period_ns"]
    for window in windows:
        if not Path(window["saif"]).is_file():
            fail(f"no activity file {window['saif']}")

    # power of every window
    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    result = work / "windows_power.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_ODB=str(args.odb.resolve()), POWER_SCOPE=SCOPE,
                       POWER_WINDOWS=str((args.activity / "windows.tsv").resolve()), POWER_RESULT=str(result),
                       POWER_SPEF=str(args.spef.resolve()) if args.spef else "")
    with open(work / "openroad.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(HERE / "power_phases.tcl")],
                                cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not result.is_file():
        fail(f"openroad exited with {status}, log in {work / 'openroad.log'}")
    parasitics = next((line.split(": ", 1)[1] for line in (work / "openroad.log").read_text().splitlines()
                       if line.startswith("parasitics: ")), None)
    if parasitics is None:
        fail(f"no parasitics line in {work / 'openroad.log'}")

    powers = {(row["run"], row["window"]): row for row in read_table(result)}
    for window in windows:
        key = (window["run"], window["window"])
        if key not in powers:
            fail(f"no power figures for {key[0]} window {key[1]}")
        annotated = float(powers[key]["annotated_pct"])
        if annotated < LEAST_ANNOTATED_PCT:
            fail(f"{key[0]} window {key[1]}: activity on {annotated:.1f}% of the pins, under {LEAST_ANNOTATED_PCT}%")

    # per phase: cycle-weighted over its windows, touch frame for the frame phases, the longest quiet stretch for idle
    idle_windows = [window for window in windows if window["run"] == "idle" and window["phase"] == "0"]
    if not idle_windows:
        fail("no window for the idle phase")
    chosen = [window for window in windows if window["run"] == "workload"]
    chosen.append(max(idle_windows, key=lambda window: int(window["cycles"])))
    phases = {}
    for phase in PHASES:
        members = [window for window in chosen if int(window["phase"]) == phase]
        if not members:
            fail(f"no window for the {PHASES[phase]} phase")
        cycles = sum(int(window["cycles"]) for window in members)
        figures = {"windows": len(members), "cycles": cycles}
        for key in ("std_mw", "sram_mw", "pad_mw", "std_leakage_mw"):
            figures[key] = sum(float(powers[(window["run"], window["window"])][key]) * int(window["cycles"])
                               for window in members) / cycles
        figures["core_mw"] = figures["std_mw"] + figures["sram_mw"]
        phases[phase] = figures

    readouts = [int(window["cycles"]) for window in chosen if window["phase"] == "2"]
    if max(readouts) > GAP_CYCLES:
        fail(f"a readout of {max(readouts)} cycles does not fit its gap of {GAP_CYCLES}")

    # Full load: one back-to-back frame, each phase weighted by its cycles. The part of a gap after
    # its readout counts as slot, like the lock-in's own idle cycles in a slot.
    weights = {
        1: SLOTS * SLOT_CYCLES + sum(GAP_CYCLES - cycles for cycles in readouts),
        2: sum(readouts),
        3: phases[3]["cycles"],
        4: phases[4]["cycles"],
        5: phases[5]["cycles"],
    }
    frame_cycles = sum(weights.values())
    frame_ms = frame_cycles * period_ns * 1e-6

    def frame_power(key):
        return sum(phases[phase][key] * cycles for phase, cycles in weights.items()) / frame_cycles

    full = {key: frame_power(key) for key in ("std_mw", "sram_mw", "core_mw")}

    # standard-cell power by unit, idle against full load
    unit_phase = {}
    for phase in PHASES:
        members = [window for window in chosen if int(window["phase"]) == phase]
        for window in members:
            path = work / f"units_{window['run']}_{window['window']}.tsv"
            if not path.is_file():
                fail(f"no unit figures {path}")
            for row in read_table(path):
                share = float(row["std_mw"]) * int(window["cycles"]) / phases[phase]["cycles"]
                unit_phase.setdefault(row["unit"], dict.fromkeys(PHASES, 0.0))[phase] += share
    units = {unit: (values[0], sum(values[phase] * cycles for phase, cycles in weights.items()) / frame_cycles)
             for unit, values in unit_phase.items()}
    idle_ratio = phases[0]["std_mw"] / full["std_mw"]
    idle_ms = PARTIAL_FRAME_MS - frame_ms
    if idle_ms <= 0:
        fail(f"a frame of {frame_ms:.3f} ms does not fit in {PARTIAL_FRAME_MS:.2f} ms")
    partial = {key: (full[key] * frame_ms + phases[0][key] * idle_ms) / PARTIAL_FRAME_MS
               for key in ("std_mw", "sram_mw", "core_mw")}
    partial_ratio = partial["core_mw"] / full["core_mw"]

    # reports
    reports = args.reports
    reports.mkdir(parents=True, exist_ok=True)
    source = activity["source"]
    lanes = activity.get("workload.lanes")
    if lanes is None:
        fail("the workload run printed no FIGURE lanes")
    run = args.run or "without a name (RUN_NAME unset)"
    head = (f"Run {run}. Activity from the bench runs test=workload (its touch frame) and test=idle on the\n"
            f"netlist of {source} (LANES = {lanes:.0f}), parasitics {parasitics},\n"
            f"typical corner (1.20 V, 25 C), core clock {period_ns} ns.\n"
            "Estimates: the SRAM figures rest on the scalar power tables of the kit's typical SRAM Liberty,\n"
            "and so does every total that includes them.\n")

    def sram_share(figures):
        return 100 * figures["sram_mw"] / figures["core_mw"]

    def row(name, amount, weight, figures):
        weight = f"{100 * weight:.1f}%" if weight is not None else "-"
        return (f"{name:<16}{amount:>10}{weight:>9}{figures['std_mw']:>10.3f}{figures['sram_mw']:>9.3f}"
                f"{figures['core_mw']:>9.3f}{sram_share(figures):>8.1f}%")

    def table_head(amount):
        return f"{'phase':<16}{amount:>10}{'weight':>9}{'cells mW':>10}{'SRAM mW':>9}{'core mW':>9}{'SRAM':>9}"

    lines = ["Workload power by frame phase", "=============================", "", head,
             f"{'phase':<16}{'windows':>8}{'cycles':>9}{'cells mW':>10}{'leakage':>9}{'SRAM mW':>9}{'core mW':>9}{'pads mW':>9}"]
    for phase, name in PHASES.items():
        figures = phases[phase]
        lines.append(f"{name:<16}{figures['windows']:>8}{figures['cycles']:>9}{figures['std_mw']:>10.3f}"
                     f"{figures['std_leakage_mw']:>9.3f}{figures['sram_mw']:>9.3f}{figures['core_mw']:>9.3f}{figures['pad_mw']:>9.3f}")
    lines += ["", "Frame phases come from the touch frame (a pen and two fingers), idle from the longest quiet",
              "stretch of the idle run (no frame, no SPI transaction, clocks running). Cycles are those of the",
              "measured windows; core is cells and SRAMs; pads are listed apart and left out of every target.", "",
              "Standard-cell power by unit, largest idle first (top holds the repair, hold and tie cells):", "",
              f"{'unit':<16}{'idle mW':>10}{'full mW':>10}{'idle/full':>11}"]
    for unit, (idle, loaded) in sorted(units.items(), key=lambda item: -item[1][0])[:12]:
        lines.append(f"{unit:<16}{idle:>10.3f}{loaded:>10.3f}{100 * idle / loaded if loaded else 0.0:>10.1f}%")
    (reports / "power_phases.txt").write_text("\n".join(lines) + "\n")

    # one excerpt a workload
    lines = ["Full-load power (estimate)", "==========================", "", head,
             "Back-to-back frames with a pen and two fingers: one frame period, each phase weighted by its",
             "cycles. The eight slots take 35,360 cycles each, and the rest of each 1,160-cycle gap after its",
             "readout counts as slot; filter, backprojection and peak finder are as measured.", "",
             table_head("cycles")]
    lines += [row(PHASES[phase], cycles, cycles / frame_cycles, phases[phase]) for phase, cycles in weights.items()]
    lines += [row("frame", frame_cycles, 1.0, full), "",
              f"A frame takes {frame_ms:.3f} ms. SRAMs take {sram_share(full):.1f}% of the full-load core power."]
    (reports / "power_full.txt").write_text("\n".join(lines) + "\n")

    lines = ["Idle power (estimate)", "=====================", "", head,
             f"Clocks running between frames: the longest quiet stretch of test=idle ({phases[0]['cycles']} cycles), "
             "a single", "phase of weight 100%. Full load is the frame of the full-load excerpt.", "",
             table_head("cycles"), row("idle", phases[0]["cycles"], 1.0, phases[0]),
             row("full load", frame_cycles, None, full), "",
             f"Idle standard-cell power is {100 * idle_ratio:.1f}% of the full-load standard-cell power "
             f"(limit {100 * IDLE_LIMIT:.0f}%),",
             f"and {100 * phases[0]['std_mw'] / full['core_mw']:.1f}% of the full-load core power. "
             f"SRAMs take {sram_share(phases[0]):.1f}% of the idle core power."]
    (reports / "power_idle.txt").write_text("\n".join(lines) + "\n")

    lines = ["Partial-load power (estimate)", "=============================", "", head,
             "Touch-only scanning at 60 frames/s: each phase of one frame, weighted by its time in the",
             f"{PARTIAL_FRAME_MS:.2f} ms period, and idle for the rest of it. The workload has no touch-only frame,",
             "so its touch frame stands in, with the pen as part of it.", "", table_head("ms")]
    lines += [row(PHASES[phase], f"{cycles * period_ns * 1e-6:.3f}", cycles * period_ns * 1e-6 / PARTIAL_FRAME_MS,
                  phases[phase]) for phase, cycles in weights.items()]
    lines += [row("idle", f"{idle_ms:.3f}", idle_ms / PARTIAL_FRAME_MS, phases[0]),
              row("period", f"{PARTIAL_FRAME_MS:.3f}", 1.0, partial), "",
              f"Partial-load power, SRAMs included, is {100 * partial_ratio:.1f}% of full load {full['core_mw']:.3f} mW "
              f"(limit {100 * PARTIAL_LIMIT:.0f}%).",
              f"SRAMs take {sram_share(partial):.1f}% of the partial-load core power."]
    (reports / "power_partial.txt").write_text("\n".join(lines) + "\n")

    summary = {"run": args.run, "source": source, "parasitics": parasitics, "frame_cycles": frame_cycles, "frame_ms": frame_ms,
               "weights": {PHASES[phase]: cycles for phase, cycles in weights.items()},
               "phases": {PHASES[phase]: figures for phase, figures in phases.items()},
               "full_load": full, "partial_load": partial, "idle_ratio": idle_ratio, "partial_ratio": partial_ratio}
    (reports / "power_phases.json").write_text(
        json.dumps({"generated_by": "signoff/scripts/power_phases.py", **summary}, indent=1) + "\n")

    verdict("POWER PHASES", True,
            f"{len(PHASES)} phases, backprojection {phases[4]['core_mw']:.3f} mW core "
            f"({phases[4]['std_mw']:.3f} cells, {phases[4]['sram_mw']:.3f} SRAM)")
    verdict("POWER IDLE", idle_ratio <= IDLE_LIMIT,
            f"idle cells {phases[0]['std_mw']:.3f} mW, {100 * idle_ratio:.1f}% of full load {full['std_mw']:.3f} mW "
            f"(limit {100 * IDLE_LIMIT:.0f}%)")
    verdict("POWER PARTIAL", partial_ratio <= PARTIAL_LIMIT,
            f"partial load {partial['core_mw']:.3f} mW, {100 * partial_ratio:.1f}% of full load {full['core_mw']:.3f} mW "
            f"(limit {100 * PARTIAL_LIMIT:.0f}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
