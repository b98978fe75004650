#!/usr/bin/env python3
# Seen to fail (exit 1) on the RTL patched with tests/cases/idle_clock/iq_gate_stuck.patch, path_want_stuck.patch or
# test_gate_open.patch.
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SECONDS = 300


def fail(message):
    print(f"IDLE CLOCK FAIL: {message}")
    sys.exit(1)


def patched_copy(design, patch, folder):
    """A copy of the RTL with the patch applied, which must apply exactly."""
    if not patch.is_file():
        fail(f"no patch {patch}")
    for path in design:
        target = folder / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
    command = ["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(patch)]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail(f"{patch.name} does not apply to the RTL, log in {folder / 'patch.log'}")
    return [folder / path.relative_to(ROOT) for path in design]


def main():
    parser = argparse.ArgumentParser(description="Gated clock edges of the I/Q and path groups in idle and of the test clocks in func")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--build", default=str(ROOT / "build/tests/idle_clock/rtl"))
    args = parser.parse_args()
    patch = Path(args.patch).resolve() if args.patch else None
    work = Path(args.build).resolve()
    os.chdir(ROOT)

    for tool in ["iverilog", "vvp", "patch"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    sram = kit / "sg13g2_sram/verilog"

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # design, bench and models
    design = [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
    for path in design:
        if not path.is_file():
            fail(f"missing {path}")
    label = "rtl"
    if patch is not None:
        design = patched_copy(design, patch, work / "source")
        label = f"rtl with {patch.name}"
    bench = [HERE / "otc_idle_clock_tb.sv", ROOT / "tb/otc_spi_host.sv"]
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
    for path in bench + models:
        if not path.is_file():
            fail(f"missing {path}")

    # compile
    start = time.time()
    log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "otc_idle_clock_tb", "-o", str(work / "otc_idle_clock_tb.vvp")]
    command += [str(path) for path in bench + design + models]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("".join(line for line in log.read_text(errors="replace").splitlines(True)
                      if "sorry: ifnone" not in line)[-3000:], end="")
        fail(f"Icarus could not compile the {label}, log in {log}")
    print(f"compiled the {label} in {time.time() - start:.0f} s")

    # simulate
    start = time.time()
    log = work / "run.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(["vvp", "-n", str(work / "otc_idle_clock_tb.vvp")], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=SECONDS).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {SECONDS} s, log in {log}")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("idle cycles", "clk_iq", "clk_path", "test clock", "IDLE CLOCK", "BENCH FAIL")):
            print(line)
    print(f"simulated in {time.time() - start:.0f} s, log in {log}")
    if status != 0:
        fail(f"vvp exited with {status} on the {label}")
    if any(line.startswith(("BENCH FAIL", "IDLE CLOCK FAIL")) for line in lines):
        sys.exit(1)
    if not any(line.startswith("IDLE CLOCK PASS") for line in lines):
        fail(f"no verdict from the simulation of the {label}")


if __name__ == "__main__":
    main()
