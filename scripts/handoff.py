#!/usr/bin/env python3
# Hand-off views of shaper_slice and smilax_shp: checks, copies, flat netlist and MANIFEST

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SLICES = 4


def fail(messages):
    for message in messages:
        print(f"HANDOFF ERROR: {message}")
    sys.exit(1)


def views(arguments):
    """(hand-off path, source, what) of every file that is copied as it is."""
    slice_results = os.path.join(arguments.slice_work, "results", "asap7", "shaper_slice", "base")
    slice_abstract = os.path.join(arguments.slice_work, "abstract")
    top_results = os.path.join(arguments.top_work, "results", "asap7", "smilax_shp", "base")
    found = [
        ("shaper_slice/shaper_slice.gds", os.path.join(slice_results, "6_final.gds"), "slice GDS"),
        ("shaper_slice/shaper_slice.v", os.path.join(slice_results, "6_final.v"), "slice gate netlist"),
        ("shaper_slice/shaper_slice.lef", os.path.join(slice_abstract, "shaper_slice.lef"), "slice LEF abstract"),
    ]
    for corner in CORNERS:
        found.append((f"shaper_slice/shaper_slice_{corner}.lib",
                      os.path.join(slice_abstract, f"shaper_slice_{corner}.lib"), f"slice Liberty view, {corner}"))
        found.append((f"shaper_slice/shaper_slice_{corner}.spef",
                      os.path.join(slice_abstract, f"shaper_slice_{corner}.spef"), f"slice SPEF, {corner}"))
    found.append(("smilax_shp/smilax_shp.gds", os.path.join(top_results, "6_final.gds"), "top GDS"))
    for corner in CORNERS:
        found.append((f"smilax_shp/smilax_shp_{corner}.spef",
                      os.path.join(top_results, f"smilax_shp_{corner}.spef"), f"top SPEF, {corner}"))
    found.append(("budget/shaper_slice_budget.tcl", arguments.budget, "slice port budget file"))
    found.append(("budget/budget_record.csv", arguments.record, "budget record"))
    return found


def written_sdc(arguments):
    return [(f"{level}/{level}.{mode}.sdc", os.path.join(arguments.work, "sdc", f"{level}.{mode}.sdc"),
             f"{level} constraints, {mode}") for level in ("shaper_slice", "smilax_shp") for mode in MODES]


def netlists(arguments):
    slice_results = os.path.join(arguments.slice_work, "results", "asap7", "shaper_slice", "base")
    top_results = os.path.join(arguments.top_work, "results", "asap7", "smilax_shp", "base")
    return os.path.join(top_results, "6_final.v"), os.path.join(slice_results, "6_final.v")


def missing(entries):
    return [f"no {what} at {source}" for _, source, what in entries
            if not os.path.isfile(source) or os.path.getsize(source) == 0]


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_files(arguments):
    """Files that the sign-off configurations read, with build/ taken as the rule's build folder."""
    read = {}
    configurations = {"shaper_slice": os.path.join(ROOT, "signoff", "shaper_slice.toml"),
                      "smilax_shp": arguments.top_config}
    for level, path in configurations.items():
        with open(path, "rb") as stream:
            configuration = tomllib.load(stream)
        paths = [configuration.get("files", {}).get("gds")]
        for macro in configuration.get("macro", []):
            if macro.get("name") == "shaper_slice":
                paths += [macro.get("lef"), macro.get("gds")] + list(macro.get("lib", {}).values())
        for path in filter(None, paths):
            if path.startswith("build/"):
                path = os.path.join(arguments.build_dir, path[len("build/"):])
            else:
                path = os.path.join(ROOT, path)
            read[os.path.normpath(path)] = level
        read[("sdc", level)] = {mode["name"]: [os.path.normpath(os.path.join(ROOT, sdc)) for sdc in mode.get("sdc", [])]
                                for mode in configuration.get("mode", [])}
    return read


def same_as_signoff(arguments, entries):
    """Every GDS, LEF and Liberty view that sign-off reads must be the hand-off's source, and each
    mode's constraints must come from the SDC that sign-off reads in that mode."""
    read = signoff_files(arguments)
    sources = {os.path.normpath(source) for _, source, _ in entries}
    problems = [f"sign-off of {level} reads {path}, which the hand-off does not take"
                for path, level in read.items() if isinstance(path, str) and path not in sources]
    for level, sdc in (("shaper_slice", arguments.slice_sdc), ("smilax_shp", arguments.top_sdc)):
        modes = read[("sdc", level)]
        for mode in MODES:
            if modes.get(mode) != [os.path.normpath(sdc)]:
                problems.append(f"sign-off of {level} reads {modes.get(mode)} in {mode}, the hand-off {sdc}")
    return problems


