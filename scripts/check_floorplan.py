# Floorplan and scan targets of skip_engine
import os
import sys
import traceback

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
KEEPOUT_SIZE = 20.0
KEEPOUT_CENTRE = (0.40, 0.55)
DIE = (234.468, 180.360)
CORRIDOR_PIN_CLEARANCE = 0.68
CORRIDOR_STRIP_LAYERS = {"M7"}
CORRIDOR_PATCH_LAYERS = {"M5", "M6", "M7"}
CORRIDOR_SPACING_TRACKS = 2
CHANNEL = 15.0
CHAINS = 8
SLVT_SHARE = 32.0
PIN_SIDES = {
    "desc_": "west", "src_": "west", "fill_": "west", "rst_n": "west",
    "scan_en": "west", "scan_in": "west", "dec_": "east", "scan_out": "east", "clk": "south",
}
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def inside(a, b):
    return a.xMin() >= b.xMin() and a.yMin() >= b.yMin() and a.xMax() <= b.xMax() and a.yMax() <= b.yMax()


def overlaps(a, b):
    return a.xMax() > b.xMin() and a.xMin() < b.xMax() and a.yMax() > b.yMin() and a.yMin() < b.yMax()


def memories(block, master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def utilization(start, placed):
    die = placed.getDieArea()
    size = (microns(placed, die.dx()), microns(placed, die.dy()))
    print(f"  die {size[0]:.3f} x {size[1]:.3f} um (frozen {DIE[0]} x {DIE[1]})")
    assert all(abs(a - b) < 0.0005 for a, b in zip(size, DIE)), "the die is not the frozen outline"
    area = 0
    for inst in start.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    core = start.getCoreArea()
    percent = 100.0 * area / (core.dx() * core.dy())
    print(f"  start of placement: {percent:.2f}% (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})")
    assert abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization off target"


def keepout_box(block):
    die = block.getDieArea()
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    assert len(hard) == 1, f"expected one hard placement blockage, found {len(hard)}"
    box = hard[0].getBBox()
    width, height = microns(block, box.getDX()), microns(block, box.getDY())
    centre_x = (box.xMin() + box.xMax()) / 2 / die.dx()
    centre_y = (box.yMin() + box.yMax()) / 2 / die.dy()
    print(f"  {width:.2f} x {height:.2f} um at {100 * centre_x:.1f}% east, {100 * centre_y:.1f}% north")
    assert abs(width - KEEPOUT_SIZE) < 0.01 and abs(height - KEEPOUT_SIZE) < 0.01, "keep-out size"
    assert abs(centre_x - KEEPOUT_CENTRE[0]) < 0.001 and abs(centre_y - KEEPOUT_CENTRE[1]) < 0.001, "keep-out centre"
    return box


def keepout(start, placed):
    box = keepout_box(placed)
    cells = [inst.getName() for inst in placed.getInsts() if overlaps(inst.getBBox(), box)]
    print(f"  instances inside: {len(cells)}")
    assert not cells, f"instances in the keep-out: {cells[:5]}"

    low_layers = {"M1", "M2", "M3", "M4"}
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in placed.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None and inside(box, obstruction.getBBox())}
    print(f"  routing blockages over it on {sorted(blocked)}")
    assert low_layers <= blocked, "M1 to M4 not all blocked"

    shapes = []
    for net in placed.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layers = [wire.getTechLayer()] if not wire.isVia() else []
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                if any(layer.getName() in low_layers for layer in layers) and overlaps(wire, box):
                    shapes.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            # Routed: each segment and via of the net.
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            found = False
            while not found and paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layers = [via.getBottomLayer(), via.getTopLayer()]
                    else:
                        layers = [shape.getTechLayer()]
                    if any(layer.getName() in low_layers for layer in layers) and overlaps(shape.getBox(), box):
                        shapes.append(net.getName())
                        found = True
                        break
    for bterm in placed.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if pin_box.getTechLayer().getName() in low_layers and overlaps(pin_box, box):
                    shapes.append(bterm.getName())
    print(f"  M1 to M4 shapes inside: {len(shapes)}")
    assert not shapes, f"M1 to M4 shapes in the keep-out on {sorted(set(shapes))[:5]}"


