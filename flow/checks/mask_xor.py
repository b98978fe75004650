# Layer by layer XOR of two GDS files of otc_chip (klayout -zz -r)
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import pya

# Run-time variables from klayout -rd: base, eco, report, allowed and whole_die (optional)

TOP = "otc_chip"
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
TILE_UM = 400
THREADS = 4

lines = []
started = time.time()


def say(line):
    print(line, flush=True)
    lines.append(line)


def finish(verdict, passed):
    say(verdict)
    if globals().get("report"):
        Path(report).write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def fail(reason):
    finish(f"MASK XOR FAIL: {reason}", False)


# layer names from the kit
kit_properties = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
if not kit_properties.is_file():
    fail(f"no layer properties at {kit_properties}")
names = {}
for entry in ElementTree.parse(kit_properties).iter("properties"):
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
    if source and entry.findtext("name"):
        names[(int(source[1]), int(source[2]))] = entry.findtext("name").strip()

# Two cells of the kit's SRAM macros draw on 235/4, which the kit's map does not name. It is held
# identical like a front-end layer, and any other unnamed layer still fails.
names[(235, 4)] = "Unmapped.235/4"

allowed_masks = None
if globals().get("allowed"):
    allowed_masks = [mask.strip() for mask in allowed.split(",") if mask.strip()]
    unknown = [mask for mask in allowed_masks if mask not in METAL_MASKS]
    if unknown:
        fail(f"allowed names {' '.join(unknown)}, which are not metal or via masks")


# inputs
def load(path):
    if not path or not Path(path).is_file():
        fail(f"input {path or '(not given)'} missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} unreadable: {str(error).splitlines()[0]}")
    top = layout.cell(TOP)
    if top is None:
        fail(f"{path} has no cell {TOP}")
    return layout, top


base_layout, base_top = load(globals().get("base"))
eco_layout, eco_top = load(globals().get("eco"))
if abs(base_layout.dbu - eco_layout.dbu) > 1e-9:
    fail(f"database units differ: {base_layout.dbu} and {eco_layout.dbu} um")
dbu = base_layout.dbu
say(f"base {base}\neco  {eco}\nread in {time.time() - started:.0f} s")


# layers with shapes below the top cell, in either file
def used_layers(layout, top):
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


pairs = sorted(used_layers(base_layout, base_top) | used_layers(eco_layout, eco_top))
unclassified = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
if unclassified:
    fail(f"layers not named in the kit's layer properties: {' '.join(unclassified)}")


def mask_of(pair):
    return names[pair].split(".")[0]


# hierarchical comparison
# LayoutDiff matches cells by name and reports only what differs, in the coordinates of the cell
# that holds it. It fires its events only in verbose mode.
compare_started = time.time()
local_windows = {}
current = {}


def note_box(box):
    local_windows.setdefault(current["cell"], pya.Region()).insert(box)


def note_instance(layout):
    return lambda instance, properties: note_box(instance.bbox(layout))


diff = pya.LayoutDiff()
diff.on_begin_cell += lambda cell_a, cell_b: current.update(cell=(cell_a or cell_b).name)
for side, layout in (("a", base_layout), ("b", eco_layout)):
    for kind in ("polygon", "path", "box"):
        getattr(diff, f"on_{kind}_in_{side}_only").add(lambda shape, properties: note_box(shape.bbox()))
    getattr(diff, f"on_instance_in_{side}_only").add(note_instance(layout))
    getattr(diff, f"on_text_in_{side}_only").add(lambda text, properties: note_box(text.bbox().enlarged(1, 1)))
for pair in pairs:
    base_layout.layer(*pair)
    eco_layout.layer(*pair)
flags = pya.LayoutDiff.Verbose | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.FlattenArrayInsts
identical = diff.compare(base_top, eco_top, flags)


