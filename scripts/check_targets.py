#!/usr/bin/env python3
# The specification's layout and scan targets that the sign-off command does not measure.

import argparse
import collections
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check  # noqa: E402

SLICE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
SLICE_ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
SLVT_LIMIT = 0.28
CHANNEL_LIMIT_UM = 12.0
SLICE_CHAINS = 8
TOP_CHAINS = 4
SLICE_INSTANCES = 4
# Chains of one clock shift together, so the longest sets every pattern's
# shift cycles. The stitcher splits a clock's flops evenly, and a spread over
# 10% points to flops lost from a chain.
BALANCE_LIMIT = 1.10
LAYERS = {"shaper_slice": {"signal": "M6", "supply": ("M1", "M6")},
          "smilax_shp": {"signal": "M7", "supply": ("M8", "M9")}}


class Targets(Check):
    def __init__(self, block, level):
        super().__init__(block)
        self.level = level
        self.figures = collections.OrderedDict()

    def record(self, name, value):
        self.figures[name] = value

    # outline and cells

    def slvt(self):
        share = self.slvt_share()
        self.record("slvt_share", f"{share:.1%}")
        self.expect(share <= SLVT_LIMIT, f"SLVT {share:.1%} of cells, limit {SLVT_LIMIT:.0%}")

    def outline(self, synthesized, floorplan):
        die = self.block.getDieArea()
        aspect = die.dx() / die.dy()
        self.record("outline_um", f"{self.um(die.dx()):.3f} x {self.um(die.dy()):.3f}")
        self.record("aspect", f"{aspect:.3f}")
        self.expect(abs(aspect / SLICE_ASPECT - 1) <= ASPECT_TOLERANCE,
                    f"outline {aspect:.3f}:1, target {SLICE_ASPECT}:1")
        # The floorplan sizes the core for the synthesized netlist with every
        # flop at its scan twin's size, before synthesis buffers are removed.
        core = floorplan.getCoreArea()
        area = 0
        for inst in synthesized.getInsts():
            master = inst.getMaster()
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
            if match:
                master = synthesized.getDb().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}") or master
            area += master.getWidth() * master.getHeight()
        start = area / (core.dx() * core.dy())
        self.record("starting_utilization", f"{start:.1%}")
        self.record("floorplan_utilization", f"{Check(floorplan).utilization():.1%}")
        self.expect(abs(start - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"starting utilization {start:.1%}, target {SLICE_UTILIZATION:.0%}")

    def channels(self):
        slices = [inst for inst in self.macros() if inst.getMaster().getName() == "shaper_slice"]
        self.expect(len(slices) == SLICE_INSTANCES, f"{len(slices)} slices, expected {SLICE_INSTANCES}")
        boxes = {inst.getName(): inst.getBBox() for inst in slices}

        def span(box, axis):
            return (box.xMin(), box.xMax()) if axis == "x" else (box.yMin(), box.yMax())

        def overlap(first, second):
            return min(first[1], second[1]) - max(first[0], second[0])

        # Two slices face each other over a channel when they overlap along
        # one axis, are apart along the other, and no third slice is between.
        widths = []
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                for across, along in (("x", "y"), ("y", "x")):
                    if overlap(span(a, along), span(b, along)) <= 0:
                        continue
                    width = -overlap(span(a, across), span(b, across))
                    if width < 0:
                        self.expect(False, f"{first} overlaps {second}")
                        continue
                    gap = (min(span(a, across)[1], span(b, across)[1]), max(span(a, across)[0], span(b, across)[0]))
                    between = [name for name in names if name not in (first, second)
                               and overlap(span(boxes[name], across), gap) > 0
                               and overlap(span(boxes[name], along), span(a, along)) > 0]
                    if not between:
                        widths.append(width)
                        self.expect(self.um(width) <= CHANNEL_LIMIT_UM, f"channel {self.um(width):.2f} um between "
                                    f"{first} and {second}, limit {CHANNEL_LIMIT_UM} um")
        self.expect(len(widths) >= SLICE_INSTANCES - 1, f"only {len(widths)} channels join the slices")
        self.record("channels_um", ", ".join(f"{self.um(width):.2f}" for width in sorted(widths)))

    # pins

    def edges(self, box):
        die = self.block.getDieArea()
        found = set()
        if box.yMax() >= die.yMax():
            found.add("north")
        if box.yMin() <= die.yMin():
            found.add("south")
        if box.xMax() >= die.xMax():
            found.add("east")
        if box.xMin() <= die.xMin():
            found.add("west")
        return found

    def signal_pins(self):
        for bterm in self.block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                boxes = list(self.pin_boxes(bterm))
                self.expect(boxes, f"pin {bterm.getName()} is not placed")
                for box in boxes:
                    yield bterm.getName(), box

    def slice_pin_edges(self):
        used = set()
        for name, box in self.signal_pins():
            edges = self.edges(box)
            self.expect(edges, f"pin {name} is on no edge")
            used |= edges
        opposite = used >= {"north", "south"} or used >= {"east", "west"}
        self.record("pin_edges", "+".join(sorted(used)))
        self.expect(len(used) <= 2 and not opposite, f"pins on {', '.join(sorted(used))}, "
                    "at most two adjacent edges allowed")

    def top_pin_edges(self):
        die = self.block.getDieArea()
        notch_x = int(0.6 * die.xMax())
        notch_y = int(0.5 * die.yMax())
        counts = collections.Counter()
        for name, box in self.signal_pins():
            if name.startswith("reg_"):
                counts["reg west"] += 1
                self.expect("west" in self.edges(box), f"register pin {name} not on the west edge")
            elif name.startswith("scan_"):
                counts["scan south"] += 1
                self.expect("south" in self.edges(box), f"scan pin {name} not on the south edge")
            elif name.startswith("qm"):
                counts["qm notch"] += 1
                west_edge = abs(box.xMax() - notch_x) < self.dbu and box.yMin() >= notch_y
                south_edge = abs(box.yMax() - notch_y) < self.dbu and box.xMin() >= notch_x
                self.expect(west_edge or south_edge, f"queue manager pin {name} not on the notch's inner edges")
        self.record("pins", ", ".join(f"{count} {what}" for what, count in sorted(counts.items())))

    # routing layers

    def level_of(self, name):
        return self.block.getTech().findLayer(name).getRoutingLevel()

    def wire_layers(self, wire):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layers = set()
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                return layers
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING":
                layers.add(layer.getName())

    def routing_layers(self, placed):
        limits = LAYERS[self.level]
        top_signal = self.level_of(limits["signal"])
        lowest, highest = (self.level_of(name) for name in limits["supply"])
        signal_layers = collections.Counter()
        supply_layers = collections.defaultdict(set)
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if not box.isVia():
                            supply_layers[net.getName()].add(box.getTechLayer().getName())
                continue
            wire = net.getWire()
            if wire is not None:
                for layer in self.wire_layers(wire):
                    signal_layers[layer] += 1
                    if self.level_of(layer) > top_signal:
                        self.expect(False, f"net {net.getName()} routed on {layer}, above {limits['signal']}")
        for name, box in self.signal_pins():
            layer = box.getTechLayer().getName()
            self.expect(self.level_of(layer) <= top_signal, f"pin {name} on {layer}, above {limits['signal']}")
        if signal_layers:
            self.record("signal_layers", ", ".join(sorted(signal_layers, key=self.level_of)))
        elif placed:
            self.record("signal_layers", "not routed, pins only")
        else:
            self.expect(False, "no signal net is routed: give the final database, or --placed")
        self.expect(supply_layers, "no supply wires")
        for net, layers in sorted(supply_layers.items()):
            levels = [self.level_of(layer) for layer in layers]
            self.record(f"{net}_layers", ", ".join(sorted(layers, key=self.level_of)))
            self.expect(all(level <= highest for level in levels),
                        f"supply {net} on {', '.join(sorted(layers))}, above {limits['supply'][1]}")
            if self.level == "smilax_shp":
                for layer in limits["supply"]:
                    self.expect(layer in layers, f"supply {net} has no straps on {layer}")

    # scan

    def driver_source(self, net):
        """The input port a net comes from, through single-input cells."""
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return None
            inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(inputs) != 1 or drivers[0].getInst().getMaster().isSequential():
                return None
            net = inputs[0].getNet()
        return None

    def follow(self, net, stop):
        """From a net through single-input cells to the nearest scan input or
        stop pin: (kind, object, inversions). Functional loads of a flop's
        output are searched too, since repair may buffer the chain anywhere."""
        queue = collections.deque([(net, 0)])
        seen = set()
        while queue:
            net, inversions = queue.popleft()
            if net is None or net.getId() in seen or len(seen) > 4096:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName() in stop:
                    return "port", bterm.getName(), inversions
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    if (inst.getName(), iterm.getMTerm().getName()) in stop:
                        return "block", (inst.getName(), iterm.getMTerm().getName()), inversions
                    continue
                if iterm.getMTerm().getName() == "SI" and master.getName().startswith("SDF"):
                    return "flop", inst, inversions
                outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
                inputs = [one for one in inst.getITerms() if one.isInputSignal() and one.getNet() is not None]
                if len(inputs) == 1 and len(outputs) == 1 and not master.isSequential():
                    queue.append((outputs[0].getNet(), inversions + master.getName().startswith("INV")))
        return None, None, 0

    def chain(self, index):
        """Length, clock and inversions of the chain from scan_in[index] to
        scan_out[index], or None where it is broken."""
        scan_in = self.block.findBTerm(f"scan_in[{index}]")
        out_name = f"scan_out[{index}]"
        net = scan_in.getNet() if scan_in else None
        length = 0
        inversions = 0
        clocks = set()
        seen = set()
        while True:
            kind, found, steps = self.follow(net, {out_name})
            inversions += steps
            if kind == "port":
                return {"index": index, "length": length, "clocks": sorted(clocks), "inversions": inversions}
            if kind != "flop" or found.getName() in seen:
                return None
            seen.add(found.getName())
            length += 1
            clocks.add(self.driver_source(found.findITerm("CLK").getNet()))
            # SDFHx1 drives only QN, so every stage inverts.
            output = found.findITerm("QN") or found.findITerm("Q")
            inversions += output.getMTerm().getName() == "QN"
            net = output.getNet()

    def own_chains(self, count):
        chains = []
        for index in range(count):
            found = self.chain(index)
            self.expect(found is not None, f"scan chain {index} is broken or missing")
            if found:
                self.expect(len(found["clocks"]) == 1 and found["clocks"][0],
                            f"scan chain {index} mixes clocks {found['clocks']}")
                chains.append(found)
        flops = sum(1 for inst in self.std_cells() if inst.getMaster().getName().startswith("SDF"))
        stitched = sum(found["length"] for found in chains)
        self.expect(stitched == flops, f"{stitched} of {flops} scan flops are in chains")
        by_clock = collections.defaultdict(list)
        for found in chains:
            by_clock[found["clocks"][0]].append(found["length"])
        for clock, lengths in sorted(by_clock.items(), key=lambda item: str(item[0])):
            self.record(f"chains_{clock}", f"{len(lengths)} of {min(lengths)} to {max(lengths)} flops")
            self.expect(max(lengths) <= BALANCE_LIMIT * min(lengths),
                        f"chains on {clock} from {min(lengths)} to {max(lengths)} flops, "
                        f"longest more than {BALANCE_LIMIT - 1:.0%} over the shortest")
        return chains

    def slice_chains(self):
        """Each slice chain j of slice i must join scan_in[4 + 8i + j] to the
        slice pin scan_in[j], and scan_out[j] to scan_out[4 + 8i + j]."""
        slices = {}
        for inst in self.macros():
            if inst.getMaster().getName() == "shaper_slice":
                match = re.search(r"\[(\d+)\\?\]", inst.getName())
                self.expect(match, f"slice {inst.getName()} has no index")
                if match:
                    slices[int(match.group(1))] = inst
        joined = 0
        for i, inst in sorted(slices.items()):
            for j in range(SLICE_CHAINS):
                port = TOP_CHAINS + SLICE_CHAINS * i + j
                scan_in = self.block.findBTerm(f"scan_in[{port}]")
                kind, found, _ = self.follow(scan_in.getNet() if scan_in else None,
                                             {(inst.getName(), f"scan_in[{j}]")})
                forward = kind == "block"
                kind, found, _ = self.follow(inst.findITerm(f"scan_out[{j}]").getNet(), {f"scan_out[{port}]"})
                back = kind == "port"
                self.expect(forward and back, f"scan port {port} is not joined to chain {j} of {inst.getName()}")
                joined += forward and back
        self.record("slice_chains", f"{joined} joined through the top's ports")
        return joined


def check_database(arguments):
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        sys.exit(f"check_targets: {arguments.database} holds no design")
    block = database.getChip().getBlock()
    if block.getName() != arguments.level:
        sys.exit(f"check_targets: {arguments.database} holds {block.getName()}, not {arguments.level}")
    check = Targets(block, arguments.level)

    if arguments.level == "shaper_slice":
        folder = os.path.dirname(arguments.database)
        stages = []
        for path in (arguments.synth or os.path.join(folder, "1_synth.odb"),
                     arguments.floorplan or os.path.join(folder, "2_1_floorplan.odb")):
            stage = odb.dbDatabase.create()
            if not os.path.isfile(path) or odb.read_db(stage, path) is None or stage.getChip() is None:
                sys.exit(f"check_targets: no design in {path}")
            stages.append(stage.getChip().getBlock())
        check.outline(*stages)
        check.slice_pin_edges()
    else:
        check.channels()
        check.top_pin_edges()
    check.slvt()
    check.routing_layers(arguments.placed)

    expected = SLICE_CHAINS if arguments.level == "shaper_slice" else TOP_CHAINS
    chains = check.own_chains(expected)
    if arguments.level == "smilax_shp":
        check.slice_chains()
    extra = check.block.findBTerm(f"scan_in[{expected}]") if arguments.level == "shaper_slice" else None
    check.expect(extra is None, f"more scan ports than the {expected} chains")
    if arguments.chains:
        with open(arguments.chains, "w") as stream:
            json.dump(chains, stream, indent=1)
    return check


def main():
    parser = argparse.ArgumentParser(description="Layout and scan targets of a level's database.")
    parser.add_argument("level", choices=("shaper_slice", "smilax_shp"))
    parser.add_argument("database")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside it)")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_1_floorplan.odb beside it)")
    parser.add_argument("--placed", action="store_true", help="a placed database: routing is judged on pins only")
    parser.add_argument("--chains", help="write the traced chains here as JSON")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        sys.exit(f"check_targets: no database {arguments.database}")

    check = check_database(arguments)
    for name, value in check.figures.items():
        print(f"{arguments.level}: {name} {value}")
    for failure in check.failures:
        print(f"FAIL {arguments.level}: {failure}")
    if check.failures:
        sys.exit(1)
    stage = "placed database" if arguments.placed else "final database"
    print(f"PASS {arguments.level}: targets met ({stage})")


if __name__ == "__main__":
    main()