def wire_shapes(net):
    """Layer names and boxes of a net's routed wires and special wires, vias on both layers."""
    found = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                via = wire.getTechVia() or wire.getBlockVia()
                found += [(via.getBottomLayer().getName(), wire), (via.getTopLayer().getName(), wire)]
            else:
                found.append((wire.getTechLayer().getName(), wire))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    found += [(via.getBottomLayer().getName(), shape.getBox()), (via.getTopLayer().getName(), shape.getBox())]
                else:
                    found.append((shape.getTechLayer().getName(), shape.getBox()))
    return found


def grown(block, box, layer_name):
    pitch = block.getTech().findLayer(layer_name).getPitch()
    margin = CORRIDOR_SPACING_TRACKS * pitch
    top = min(box.yMax() + margin, block.getDieArea().yMax())
    return odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, top)


def corridor(start, placed):
    dbu = placed.getDbUnitsPerMicron()
    keep = keepout_box(placed)
    banks = [inst for inst in memories(placed, "fakeram_256x64") if inst.getOrient() == "R0"
             and keep.xMin() < inst.getBBox().xMin() < keep.xMax() and inst.getBBox().yMin() >= keep.yMax()]
    assert len(banks) == 1, f"expected one window bank with its pins over the keep-out, found {len(banks)}"
    pins = [geometry[1] for iterm in banks[0].getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"
            for geometry in iterm.getGeometries()]
    assert pins, "the corridor's bank has no signal pin"
    pin_column = max(pin.xMax() for pin in pins)
    left = pin_column + round(CORRIDOR_PIN_CLEARANCE * dbu)
    die = placed.getDieArea()
    strip = odb.Rect(left, keep.yMin(), keep.xMax(), die.yMax())
    patch = odb.Rect(left, keep.yMin(), keep.xMax(), keep.yMax())
    print(f"  strip x {microns(placed, strip.xMin()):.3f} to {microns(placed, strip.xMax()):.3f}, "
          f"y {microns(placed, strip.yMin()):.3f} to {microns(placed, strip.yMax()):.3f} um, over {banks[0].getName()}")
    assert strip.dx() > dbu, "no strip is left between the bank's pins and the keep-out's east edge"

    near = min(max(strip.xMin() - pin.xMax(), pin.xMin() - strip.xMax()) for pin in pins if pin.yMax() > strip.yMin())
    print(f"  nearest bank pin {microns(placed, near):.3f} um from the strip (at least {CORRIDOR_PIN_CLEARANCE})")
    assert near >= round(CORRIDOR_PIN_CLEARANCE * dbu), "a bank pin is too close to the corridor"

    regions = {name: [strip] for name in CORRIDOR_STRIP_LAYERS}
    for name in CORRIDOR_PATCH_LAYERS:
        regions.setdefault(name, []).append(patch)
    guarded = {name: [grown(placed, box, name) for box in boxes] for name, boxes in regions.items()}
    obstructions = [obstruction.getBBox() for obstruction in placed.getObstructions()]
    for name, boxes in sorted(guarded.items()):
        for box in boxes:
            covered = any(obstruction.getTechLayer() is not None and obstruction.getTechLayer().getName() == name
                          and inside(box, obstruction) for obstruction in obstructions)
            assert covered, f"no routing obstruction on {name} covers the corridor and its spacing"
    print(f"  obstructed for the block: {', '.join(f'{name} ({len(boxes)} boxes)' for name, boxes in sorted(guarded.items()))}")

    intruders = []
    straps = {"VDD": 0, "VSS": 0}
    for net in placed.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for layer_name, box in wire_shapes(net):
            if not any(overlaps(box, region) for region in guarded.get(layer_name, [])):
                continue
            if supply:
                if layer_name == "M7" and isinstance(box, odb.dbSBox) and not box.isVia() \
                        and box.xMin() >= strip.xMin() and box.xMax() <= strip.xMax():
                    straps[net.getName()] = straps.get(net.getName(), 0) + 1
                continue
            intruders.append(f"{net.getName()} on {layer_name}")
    print(f"  block signal and clock shapes in the corridor or its spacing: {len(intruders)}")
    print(f"  supply straps on M7 inside the strip: {straps}")
    assert not intruders, f"block wires in the corridor: {sorted(set(intruders))[:5]}"
    assert straps.get("VDD", 0) > 0 and straps.get("VSS", 0) > 0, "the grid has no M7 strap pair in the strip"


