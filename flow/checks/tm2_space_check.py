#!/usr/bin/env python3
"""TM2.bR on a GDS, as the kit's rule text gives it (flow/checks/tm2_wide_space.drc).

The space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, must be
at least 5.0 um. The sign-off command's DRC runs the kit's deck, which measures this rule only from
every line to the wide lines and gave no marker for two wide lines side by side, so this check stands
in for the rule. It passes only when KLayout ends without an error, prints the script's count as its
last line, and the count is 0. A missing tool, file or count line, a crash or a time-out fails it.

usage: tm2_space_check.py GDS TOPCELL REPORT.lyrdb
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "tm2_wide_space.drc"
SECONDS = 1800


def fail(message):
    print(f"TM2 SPACE CHECK FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    gds, topcell, report = Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]).resolve()
    if not gds.is_file():
        fail(f"no layout {gds}")
    if not SCRIPT.is_file():
        fail(f"no rule script {SCRIPT}")
    if shutil.which("klayout") is None:
        fail("klayout not found")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(SCRIPT), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end within {SECONDS} s")
    output = (done.stdout + done.stderr).strip()
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("TM2.bR marker at"):
            print(line)
    if done.returncode != 0 or re.search(r"ERROR", output):
        fail(f"KLayout stopped with exit code {done.returncode}: {lines[-1] if lines else 'no output'}")
    last = re.fullmatch(r"TM2\.bR as written: (\d+) markers", lines[-1].strip()) if lines else None
    if last is None:
        fail(f"no count line at the end of KLayout's output ({lines[-1][:120] if lines else 'none'!r})")
    if not report.is_file():
        fail(f"no report {report}")
    count = int(last[1])
    if count:
        fail(f"TM2.bR {count} markers in {gds} ({report})")
    print(f"TM2 SPACE CHECK PASS: TM2.bR 0 markers in {gds} ({report})")


if __name__ == "__main__":
    main()
