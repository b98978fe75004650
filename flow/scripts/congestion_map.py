"""Routing usage map of a placed stage from the table of flow/scripts/congestion.tcl.

python3 flow/scripts/congestion_map.py STAGE.congestion.txt PNG
"""

import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402


def fail(message):
    print(f"CONGESTION FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: congestion_map.py TABLE PNG")
table, picture = Path(sys.argv[1]), Path(sys.argv[2])
if not table.is_file():
    fail(f"no table {table}")

die = None
macros = []
cells = []
for line in table.read_text().splitlines():
    kind, *fields = line.split()
    if kind == "die":
        die = [float(field) for field in fields]
    elif kind == "macro":
        macros.append([float(field) for field in fields])
    elif kind == "layers":
        layers = fields
    elif kind == "gcell":
        cells.append([float(field) for field in fields])
if die is None or not cells:
    fail(f"{table} holds no die or no gcells")

# usage per gcell and layer
# The wires take the router's usage less the blockage of the route without signal nets, and are
# counted against the tracks that the blockage leaves free. A gcell without free tracks on a layer
# (under a macro, the ring or a pad) does not count for that layer.
cells = numpy.array(cells)
boxes = cells[:, :4]
capacity = cells[:, 4::3]
usage = cells[:, 5::3]
blockage = cells[:, 6::3]
wires = numpy.clip(usage - blockage, 0, None)
free = capacity - blockage
with numpy.errstate(divide="ignore", invalid="ignore"):
    percent = numpy.where(free > 0, 100 * wires / free, numpy.nan)

# figures by layer
print(f"{'layer':8} {'tracks':>8} {'wires':>8} {'mean %':>7} {'p99 %':>7} {'max %':>7} {'>=80%':>6}  worst gcell (um)")
for index, layer in enumerate(layers):
    column = percent[:, index]
    tracks, used = free[:, index].sum(), wires[:, index].sum()
    peak = numpy.nanargmax(column)
    print(f"{layer:8} {int(tracks):8d} {int(used):8d} {100 * used / tracks:7.1f} {numpy.nanpercentile(column, 99):7.1f} "
          f"{column[peak]:7.1f} {int(numpy.sum(column >= 80)):6d}  {boxes[peak, 0]:.1f} {boxes[peak, 1]:.1f}")
print(f"overflowing gcells: {int(numpy.sum(usage > capacity))}")

# map
# Each gcell takes its worst layer. The grid is regular but for the last row and column, so the
# edges come from the gcell boxes themselves.
x_edges = numpy.append(numpy.unique(boxes[:, 0]), die[2])
y_edges = numpy.append(numpy.unique(boxes[:, 1]), die[3])
column = numpy.searchsorted(x_edges, boxes[:, 0])
row = numpy.searchsorted(y_edges, boxes[:, 1])
worst = numpy.full((len(y_edges) - 1, len(x_edges) - 1), numpy.nan)
worst[row, column] = numpy.fmax.reduce(percent, axis=1)

figure, axes = plt.subplots(figsize=(9.4, 8), dpi=100)
axes.set_facecolor("0.75")
mesh = axes.pcolormesh(x_edges, y_edges, worst, cmap="inferno", vmin=0, vmax=100, shading="flat")
for x1, y1, x2, y2 in macros:
    axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="cyan", linewidth=1))
axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black", linewidth=1.5))
axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_aspect("equal")
axes.set_xlabel("um")
axes.set_title(f"{table.name.split('.')[0]}: global-route wires, worst of {layers[0]}-{layers[-1]}, no free track in grey")
figure.colorbar(mesh, ax=axes, label="wires over the free tracks of the gcell (%)")
figure.tight_layout()
figure.savefig(picture)
print(f"map: {picture}")