def pin_sides(start, placed):
    die = placed.getDieArea()
    found = {}
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        prefix = next((key for key in PIN_SIDES if name.startswith(key)), None)
        assert prefix is not None, f"{name} belongs to no interface"
        boxes = [pin_box for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        assert boxes, f"{name} is not placed"
        for pin_box in boxes:
            side = ("west" if pin_box.xMin() == die.xMin() else "east" if pin_box.xMax() == die.xMax()
                    else "south" if pin_box.yMin() == die.yMin() else "north" if pin_box.yMax() == die.yMax() else "inside")
            layer = pin_box.getTechLayer().getName()
            assert side == PIN_SIDES[prefix], f"{name} on the {side} side"
            assert layer in SIDE_LAYERS[side], f"{name} on {layer}"
            found.setdefault(prefix, []).append(microns(placed, (pin_box.yMin() + pin_box.yMax()) / 2))
    for prefix, heights in sorted(found.items()):
        print(f"  {prefix:9s} {PIN_SIDES[prefix]:5s} {len(heights):4d} pins, y {min(heights):7.2f} to {max(heights):7.2f} um")
    assert min(found["src_"]) > max(found["fill_"]) and min(found["fill_"]) > max(found["desc_"]), \
        "west edge is not source, fill, descriptors from north to south"


def macros(start, placed):
    core = placed.getCoreArea()
    banks = memories(placed, "fakeram_256x64")
    contexts = memories(placed, "fakeram7_2048x39")
    assert len(banks) == 8 and len(contexts) == 2, "expected eight window banks and two context memories"
    everything = banks + contexts
    for inst in everything:
        box = inst.getBBox()
        print(f"  {inst.getName():45s} {inst.getOrient():4s} at ({microns(placed, box.xMin()):7.2f}, {microns(placed, box.yMin()):7.2f})")
        assert "90" not in inst.getOrient() and "270" not in inst.getOrient(), f"{inst.getName()} is turned"
        assert inst.isFixed(), f"{inst.getName()} is not fixed"
        assert inside(box, core), f"{inst.getName()} leaves the core"
        for other in everything:
            assert other is inst or not overlaps(box, other.getBBox()), f"{inst.getName()} overlaps {other.getName()}"

    mirrored = [inst for inst in banks if inst.getOrient() == "MY"]
    assert len(mirrored) == 4, "four window banks must be mirrored"
    channel = CHANNEL * placed.getDbUnitsPerMicron()
    for left in mirrored:
        box = left.getBBox()
        partners = [inst for inst in banks if inst.getOrient() == "R0" and inst.getBBox().yMin() == box.yMin()
                    and inst.getBBox().xMin() - box.xMax() >= channel - 1
                    and not any(third.getBBox().yMin() == box.yMin() and box.xMax() <= third.getBBox().xMin() < inst.getBBox().xMin()
                                for third in banks if third is not inst)]
        assert len(partners) == 1, f"{left.getName()} has no unmirrored partner across a channel"

    for inst in contexts:
        assert inst.getOrient() == "R0", f"{inst.getName()} is not R0"
        assert inst.getBBox().yMin() == core.yMin(), f"{inst.getName()} is not on the south core edge"
    west, east = sorted(contexts, key=lambda inst: inst.getBBox().xMin())
    gap = east.getBBox().xMin() - west.getBBox().xMax()
    print(f"  context channel {microns(placed, gap):.2f} um, core height margin {microns(placed, core.dy() - west.getBBox().getDY()):.2f} um")
    assert gap >= channel - 1, "context channel narrower than 15 um"


def buffer_output(iterm):
    inst = iterm.getInst()
    if inst.getMaster().getName().startswith(("BUF", "HB")) and iterm.getMTerm().getName() == "A":
        return inst.findITerm("Y").getNet()
    return None


def stops(net, kinds):
    # Scan inputs and ports reached from a net, through buffers and hold cells only
    found = []
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
            found.append(iterm.getInst())
        else:
            after = buffer_output(iterm)
            if after is not None:
                found += stops(after, kinds)
    found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith(kinds)]
    return found


