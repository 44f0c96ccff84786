#!/usr/bin/env python3
# Flat timing of both levels: finds netlists and parasitics, runs flat_timing.tcl per mode and corner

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
SCAN_GROUPS = ("scan_en", "scan_mode", "scan_in", "scan_out")
CLOCK_PORTS = ("core_clk", "core_rst_n")
WORST_SHOWN = 3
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


def spef_port_nets(path, copy=None):
    """Every net that reaches a port or a slice pin, with its total capacitance
    in fF: {("", port): (net, fF)} for the design's own ports and
    {(instance, pin): (net, fF)} for the slice pins, which the top's SPEF
    lists with *D shaper_slice. With copy, the file is written there with
    the coupling capacitors on port nodes grounded."""
    names = {}
    found = {}
    scale = None
    section = ""
    net = ""
    net_cap = 0.0
    ports = set()
    target = open(copy, "w") if copy else None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = ""
            elif line.startswith("*D_NET"):
                section = "net"
                net = line.split()[1]
                net_cap = float(line.split()[2]) * scale
                ports = set()
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END")):
                section = ""
            elif section == "map" and line.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif section == "conn" and line.startswith("*P "):
                port = line.split()[1]
                ports.add(port)
                found[("", names.get(port, port))] = (net, net_cap)
            elif section == "conn" and line.startswith("*I ") and " *D " in line:
                fields = line.split()
                instance, pin = fields[1].rsplit(":", 1)
                cell = fields[fields.index("*D") + 1]
                if cell == "shaper_slice":
                    found[(names.get(instance, instance).replace("\\", ""), pin)] = (net, net_cap)
            elif section == "cap" and ports and target:
                # read_spef -path drops a coupling capacitor on a port node
                # (st_flags[1] lost 1.0 of its 3.2 fF). Grounded on the node it
                # counts as the timer counts every coupling capacitor, since
                # the sessions read without -keep_capacitive_coupling.
                fields = line.split()
                if len(fields) == 4:
                    on_port = [node for node in fields[1:3] if node in ports]
                    if on_port:
                        line = f"{fields[0]} {on_port[0]} {fields[3]}\n"
            if target:
                target.write(line)
    if target:
        target.close()
    if scale is None:
        fail(f"{path} has no *C_UNIT")
    return found


def boundary(out, corner, top_spef, slice_spef, instances):
    """The slice SPEF as the sessions read it, and what the timer must see on
    every slice port net: the top's part and the parts inside every slice pin
    on the same top net (core_rst_n and scan_en reach all four)."""
    top = spef_port_nets(top_spef)
    copy = os.path.join(out, f"shaper_slice_{corner}.spef")
    inner = {port: value for (instance, port), (net, value) in spef_port_nets(slice_spef, copy).items()
             if not instance}
    if not inner:
        print(f"FLAT TIMING NOTE: {slice_spef} names no port net")
    inside = {}
    for (instance, pin), (net, value) in top.items():
        if instance:
            inside[net] = inside.get(net, 0.0) + inner.get(pin, 0.0)
    path = os.path.join(out, f"boundary_{corner}.csv")
    with open(path, "w") as stream:
        stream.write("instance,port,top_ff,slice_ff\n")
        for instance in instances:
            for port in sorted(set(inner) | {pin for name, pin in top if name == instance}):
                net, outside = top.get((instance, port), ("", 0.0))
                stream.write(f"{instance},{port},{outside:.6f},{inside.get(net, inner.get(port, 0.0)):.6f}\n")
    return path, copy


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def slice_budgets(sdc):
    """The port budget of the slice SDC: {port pattern: {"input"|"output": {"max"|"min": ps}}},
    from each set_input_delay or set_output_delay with -max or -min."""
    with open(sdc) as stream:
        text = stream.read()
    # The per-port budget file that the SDC sources overrides the common one.
    for name in re.findall(r"^\s*source\s+.*?(\w+_budget\.tcl)", text, re.M):
        with open(readable(os.path.join(os.path.dirname(sdc), name), "port budget file")) as stream:
            text += "\n" + stream.read()
    groups = {name: patterns.split() for name, patterns in
              re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)}
    budgets = {}
    for direction, side, value, target in re.findall(
            r"^\s*set_(input|output)_delay\b.*?-(max|min)\s+(-?[\d.]+)\s+(\$\w+|\[get_ports\s+\{[^}]*\}\])",
            text, re.M):
        if target.startswith("$"):
            patterns = groups.get(target[1:])
            if patterns is None:
                fail(f"{sdc}: {target} is no port list")
        else:
            patterns = re.search(r"\{([^}]*)\}", target).group(1).split()
        for pattern in patterns:
            budgets.setdefault(pattern, {}).setdefault(direction, {})[side] = float(value)
    if not budgets:
        fail(f"{sdc} holds no port budget")
    return budgets


