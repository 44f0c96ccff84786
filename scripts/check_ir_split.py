#!/usr/bin/env python3
# Static IR drop per rail at each level and summed, from the sign-off reports

import json
import re
import sys

LIMITS = {"shaper_slice": 1.0, "smilax_shp": 2.0}
TOTAL_LIMIT = 3.0


def fail(message):
    print(f"FAIL ir_split: {message}")
    sys.exit(1)


def drops(level, path):
    """Worst drop in percent of the supply for each rail of one level."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("top") != level and report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check; run sign-off with the layout checks")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            fail(f"{level} {item['name']} was not measured: {item.get('text')}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        fail(f"{path} gives no drop per rail")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_ir_split.py SLICE_REPORT.json TOP_REPORT.json")
    levels = {"shaper_slice": drops("shaper_slice", sys.argv[1]),
              "smilax_shp": drops("smilax_shp", sys.argv[2])}
    rails = sorted(set(levels["shaper_slice"]) | set(levels["smilax_shp"]))
    failures = []
    print(f"{'rail':<6} {'slice %':>8} {'top %':>8} {'sum %':>8}")
    for rail in rails:
        slice_drop = levels["shaper_slice"].get(rail)
        top_drop = levels["smilax_shp"].get(rail)
        if slice_drop is None or top_drop is None:
            failures.append(f"rail {rail} is measured at one level only")
            continue
        total = slice_drop + top_drop
        print(f"{rail:<6} {slice_drop:>8.3f} {top_drop:>8.3f} {total:>8.3f}")
        for level, value in (("shaper_slice", slice_drop), ("smilax_shp", top_drop)):
            if value > LIMITS[level]:
                failures.append(f"{rail} drops {value:.3f}% in {level}, limit {LIMITS[level]}%")
        if total > TOTAL_LIMIT:
            failures.append(f"{rail} drops {total:.3f}% across both levels, limit {TOTAL_LIMIT}%")
    for failure in failures:
        print(f"FAIL ir_split: {failure}")
    if failures:
        sys.exit(1)
    print("PASS ir_split: every rail within its share at each level and within 3% in sum")


main()
