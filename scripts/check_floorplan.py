#!/usr/bin/env python3
# Holds a placed database and the flow settings to the floorplan and scan targets.

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_LIMIT = 0.28
ASPECT_TOLERANCE = 0.01
# scan pins lie within this distance (um) of the slice's south-east corner
SCAN_PIN_SPAN = 15

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])


def read_settings(level):
    path = os.path.join(ROOT, "flow", level, "config.mk")
    settings = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Check:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def std_cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def utilization(self):
        core = self.block.getCoreArea()
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in self.block.getInsts()
                   if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
        return area / (core.dx() * core.dy())

    def slvt_share(self):
        cells = [inst for inst in self.std_cells()
                 if not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
        slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
        return len(slvt) / max(len(cells), 1)

    def pin_boxes(self, bterm):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield box

    def layer_index(self, name):
        layer = self.block.getTech().findLayer(name)
        return layer.getRoutingLevel()

    def routing_layers(self, settings, supply_layer):
        top = self.layer_index(settings["MAX_ROUTING_LAYER"])
        supply = self.layer_index(supply_layer)
        for bterm in self.block.getBTerms():
            power = bterm.getSigType() in ("POWER", "GROUND")
            for box in self.pin_boxes(bterm):
                level = box.getTechLayer().getRoutingLevel()
                if power:
                    self.expect(level == supply, f"supply pin {bterm.getName()} on "
                                f"{box.getTechLayer().getName()}, not {supply_layer}")
                else:
                    self.expect(level <= top, f"pin {bterm.getName()} on "
                                f"{box.getTechLayer().getName()}, above {settings['MAX_ROUTING_LAYER']}")

    def legalized(self):
        rows = {row.getOrigin()[1] for row in self.block.getRows()}
        cells = self.std_cells()
        on_rows = sum(1 for inst in cells if inst.getLocation()[1] in rows)
        return on_rows == len(cells)

    def macro_keepouts(self, halo_x, halo_y):
        # Rows are cut around every macro. Cells are judged too once they are
        # legalized, since global placement may still overlap a halo.
        halos = []
        for macro in self.macros():
            box = macro.getBBox()
            halos.append((macro.getName(), box.xMin() - halo_x, box.yMin() - halo_y,
                          box.xMax() + halo_x, box.yMax() + halo_y))
        shapes = [(f"row {row.getName()}", row.getBBox()) for row in self.block.getRows()]
        if self.legalized():
            shapes += [(f"cell {inst.getName()}", inst.getBBox()) for inst in self.std_cells()]
        for label, box in shapes:
            for name, lx, ly, ux, uy in halos:
                if box.xMin() < ux and box.xMax() > lx and box.yMin() < uy and box.yMax() > ly:
                    self.failures.append(f"{label} inside the keep-out of {name}")
                    break

    def chains(self):
        count = 0
        lengths = []
        index = 0
        while True:
            scan_in = self.block.findBTerm(f"scan_in[{index}]")
            scan_out = self.block.findBTerm(f"scan_out[{index}]")
            if scan_in is None or scan_out is None:
                break
            length = self.trace(scan_in, scan_out)
            if length:
                count += 1
                lengths.append(length)
            index += 1
        return count, lengths

    def next_in_chain(self, net, scan_out):
        # The SI or scan_out that a net reaches, through any repair buffers.
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(bterm.getName() == scan_out.getName() for bterm in net.getBTerms()):
                return "out"
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and master.startswith("SDF"):
                    return iterm.getInst()
                if pin == "A" and master.startswith("BUF"):
                    queue.append(iterm.getInst().findITerm("Y").getNet())
        return None

    def trace(self, scan_in, scan_out):
        net = scan_in.getNet()
        length = 0
        seen = set()
        while True:
            following = self.next_in_chain(net, scan_out)
            if following == "out":
                return length
            if following is None or following.getName() in seen:
                return 0
            seen.add(following.getName())
            length += 1
            net = following.findITerm("QN").getNet()


def check_slice(check, settings):
    block = check.block
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    target_aspect = float(settings["SLICE_ASPECT"])
    check.expect(abs(aspect / target_aspect - 1) < ASPECT_TOLERANCE,
                 f"outline {aspect:.3f}:1, target {target_aspect}:1 landscape")
    frozen = [float(value) for value in settings["SLICE_DIE"].split()]
    check.expect([check.um(die.dx()), check.um(die.dy())] == frozen,
                 f"die {check.um(die.dx()):.3f} x {check.um(die.dy()):.3f} um, frozen at "
                 f"{frozen[0]:.3f} x {frozen[1]:.3f}")
    target = float(settings["SLICE_UTILIZATION"]) / 100
    utilization = check.utilization()
    check.expect(target - 0.01 <= utilization <= target + 0.05,
                 f"utilization {utilization:.1%}, target {target:.0%} at the start")

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in check.pin_boxes(bterm):
            north = box.yMax() == die.yMax()
            east = box.xMax() == die.xMax()
            if bterm.getName().startswith("scan_"):
                check.expect(east and box.yMax() <= die.yMin() + SCAN_PIN_SPAN * check.dbu,
                             f"scan pin {bterm.getName()} not at the south end of the east edge")
            else:
                check.expect(north or east, f"pin {bterm.getName()} not on the north or east edge")

    sessions = [m for m in check.macros() if m.getMaster().getName() == "fakeram_256x64"]
    slots = [m for m in check.macros() if m.getMaster().getName() == "fakeram7_256x32"]
    check.expect(len(sessions) == 8, f"{len(sessions)} session banks, expected 8")
    for macro in sessions + slots:
        check.expect(macro.getOrient() in ("R0", "MY"), f"{macro.getName()} is {macro.getOrient()}")
        if macro.getOrient() == "MY":
            box = macro.getBBox()
            facing = [other for other in sessions + slots
                      if other.getOrient() == "R0" and other.getBBox().yMin() == box.yMin()
                      and 0 < other.getBBox().xMin() - box.xMax() <= 12 * check.dbu]
            check.expect(facing, f"{macro.getName()} has no bank facing its pins")
    check.routing_layers(settings, "M6")
    check.macro_keepouts(int(float(settings["MACRO_ROWS_HALO_X"]) * check.dbu) - 1,
                         int(float(settings["MACRO_ROWS_HALO_Y"]) * check.dbu) - 1)
    print(f"shaper_slice: die {check.um(die.dx()):.3f} x {check.um(die.dy()):.3f} um "
          f"({aspect:.3f}:1), utilization {utilization:.1%}, {len(check.macros())} macros")


def check_top(check, settings):
    block = check.block
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check.expect(abs(aspect / 2 - 1) < ASPECT_TOLERANCE, f"outline {aspect:.3f}:1, target 2:1")
    notch_x = int(0.6 * die.xMax())
    notch_y = int(0.5 * die.yMax())

    slices = sorted((m for m in check.macros() if m.getMaster().getName() == "shaper_slice"),
                    key=lambda inst: inst.getName())
    check.expect(len(slices) == 4, f"{len(slices)} slices, expected 4")
    for inst in slices:
        check.expect(inst.getOrient() == "R0", f"slice {inst.getName()} is {inst.getOrient()}")
    channel = float(settings["TOP_CHANNEL"]) * check.dbu
    if len(slices) == 4:
        boxes = [inst.getBBox() for inst in slices]
        for left, right in ((0, 1), (1, 2)):
            gap = boxes[right].xMin() - boxes[left].xMax()
            check.expect(0 < gap <= channel and boxes[right].yMin() == boxes[left].yMin(),
                         f"slices {left} and {right}: channel {check.um(gap):.2f} um")
        gap = boxes[3].yMin() - boxes[0].yMax()
        check.expect(0 < gap <= channel and boxes[3].xMin() == boxes[0].xMin(),
                     f"slices 0 and 3: channel {check.um(gap):.2f} um")
        check.expect(boxes[2].xMin() >= notch_x or boxes[2].yMax() <= notch_y,
                     "slice 2 is not under the notch")
        for index, box in enumerate(boxes):
            check.expect(not (box.xMax() > notch_x and box.yMax() > notch_y),
                         f"slice {index} reaches into the notch")
    for inst in check.macros():
        if inst.getMaster().getName() == "fakeram7_2048x39":
            check.expect(inst.getOrient() in ("R0", "MY"), f"{inst.getName()} is {inst.getOrient()}")
            check.expect(inst.getBBox().xMax() < slices[0].getBBox().xMin() if slices else True,
                         f"{inst.getName()} is not in the west strip")

    for inst in block.getInsts():
        box = inst.getBBox()
        check.expect(not (box.xMax() > notch_x and box.yMax() > notch_y),
                     f"instance {inst.getName()} in the notch")
    for row in block.getRows():
        box = row.getBBox()
        check.expect(not (box.xMax() > notch_x and box.yMax() > notch_y),
                     f"row {row.getName()} in the notch")
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= notch_x and box.yMin() <= notch_y and box.xMax() >= die.xMax() \
                and box.yMax() >= die.yMax():
            blocked.add(box.getTechLayer().getName())
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING":
            check.expect(layer.getName() in blocked, f"notch open on {layer.getName()}")

    # Chain ends of a slice sit in the channel mouth east of it on the south
    # edge. The slice at the die's east margin has no channel there, and its
    # chain ends lie on the south edge within span_um west of its east edge.
    span_um = 12
    span = span_um * check.dbu
    core = block.getCoreArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        chain = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        bit = int(chain.group(2)) if chain else None
        for box in check.pin_boxes(bterm):
            if name.startswith("reg_"):
                check.expect(box.xMin() == die.xMin(), f"pin {name} not on the west edge")
            elif chain and bit >= 4 and len(slices) == 4:
                index = (bit - 4) // 8
                slice_box = slices[index].getBBox()
                if slice_box.xMax() + channel > core.xMax():
                    check.expect(box.yMin() == die.yMin() and slice_box.xMax() - span <= box.xMin()
                                 and box.xMax() <= slice_box.xMax(),
                                 f"pin {name} of slice {index} not on the south edge within "
                                 f"{span_um} um west of its east edge")
                else:
                    check.expect(box.yMin() == die.yMin() and slice_box.xMax() <= box.xMin()
                                 and box.xMax() <= slice_box.xMax() + channel,
                                 f"pin {name} of slice {index} not in the channel mouth east of it")
            elif name in ("scan_en", "scan_mode") and slices:
                west = slices[0].getBBox().xMin()
                check.expect(box.yMin() == die.yMin() and west - channel <= box.xMin()
                             and box.xMax() <= west,
                             f"pin {name} not in the channel mouth west of slice 0")
            elif name.startswith("scan_"):
                check.expect(box.yMin() == die.yMin(), f"pin {name} not on the south edge")
            elif name.startswith(("qm0_", "qm3_")):
                check.expect(box.xMax() <= notch_x and notch_x - box.xMax() < check.dbu
                             and box.yMin() > notch_y, f"pin {name} not on the notch's west edge")
            elif name.startswith(("qm1_", "qm2_")):
                check.expect(box.yMax() <= notch_y and notch_y - box.yMax() < check.dbu
                             and box.xMin() > notch_x, f"pin {name} not on the notch's south edge")
    check.routing_layers(settings, "M9")
    check.macro_keepouts(int(float(settings["MACRO_ROWS_HALO_X"]) * check.dbu) - 1,
                         int(float(settings["MACRO_ROWS_HALO_Y"]) * check.dbu) - 1)
    print(f"smilax_shp: die {check.um(die.dx()):.3f} x {check.um(die.dy()):.3f} um, "
          f"notch x > {check.um(notch_x):.3f} y > {check.um(notch_y):.3f}, utilization "
          f"{check.utilization():.1%}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("shaper_slice", "smilax_shp"):
        sys.exit("usage: check_floorplan.py shaper_slice|smilax_shp PLACED.odb")
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    settings = read_settings(level)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != level:
        sys.exit(f"check_floorplan: {path} holds {block.getName()}, not {level}")
    check = Check(block)

    if level == "shaper_slice":
        check_slice(check, settings)
    else:
        check_top(check, settings)

    share = check.slvt_share()
    check.expect(share <= SLVT_LIMIT, f"SLVT {share:.1%} of cells, limit {SLVT_LIMIT:.0%}")
    expected = sum(int(item.split(":")[1]) for item in settings["SCAN_CHAINS"].split())
    count, lengths = check.chains()
    if count:
        check.expect(count == expected, f"{count} scan chains stitched, expected {expected}")
    chains = f"{count} chains of {min(lengths)} to {max(lengths)} flops" if count else "no chains stitched"
    print(f"{level}: SLVT {share:.1%} of cells, {chains}")

    for failure in check.failures:
        print(f"FAIL {level}: {failure}")
    if check.failures:
        sys.exit(1)
    print(f"PASS {level}: floorplan and scan targets")


if __name__ == "__main__":
    main()