def budget_of(budgets, port, direction):
    found = {}
    for pattern, entry in budgets.items():
        expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
        if re.fullmatch(expression, port) and direction in entry:
            found.update(entry[direction])
    return found


def session(out, views, mode, corner, clocks, sdc, boundary_path, slice_spef, without):
    name = f"{mode}_{corner}"
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBS=" ".join(LIBRARIES[corner]),
               FLAT_SLICE_NETLIST=views["shaper_slice"][0], FLAT_TOP_NETLIST=views["smilax_shp"][0],
               FLAT_TOP_SPEF=views["smilax_shp"][1][corner], FLAT_SLICE_SPEF=slice_spef,
               FLAT_BOUNDARY=boundary_path, FLAT_WITHOUT_SPEF=" ".join(without),
               FLAT_CLOCKS=clocks, FLAT_SDC=sdc, FLAT_CSV=os.path.join(out, f"{name}.csv"))
    log = os.path.join(out, f"{name}.log")
    start = time.time()
    status = run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")], log, env)
    with open(log) as stream:
        text = stream.read()
    summary = re.search(r"^FLAT SUMMARY mode \S+ corner \S+ setup (\S+) hold (\S+)", text, re.M)
    annotation = re.search(r"^FLAT ANNOTATION unannotated (\d+) without_load (\d+) missing (\d+) partial (\d+)",
                           text, re.M)
    crossing = re.search(r"^FLAT BOUNDARY nets (\d+) short (\d+) worst_ratio (\S+)", text, re.M)
    reading = re.search(r"^FLAT NOTE: parasitics read in (\d+) s", text, re.M)
    errors = re.findall(r"^(?:FLAT ERROR.*|Error.*)$", text, re.M)
    done = re.search(r"^FLAT DONE", text, re.M)
    return {"name": name, "mode": mode, "corner": corner, "status": status, "log": log,
            "seconds": time.time() - start, "errors": errors, "done": bool(done),
            "setup": float(summary.group(1)) if summary else None,
            "hold": float(summary.group(2)) if summary else None,
            "annotation": tuple(int(value) for value in annotation.groups()) if annotation else None,
            "boundary": (int(crossing.group(1)), int(crossing.group(2)), float(crossing.group(3)))
            if crossing else None,
            "reading": int(reading.group(1)) if reading else None}


def number(text):
    return float(text) if text not in ("", None) else None


def port_table(rows, budgets, sessions):
    """One row per instance and port: the budget, and setup and hold slack
    and the outside's share in every mode and corner that was run."""
    table = {}
    for row in rows:
        key = (row["instance"], row["port"])
        entry = table.setdefault(key, {"instance": row["instance"], "port": row["port"],
                                       "group": port_group(row["port"]), "direction": row["direction"]})
        budget = budget_of(budgets, row["port"], row["direction"])
        entry["budget_max_ps"] = budget.get("max")
        entry["budget_min_ps"] = budget.get("min")
        prefix = f"{row['mode']}_{CORNERS[row['corner']][0]}"
        entry[f"{prefix}_setup_ps"] = number(row["setup_slack_ps"])
        entry[f"{prefix}_hold_ps"] = number(row["hold_slack_ps"])
        entry[f"{prefix}_outside_ps"] = number(row["outside_ps"])
        entry[f"{prefix}_early_ps"] = number(row["early_arrival_ps"])
    columns = ["instance", "port", "group", "direction", "budget_max_ps", "budget_min_ps"]
    for mode, corner in sessions:
        prefix = f"{mode}_{CORNERS[corner][0]}"
        columns += [f"{prefix}_setup_ps", f"{prefix}_hold_ps", f"{prefix}_outside_ps", f"{prefix}_early_ps"]

    def order(key):
        bit = re.search(r"\[(\d+)\]$", key[1])
        return key[0], port_group(key[1]), int(bit.group(1)) if bit else -1

    return columns, [table[key] for key in sorted(table, key=order)]


