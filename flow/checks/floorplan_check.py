"""Holds the floorplan and the placed design to the plan: core utilization, macro orientations and
keep-outs, the pad ring's edges and order, four balanced scan chains, the routing layers and the
ungated clock sinks inside their east region.

openroad -no_init -exit -python flow/checks/floorplan_check.py FLOORPLAN.odb PLACED.odb

The figures of the plan are the specification's (Floorplan and Power sections) and the interface
specification's pad table, which is read from doc/interface.rst. Anything that cannot be read fails.
Its own tests are tests/cases/floorplan_bad.py, which turns a macro and moves a pad (make floorplan-check-test),
and tests/cases/region_bad.py, which moves an ungated sink out of its region.
"""

import re
import sys
from pathlib import Path

import odb

UTILIZATION_PCT = (46.0, 49.0)
HALO_UM = 20.0
PIN_CHANNEL_UM = 180.0
CENTRE_CHANNEL_UM = 460.0
BACK_GAP_UM = 100.0
LOCKIN_CHANNEL_UM = 200.0
CHAINS = 4

# wrapper: orientation; R0 has the pins on the south edge, MX on the north edge
ORIENTATION = {"u_iq_i": "MX", "u_iq_q": "R0", "u_path0": "R0", "u_path1": "R0", "u_path2": "MX",
               "u_sino0": "R0", "u_sino1": "R0", "u_sino2": "MX", "u_sino3": "MX", "u_image": "MX"}

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}

UNGATED_REGION = "ungated_east"
CLOCK_PAD = "u_pad_clk"

failures = []


def fail(what):
    failures.append(what)
    print(f"FAIL {what}")


def passed(what):
    print(f"ok   {what}")


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL {path}: missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL {path}: holds no design")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDefUnits()


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def utilization(block):
    cells = macros = 0.0
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind.startswith("CORE") and kind != "CORE_SPACER":
            cells += area(block, inst.getMaster())
        elif kind.startswith("BLOCK"):
            macros += area(block, inst.getMaster())
    core = block.getCoreArea()
    return 100 * (cells + macros) / (um(block, core.dx()) * um(block, core.dy()))


def macros_by_wrapper(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            wrapper = inst.getName().split(".")[0]
            if wrapper in found:
                raise SystemExit(f"FAIL wrapper {wrapper} holds two macros")
            found[wrapper] = inst
    return found


def gap(a, b):
    """Clear distance between two boxes along the axis on which they do not overlap, or None if they overlap in both."""
    ax1, ay1, ax2, ay2 = a
    bx1, by1, bx2, by2 = b
    dx = max(bx1 - ax2, ax1 - bx2)
    dy = max(by1 - ay2, ay1 - by2)
    if dx < 0 and dy < 0:
        return None
    return max(dx, dy)


def check_macros(block):
    before = len(failures)
    macros = macros_by_wrapper(block)
    if set(macros) != set(ORIENTATION):
        fail(f"macros: wrappers {sorted(macros)}, the plan has {sorted(ORIENTATION)}")
        return
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}
    for name, inst in sorted(macros.items()):
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            fail(f"macro {name} is {orient}, not R0 or MX")
        elif orient != ORIENTATION[name]:
            fail(f"macro {name} is {orient}, the plan has {ORIENTATION[name]}")
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if name < other and gap(box, other_box) is None:
                fail(f"macros {name} and {other} overlap")

    # pin channels: no other macro in front of a pin edge within the channel
    for name, inst in macros.items():
        x1, y1, x2, y2 = boxes[name]
        front = (x1, y1 - PIN_CHANNEL_UM, x2, y1) if inst.getOrient() == "R0" else (x1, y2, x2, y2 + PIN_CHANNEL_UM)
        for other, other_box in boxes.items():
            if other != name and gap(front, other_box) is None and not touching(front, other_box):
                fail(f"macro {other} lies within {PIN_CHANNEL_UM:g} um of {name}'s pins")
    channels = [("u_sino2", "u_sino0", CENTRE_CHANNEL_UM), ("u_sino3", "u_sino1", CENTRE_CHANNEL_UM),
                ("u_sino0", "u_path2", BACK_GAP_UM), ("u_iq_i", "u_iq_q", LOCKIN_CHANNEL_UM)]
    for lower, upper, width in channels:
        found = boxes[upper][1] - boxes[lower][3]
        if found < width - 0.01:
            fail(f"channel {lower} to {upper} is {found:.1f} um, the plan's is {width:g} um")
    if len(failures) == before:
        passed(f"macros: 10 as planned, R0 or MX, pin channels of {PIN_CHANNEL_UM:g} um, centre {CENTRE_CHANNEL_UM:g}, "
               f"back {BACK_GAP_UM:g}, lock-in {LOCKIN_CHANNEL_UM:g}")
    return boxes


