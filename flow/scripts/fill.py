# Activ and GatPoly fill outside every cell and Metal2 to Metal4 fill between the wires, inside the
# seal ring after the kit's metal fill, all flattened into the top cell (klayout -zz -r)
import pya

# Run-time variables from klayout -rd: input, output

# One fill cell a 5 um pitch: an Activ square of 3.4 um and a GatPoly bar of 4.0 x 1.4 um across it.
# A GatPoly fill shape that overlaps Activ fill must cross it with 0.18 um to spare at both ends
# (GFil.j), so the bar overhangs the square by 0.3 um each side, and the bars of neighbouring
# cells keep 1.0 um apart.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (46, 21)]

# Cell outlines stand in for the cells' own front-end layers. 1.5 um clears the largest spacing of
# the fill rules (Activ fill to a PWell block edge); smaller rules to Activ, GatPoly, contacts and
# NWell edges fall inside it.
KEEP_OUT_UM = 1.5

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# frame: the inside of the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise SystemExit("no seal ring in the layout: fill goes inside it")
frame = seal.merged().holes()

# Vias and metal fill hold no front-end layer and the seal ring spans the die, so only cells, pads
# and macros keep the fill out.
def added(cell):
    return cell.name.startswith(("sealring", "otc_fill_")) or cell.name.endswith("_FILL_CELL")


keep_out = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_") and not added(instance.cell):
        keep_out.insert(instance.bbox())

# The seal ring's own front-end shapes reach inside its hole at the corners.
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        for layer in FRONT_END:
            index = layout.find_layer(*layer)
            if index is not None:
                shapes = pya.RecursiveShapeIterator(layout, instance.cell, index)
                keep_out.insert(pya.Region(shapes).transformed(instance.cplx_trans))
keep_out = keep_out.merged().sized(um(KEEP_OUT_UM))
area = frame - keep_out
print(f"fill area {area.area() * dbu * dbu / 1e6:.3f} mm2 of {frame.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# fill
cell = layout.create_cell("otc_fill_front")
cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, 0, um(3.4), um(3.4)))
cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(um(-0.3), um(1.0), um(3.7), um(2.4)))
footprint = pya.Box(um(-0.3), 0, um(3.7), um(3.4))
count_before = top.child_instances()
area.fill(top, cell.cell_index(), footprint, pya.Vector(um(5.0), 0), pya.Vector(0, um(5.0)), pya.Point(0, 0))
print(f"{cell.name}: {top.child_instances() - count_before} fill arrays")