def scan_chains(start, placed):
    flops = [inst for inst in placed.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        net = placed.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        while True:
            found = stops(net, "scan_out")
            assert len(found) == 1, f"chain {chain} forks or ends after {length} flops"
            stop = found[0]
            if isinstance(stop, odb.dbBTerm):
                assert stop.getName() == f"scan_out[{chain}]", f"chain {chain} ends on {stop.getName()}"
                break
            assert stop.getName() not in on_chain, f"{stop.getName()} is on two chains"
            on_chain.add(stop.getName())
            length += 1
            net = stop.findITerm("QN").getNet()
            assert net is not None, f"{stop.getName()} drives nothing"
        lengths.append(length)
    print(f"  {len(flops)} scan flops, chains of {lengths}")
    assert len(on_chain) == len(flops), f"{len(flops) - len(on_chain)} scan flops on no chain"
    assert max(lengths) - min(lengths) <= 1, "chains are not balanced"

    enable = placed.findBTerm("scan_en").getNet()
    reached = set()
    pending = [enable]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SE":
                reached.add(iterm.getInst().getName())
            after = buffer_output(iterm)
            if after is not None:
                pending.append(after)
    missing = [inst.getName() for inst in flops if inst.getName() not in reached]
    assert not missing, f"{len(missing)} scan flops without scan_en, for example {missing[:3]}"
    plain = [inst.getName() for inst in placed.getInsts()
             if inst.getMaster().getName().startswith("DFF")]
    assert not plain, f"flops without scan: {plain[:5]}"


def routing_layers(start, placed):
    tech = placed.getTech()
    low = tech.findRoutingLayer(placed.getMinRoutingLayer()).getName()
    high = tech.findRoutingLayer(placed.getMaxRoutingLayer()).getName()
    clock_low = tech.findRoutingLayer(placed.getMinLayerForClock()).getName()
    clock_high = tech.findRoutingLayer(placed.getMaxLayerForClock()).getName()
    print(f"  signals {low} to {high}, clock {clock_low} to {clock_high}")
    assert (low, high) == ("M2", "M7"), "signal layers are not M2 to M7"
    assert placed.getMinLayerForClock() >= placed.getMinRoutingLayer() and placed.getMaxLayerForClock() <= placed.getMaxRoutingLayer(), \
        "clock layers outside the signal layers"
    supply = {pin_box.getTechLayer().getName() for bterm in placed.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()}
    print(f"  supply pins on {sorted(supply)}")
    assert supply == {"M8", "M9"}, "supply pins are not on M8 and M9"


def threshold_voltages(start, placed):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in placed.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    print(f"  {total} cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%, at most {SLVT_SHARE}%)")
    assert share <= SLVT_SHARE, "too many SLVT cells"


SECTIONS = [
    ("utilization", utilization),
    ("keep-out", keepout),
    ("monitor corridor", corridor),
    ("pin sides", pin_sides),
    ("macros", macros),
    ("scan chains", scan_chains),
    ("routing layers", routing_layers),
    ("threshold voltages", threshold_voltages),
]

if len(sys.argv) != 3:
    print("usage: openroad -python -exit scripts/check_floorplan.py START_OF_PLACEMENT.odb PLACED.odb")
    sys.exit(1)
passed = failed = 0
try:
    start, placed = load(sys.argv[1]), load(sys.argv[2])
except Exception:
    traceback.print_exc()
    print("floorplan: could not read the databases")
    sys.exit(1)
for title, check in SECTIONS:
    print(f"{title}")
    try:
        check(start, placed)
        print("  PASS")
        passed += 1
    except AssertionError as error:
        print(f"  FAIL: {error}")
        failed += 1
    except Exception:
        traceback.print_exc()
        print("  FAIL: could not run")
        failed += 1
print(f"floorplan: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed == len(SECTIONS) else 1)