def worst_ports(entries, check, modes):
    """(slack, port, mode/corner) of the entries, worst first."""
    found = []
    for entry in entries:
        values = [(value, f"{key.split('_')[0]}/{key.split('_')[1]}") for key, value in entry.items()
                  if key.endswith(f"_{check}_ps") and key.split("_")[0] in modes and value is not None]
        if values:
            value, where = min(values)
            found.append((value, entry["port"], where))
    return sorted(found)


def summary_lines(entries, instances):
    """The worst few ports of every port group and instance. Data ports count
    in func only, scan ports in every mode that times them."""
    def show(found):
        if not found:
            return "untimed"
        return ", ".join(f"{value:+.0f} {port} ({where})" for value, port, where in found[:WORST_SHOWN])

    lines = []
    directions = {entry["group"]: entry["direction"] for entry in entries}
    groups = sorted(directions, key=lambda group: (group in SCAN_GROUPS, directions[group], group))
    for group in groups:
        members = [entry for entry in entries if entry["group"] == group]
        first = members[0]
        modes = MODES if group in SCAN_GROUPS else ("func",)
        budget = f"setup budget {first['budget_max_ps']:.0f} ps, hold budget {first['budget_min_ps']:.0f} ps" \
            if first["budget_max_ps"] is not None and first["budget_min_ps"] is not None else "no budget"
        lines.append(f"{group} ({first['direction']}, {len(members) // len(instances)} bits, "
                     f"{budget}, {'func and shift' if len(modes) > 1 else 'func'})")
        for instance in instances:
            own = [entry for entry in members if entry["instance"] == instance]
            outside = [value for entry in own for key, value in entry.items()
                       if key.startswith("func_") and key.endswith("_outside_ps") and value is not None]
            share = f"{max(outside):.0f} ps" if outside else "-"
            lines.append(f"  {instance:<20} outside {share:>7}  setup {show(worst_ports(own, 'setup', modes))}")
            lines.append(f"  {'':<20} {'':>16}  hold  {show(worst_ports(own, 'hold', modes))}")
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
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "signoff", "flat"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="default: propagated on final data, ideal on placed data, which has no tree")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "sdc", "smilax_shp.sdc"))
    parser.add_argument("--slice-sdc", default=os.path.join(ROOT, "flow", "sdc", "shaper_slice.sdc"),
                        help="where the port budgets are read")
    parser.add_argument("--without-spef", nargs="+", default=[], metavar="INSTANCE",
                        help="leave these slice instances without parasitics, to see the completeness check fail")
    arguments = parser.parse_args()

    start = time.time()
    LIBRARIES.update({corner: libraries(corner) for corner in CORNERS})
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for stale in glob.glob(os.path.join(out, "*.csv")) + glob.glob(os.path.join(out, "flat_ports.txt")):
        os.remove(stale)
    sdc = readable(os.path.abspath(arguments.sdc), "constraints")
    budgets = slice_budgets(readable(os.path.abspath(arguments.slice_sdc), "slice constraints"))
    views = placed_views(arguments, out) if arguments.placed else signed_views(arguments)
    instances = slice_instances(views["smilax_shp"][0])
    unknown = set(arguments.without_spef) - set(instances)
    if unknown:
        fail(f"no slice instance {' '.join(sorted(unknown))}; the instances are {' '.join(instances)}")
    clocks = arguments.clocks or ("ideal" if arguments.placed else "propagated")

    # Both parts of every slice port net, a corner at a time.
    boundaries = {corner: boundary(out, corner, views["smilax_shp"][1][corner], views["shaper_slice"][1][corner],
                                   instances) for corner in arguments.corners}

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session, out, views, mode, corner, clocks, sdc, *boundaries[corner],
                               arguments.without_spef) for mode, corner in sessions]
        results = [future.result() for future in futures]

    problems = []
    rows = []
    for result in results:
        if result["annotation"] is None or result["boundary"] is None:
            problems.append(f"{result['name']}: no annotation figures, see {result['log']}")
        else:
            missing, partial = result["annotation"][2:4]
            nets, short = result["boundary"][0:2]
            if missing or partial:
                problems.append(f"{result['name']}: {missing} drivers without parasitics, {partial} partly without")
            if short:
                problems.append(f"{result['name']}: {short} of {nets} slice port nets lack a part of their wire")
        if result["status"] or not result["done"] or result["errors"]:
            problems.append(f"{result['name']} did not finish cleanly, see {result['log']}")
            problems += [f"{result['name']}: {error}" for error in result["errors"][:4]]
        csv_path = os.path.join(out, f"{result['name']}.csv")
        if os.path.isfile(csv_path):
            with open(csv_path) as stream:
                rows += list(csv.DictReader(stream))

    failures = []
    for result in results:
        for check in ("setup", "hold"):
            if result[check] is not None and result[check] < 0:
                failures.append(f"{check} {result[check]:.1f} ps in {result['mode']} at {result['corner']}")
    columns, entries = port_table(rows, budgets, sessions)
    ports_failing = sorted({f"{entry['instance']}/{entry['port']}" for entry in entries
                            if any(value is not None and value < 0 for key, value in entry.items()
                                   if key.endswith(("_setup_ps", "_hold_ps")))})

    with open(os.path.join(out, "flat_ports.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        for entry in entries:
            writer.writerow({key: "" if entry.get(key) is None else
                             (f"{entry[key]:.1f}" if isinstance(entry[key], float) else entry[key]) for key in columns})

    source = "placed databases with estimated parasitics" if arguments.placed else "final netlists with extracted parasitics"
    lines = [f"flat timing on {source}, {clocks} clocks",
             f"slice: {views['shaper_slice'][0]}", f"top:   {views['smilax_shp'][0]}"]
    if arguments.without_spef:
        lines.append(f"read without parasitics: {' '.join(arguments.without_spef)}")
    lines.append("")
    lines.append("session       setup (ps)  hold (ps)  unannotated  no load  missing  partial  port nets  short  read (s)  run (s)")
    for result in results:
        annotation = result["annotation"] or ("-",) * 4
        crossing = result["boundary"] or ("-",) * 3
        lines.append(f"{result['name']:<12} {str(result['setup']):>11} {str(result['hold']):>10} "
                     f"{annotation[0]:>12} {annotation[1]:>8} {annotation[2]:>8} {annotation[3]:>8} "
                     f"{crossing[0]:>10} {crossing[1]:>6} {str(result['reading']):>9} {result['seconds']:>8.0f}")
    lines.append("")
    lines.append("Worst ports per group and instance, slack in ps. Outside is what the top spends")
    lines.append("of the cycle before an input pin or after an output pin, against the setup budget.")
    lines.append("")
    lines += summary_lines(entries, instances) if entries else ["no port figures"]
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
    if partial or clocks == "ideal" or arguments.without_spef \
            or sdc != os.path.join(ROOT, "flow", "sdc", "smilax_shp.sdc"):
        print("FLAT TIMING PARTIAL: paths met in the modes and corners run, but not every one was run with the committed SDC, propagated clocks and all parasitics")
        sys.exit(3)
    if arguments.placed:
        print("FLAT TIMING DEVELOPMENT RUN: every path met, but placed data never count as a pass")
        sys.exit(3)
    print("FLAT TIMING PASS: setup and hold met in func and shift at slow and fast, all four placements")


if __name__ == "__main__":
    main()
