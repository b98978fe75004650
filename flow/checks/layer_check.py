"""Signal and clock wiring of the final layout stays on Metal5 and below."""

import sys
from collections import Counter
from pathlib import Path

import odb


def top_layer(shape):
    """The layer of a wire segment, or the upper layer of a via."""
    if not shape.isVia():
        return shape.getTechLayer()
    via = shape.getTechVia() or shape.getVia()
    return via.getTopLayer() if via else None


def shape_layers(net):
    """Layers of every wire segment and via of a net, regular and special routing."""
    layers = []
    if net.getWire() is not None:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                layers.append(top_layer(shape.shape))
    for swire in net.getSWires():
        layers += [top_layer(box) for box in swire.getWires()]
    return layers


def main(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL layer check: {path} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    top = db.getTech().findLayer("Metal5") if db.getTech() else None
    if block is None or top is None:
        raise SystemExit(f"FAIL layer check: {path} holds no design or no Metal5")

    nets = shapes = routed = 0
    offenders = Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        layers = shape_layers(net)
        routed += bool(layers)
        above = [layer for layer in layers if layer is None or layer.getNumber() > top.getNumber()]
        shapes += len(layers)
        if above:
            offenders[net.getName()] = len(above)
            print(f"     {net.getName()}: {len(above)} shapes on {sorted({layer.getName() for layer in above if layer})}")

    # The bond pads carry the ports on TopMetal2 as pins, which are not wiring.
    port_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                    for pin in bterm.getBPins() for box in pin.getBoxes()
                    if box.getTechLayer() and box.getTechLayer().getNumber() > top.getNumber())

    if routed == 0:
        raise SystemExit(f"FAIL layer check: no signal net of {path} has wiring")
    figures = (f"{nets} signal and clock nets ({routed} routed, {shapes} wire and via shapes), "
               f"{len(offenders)} nets with {sum(offenders.values())} shapes above Metal5; {port_pins} signal ports on the bond pads' TopMetal2, which are pins, not wiring")
    if offenders:
        raise SystemExit(f"FAIL layer check: {figures}")
    print(f"PASS layer check: {figures}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: layer_check.py FINAL.odb")
    main(sys.argv[1])
