#!/usr/bin/env python3
# Seen to fail (exit 1) on tests/cases/bist/faults_bad.txt, whose rows expect the wrong macro, a failure with no stuck cell, and a stuck cell in an instance that does not exist.
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# BIST_STATUS[25:16], from bit 16 up
MACROS = ["u_iq_i", "u_iq_q", "u_path0", "u_path1", "u_path2", "u_sino0", "u_sino1", "u_sino2", "u_sino3", "u_image"]
WIDTHS = {"u_iq_i": 32, "u_iq_q": 32, "u_path0": 64, "u_path1": 64, "u_path2": 64,
          "u_sino0": 32, "u_sino1": 32, "u_sino2": 32, "u_sino3": 32, "u_image": 64}
WORDS = 512

# The stuck cell goes into a run-time copy of the kit's core models. A write leaves the cell at its
# stuck value, so every later read of the word returns it, through either port of a 2P macro.
STUCK_CELL = """
// stuck cell of the BIST fault runs, in the instance whose path holds +stuck_instance
reg stuck_on;
reg stuck_value;
integer stuck_word;
integer stuck_bit;

initial begin : stuck_setup
  string target;
  string here;
  integer i;
  stuck_on = 1'b0;
  stuck_value = 1'b0;
  stuck_word = 0;
  stuck_bit = 0;
  here = $sformatf("%m");
  if ($value$plusargs("stuck_instance=%s", target)) begin
    target = {target, "."};
    for (i = 0; i + target.len() <= here.len(); i = i + 1)
      if (here.substr(i, i + target.len() - 1) == target && (i == 0 || here[i - 1] == "." || here[i - 1] == "\\\\"))
        stuck_on = 1'b1;
  end
  if (stuck_on) begin
    if (!$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_bit=%d", stuck_bit)
        || !$value$plusargs("stuck_value=%d", stuck_value))
      $fatal(1, "stuck cell in %m without +stuck_word, +stuck_bit and +stuck_value");
    if (stuck_word < 0 || stuck_word >= 2**P_ADDR_WIDTH || stuck_bit < 0 || stuck_bit >= P_DATA_WIDTH)
      $fatal(1, "stuck cell word %0d bit %0d outside %m", stuck_word, stuck_bit);
    $display("STUCK %m word %0d bit %0d at %0d", stuck_word, stuck_bit, stuck_value);
  end
end

function [P_DATA_WIDTH-1:0] stuck_cell;
  input [P_ADDR_WIDTH-1:0] address;
  input [P_DATA_WIDTH-1:0] data;
  begin
    stuck_cell = data;
    if (stuck_on && address == stuck_word)
      stuck_cell[stuck_bit] = stuck_value;
  end
endfunction
"""

# (kit file, copy, line after which the cell goes, written expressions to pass through stuck_cell)
CORES = [
    ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "stuck_1p_core.v", "reg [P_DATA_WIDTH-1:0]    dr_r;",
     [("ADDR_MUX", "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)")]),
    ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "stuck_2p_core.v", "reg [P_DATA_WIDTH-1:0] dr_b_r;",
     [("A_ADDR_MUX", "(mem_arr[A_ADDR_MUX] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX)"),
      ("B_ADDR_MUX", "(mem_arr[B_ADDR_MUX] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX)")]),
]
WRAPPERS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]


def fail(message):
    print(f"BIST FAULT FAIL: {message}")
    sys.exit(1)


def stuck_copies(sram, folder):
    """Copies of the kit's core models with the stuck cell, checked against the text they expect."""
    copies = []
    for name, copy, anchor, expressions in CORES:
        source = sram / name
        if not source.is_file():
            fail(f"missing {source}")
        text = source.read_text()
        if text.count(anchor) != 1:
            fail(f"{source} no longer holds the line '{anchor}' once")
        text = text.replace(anchor, anchor + "\n" + STUCK_CELL)
        for address, expression in expressions:
            # one write and one write-through a port
            if text.count(expression) != 2:
                fail(f"{source} holds '{expression}' {text.count(expression)} times, 2 expected")
            text = text.replace(expression, f"stuck_cell({address}, {expression})")
        (folder / copy).write_text(f"// run-time copy of {source} with a stuck cell\n" + text)
        copies.append(folder / copy)
    for name in WRAPPERS:
        if not (sram / name).is_file():
            fail(f"missing {sram / name}")
        copies.append(sram / name)
    return copies


