"""Idle power map of a layout from signoff/scripts/idle_instances.tcl's table: every standard cell
over 1 uW as a dot sized by its power, the macros in grey, and the ungated clock region's box."""
import argparse
import collections
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle


def group(name):
    if name.startswith(("clkbuf", "clkload", "clk_root")):
        return "clock tree"
    unit = name.split(".")[0]
    return unit if unit.startswith("u_") and unit != name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--title", required=True)
    parser.add_argument("--region", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()

    cells, macros = [], []
    for number, line in enumerate(open(args.table), 1):
        if line.startswith(("#", "instance\t")):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{args.table}:{number}: cannot be read")
        name, cell, x, y, power = fields
        if power.startswith("macro "):
            x2, y2 = map(float, power.split()[1:])
            macros.append((float(x), float(y), x2, y2))
        else:
            cells.append((name, float(x), float(y), float(power)))
    if not cells or not macros:
        sys.exit(f"{args.table}: no cells or no macros")

    total = sum(power for *_, power in cells) / 1000
    units = collections.Counter()
    for name, _, _, power in cells:
        units[group(name)] += power / 1000
    hot = [cell for cell in cells if cell[3] > 1.0]

    figure, axes = plt.subplots(figsize=(6.4, 6.4), dpi=100)
    for x1, y1, x2, y2 in macros:
        axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, color="0.85"))
    if args.region:
        x1, y1, x2, y2 = args.region
        axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="tab:green", linewidth=1.2))
    scatter = axes.scatter([c[1] for c in hot], [c[2] for c in hot], s=[2 + c[3] for c in hot],
                           c=[c[3] for c in hot], cmap="inferno_r", vmin=0, vmax=30, linewidths=0)
    figure.colorbar(scatter, ax=axes, fraction=0.04, label="idle uW per cell")
    axes.set_xlim(300, 2300)
    axes.set_ylim(300, 2300)
    axes.set_aspect("equal")
    axes.set_xlabel("x, um")
    axes.set_ylabel("y, um")
    largest = ", ".join(f"{unit} {value:.3f}" for unit, value in units.most_common(4))
    axes.set_title(f"{args.title}\nidle cells {total:.3f} mW: {largest}", fontsize=9)
    figure.tight_layout()
    figure.savefig(args.picture)
    print(f"{args.picture}: {len(hot)} cells over 1 uW, idle cells {total:.3f} mW")


if __name__ == "__main__":
    main()