def touching(a, b):
    """Boxes that share only an edge."""
    ax1, ay1, ax2, ay2 = a
    bx1, by1, bx2, by2 = b
    return ax2 <= bx1 or bx2 <= ax1 or ay2 <= by1 or by2 <= ay1


def check_halos(block, boxes):
    before = len(failures)
    crowding = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE"):
            continue
        if not inst.isPlaced():
            fail(f"cell {inst.getName()} is not placed")
            continue
        cell = box_um(block, inst.getBBox())
        for name, box in boxes.items():
            distance = gap(cell, box)
            if distance is None or distance < HALO_UM - 0.01:
                crowding.setdefault(name, []).append(inst.getName())
    for name, cells in sorted(crowding.items()):
        fail(f"{len(cells)} cells inside the {HALO_UM:g} um halo of {name}, as {cells[0]}")
    if len(failures) == before:
        passed(f"halos: no cell within {HALO_UM:g} um of a macro")


def interface_pads():
    """{edge: [port or supply, ...]} in the interface specification's order."""
    text = Path("doc/interface.rst").read_text()
    section = text[text.index("\nPads\n"):text.index("\nSignals\n")]
    rows, edge = {}, None
    for line in section.splitlines():
        match = re.match(r"^(west|north|east|south)\s+(.*)$", line)
        if match:
            edge = match[1]
            rows[edge] = match[2]
        elif edge and line.startswith("       ") and line.strip():
            rows[edge] += " " + line.strip()
        elif line.startswith("="):
            edge = None
    if set(rows) != {"west", "north", "east", "south"}:
        raise SystemExit("FAIL doc/interface.rst: the pad table has not four edges")
    order = {}
    for edge, row in rows.items():
        order[edge] = []
        for entry in (part.strip().strip("`") for part in row.split(",")):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
            if bus:
                order[edge] += [f"{bus[1]}[{bit}]" for bit in range(int(bus[2]), int(bus[3]) - 1, -1)]
            else:
                order[edge].append(entry)
    return order


def pad_edge(block, inst):
    x1, y1, x2, y2 = box_um(block, inst.getBBox())
    die = box_um(block, block.getDieArea())
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)


def check_pads(block):
    before = len(failures)
    pads = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        found = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().isPad()]
        if len(found) != 1:
            fail(f"port {bterm.getName()} reaches {len(found)} pads")
            continue
        pads[bterm.getName()] = found[0]
    supplies = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
    order = interface_pads()
    for edge, wanted in order.items():
        on_edge = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")
                   and pad_edge(block, inst) == edge]
        # west and east listed from north, north and south from west
        key = (lambda inst: -inst.getBBox().yMin()) if edge in ("west", "east") else (lambda inst: inst.getBBox().xMin())
        found = []
        for inst in sorted(on_edge, key=key):
            ports = [name for name, pad in pads.items() if pad.getName() == inst.getName()]
            kind = [supply for supply, master in supplies.items() if master == inst.getMaster().getName()]
            found.append(ports[0] if ports else kind[0] if kind else inst.getMaster().getName())
        if found != wanted:
            misplaced = [name for name in wanted if name not in found] or [name for name, other in zip(found, wanted) if name != other]
            fail(f"{edge} edge holds {len(found)} pads out of the interface's order, first {misplaced[:3]}")
    missing = [name for name in pads if not any(name in wanted for wanted in order.values())]
    if missing:
        fail(f"ports with no place in the interface's pad table: {missing}")
    if len(failures) == before:
        passed("pads: every pad on its edge, in the interface specification's order")