# difference windows in the top cell
def placements(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        return []
    if cell.cell_index() == top.cell_index():
        return [pya.ICplxTrans()]
    found = []
    instances = pya.RecursiveInstanceIterator(layout, top)
    instances.targets = [cell.cell_index()]
    while not instances.at_end():
        found.append(instances.trans() * instances.inst_trans())
        instances.next()
    return found


windows = pya.Region()
for name, region in local_windows.items():
    for layout, top in ((base_layout, base_top), (eco_layout, eco_top)):
        for placement in placements(layout, top, name):
            windows.insert(region.transformed(placement))

# A difference that no event placed falls back to the whole die.
if globals().get("whole_die") or (not identical and windows.is_empty()):
    windows.clear()
    windows.insert(base_top.bbox() + eco_top.bbox())
windows.merge()
say(f"hierarchical comparison in {time.time() - compare_started:.0f} s: "
    f"{f'{windows.count()} windows, {windows.area() * dbu * dbu:.1f} um2' if not windows.is_empty() else 'identical'}")


# XOR in tiles, inside the windows
# Outside the windows both files hold the same shapes under the same placements, so the XOR
# is empty there. _output clips each tile's result to the tile, and merging joins the pieces.
differences = {pair: pya.Region() for pair in pairs}
if not windows.is_empty():
    window_layer = base_layout.insert_layer(pya.LayerInfo())
    base_top.shapes(window_layer).insert(windows)
    processor = pya.TilingProcessor()
    processor.frame = windows.bbox().to_dtype(dbu)
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.input("window", base_layout, base_top.cell_index(), window_layer)
    for number, pair in enumerate(pairs):
        for name, layout, top in (("a", base_layout, base_top), ("b", eco_layout, eco_top)):
            shapes = pya.RecursiveShapeIterator(layout, top, layout.layer(*pair), windows, False)
            processor.input(f"{name}{number}", shapes)
        processor.output(f"o{number}", differences[pair])
        processor.queue(f"_output(o{number}, (a{number} ^ b{number}) & window)")
    xor_started = time.time()
    processor.execute("mask XOR")
    say(f"XOR of {len(pairs)} layers in {time.time() - xor_started:.0f} s ({THREADS} threads, {TILE_UM} um tiles)")


# figures of each layer
# Raw shapes that touch the XOR, not merged ones, are matched against the other file, so an
# unchanged wire counts as matched even where a changed one touches it.
def window_shapes(layout, top, pair, region=windows):
    return pya.RecursiveShapeIterator(layout, top, layout.layer(*pair), region, False)


def unmatched(first, second, pair, xor):
    around = xor.sized(1)
    ours = pya.Region(window_shapes(*first, pair, around))
    theirs = pya.Region(window_shapes(*second, pair, around))
    ours.merged_semantics = False
    theirs.merged_semantics = False
    return ours.not_in(theirs).count()


# Labels carry no mask data but name the pins that LVS joins, so they are held to the same rule
# as the shapes of their layer. Region skips texts, so they are matched here by string and placement.
def labels(layout, top, pair):
    found = Counter()
    shapes = window_shapes(layout, top, pair)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, str(text.trans))] += 1
        shapes.next()
    return found


say(f"{'layer':22} {'gds':>7} {'class':9} {'xor polygons':>12} {'xor area um2':>14} "
    f"{'only base':>10} {'only eco':>9} {'labels':>7}")
front_end_changes = []
metal_changes = set()
for pair in pairs:
    xor = differences[pair].merged()
    label_changes = 0
    if not windows.is_empty():
        base_labels = labels(base_layout, base_top, pair)
        eco_labels = labels(eco_layout, eco_top, pair)
        label_changes = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
    kind = "metal" if mask_of(pair) in METAL_MASKS else "front-end"
    figures = ["0", "0.000", "-", "-"]
    if not xor.is_empty():
        figures = [str(xor.count()), f"{xor.area() * dbu * dbu:.3f}",
                   str(unmatched((base_layout, base_top), (eco_layout, eco_top), pair, xor)),
                   str(unmatched((eco_layout, eco_top), (base_layout, base_top), pair, xor))]
    say(f"{names[pair]:22} {'%d/%d' % pair:>7} {kind:9} {figures[0]:>12} {figures[1]:>14} "
        f"{figures[2]:>10} {figures[3]:>9} {label_changes:>7}")
    if xor.is_empty() and label_changes == 0:
        continue
    if kind == "metal":
        metal_changes.add(mask_of(pair))
    else:
        front_end_changes.append(names[pair])


# verdict
changed = [mask for mask in METAL_MASKS if mask in metal_changes]
changed_text = " ".join(changed) or "none"
reasons = []
if front_end_changes:
    reasons.append(f"front-end differs on {' '.join(front_end_changes)}")
if allowed_masks is not None:
    outside = [mask for mask in changed if mask not in allowed_masks]
    if outside:
        reasons.append(f"{' '.join(outside)} changed outside the allowed {','.join(allowed_masks)}")
say(f"{len(pairs)} layers compared in {time.time() - started:.0f} s")
if reasons:
    fail(f"{'; '.join(reasons)}; changed masks: {changed_text}")
finish(f"MASK XOR PASS: front-end identical; changed masks: {changed_text}", True)