# Metal fill in the gaps the kit's fill leaves. The kit steps its squares 2.5 um and more apart, so
# the routed cell rows stay near their wire density, below the 25% window minimum on Metal2 to
# Metal4. We add squares of the minimum fill width (MnFil.a1) on the minimum fill space (MnFil.b),
# 0.42 um from wires and the kit's fill (MnFil.c, MnFil.b) and 1 um from TRANS (MnFil.d). The SRAMs,
# pads and bond pads keep their own metal, so their outlines stay empty. Metal1 meets the window
# minimum with the kit's fill alone. On the first 1.1 layout (run release-1-1-signoff) the kit's
# density deck marked Metal5 at 23.3% to 24.8% in three 800 um windows over the SRAM rows and the
# unmixing, and Metal2 at 24.7% in one: Metal5 gets the same fill, and each gap first takes squares
# of 3 um where they fit (at most 5 um, MnFil.a2), then the 1 um squares in what is left, on two
# lattices.
METALS = {"metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
LARGE_UM = 3.0
TILE_UM = 1.0
FILL_SPACE_UM = 0.42
TRANS_SPACE_UM = 1.0
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
THREADS = 4

macros = pya.Region()
macro_cells = []
for instance in top.each_inst():
    if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        macros.insert(instance.bbox())
        macro_cells.append(instance.cell_index)


def shapes(layer, datatype):
    iterator = pya.RecursiveShapeIterator(layout, top, layout.layer(layer, datatype))
    iterator.unselect_cells(macro_cells)
    return iterator


# The gaps are cut into 100 um tiles, which keeps the fill's search per polygon short. Each pass
# puts its squares on one lattice from the die's origin: with an origin of its own for each gap,
# squares of two gaps that meet at a corner came 0.07 um apart (M2Fil.b to M4Fil.b, 1,112 markers).
# Each later pass fills only what the earlier ones left over the whole tile, kept the fill space
# away from their squares.
class TileFill(pya.TileOutputReceiver):
    def __init__(self, large_index, cell_index):
        self.large_index = large_index
        self.cell_index = cell_index

    def put(self, ix, iy, tile, gaps, dbu, clip):
        # what the large squares leave: the rest of each gap they entered, kept the fill space away
        # from them, and every gap too small for one
        rest = pya.Region()
        untouched = pya.Region()
        top.fill_region(gaps, self.large_index, large, large_x, large_y, pya.Point(0, 0), rest, margin, untouched)
        # The 1 um squares go twice, the second time on a lattice shifted by half a pitch, which
        # takes the strips between wires that the first lattice misses.
        gaps = rest + untouched
        for origin in (pya.Point(0, 0), shifted):
            rest = pya.Region()
            untouched = pya.Region()
            top.fill_region(gaps, self.cell_index, square, pitch_x, pitch_y, origin, rest, margin, untouched)
            gaps = rest + untouched


large = pya.Box(0, 0, um(LARGE_UM), um(LARGE_UM))
large_x = pya.Vector(um(LARGE_UM + FILL_SPACE_UM), 0)
large_y = pya.Vector(0, um(LARGE_UM + FILL_SPACE_UM))
square = pya.Box(0, 0, um(TILE_UM), um(TILE_UM))
pitch_x = pya.Vector(um(TILE_UM + FILL_SPACE_UM), 0)
pitch_y = pya.Vector(0, um(TILE_UM + FILL_SPACE_UM))
margin = pya.Vector(um(FILL_SPACE_UM), um(FILL_SPACE_UM))
shifted = pya.Point(um((TILE_UM + FILL_SPACE_UM) / 2), um((TILE_UM + FILL_SPACE_UM) / 2))
for name, layer in METALS.items():
    cell = layout.create_cell(f"otc_fill_{name}")
    cell.shapes(layout.layer(layer, 22)).insert(square)
    large_cell = layout.create_cell(f"otc_fill_{name}_large")
    large_cell.shapes(layout.layer(layer, 22)).insert(large)

    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = THREADS
    tiles.tile_size(100.0, 100.0)
    tiles.tile_border(2.0, 2.0)
    tiles.input("wires", shapes(layer, 0))
    tiles.input("pins", shapes(layer, 2))
    tiles.input("fill", shapes(layer, 22))
    tiles.input("blocks", shapes(layer, 23))
    tiles.input("slits", shapes(layer, 24))
    tiles.input("macros", macros)
    tiles.input("trans", shapes(*TRANS))
    tiles.input("no_fill", shapes(*NO_METAL_FILL))
    tiles.input("frame", frame)
    tiles.output("gaps", TileFill(large_cell.cell_index(), cell.cell_index()))
    keep_out = f"(wires + pins + fill + macros).sized({um(FILL_SPACE_UM)}) + trans.sized({um(TRANS_SPACE_UM)})"
    keep_out += " + blocks + slits + no_fill"
    tiles.queue(f"_output(gaps, (frame & _tile.sized({-um(FILL_SPACE_UM / 2)})) - ({keep_out}))")
    count_before = top.child_instances()
    tiles.execute(f"{name} fill")
    print(f"{cell.name}: {top.child_instances() - count_before} fill arrays")

# The GDS must hold the database's cells and no others, so what we added becomes shapes of the top.
# Flattening one instance at a time takes half an hour here: the instances move into a holder cell,
# which is flattened once.
holder = layout.create_cell("otc_added")
moved = 0
for instance in list(top.each_inst()):
    if added(instance.cell):
        holder.insert(instance.cell_inst)
        instance.delete()
        moved += 1
holder.flatten(True)
top.copy_shapes(holder)
layout.delete_cell(holder.cell_index())
print(f"flattened {moved} instances of seal ring and fill into {len(list(layout.top_cells()))} top cell(s)")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
