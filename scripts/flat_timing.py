#!/usr/bin/env python3
# Flat timing of both levels: prepares netlists and parasitics, runs flat_timing.tcl per mode and corner

import argparse
import concurrent.futures
import csv
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MODES = ("func", "shift")
CORNERS = {"slow": ("SS", r"ss|slow|wc"), "fast": ("FF", r"ff|fast|bc")}
BUDGET_PS = 280
UNANNOTATED_LIMIT = 1000
LIBRARIES = {}


def fail(message):
    print(f"FLAT TIMING ERROR: {message}")
    sys.exit(1)


def readable(path, what):
    if not path or not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"no {what} at {path}")
    return path


def libraries(corner):
    mark = CORNERS[corner][0]
    found = []
    for part, issue in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                        ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")):
        for flavor in ("LVT", "RVT", "SLVT"):
            found.append(readable(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{part}_{flavor}_{mark}_nldm_{issue}",
                                  f"Liberty view of {part} {flavor} {mark}"))
    # The SRAMs have one view, used at both corners as in the flow.
    for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39"):
        found.append(readable(f"{PLATFORM}/lib/NLDM/{macro}.lib", f"Liberty view of {macro}"))
    return found


def corner_spef(folder, corner):
    pattern = re.compile(CORNERS[corner][1], re.I)
    matches = [path for path in glob.glob(os.path.join(folder, "*.spef"))
               if pattern.search(os.path.basename(path))]
    if len(matches) != 1:
        fail(f"{len(matches)} {corner} SPEF files in {folder}")
    return matches[0]


def slice_instances(netlist):
    with open(netlist) as stream:
        names = re.findall(r"^\s*shaper_slice\s+\\?(\S+)\s*\(", stream.read(), re.M)
    if len(names) != 4:
        fail(f"{len(names)} shaper_slice instances in {netlist}, expected 4")
    return names


def run(command, log, env=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode


def placed_views(arguments, out):
    # Netlists and estimated parasitics, written from the placed databases.
    folder = os.path.join(out, "views")
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, VIEW_DIR=folder, VIEW_LIBS=" ".join(libraries("slow")), PLATFORM_DIR=PLATFORM)
    views = {}
    for level, database in (("shaper_slice", arguments.slice_db), ("smilax_shp", arguments.top_db)):
        readable(database, f"placed {level} database")
        log = os.path.join(folder, f"{level}.log")
        status = run(["openroad", "-no_init", "-no_splash", "-exit",
                      os.path.join(ROOT, "scripts", "placed_views.tcl")], log,
                     dict(env, VIEW_DB=os.path.abspath(database)))
        netlist = os.path.join(folder, f"{level}.v")
        spef = os.path.join(folder, f"{level}.spef")
        if status or not os.path.isfile(netlist) or not os.path.isfile(spef):
            fail(f"writing the {level} views failed, see {log}")
        views[level] = (netlist, {"slow": spef, "fast": spef})
    return views


def signed_views(arguments):
    views = {}
    for level, run_folder in (("shaper_slice", arguments.slice_run), ("smilax_shp", arguments.top_run)):
        netlist = readable(os.path.join(run_folder, "layout", "final.v"), f"{level} final netlist")
        parasitics = os.path.join(run_folder, "parasitics")
        views[level] = (netlist, {corner: corner_spef(parasitics, corner) for corner in CORNERS})
    return views


def session(out, views, mode, corner, clocks, spef, sdc):
    name = f"{mode}_{corner}"
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBS=" ".join(LIBRARIES[corner]),
               FLAT_SLICE_NETLIST=views["shaper_slice"][0], FLAT_TOP_NETLIST=views["smilax_shp"][0],
               FLAT_SPEF=spef, FLAT_CLOCKS=clocks, FLAT_SDC=sdc,
               FLAT_CSV=os.path.join(out, f"{name}.csv"))
    log = os.path.join(out, f"{name}.log")
    start = time.time()
    status = run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")], log, env)
    with open(log) as stream:
        text = stream.read()
    summary = re.search(r"^FLAT SUMMARY mode \S+ corner \S+ setup (\S+) hold (\S+)", text, re.M)
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    errors = re.findall(r"^(?:FLAT ERROR.*|Error.*)$", text, re.M)
    done = re.search(r"^FLAT DONE", text, re.M)
    return {"name": name, "mode": mode, "corner": corner, "status": status, "log": log,
            "seconds": time.time() - start, "errors": errors, "done": bool(done),
            "setup": float(summary.group(1)) if summary else None,
            "hold": float(summary.group(2)) if summary else None,
            "unannotated": int(unannotated.group(1)) if unannotated else None}


def number(text):
    return float(text) if text not in ("", None) else None