def read_cases(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: expected instance, word, bit, value and failing macros, read '{line}'")
        instance, word, bit, value, expected = fields
        expected = set() if expected == "none" else set(expected.split(","))
        unknown = expected - set(MACROS)
        if unknown:
            fail(f"{path}:{number}: no macro {', '.join(sorted(unknown))}")
        if instance == "-":
            cases.append({"line": number, "instance": None, "expected": expected})
            continue
        try:
            word, bit, value = int(word), int(bit), int(value)
        except ValueError:
            fail(f"{path}:{number}: word, bit and value must be numbers, read '{line}'")
        cases.append({"line": number, "instance": instance, "word": word, "bit": bit, "value": value,
                      "expected": expected})
    if not cases:
        fail(f"{path} holds no case")
    return cases


def label(case):
    if case["instance"] is None:
        return "no stuck cell"
    return f"{case['instance']} word {case['word']} bit {case['bit']} stuck at {case['value']}"


def simulate(case, work, seconds):
    name = f"line{case['line']}"
    log = work / f"{name}.log"
    plusargs = []
    if case["instance"] is not None:
        plusargs = [f"+stuck_instance={case['instance']}", f"+stuck_word={case['word']}",
                    f"+stuck_bit={case['bit']}", f"+stuck_value={case['value']}"]
    command = ["vvp", "-n", str(work / "otc_bist_fault_tb.vvp")] + plusargs
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return case, None, f"timed out after {seconds} s, log in {log}", time.time() - start
    except OSError as error:
        return case, None, f"vvp could not start: {error}", time.time() - start
    return case, status, log, time.time() - start


def judge(case, status, log):
    """Problems of one run, empty when BIST reported exactly the expected macros."""
    if status is None:
        return [log], None
    output = log.read_text(errors="replace")
    problems = []
    if status != 0:
        problems.append(f"vvp exited with {status}")
    problems += re.findall(r"^BENCH FAIL.*$", output, flags=re.M)
    stuck = re.findall(r"^STUCK .*$", output, flags=re.M)
    wanted = 0 if case["instance"] is None else 1
    if len(stuck) != wanted:
        problems.append(f"the stuck cell was placed in {len(stuck)} instances, {wanted} expected")
    match = re.search(r"^BIST_STATUS ([0-9a-fA-F]{8}) ", output, flags=re.M)
    if match is None or "BENCH DONE" not in output:
        problems.append(f"no BIST_STATUS from the run, log in {log}")
        return problems, None
    value = int(match.group(1), 16)
    failing = {MACROS[i] for i in range(len(MACROS)) if value >> (16 + i) & 1}
    done, passed = value >> 1 & 1, value >> 2 & 1
    if not done:
        problems.append("BIST_STATUS.done is 0")
    if passed != (not failing):
        problems.append(f"BIST_STATUS.pass is {passed} with {len(failing)} failing macros")
    if failing != case["expected"]:
        if not failing:
            problems.append("BIST reported no failing macro")
        else:
            problems.append(f"BIST reported {', '.join(sorted(failing, key=MACROS.index))}")
    return problems, value


def main():
    parser = argparse.ArgumentParser(description="Memory BIST of otc_chip with one stuck SRAM cell")
    parser.add_argument("--netlist", help="gate-level Verilog of otc_chip (default: the RTL of design.json)")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/bist/faults.txt"))
    parser.add_argument("--build", default=str(ROOT / "build/tests/bist"))
    parser.add_argument("--jobs", type=int, default=3, choices=[1, 2, 3])
    args = parser.parse_args()
    cases_path = Path(args.cases).resolve()
    netlist = Path(args.netlist).resolve() if args.netlist else None
    os.chdir(ROOT)

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    if not cases_path.is_file():
        fail(f"no case file {cases_path}")
    cases = read_cases(cases_path)
    for case in cases:
        if case["instance"] in WIDTHS and not (0 <= case["word"] < WORDS and 0 <= case["bit"] < WIDTHS[case["instance"]]
                                               and case["value"] in (0, 1)):
            fail(f"{cases_path}:{case['line']}: {label(case)} lies outside the macro")

    # design and models
    if netlist is None:
        design = [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
        kind = "rtl"
    else:
        design = [netlist]
        kind = "netlist"
    work = Path(args.build).resolve() / kind
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    # The RTL instantiates pads, clock gates and clock muxes of the kit too.
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v"] + stuck_copies(kit / "sg13g2_sram/verilog", work)
    bench = [ROOT / "tb/otc_spi_host.sv", HERE / "otc_bist_fault_tb.sv"]
    for path in design + models + bench:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # compile
    start = time.time()
    log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "otc_bist_fault_tb", "-o", str(work / "otc_bist_fault_tb.vvp")]
    command += [str(path) for path in bench + design + models]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("".join(line for line in log.read_text(errors="replace").splitlines(True)
                      if "sorry: ifnone" not in line)[-3000:], end="")
        fail(f"Icarus could not compile the {kind}, log in {log}")
    print(f"compiled the {kind} in {time.time() - start:.0f} s, {len(cases)} runs from {cases_path.relative_to(ROOT) if cases_path.is_relative_to(ROOT) else cases_path}")

    # runs
    seconds = 900 if netlist is None else 3600
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: simulate(case, work, seconds), cases))

    failed = 0
    for case, status, log, elapsed in results:
        problems, value = judge(case, status, log)
        expected = ", ".join(sorted(case["expected"], key=MACROS.index)) or "none"
        shown = f"{value:08x}" if value is not None else "--------"
        verdict = "FAIL" if problems else "ok"
        print(f"line {case['line']:>3}  {label(case):<40} BIST_STATUS {shown}  expected failing {expected:<10}"
              f" {verdict}  {elapsed:.0f} s")
        for problem in problems:
            print(f"    {problem}")
        failed += bool(problems)

    if failed:
        fail(f"{failed} of {len(cases)} runs on the {kind} did not report the expected macros, logs in {work}")
    print(f"BIST FAULT PASS: {len(cases)} runs on the {kind}, each stuck cell failed its own macro alone")


if __name__ == "__main__":
    main()
