#!/usr/bin/env python3
# Scan chains of a stitched database, by port: length and inversions, as JSON

import json
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_targets import SLICE_CHAINS, TOP_CHAINS, Targets  # noqa: E402


def load(level, path):
    database = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"chains: no design in {path}")
    block = database.getChip().getBlock()
    if block.getName() != level:
        sys.exit(f"chains: {path} holds {block.getName()}, not {level}")
    return Targets(block, level)


def ports(check):
    count = 0
    while check.block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    return count


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("shaper_slice", "smilax_shp"):
        sys.exit("usage: chains.py shaper_slice SLICE.odb OUT.json | smilax_shp TOP.odb SLICE.odb OUT.json")
    level = sys.argv[1]
    check = load(level, sys.argv[2])
    own = TOP_CHAINS if level == "smilax_shp" else SLICE_CHAINS
    chains = []
    for index in range(own):
        found = check.chain(index)
        if found is None:
            sys.exit(f"chains: {level} chain {index} is broken")
        chains.append({"port": index, "length": found["length"], "inversions": found["inversions"],
                       "clock": found["clocks"][0]})

    if level == "smilax_shp":
        inner = load("shaper_slice", sys.argv[3])
        lengths = {}
        for index in range(SLICE_CHAINS):
            found = inner.chain(index)
            if found is None:
                sys.exit(f"chains: shaper_slice chain {index} is broken")
            lengths[index] = found
        slices = {}
        for inst in check.macros():
            if inst.getMaster().getName() == "shaper_slice":
                slices[int(re.search(r"\[(\d+)\\?\]", inst.getName()).group(1))] = inst
        for i, inst in sorted(slices.items()):
            for j in range(SLICE_CHAINS):
                port = TOP_CHAINS + SLICE_CHAINS * i + j
                kind, _, before = check.follow(check.block.findBTerm(f"scan_in[{port}]").getNet(),
                                               {(inst.getName(), f"scan_in[{j}]")})
                back, _, after = check.follow(inst.findITerm(f"scan_out[{j}]").getNet(), {f"scan_out[{port}]"})
                if kind != "block" or back != "port":
                    sys.exit(f"chains: scan port {port} does not reach chain {j} of {inst.getName()}")
                chains.append({"port": port, "length": lengths[j]["length"],
                               "inversions": before + lengths[j]["inversions"] + after,
                               "clock": lengths[j]["clocks"][0]})

    if len(chains) != ports(check):
        sys.exit(f"chains: {len(chains)} chains traced for {ports(check)} scan ports")
    with open(sys.argv[-1], "w") as stream:
        json.dump(chains, stream, indent=1)
    print(f"chains: {level}, {len(chains)} chains of {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)} flops")


main()
