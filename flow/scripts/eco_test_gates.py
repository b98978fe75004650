# Metal-only ECO on release 1.2's final database: the clock muxes' test gates take SCE from test_mode
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

build = Path(os.environ["BUILD_DIR"])
reports = build / "reports"
reports.mkdir(parents=True, exist_ok=True)
report = open(reports / "6_final_eco.eco.txt", "w")

tech_data = Tech()
design = Design(tech_data)
design.readDb(str(build / "6_final.odb"))
block = design.getBlock()
tech = block.getTech()
dbu = block.getDefUnits()


def log(line):
    print(line)
    report.write(line + "\n")


def fail(message):
    log(f"ECO FAIL: {message}")
    report.close()
    sys.exit(1)


# Each net's routing as the DEF writer gives it, one statement a path
def def_routes(path):
    routes = {}
    inside = False
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                routes[name] = []
                continue
            for keyword in ("+ ROUTED ", "NEW "):
                if text.startswith(keyword):
                    routes[name].append(text[len(keyword):].rstrip(" ;"))
    return routes


def snapshot(label):
    path = build / f"6_final_eco.{label}.def"
    design.evalTclString(f"write_def {path}")
    routes = def_routes(path)
    path.unlink()
    return routes


# One DEF path back into the wire encoder, as the DEF reader would
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def encode(encoder, statement):
    layer_name, rest = statement.split(None, 1)
    layer = tech.findLayer(layer_name)
    if layer is None or re.search(r"TAPER|STYLE|MASK|VIRTUAL", rest):
        fail(f"cannot encode '{statement}'")
    encoder.newPath(layer, "ROUTED")
    x = y = None
    tokens = re.findall(r"RECT\s*\([^)]*\)|\([^)]*\)|\S+", rest)
    for token in tokens:
        if token.startswith("RECT"):
            encoder.addRect(*[int(value) for value in re.findall(r"-?\d+", token)])
        elif token.startswith("("):
            xs, ys, extension = POINT.match(token).groups()
            x = x if xs == "*" else int(xs)
            y = y if ys == "*" else int(ys)
            if extension is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, int(extension))
        else:
            via = tech.findVia(token)
            if via is None:
                fail(f"unknown via {token} in '{statement}'")
            encoder.addTechVia(via)


def rewrite(net, statements):
    odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for statement in statements:
        encode(encoder, statement)
    encoder.end()


def reaches_port(net, port):
    for depth in range(12):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() in ("INPUT", "INOUT")
                  and iterm.getNet() is not None and iterm.getNet() != net]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def box_in(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def pin_box(inst, pin):
    cell = inst.getBBox()
    height = inst.getMaster().getHeight()
    result = []
    for mpin in inst.findITerm(pin).getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer().getName() != "Metal1":
                continue
            if inst.getOrient() == "R0":
                y1, y2 = box.yMin(), box.yMax()
            else:
                y1, y2 = height - box.yMax(), height - box.yMin()
            result.append((cell.xMin() + box.xMin(), cell.yMin() + y1, cell.xMin() + box.xMax(), cell.yMin() + y2))
    return result


before = snapshot("before")
cells_before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                 inst.getPlacementStatus()) for inst in block.getInsts()}

