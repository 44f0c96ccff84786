#!/usr/bin/env python3
# Writes a copy of a good database with one planted fault, for the own-check self-test

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]


def chain_members(block, index):
    """The flops of chain index in order, following QN to SI directly or through buffers."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    members = []
    while True:
        following = None
        queue = [net]
        seen = set()
        while queue and following is None:
            current = queue.pop(0)
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                    following = iterm.getInst()
                    break
                if master.startswith("BUF"):
                    queue.append(iterm.getInst().findITerm("Y").getNet())
        if following is None or following in members:
            return members
        members.append(following)
        net = following.findITerm("QN").getNet()


def slvt(block):
    # Move every RVT and LVT cell with an SLVT twin to SLVT, far over the 28%.
    database = block.getDb()
    moved = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = re.match(r"(.*_ASAP7_75t_)(R|L)$", name)
        twin = database.findMaster(match.group(1) + "SL") if match else None
        if twin is not None and not name.startswith(("TAPCELL", "SDFH", "DFF")):
            inst.swapMaster(twin)
            moved += 1
    return f"{moved} cells moved to SLVT"


def pin_west(block):
    die = block.getDieArea()
    bterm = block.findBTerm("gr_valid")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBox_destroy(box)
    middle = (die.yMin() + die.yMax()) // 2
    odb.dbBox_create(bpin, layer, die.xMin(), middle, die.xMin() + height, middle + width)
    return "gr_valid moved to the west edge"


def wire_high(block, layer_name):
    tech = block.getTech()
    layer = tech.findLayer(layer_name)
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITermCount() > 1)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(10000, 10000)
    encoder.addPoint(20000, 10000)
    encoder.end()
    return f"net {net.getName()} given a wire on {layer_name}"


def chain_cut(block):
    flop = chain_members(block, 3)[10]
    flop.findITerm("SI").disconnect()
    return f"SI of {flop.getName()} disconnected in chain 3"


def chain_short(block):
    # End chain 6 at a third of its length: its port takes that flop's QN net.
    members = chain_members(block, 6)
    end = members[len(members) // 3]
    scan_out = block.findBTerm("scan_out[6]")
    old = scan_out.getNet()
    scan_out.connect(end.findITerm("QN").getNet())
    if old is not None and old.getBTermCount() == 0:
        for iterm in list(old.getITerms()):
            iterm.disconnect()
    return f"chain 6 ends after {len(members) // 3 + 1} of {len(members)} flops"


def enable_cut(block):
    # The trace follows SI and QN only, so this fault shows in simulation alone.
    flop = chain_members(block, 2)[5]
    floating = odb.dbNet_create(block, "scan_en_cut")
    flop.findITerm("SE").connect(floating)
    return f"SE of {flop.getName()} in chain 2 left undriven"


def synth_shrink(block):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("BUF", "INV"))]
    for inst in cells[:6000]:
        odb.dbInst_destroy(inst)
    return f"{min(len(cells), 6000)} buffers removed from the netlist"


def square(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dy(), die.yMax()))
    return "outline made square"


def channel_wide(block):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "shaper_slice"),
                    key=lambda inst: inst.getName())
    x, y = slices[1].getLocation()
    slices[1].setPlacementStatus("PLACED")
    slices[1].setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
    return f"{slices[1].getName()} moved 5 um east"


def no_m9(block):
    removed = 0
    for net in block.getNets():
        if net.getSigType() == "POWER":
            for swire in net.getSWires():
                for box in list(swire.getWires()):
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M9":
                        odb.dbSBox_destroy(box)
                        removed += 1
    return f"{removed} VDD shapes removed from M9"


def slice_chain_open(block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "shaper_slice"
                and "[2" in inst.getName())
    inst.findITerm("scan_in[3]").disconnect()
    return f"scan_in[3] of {inst.getName()} disconnected"


CASES = {"slvt": slvt, "pin_west": pin_west, "wire_m7": lambda block: wire_high(block, "M7"),
         "wire_m3": lambda block: wire_high(block, "M3"), "chain_cut": chain_cut,
         "chain_short": chain_short, "enable_cut": enable_cut, "synth_shrink": synth_shrink,
         "square": square, "channel_wide": channel_wide, "no_m9": no_m9,
         "slice_chain_open": slice_chain_open}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: perturb.py {'|'.join(CASES)} IN.odb OUT.odb")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[2]) is None:
        sys.exit(f"perturb: cannot read {sys.argv[2]}")
    print(f"perturb: {sys.argv[1]}: {CASES[sys.argv[1]](database.getChip().getBlock())}")
    odb.write_db(database, sys.argv[3])


main()
