#!/usr/bin/env python3
"""Every run of the top-level bench on the RTL, from random initial values.

Builds the bench of design.json with Verilator (--x-initial unique, so that every register and memory
word takes its start value at run time) and runs each of its plusargs entries once for each seed, with
+verilator+rand+reset+2 +verilator+seed+S, and once from all ones (+verilator+rand+reset+1). A run passes
when it prints BENCH PASS as its last line, with no BENCH FAIL, Verilator error or non-zero exit, within
its time; anything else fails, and so does a build that does not complete.

The reset edge check runs from the same starts: tests/random_init/otc_reset_trace.sv, built around the
unchanged bench, fails a run in which any asynchronous reset net of the chip has no falling edge after
time 0 between rst_n's first fall and its rise (+reset_edges). Every run of both builds must pass.

--patch runs a copy of the bench and RTL with a patch applied (the check's test on a bad input).
--trace SEED builds only tests/random_init/otc_reset_trace.sv around the bench and prints its trace
lines for one run (the first plusargs entry unless --run names another) from that seed.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RUN_SECONDS = 180
BUILD_SECONDS = 900
MIN_SEEDS = 20


def fail(message):
    print(f"RANDOM INIT FAIL: {message}")
    sys.exit(1)


def patched_copy(files, patch, folder):
    """Copies of files under folder, at their paths relative to the root, with patch applied there."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for path in files:
        copy = folder / path.relative_to(ROOT)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, copy)
        copies.append(copy)
    done = subprocess.run(["patch", "-p1", "-d", str(folder), "-i", str(patch)], capture_output=True, text=True)
    if done.returncode != 0:
        fail(f"{patch.name} does not apply: {(done.stdout + done.stderr).strip()[:300]}")
    return copies