# The scan stitch joined every sg13g2_slgcp_1's SCE to the scan_en tree, these two included. The RTL
# drives both pins of each test gate from test_mode, so SCE moves onto the net of its own GATE pin.
# The metal follows: the Via1 that lands the scan enable on SCE is cut, which leaves that net whole, and
# a Metal1 strap inside the cell joins SCE to GATE across the 0.205 um between the two pins. No other
# layer changes. The AFE gate's scan enable branch above the cut stays as a stub of that net.
expected = {}
for mux in ("u_afe_clk_mux", "u_spi_sck_mux"):
    inst = block.findInst(f"{mux}.u_test_gate")
    if inst is None or inst.getMaster().getName() != "sg13g2_slgcp_1":
        fail(f"no sg13g2_slgcp_1 {mux}.u_test_gate in 6_final")
    if inst.getOrient() not in ("R0", "MX"):
        fail(f"{mux}.u_test_gate is {inst.getOrient()}; the strap below is drawn for R0 and MX")
    gate_net = inst.findITerm("GATE").getNet()
    sce = inst.findITerm("SCE")
    old_net = sce.getNet()
    if not reaches_port(gate_net, "test_mode"):
        fail(f"{mux}.u_test_gate/GATE is on {gate_net.getName()}, which does not come from test_mode")
    if not reaches_port(old_net, "scan_en"):
        fail(f"{mux}.u_test_gate/SCE is on {old_net.getName()}, which does not come from scan_en")
    for net in (gate_net, old_net):
        if net.getNonDefaultRule() is not None or net.getWire() is None:
            fail(f"{net.getName()} has a non-default rule or no wire")

    # the Via1 on SCE
    sce_boxes = pin_box(inst, "SCE")
    cut = [statement for statement in expected.get(old_net.getName(), before[old_net.getName()])
           if re.fullmatch(r"Metal1 \( (\d+) (\d+) \) Via1_\w+", statement)
           and any(box_in(box, *map(int, re.findall(r"\d+", statement)[1:3])) for box in sce_boxes)]
    if len(cut) != 1:
        fail(f"{len(cut)} Via1 of {old_net.getName()} on {mux}.u_test_gate/SCE, not 1")
    statements = list(expected.get(old_net.getName(), before[old_net.getName()]))
    statements.remove(cut[0])
    expected[old_net.getName()] = statements

    # the Metal1 strap: 0.16 um wide, flush with GATE's lower edge and 0.025 um under SCE's top, each
    # end 0.08 um inside its pin
    gate_box = [box for box in pin_box(inst, "GATE") if box[2] - box[0] > box[3] - box[1]]
    if len(sce_boxes) != 1 or len(gate_box) != 1:
        fail(f"unexpected pin shapes on {mux}.u_test_gate")
    sce_box, gate_box = sce_boxes[0], gate_box[0]
    flipped = inst.getOrient() == "MX"
    y = gate_box[3] - 80 if flipped else gate_box[1] + 80
    x1, x2 = sce_box[0] + 80, gate_box[0] + 160
    if not (sce_box[1] + 80 <= y <= sce_box[3] - 80) or x2 - x1 < 160:
        fail(f"no room for the strap on {mux}.u_test_gate")
    strap = f"Metal1 ( {x1} {y} ) ( {x2} * )"
    expected.setdefault(gate_net.getName(), list(before[gate_net.getName()])).append(strap)

    sce.disconnect()
    sce.connect(gate_net)
    log(f"moved {mux}.u_test_gate/SCE from {old_net.getName()} to {gate_net.getName()}")
    log(f"cut {old_net.getName()}: {cut[0]}")
    log(f"strap {gate_net.getName()}: {strap}")

# wires of the changed nets
for name, statements in expected.items():
    net = block.findNet(name)
    if len(statements) > len(before[name]):
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for statement in statements[len(before[name]):]:
            encode(encoder, statement)
        encoder.end()
    else:
        rewrite(net, statements)

# checks of the change: only the three nets' wiring differs, as planned, and no cell changed
after = snapshot("after")
rerouted = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
for name in rerouted:
    if name not in expected or sorted(after[name]) != sorted(expected[name]):
        fail(f"net {name} differs from the planned edit")
cells_after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                inst.getPlacementStatus()) for inst in block.getInsts()}
if cells_after != cells_before:
    fail("cells changed")
antennas = int(design.evalTclString(f"check_antennas -report_file {reports}/6_final_eco.antenna.txt") or 0)
log(f"nets_rerouted {len(rerouted)} ({' '.join(rerouted)})")
log(f"cells_changed 0")
log(f"antenna_violations {antennas}")
if antennas:
    fail(f"{antennas} antenna violations")

# final views, as finish.tcl writes them for release 1.2
design.writeDb(str(build / "6_final_eco.odb"))
design.evalTclString(
    f"write_verilog -remove_cells {{sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70}} {build}/6_final_eco.v")
design.evalTclString(f"write_def {build}/6_final_eco.def")
for mode in ("func", "shift"):
    (build / f"6_final_eco.{mode}.sdc").write_text(Path(f"flow/constraints/{mode}.sdc").read_text())
log("ECO PASS")
report.close()
