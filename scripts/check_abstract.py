# Abstract LEF of skip_engine against its final layout and keep-out
# Usage: openroad -python -exit scripts/check_abstract.py FINAL.odb ABSTRACT.lef
import sys
import traceback
from collections import defaultdict

import odb

KEEPOUT_SIZE = 20.0
BIN = 10000
CORRIDOR_PIN_CLEARANCE = 680
CORRIDOR_OPEN_SHARE = 0.5


def parse_lef(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    size = None
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = pins
        elif words[0] == "OBS":
            section = obstructions
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
        elif words[0] == "RECT":
            assert section is not None and layer is not None, f"line {number}: RECT outside a pin or OBS"
            assert len(words) == 6 and words[5] == ";", f"line {number}: unread RECT: {line.strip()}"
            section[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return lines[0], size, pins, obstructions


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    if not overlap(box, hole):
        return [box]
    pieces = []
    if box[0] < hole[0]:
        pieces.append((box[0], box[1], hole[0], box[3]))
    if box[2] > hole[2]:
        pieces.append((hole[2], box[1], box[2], box[3]))
    left, right = max(box[0], hole[0]), min(box[2], hole[2])
    if box[1] < hole[1]:
        pieces.append((left, box[1], right, hole[1]))
    if box[3] > hole[3]:
        pieces.append((left, hole[3], right, box[3]))
    return pieces


class Cover:
    """Rectangles of one layer, binned by y so that a shape meets only its neighbours."""

    def __init__(self, rects):
        self.bins = defaultdict(list)
        for rect in rects:
            for index in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[index].append(rect)

    def uncovered(self, box):
        near = {rect for index in range(box[1] // BIN, box[3] // BIN + 1) for rect in self.bins.get(index, ())}
        pieces = [box]
        for rect in near:
            pieces = [piece for whole in pieces for piece in subtract(whole, rect)]
            if not pieces:
                break
        return pieces


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def corridor_openings(block, keepout):
    """Strip for M7 and patch for M5 to M7, from the keep-out and the bank whose pins lie over it."""
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"
             and inst.getOrient() == "R0" and keepout[0] < inst.getBBox().xMin() < keepout[2]
             and inst.getBBox().yMin() >= keepout[3]]
    assert len(banks) == 1, f"expected one window bank with its pins over the keep-out, found {len(banks)}"
    pin_column = max(geometry[1].xMax() for iterm in banks[0].getITerms()
                     if iterm.getMTerm().getSigType() == "SIGNAL" for geometry in iterm.getGeometries())
    left = pin_column + CORRIDOR_PIN_CLEARANCE
    strip = (left, keepout[1], keepout[2], block.getDieArea().yMax())
    patch = (left, keepout[1], keepout[2], keepout[3])
    return {"M5": [patch], "M6": [patch], "M7": [strip]}


def layout_shapes(block):
    shapes = defaultdict(list)

    def add(layer, box):
        if layer is not None and layer.getType() != "CUT":
            shapes[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    for via_box in wire.getViaBoxes([]):
                        add(via_box.getTechLayer(), via_box)
                else:
                    add(wire.getTechLayer(), wire)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    # The via's outline stands for its landings on both layers.
                    via = shape.getTechVia() or shape.getVia()
                    add(via.getBottomLayer(), shape)
                    add(via.getTopLayer(), shape)
                else:
                    add(shape.getTechLayer(), shape)

    # An instance counts over its whole outline on each layer its master draws.
    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            layers = {box.getTechLayer() for mterm in master.getMTerms() for mpin in mterm.getMPins()
                      for box in mpin.getGeometry()}
            layers |= {box.getTechLayer() for box in master.getObstructions()}
            master_layers[master.getName()] = layers
        for layer in master_layers[master.getName()]:
            add(layer, inst.getBBox())

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add(box.getTechLayer(), box)
    return shapes


def main(odb_path, lef_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    assert block.getDbUnitsPerMicron() == 1000, "the LEF is read in nm, the database is not"
    failures = []

    first_line, size, pins, obstructions = parse_lef(lef_path)
    print(f"{lef_path}: {first_line}")
    if not first_line.startswith("#"):
        failures.append("the first line is no comment naming its generator")

    die = block.getDieArea()
    if size is None or (round(size[0] * 1000), round(size[1] * 1000)) != (die.dx(), die.dy()):
        failures.append(f"SIZE {size} is not the die {die.dx() / 1000} x {die.dy() / 1000}")

    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    assert len(hard) == 1, f"expected one hard placement blockage (the keep-out), found {len(hard)}"
    box = hard[0].getBBox()
    keepout = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    print("Keep-out %.3f %.3f %.3f %.3f um" % tuple(value / 1000 for value in keepout))
    if abs(box.getDX() / 1000 - KEEPOUT_SIZE) > 0.01 or abs(box.getDY() / 1000 - KEEPOUT_SIZE) > 0.01:
        failures.append("the keep-out is not 20 x 20 um")

    openings = {name: [keepout] for name in ("M1", "M2", "M3", "M4")}
    openings.update(corridor_openings(block, keepout))
    strip = openings["M7"][0]
    print("Corridor %.3f %.3f %.3f %.3f um (M7), patch over the keep-out on M5 to M7" % tuple(value / 1000 for value in strip))

    shapes = layout_shapes(block)
    assert sum(len(boxes) for boxes in shapes.values()) > 0, "the layout has no shapes to hold the abstract to"
    layers = sorted(set(shapes) | set(obstructions) | set(pins),
                    key=lambda name: (tech.findLayer(name).getRoutingLevel(), name))
    print(f"{'Layer':6s} {'OBS':>4s} {'pins':>5s} {'shapes':>8s} {'uncovered':>9s} {'unblocked':>9s}  openings")
    for name in layers:
        layer = tech.findLayer(name)
        assert layer is not None, f"layer {name} is not in the technology"
        rects = obstructions.get(name, [])
        layer_pins = pins.get(name, [])
        holes = openings.get(name, [])
        states = []
        if name in ("M1", "M2", "M3", "M4"):
            inside = [rect for rect in rects + layer_pins if overlap(rect, keepout)]
            states.append("keep-out open" if not inside else f"{len(inside)} OBS or pin shapes over the keep-out")
            if inside:
                failures.append(f"{name}: {len(inside)} OBS or pin shapes over the keep-out")
        elif name in ("M5", "M6", "M7"):
            # Over the keep-out outside the patch: obstructed
            rest = [keepout]
            for hole in holes:
                rest = [piece for whole in rest for piece in subtract(whole, hole)]
            left = [piece for box in rest for piece in Cover(rects).uncovered(box)]
            if left:
                failures.append(f"{name}: the keep-out outside the corridor is not obstructed")
            # Inside the openings: only the block's own shapes, and mostly open
            own = Cover(shapes.get(name, []))
            for hole in holes:
                clipped = [(max(r[0], hole[0]), max(r[1], hole[1]), min(r[2], hole[2]), min(r[3], hole[3]))
                           for r in rects + layer_pins if overlap(r, hole)]
                extra = [piece for box in clipped for piece in own.uncovered(box)]
                open_share = 1.0 - area(clipped) / area([hole]) if clipped else 1.0
                states.append(f"corridor {100 * open_share:.0f}% open, {len(clipped)} block shapes kept")
                if extra:
                    failures.append(f"{name}: {len(extra)} obstruction pieces in the corridor cover no block shape")
                if open_share < CORRIDOR_OPEN_SHARE:
                    failures.append(f"{name}: only {100 * open_share:.0f}% of the corridor is open")
        elif not rects:
            states.append("pins only")
        cover = Cover(rects + layer_pins)
        uncovered = [box for box in shapes.get(name, []) if cover.uncovered(box)]
        if uncovered:
            first = uncovered[0]
            failures.append(f"{name}: {len(uncovered)} layout shapes outside the abstract, first at "
                            + " ".join(f"{value / 1000:.3f}" for value in first))
        # The rest of the outline must be obstructed on the signal layers
        unblocked = 0
        if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= 7:
            extent = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
            rest = [extent]
            for hole in holes:
                rest = [piece for whole in rest for piece in subtract(whole, hole)]
            unblocked = len([piece for box in rest for piece in cover.uncovered(box)])
            if unblocked:
                failures.append(f"{name}: {unblocked} pieces of the outline outside the openings are not obstructed")
        print(f"{name:6s} {len(rects):4d} {len(layer_pins):5d} {len(shapes.get(name, [])):8d} "
              f"{len(uncovered):9d} {unblocked:9d}  {', '.join(states)}")
    print("Cut layers are not checked; the abstract obstructs none.")

    for failure in failures:
        print(f"FAIL {failure}")
    print("Abstract check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        if len(sys.argv) != 3:
            raise SystemExit("usage: check_abstract.py FINAL.odb ABSTRACT.lef")
        status = main(sys.argv[1], sys.argv[2])
    except Exception:
        traceback.print_exc()
        print("Abstract check: FAIL (the check did not finish)")
        status = 1
    sys.exit(status)
