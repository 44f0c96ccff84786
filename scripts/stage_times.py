#!/usr/bin/env python3
"""Wall time of a level's flow by stage, for run records.

python3 scripts/stage_times.py BUILD_LEVEL_FOLDER

A step's time is the gap between its log's last write and the one before,
since the ECO sessions and the views are run without the flow's timer; the
first step counts from its own "Elapsed time" line. This holds for a level
built in one go, as make signoff builds it, and not for stages kept from an
earlier build."""

import re
import sys
from pathlib import Path

STAGES = [
    ('synthesis', ('1_',)),
    ('floorplan', ('2_',)),
    ('placement', ('3_',)),
    ('clock tree', ('4_',)),
    ('global route', ('5_1_',)),
    ('detailed route', ('5_2_', '5_3_')),
    ('ECO', ('5_4_',)),
    ('final and GDS', ('6_',)),
    ('views and parasitics', ('abstract_', 'spef_')),
]

ELAPSED = re.compile(r'^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec')


def seconds(log):
    total = 0.0
    found = False
    for line in log.read_text(errors='replace').splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, secs = match.groups()
            total += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
            found = True
    return total if found else None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    level = Path(sys.argv[1])
    logs = [log for log in level.glob('logs/asap7/*/base/*.log') if not log.name.endswith('.tmp.log')]
    if not logs:
        sys.exit('no flow logs under %s' % level)
    logs.sort(key=lambda log: log.stat().st_mtime)
    first = seconds(logs[0])
    if first is None:
        sys.exit('no elapsed time in the first log, %s' % logs[0].name)
    sums = {name: 0.0 for name, _ in STAGES}
    unknown = []
    previous = logs[0].stat().st_mtime - first
    for log in logs:
        stage = next((name for name, prefixes in STAGES if log.name.startswith(prefixes)), None)
        end = log.stat().st_mtime
        if stage is None:
            unknown.append(log.name)
        else:
            sums[stage] += end - previous
        previous = end
    for name, _ in STAGES:
        print('%-22s %7.1f min' % (name, sums[name] / 60))
    print('%-22s %7.1f min' % ('all', sum(sums.values()) / 60))
    if unknown:
        print('logs of no stage: ' + ', '.join(unknown))
        sys.exit(1)


if __name__ == '__main__':
    main()