def scan_targets(net, end):
    """The scan pins that a net reaches through buffers: scan inputs of flops, lockup latches, and the gate of the chain's end."""
    targets, nets, visited = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD" or (master.startswith("sg13g2_dllrq") and pin == "D"):
                targets.append(iterm)
            elif master.startswith("sg13g2_buf"):
                nets.append(inst.findITerm("X").getNet())
            elif master.startswith("sg13g2_and2") and reaches(inst.findITerm("X").getNet(), end):
                targets.append(iterm)
    return targets


def reaches(net, name):
    """Whether a net reaches the named instance, through buffers."""
    nets, visited = [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                if iterm.getInst().getName() == name:
                    return True
                if iterm.getInst().getMaster().getName().startswith("sg13g2_buf"):
                    nets.append(iterm.getInst().findITerm("X").getNet())
    return False


def check_chains(block):
    before = len(failures)
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        pad = block.findInst(f"u_pad_scan_in_{chain}")
        end = f"u_pad_scan_out_{chain}"
        if pad is None or block.findInst(end) is None:
            fail(f"chain {chain}: no scan_in or scan_out pad")
            continue
        net, flops, ended = pad.findITerm("p2c").getNet(), 0, False
        while not ended:
            targets = scan_targets(net, end)
            if len(targets) != 1:
                fail(f"chain {chain}: after {flops} flops the scan path reaches {len(targets)} scan pins")
                break
            inst = targets[0].getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_and2"):
                ended = True
            elif master.startswith("sg13g2_dllrq"):
                net = inst.findITerm("Q").getNet()
            elif inst.getName() in seen:
                fail(f"chain {chain}: {inst.getName()} twice")
                break
            else:
                seen.add(inst.getName())
                flops += 1
                net = inst.findITerm("Q").getNet()
        lengths.append(flops)
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains of {lengths} flops are not balanced to one flop")
    if seen != scan_flops:
        fail(f"{len(scan_flops - seen)} scan flops are in no chain")
    if len(failures) == before:
        passed(f"scan: {CHAINS} chains of {lengths} flops, every scan flop in one")


def check_layers(block):
    before = len(failures)
    tech = block.getDataBase().getTech()
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    if high <= 0 or names.get(high) not in SIGNAL_LAYERS or names.get(block.getMaxLayerForClock()) not in SIGNAL_LAYERS:
        fail(f"signal routing layers reach {names.get(high)}, clocks {names.get(block.getMaxLayerForClock())}, beyond Metal5")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
            if net.getName() in ("VDD", "VSS") and not {"Metal5", "TopMetal1", "TopMetal2"} <= layers:
                fail(f"grid of {net.getName()} lacks {sorted({'Metal5', 'TopMetal1', 'TopMetal2'} - layers)}")
            if layers - GRID_LAYERS:
                fail(f"grid of {net.getName()} uses {sorted(layers - GRID_LAYERS)}")
        else:
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                    layer = decoder.getLayer()
                    if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                        fail(f"net {net.getName()} is routed on {layer.getName()}")
                        break
    if len(failures) == before:
        passed(f"layers: signals {names.get(low)} to {names.get(high)}, grid on Metal1, Metal5, TopMetal1 and TopMetal2")


def check_region(block):
    before = len(failures)
    region = block.findRegion(UNGATED_REGION)
    if region is None:
        fail(f"region {UNGATED_REGION} is missing")
        return
    boundaries = list(region.getBoundaries())
    if len(boundaries) != 1:
        fail(f"region {UNGATED_REGION} has {len(boundaries)} boxes, placement makes one")
        return
    edge = boundaries[0]
    x1, y1, x2, y2 = box_um(block, edge)
    members = list(region.getRegionInsts())
    if edge.getDX() <= 0 or edge.getDY() <= 0 or not members:
        fail(f"region {UNGATED_REGION} is empty: box ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um, {len(members)} cells")
        return

    # against the core's east edge, level with the clock pad
    pad = block.findInst(CLOCK_PAD)
    core = block.getCoreArea()
    if edge.xMax() != core.xMax():
        fail(f"region {UNGATED_REGION} ends at x {x2:g} um, not at the core's east edge {core.xMax() / block.getDefUnits():g} um")
    if pad is not None:
        pad_y = (pad.getBBox().yMin() + pad.getBBox().yMax()) / 2 / block.getDefUnits()
        if not y1 <= pad_y <= y2:
            fail(f"region {UNGATED_REGION} spans y {y1:g} to {y2:g} um, away from {CLOCK_PAD} at y {pad_y:g} um")

    # sinks of the ungated root
    root = pad.findITerm("p2c") if pad is not None else None
    net = root.getNet() if root is not None else None
    if net is None:
        fail(f"no clock net leaves {CLOCK_PAD}")
        return
    loads = [iterm.getInst() for iterm in net.getITerms()
             if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()]
    # Members and loads both, because a load that joined the clock net after global placement is in no region
    sinks = {inst.getName(): inst for inst in members + loads}

    # whole cell inside the box
    outside = []
    for name, inst in sorted(sinks.items()):
        cell = inst.getBBox()
        if (not inst.isPlaced() or cell.xMin() < edge.xMin() or cell.yMin() < edge.yMin()
                or cell.xMax() > edge.xMax() or cell.yMax() > edge.yMax()):
            outside.append(inst)
    print(f"     ungated sinks of {net.getName()}: {len(sinks)} checked ({len(members)} in region {UNGATED_REGION}, "
          f"{len(loads)} loads besides macros), {len(outside)} outside")
    if outside:
        fail(f"ungated sinks: {len(outside)} of {len(sinks)} outside region {UNGATED_REGION} "
             f"({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um")
    for inst in outside:
        cx1, cy1, cx2, cy2 = box_um(block, inst.getBBox())
        status = "" if inst.isPlaced() else ", not placed"
        print(f"     outside: {inst.getName()} {inst.getMaster().getName()} at ({cx1:.2f}, {cy1:.2f}) to ({cx2:.2f}, {cy2:.2f}) um{status}")
    if len(failures) == before:
        passed(f"region {UNGATED_REGION}: all {len(sinks)} ungated sinks inside ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um")


def main(floorplan, placed):
    _, block = load(floorplan)
    value = utilization(block)
    if UTILIZATION_PCT[0] <= value <= UTILIZATION_PCT[1]:
        passed(f"utilization at the floorplan: {value:.1f}% (cells and macros over the core)")
    else:
        fail(f"utilization at the floorplan is {value:.1f}%, outside {UTILIZATION_PCT[0]:g} to {UTILIZATION_PCT[1]:g}%")

    _, block = load(placed)
    print(f"     utilization after placement: {utilization(block):.1f}%")
    boxes = check_macros(block)
    if boxes:
        check_halos(block, boxes)
    check_pads(block)
    check_chains(block)
    check_layers(block)
    check_region(block)
    if failures:
        raise SystemExit(f"FAIL floorplan check: {len(failures)} faults")
    print("PASS floorplan check")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: floorplan_check.py FLOORPLAN.odb PLACED.odb")
    main(*sys.argv[1:])