def flat_netlist(arguments, out):
    """The top's and the slice's netlists in one file, which must link with no black box."""
    top, slice_netlist = netlists(arguments)
    name = "smilax_shp/smilax_shp_flat.v"
    target = os.path.join(out, name)
    with open(target, "w") as stream:
        for part in (top, slice_netlist):
            with open(part) as source:
                shutil.copyfileobj(source, stream)
            stream.write("\n")
    libraries = []
    for part, issue in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                        ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")):
        for flavor in ("LVT", "RVT", "SLVT"):
            libraries.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{part}_{flavor}_SS_nldm_{issue}")
    for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39"):
        libraries.append(f"{PLATFORM}/lib/NLDM/{macro}.lib")
    unread = [path for path in libraries if not os.path.isfile(path)]
    if unread:
        fail([f"no Liberty view at {path}" for path in unread])
    log = os.path.join(arguments.work, "link.log")
    env = dict(os.environ, HANDOFF_LIBS=" ".join(libraries), HANDOFF_NETLIST=target)
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                 os.path.join(ROOT, "flow", "scripts", "handoff_link.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env).returncode
    with open(log) as stream:
        lines = [line.strip() for line in stream if line.startswith("HANDOFF")]
    passed = [line for line in lines if line.startswith("HANDOFF LINK PASS")]
    if status != 0 or not passed:
        fail([line for line in lines if "ERROR" in line] or [f"the link check ended without a verdict, see {log}"])
    print(passed[0])
    return name


def merged_slices(top_gds, slice_gds):
    """The top GDS must hold the slice's own layout, placed four times."""
    import klayout.db as db

    def load(path):
        layout = db.Layout()
        layout.read(path)
        return layout

    def content(layout, cell):
        shapes = {}
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                shapes[str(layout.get_info(index))] = count
        children = sorted((layout.cell(instance.cell_index).name, str(instance.trans))
                          for instance in cell.each_inst())
        return shapes, children

    top = load(top_gds)
    block = load(slice_gds)
    merged = top.cell("shaper_slice")
    own = block.cell("shaper_slice")
    if merged is None or own is None:
        return [f"no shaper_slice cell in {top_gds if merged is None else slice_gds}"]
    problems = []
    placements = sum(1 for instance in merged.each_parent_inst())
    if placements != SLICES:
        problems.append(f"{top_gds} places shaper_slice {placements} times, expected {SLICES}")
    if content(top, merged) != content(block, own):
        problems.append(f"the shaper_slice cell in {top_gds} differs from {slice_gds}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Collect and check the hand-off views.")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--slice-work", required=True)
    parser.add_argument("--top-work", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-config", default=os.path.join(ROOT, "signoff", "smilax_shp.toml"),
                        help="the sign-off configuration of the top whose views are collected")
    parser.add_argument("--budget", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--work", required=True, help="folder of the constraint sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inputs-only", action="store_true", help="check the sources and stop")
    arguments = parser.parse_args()
    for name in ("build_dir", "slice_work", "top_work", "slice_sdc", "top_sdc", "top_config", "budget", "record",
                 "work", "out"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    entries = views(arguments)
    problems = missing(entries) + same_as_signoff(arguments, entries)
    if problems:
        fail(problems)
    if arguments.inputs_only:
        print(f"HANDOFF INPUTS PASS: {len(entries)} views present")
        return

    entries += written_sdc(arguments)
    sources = {target: source for target, source, _ in entries}
    problems = missing(entries) + merged_slices(sources["smilax_shp/smilax_shp.gds"],
                                                sources["shaper_slice/shaper_slice.gds"])
    if problems:
        fail(problems)

    out = arguments.out
    if os.path.exists(out):
        shutil.rmtree(out)
    for level in ("shaper_slice", "smilax_shp", "budget"):
        os.makedirs(os.path.join(out, level))

    # Each copy is compared with its source afterwards, since a source that
    # a running flow rewrites during the copy would leave a hand-off that
    # matches nothing.
    sums = {}
    for target, source in sources.items():
        shutil.copyfile(source, os.path.join(out, target))
        sums[target] = sha1(os.path.join(out, target))
    changed = [source for target, source in sources.items() if sha1(source) != sums[target]]
    if changed:
        fail([f"{source} changed during the copy" for source in changed])

    target = flat_netlist(arguments, out)
    sums[target] = sha1(os.path.join(out, target))

    with open(os.path.join(out, "MANIFEST"), "w") as stream:
        for name in sorted(sums):
            stream.write(f"{sums[name]}  {name}\n")
    print(f"HANDOFF PASS: {len(sums)} files in {out}, sums in MANIFEST")


if __name__ == "__main__":
    main()