def verdict(output, code):
    """None for a pass, else why the run did not pass."""
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0].strip()
    error = re.search(r"^%(?:Error|Fatal).*", output, re.M)
    if error:
        return error[0].strip()
    if code != 0:
        return f"the bench exited with {code}"
    lines = [line.strip() for line in output.split("\n")
             if line.strip() and not re.match(r"(FIGURE |- (Verilator|S i m)|.*: Verilog \$finish)", line.strip())]
    if not lines:
        return "the bench printed nothing"
    if lines[-1] != "BENCH PASS":
        return f"the last line is {lines[-1][:120]!r}, not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--seeds", type=int, default=MIN_SEEDS, help="random seeds 1 to N for each run")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--build", default=str(ROOT / "build/tests/random_init/rtl"))
    parser.add_argument("--patch", help="run on copies of the bench and RTL with this patch applied")
    parser.add_argument("--trace", type=int, metavar="SEED", help="print the reset trace of one run from this seed")
    parser.add_argument("--run", help="with --trace: the plusargs entry to trace")
    args = parser.parse_args()
    work = Path(args.build).resolve()
    patch = Path(args.patch).resolve() if args.patch else None
    os.chdir(ROOT)

    if args.trace is None and args.seeds < MIN_SEEDS:
        fail(f"{args.seeds} seeds asked for, fewer than {MIN_SEEDS}")
    for tool in ["verilator", "make", "patch"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    sram = kit / "sg13g2_sram/verilog"

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"]]
    if not runs:
        fail("design.json names no bench runs")
    period = design["clocks"][0]["period_ns"]
    rtl = [ROOT / path for path in design["files"]]
    tb = [ROOT / path for path in bench["files"]]
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
    extra = [HERE / "otc_reset_trace.sv"]
    for path in rtl + tb + models + extra:
        if not path.is_file():
            fail(f"missing {path}")

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    label = "the bench and RTL"
    if patch is not None:
        copies = patched_copy(rtl + tb, patch, work / "source")
        rtl, tb = copies[:len(rtl)], copies[len(rtl):]
        label = f"the bench and RTL with {patch.name}"

    # build: the bench as it stands, and the reset trace around it
    def build(top, folder, jobs):
        began = time.time()
        command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "-o", "bench",
                   "--Mdir", str(folder / "obj"), "--build-jobs", str(jobs), "--output-groups", str(jobs),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
        command += [f"-I{path}" for path in dict.fromkeys(str(p.parent) for p in rtl + tb)]
        command += [str(path) for path in models + rtl + tb + (extra if top == "otc_reset_trace" else [])]
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / "build.log"
        try:
            with open(log, "w") as out:
                status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return None, f"the build of {top} ran past {BUILD_SECONDS} s, log in {log}"
        program = folder / "obj" / "bench"
        if status != 0 or not program.is_file():
            errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
            return None, f"Verilator could not build {top} from {label}: {errors[0][:300] if errors else 'see ' + str(log)}"
        print(f"built {top} from {label} in {time.time() - began:.0f} s, log in {log}")
        return program, None

    tops = [("otc_reset_trace", work / "trace")] if args.trace is not None else \
        [(bench["top"], work / "bench"), ("otc_reset_trace", work / "trace")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(tops)) as pool:
        built = list(pool.map(lambda top: build(top[0], top[1], max(1, args.jobs // len(tops))), tops))
    for program, why in built:
        if why:
            fail(why)
    programs = {top: program for (top, _), (program, _) in zip(tops, built)}
    program = programs["otc_reset_trace"]

    if args.trace is not None:
        entry = args.run or runs[0]
        argv = [str(program), *entry.split(), "+trace", "+verilator+rand+reset+2", f"+verilator+seed+{args.trace}",
                f"+period_ns={period}"]
        try:
            done = subprocess.run(argv, capture_output=True, text=True, timeout=RUN_SECONDS, errors="replace")
        except subprocess.TimeoutExpired:
            fail(f"the traced run ran past {RUN_SECONDS} s")
        (work / "trace.log").write_text(done.stdout + done.stderr)
        print("run: " + " ".join(argv[1:]))
        for line in (done.stdout + done.stderr).splitlines():
            if line.startswith(("TRACE", "RESETS", "RESET EDGE", "BENCH")):
                print(line)
        why = verdict(done.stdout + done.stderr, done.returncode)
        print(f"traced run: {'BENCH PASS' if why is None else why}; log in {work / 'trace.log'}")
        return

    # runs: every bench run from seeds 1 to N of random values and from all ones, and the reset edge check
    # from the same starts
    starts = [(f"seed {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]) for seed in range(1, args.seeds + 1)]
    starts.append(("all ones", ["+verilator+rand+reset+1"]))
    cases = [("bench", entry, start, flags) for entry in runs for start, flags in starts]
    cases += [("edges", runs[0], start, flags) for start, flags in starts]
    (work / "runs").mkdir()

    def one(case):
        kind, entry, start, flags = case
        name = re.sub(r"[^A-Za-z0-9_.=-]+", "_", f"{kind} {entry} {start}").strip("_")
        if kind == "bench":
            argv = [str(programs[bench["top"]]), *entry.split(), *flags, f"+period_ns={period}"]
        else:
            argv = [str(programs["otc_reset_trace"]), *entry.split(), "+reset_edges", *flags, f"+period_ns={period}"]
        run_log = work / "runs" / f"{name}.log"
        began = time.time()
        try:
            done = subprocess.run(argv, capture_output=True, text=True, timeout=RUN_SECONDS, errors="replace")
            output, code = done.stdout + done.stderr, done.returncode
            if kind == "bench":
                why = verdict(output, code)
            else:
                found = re.search(r"^RESET EDGES (PASS|FAIL).*", output, re.M)
                missing = re.findall(r"^RESET EDGE missing: (\S+)", output, re.M)
                why = (None if found and found[1] == "PASS" and code == 0 else
                       f"no falling edge after time 0 on {', '.join(missing)}" if missing else
                       f"no reset edge verdict (exit {code})")
        except subprocess.TimeoutExpired as stopped:
            output = stopped.stdout.decode(errors="replace") if isinstance(stopped.stdout, bytes) else (stopped.stdout or "")
            why = f"no verdict within {RUN_SECONDS} s"
        run_log.write_text(" ".join(argv) + "\n" + output)
        return kind, entry, start, why

    began = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, cases))
    print(f"ran {len(results)} runs ({len(runs)} bench runs and the reset edge check, {len(starts)} starts each) "
          f"in {time.time() - began:.0f} s on {args.jobs} jobs, logs in {work / 'runs'}")

    failed = [result for result in results if result[3] is not None]
    for kind, entry in [("bench", entry) for entry in runs] + [("edges", runs[0])]:
        mine = [result for result in results if result[:2] == (kind, entry)]
        bad = [result for result in mine if result[3] is not None]
        title = entry if kind == "bench" else "reset edges"
        print(f"{title:24s} {len(mine) - len(bad):3d} of {len(mine)} passed"
              + (f"; failed: {', '.join(result[2] for result in bad)}" if bad else ""))
    for kind, entry, start, why in failed:
        print(f"FAIL {entry if kind == 'bench' else 'reset edges'} from {start}: {why}")
    if failed:
        print(f"RANDOM INIT FAIL: {len(failed)} of {len(results)} runs failed ({label})")
        sys.exit(1)
    print(f"RANDOM INIT PASS: {len(results)} of {len(results)} runs passed ({label}; seeds 1 to {args.seeds} "
          f"and all ones)")


if __name__ == "__main__":
    main()