def table(rows, instances):
    """Worst figures per port group and instance: setup and hold slack over all
    modes and corners, and the outside's share of the cycle in func."""
    groups = {}
    for row in rows:
        group = re.sub(r"\[\d+\]$", "", row["port"])
        entry = groups.setdefault(group, {"direction": row["direction"]})
        cell = entry.setdefault(row["instance"], {"setup": None, "hold": None, "outside": None})
        for key, column, pick in (("setup", "setup_slack_ps", min), ("hold", "hold_slack_ps", min),
                                  ("outside", "outside_ps", max)):
            if key == "outside" and row["mode"] != "func":
                continue
            value = number(row[column])
            if value is not None:
                cell[key] = value if cell[key] is None else pick(cell[key], value)

    def show(value):
        return "-" if value is None else f"{value:.0f}"

    header = f"{'port':<10} {'dir':<4} {'budget':>6}" + "".join(
        f" {instance:>24}" for instance in instances)
    lines = [header, f"{'':<10} {'':<4} {'':>6}" + "".join(
        f" {'setup/hold/outside':>24}" for _ in instances)]
    for group in sorted(groups, key=lambda name: (groups[name]["direction"], name)):
        entry = groups[group]
        line = f"{group:<10} {entry['direction'][:3]:<4} {BUDGET_PS:>6}"
        for instance in instances:
            cell = entry.get(instance, {})
            text = "/".join(show(cell.get(key)) for key in ("setup", "hold", "outside"))
            line += f" {text:>24}"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of smilax_shp with four shaper_slice placements.")
    parser.add_argument("--placed", action="store_true",
                        help="development run on placed databases with estimated parasitics; never a pass")
    parser.add_argument("--slice-run", default=os.path.join(ROOT, "build", "signoff", "shaper_slice"))
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build", "signoff", "smilax_shp"))
    parser.add_argument("--slice-db", default=os.path.join(
        ROOT, "build", "shaper_slice", "results", "asap7", "shaper_slice", "base", "3_place.odb"))
    parser.add_argument("--top-db", default=os.path.join(
        ROOT, "build", "smilax_shp", "results", "asap7", "smilax_shp", "base", "3_place.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "h4", "flat"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="default: propagated on final data, ideal on placed data, which has no tree")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "sdc", "smilax_shp.sdc"))
    arguments = parser.parse_args()

    LIBRARIES.update({corner: libraries(corner) for corner in CORNERS})
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for stale in glob.glob(os.path.join(out, "*.csv")) + glob.glob(os.path.join(out, "flat_ports.txt")):
        os.remove(stale)
    sdc = readable(os.path.abspath(arguments.sdc), "constraints")
    start = time.time()
    views = placed_views(arguments, out) if arguments.placed else signed_views(arguments)
    instances = slice_instances(views["smilax_shp"][0])
    clocks = arguments.clocks or ("ideal" if arguments.placed else "propagated")

    # One merged SPEF a corner; placed runs share one estimate.
    merged = {}
    written = {}
    for corner in arguments.corners:
        key = (views["smilax_shp"][1][corner], views["shaper_slice"][1][corner])
        if key not in written:
            path = os.path.join(out, f"flat_{corner}.spef")
            log = os.path.join(out, f"merge_{corner}.log")
            if run([sys.executable, os.path.join(ROOT, "scripts", "merge_spef.py"), *key, path] + instances, log):
                fail(f"merging the {corner} SPEF failed, see {log}")
            written[key] = path
        merged[corner] = written[key]

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session, out, views, mode, corner, clocks, merged[corner], sdc)
                   for mode in arguments.modes for corner in arguments.corners]
        results = [future.result() for future in futures]

    problems = []
    rows = []
    for result in results:
        if result["status"] or not result["done"] or result["errors"]:
            problems.append(f"{result['name']} did not finish cleanly ({(result['errors'] or ['no verdict'])[0]}),"
                            f" see {result['log']}")
            continue
        if result["unannotated"] is None or result["unannotated"] > UNANNOTATED_LIMIT:
            problems.append(f"{result['name']}: {result['unannotated']} drivers without parasitics")
        with open(os.path.join(out, f"{result['name']}.csv")) as stream:
            rows += list(csv.DictReader(stream))

    failures = []
    for result in results:
        for check in ("setup", "hold"):
            if result[check] is not None and result[check] < 0:
                failures.append(f"{check} {result[check]:.1f} ps in {result['mode']} at {result['corner']}")
    ports_failing = sorted({f"{row['instance']}/{row['port']}" for row in rows
                            if any((number(row[column]) or 0) < 0 for column in ("setup_slack_ps", "hold_slack_ps"))})

    if rows:
        with open(os.path.join(out, "flat_ports.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()) + ["budget_ps"])
            writer.writeheader()
            for row in rows:
                writer.writerow(dict(row, budget_ps=BUDGET_PS))
    lines = [f"flat timing, {'placed databases with estimated parasitics and ideal clocks' if arguments.placed else 'final netlists with extracted parasitics'}"]
    for result in results:
        lines.append(f"{result['mode']:<6} {result['corner']:<5} setup {result['setup']} ps, hold {result['hold']} ps,"
                     f" {result['unannotated']} drivers unannotated, {result['seconds']:.0f} s")
    lines.append("")
    lines += table(rows, instances) if rows else ["no port figures"]
    with open(os.path.join(out, "flat_ports.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{len(ports_failing)} slice port paths fail: {', '.join(ports_failing[:6])}"
          + (" ..." if len(ports_failing) > 6 else ""))
    print(f"written {out}/flat_ports.csv and flat_ports.txt in {time.time() - start:.0f} s")

    if problems:
        for problem in problems:
            print(f"FLAT TIMING ERROR: {problem}")
        sys.exit(1)
    if failures:
        print(f"FLAT TIMING FAIL: {'; '.join(failures)}")
        sys.exit(1)
    partial = set(arguments.modes) != set(MODES) or set(arguments.corners) != set(CORNERS)
    if partial or clocks == "ideal" or sdc != os.path.join(ROOT, "flow", "sdc", "smilax_shp.sdc"):
        print("FLAT TIMING PARTIAL: paths met in the modes and corners run, but not every one was run with the committed SDC and propagated clocks")
        sys.exit(3)
    if arguments.placed:
        print("FLAT TIMING DEVELOPMENT RUN: every path met, but placed data never count as a pass")
        sys.exit(3)
    print("FLAT TIMING PASS: setup and hold met in func and shift at slow and fast, all four placements")


main()
