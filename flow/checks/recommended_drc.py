#!/usr/bin/env python3
"""The kit's recommended layout rules on a GDS, with the rest of the rule tables that hold them.

Runs the kit's KLayout DRC script (run_drc.py) flat on the tables topmetal2, mim and npnsubstratetie,
which hold the kit's recommended rules (a name ending in R) TM2.bR, MIM.gR, npn13G2.bR, npn13G2L.cR and
npn13G2V.cR. The pad table, with the last recommended rule, Pad.fR, is left out: its markers lie in the
kit's own pad cells, and the sign-off command notes them and does not count them.
The check passes only when each table's log shows that its recommended rules were executed and that the
table ran to its end, and the merged result database holds no marker of any rule. A missing tool, deck,
log line or result database, a crash or a time-out fails the check.

usage: recommended_drc.py GDS TOPCELL RUN_DIR
"""

import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

TABLES = {
    "topmetal2": ["TM2.bR"],
    "mim": ["MIM.gR"],
    "npnsubstratetie": ["npn13G2.bR", "npn13G2L.cR", "npn13G2V.cR"],
}
SECONDS = 3600


def fail(message):
    print(f"RECOMMENDED DRC FAIL: {message}")
    sys.exit(1)


def markers(database):
    """{rule: count} of the items in a KLayout result database."""
    try:
        root = ElementTree.parse(database).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read {database}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{database} has no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            fail(f"{database} holds an item without a rule")
        rule = category.strip().strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    gds, topcell, run_dir = Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]).resolve()
    if not gds.is_file():
        fail(f"no layout {gds}")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    deck_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    script = deck_dir / "run_drc.py"
    if not script.is_file():
        fail(f"no DRC script {script}")
    if shutil.which("klayout") is None:
        fail("klayout not found")
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)

    command = ["python3", str(script), f"--path={gds}", f"--topcell={topcell}", "--run_mode=flat",
               f"--run_dir={run_dir}", f"--mp={len(TABLES)}"]
    command += [f"--table={table}" for table in TABLES]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS, cwd=deck_dir)
    except subprocess.TimeoutExpired:
        fail(f"the kit's DRC did not end within {SECONDS} s")
    (run_dir / "run_drc.out").write_text(done.stdout + done.stderr)
    if re.search(r"exception|Traceback", done.stdout + done.stderr):
        fail(f"the kit's DRC stopped with an error; see {run_dir}/run_drc.out")

    for table, rules in TABLES.items():
        logs = list(run_dir.glob(f"*_{table}.log"))
        if len(logs) != 1:
            fail(f"{len(logs)} logs of table {table} in {run_dir}")
        text = logs[0].read_text(errors="replace")
        for rule in rules:
            if not re.search(rf"Executing rule {re.escape(rule)}", text):
                fail(f"table {table} did not execute rule {rule}; see {logs[0]}")
        if not re.search(rf"tables '[\w ]*{table}[\w ]*' completed|DRC Total Run time", text):
            fail(f"table {table} did not run to its end; see {logs[0]}")

    databases = list(run_dir.glob("*_full.lyrdb")) or list(run_dir.glob("*.lyrdb"))
    if len(databases) != 1:
        fail(f"{len(databases)} result databases in {run_dir}, expected the merged one")
    counts = markers(databases[0])
    checked = sum(len(rules) for rules in TABLES.values())
    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count} markers")
    if counts:
        fail(f"{sum(counts.values())} markers of {len(counts)} rules in tables {', '.join(TABLES)} "
             f"({databases[0]})")
    print(f"RECOMMENDED DRC PASS: no marker in tables {', '.join(TABLES)}, "
          f"with the {checked} recommended rules executed ({databases[0]})")


if __name__ == "__main__":
    main()
