# Cell count of skip_engine by unit after synthesis, and by kind through the flow's databases
import os
import re
import sys
from collections import Counter, defaultdict

import odb

USAGE = """Usage: openroad -python -exit scripts/cell_growth.py [1_synth.v] DB.odb...

Counts the placed cells of each netlist or database in the order given, the way
flow/finish.tcl counts "Cells": every instance except memories, fill and taps
(end caps included). A synthesized netlist, if given, must come first; it also
gives the table by unit. The last database gives the table of hold buffers by path."""

# Kinds by instance name and master, first match wins
KINDS = [
    ("tie cells", lambda name, master, clock: master.startswith("TIE")),
    ("port buffers", lambda name, master, clock: re.fullmatch(r"(input|output)\d+|input_scan_en\d*", name)),
    ("scan port buffers", lambda name, master, clock: re.match(r"scan_(in|out)_buffer_\d+$", name)),
    ("clock tree buffers", lambda name, master, clock: name.startswith("clkbuf_")),
    ("clock tree dummy loads", lambda name, master, clock: name.startswith("clkload")),
    ("clock tree delay buffers", lambda name, master, clock: name.startswith("delaybuf_")),
    ("clock net repair", lambda name, master, clock: clock and re.fullmatch(r"(wire|max_length)\d+", name)),
    ("clock balancing", lambda name, master, clock: name.startswith("clock_delay")),
    ("clock slew buffers", lambda name, master, clock: name.startswith("clock_slew")),
    ("hold buffers", lambda name, master, clock: re.fullmatch(r"hold\d+", name)),
    ("slew and wire repair", lambda name, master, clock: re.fullmatch(r"(wire|max_length|load_slew)\d+", name)),
    ("setup repair", lambda name, master, clock: re.fullmatch(r"(rebuffer|split|clone)\d+", name)),
    ("placement repair", lambda name, master, clock: re.fullmatch(r"place\d+", name)),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def counted(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")


def load_netlist(path):
    from openroad import Design, Tech

    # The tech and design objects own the block, so they are kept for the whole run.
    global tech, netlist_design
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    tech = Tech()
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for flavour in ("L", "R", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for memory in ("fakeram_256x64", "fakeram7_2048x39"):
        tech.readLef(f"{platform}/lef/{memory}.lef")
    netlist_design = Design(tech)
    netlist_design.readVerilog(path)
    netlist_design.link("skip_engine")
    return netlist_design.getBlock()


def load_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def drives_clock(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            return True
    return False


def kind_of(inst, synthesized):
    name = inst.getName()
    master = inst.getMaster().getName()
    clock = drives_clock(inst)
    for kind, test in KINDS:
        if test(name, master, clock):
            return kind
    if synthesized is None or name in synthesized:
        return "synthesized cells"
    return "other"


def microns2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def unit_of(name):
    top = name.split(".")[0]
    return top if top.startswith("u_") else "top"


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def is_sequential(master):
    return master.isBlock() or is_flop(master) or master.getName().startswith("ICG")


# Synthesized cells by unit
# Register, clock gate and memory names carry the unit. A gate counts to the unit whose
# registers, clock gates or memory pins it drives through logic; gates that reach several
# units are listed by the units they share.
def unit_table(block):
    dbu = block.getDbUnitsPerMicron()
    reached = {}

    def reach(inst):
        name = inst.getName()
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            for load in net.getITerms():
                if load.isOutputSignal():
                    continue
                other = load.getInst()
                if is_sequential(other.getMaster()):
                    found.add(unit_of(other.getName()))
                else:
                    found |= reach(other)
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                found.add("output ports")
        reached[name] = frozenset(found)
        return reached[name]

    rows = defaultdict(Counter)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_sequential(master):
            owner = unit_of(inst.getName())
        else:
            units = reach(inst)
            owner = next(iter(units)) if len(units) == 1 else " and ".join(sorted(units)) or "unloaded"
        rows[owner]["cells"] += 1
        rows[owner]["flops"] += is_flop(master)
        rows[owner]["gates"] += master.getName().startswith("ICG")
        rows[owner]["area"] += microns2(inst, dbu)

    single = sorted((owner for owner in rows if " and " not in owner), key=lambda owner: -rows[owner]["cells"])
    shared = sorted((owner for owner in rows if " and " in owner), key=lambda owner: -rows[owner]["cells"])
    # Sets of units that share fewer than 100 gates go on one line.
    rest = Counter()
    for owner in [owner for owner in shared if rows[owner]["cells"] < 100]:
        rest.update(rows.pop(owner))
        shared.remove(owner)
    if rest:
        rows["other shared logic"] = rest
        shared.append("other shared logic")
    print(f"{'Unit':<40} {'Cells':>7} {'Flops':>7} {'Clock gates':>12} {'Area um2':>9}")
    for owner in single + shared:
        row = rows[owner]
        print(f"{owner:<40} {row['cells']:>7} {row['flops']:>7} {row['gates']:>12} {row['area']:>9.1f}")
    total = Counter()
    for row in rows.values():
        total.update(row)
    print(f"{'total':<40} {total['cells']:>7} {total['flops']:>7} {total['gates']:>12} {total['area']:>9.1f}")
    print()


# Hold buffers by the path they pad
# Each chain is followed back through buffers and inverters to a port, register or
# memory, and forward through logic to the pins it reaches.
def hold_table(block):
    def is_hold(inst):
        return re.fullmatch(r"hold\d+", inst.getName()) is not None

    ends = {}

    def reach(inst):
        name = inst.getName()
        if name in ends:
            return ends[name]
        ends[name] = frozenset()
        found = set()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            for load in net.getITerms():
                if load.isOutputSignal():
                    continue
                other = load.getInst()
                master = other.getMaster()
                pin = re.sub(r"\[.*", "", load.getMTerm().getName())
                if master.isBlock():
                    found.add(f"memory {pin}")
                elif is_sequential(master):
                    found.add(f"{'clock gate' if master.getName().startswith('ICG') else 'register'} {pin}")
                else:
                    found |= reach(other)
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                found.add("output port")
        ends[name] = frozenset(found)
        return ends[name]

    def start(inst):
        while True:
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1 or inputs[0].getNet() is None:
                return "logic"
            net = inputs[0].getNet()
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                ports = [re.sub(r"\[.*", "", bterm.getName()) for bterm in net.getBTerms()]
                return f"port {ports[0]}" if ports else "undriven net"
            master = drivers[0].getMaster()
            if master.isBlock():
                return "memory"
            if is_sequential(master):
                return "register"
            if not master.getName().startswith(("BUF", "INV")):
                return "logic"
            inst = drivers[0]

    paths = Counter()
    for inst in block.getInsts():
        if is_hold(inst):
            paths[(start(inst), " and ".join(sorted(reach(inst))) or "nothing")] += 1
    print(f"{'From':<16} {'To':<48} {'Hold buffers':>12}")
    for (source, sinks), count in paths.most_common():
        print(f"{source:<16} {sinks:<48} {count:>12}")
    print(f"{'total':<65} {sum(paths.values()):>12}")
    print()


def main(paths):
    if not paths or paths[0] in ("-h", "--help"):
        print(USAGE)
        sys.exit(0 if paths else 1)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    for path in paths[1:]:
        if not path.endswith(".odb"):
            fail(f"{path}: only the first file may be a netlist")

    synthesized = None
    columns = []
    for index, path in enumerate(paths):
        if path.endswith(".v"):
            block = load_netlist(path)
            synthesized = {inst.getName() for inst in block.getInsts() if counted(inst)}
            print(f"Synthesized cells by unit in {path}")
            unit_table(block)
        elif path.endswith(".odb"):
            block = load_database(path)
        else:
            fail(f"{path} is neither a .v netlist nor an .odb database")
        kinds = Counter(kind_of(inst, synthesized) for inst in block.getInsts() if counted(inst))
        if kinds["other"]:
            others = Counter(re.sub(r"\d+", "N", inst.getName()) for inst in block.getInsts()
                             if counted(inst) and kind_of(inst, synthesized) == "other")
            fail(f"{path}: {kinds['other']} cells of no known kind, {others.most_common(5)}")
        columns.append((re.sub(r"^[\d_]+", "", os.path.basename(path).split(".")[0]), kinds))
        if index == len(paths) - 1 and path.endswith(".odb"):
            print(f"Hold buffers in {path}")
            hold_table(block)

    # The first column counts, the others give the change from the column before.
    names = ["synthesized cells"] + [kind for kind, test in KINDS]
    print("Placed cells by kind (flow/finish.tcl's count: no memories, fill or taps)")
    print(f"{'Kind':<26}" + "".join(f"{label:>13}" for label, kinds in columns))
    for name in names:
        line = f"{name:<26}{columns[0][1][name]:>13}"
        for (_, before), (_, after) in zip(columns, columns[1:]):
            change = after[name] - before[name]
            line += f"{change:>+13}" if change else f"{'':>13}"
        print(line.rstrip())
    print(f"{'cells after the stage':<26}" + "".join(f"{sum(kinds.values()):>13}" for label, kinds in columns))


main(sys.argv[1:])
