#!/usr/bin/env python3
"""Compares a time_wrap trace with model/slice_model.py run from the same start time."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import slice_model as model  # noqa: E402

# pin timing, in cycles of now
# An event taken at an edge is charged CHARGE_LAG cycles after the cycle
# that ends there, a cycle more when that cycle was frame cycle 2. A grant at
# an edge was decided DECIDE_LAG cycles before.
CHARGE_LAG = 3
FRAME2_PHASE = 1
DECIDE_LAG = 1

# The model serves at slot steps, credits and links. The slice moves R in
# the first frame cycle 2 after a slot edge and pops through a pipeline, so
# its decide cycle may trail the model's by up to GRANT_LATE cycles.
GRANT_EARLY = 0
GRANT_LATE = 24
FLAG_LATE = 12
MAX_MESSAGES = 12


def parse(path):
    cases = []
    current = None
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == '#':
                continue
            tag = fields[0]
            if tag == 'CASE':
                current = {'name': fields[1], 'start': int(fields[2]), 'slots': int(fields[3]),
                           'boundary': int(fields[4]), 'events': [], 'beats': [], 'credits': [],
                           'grants': [], 'flags': [], 'end': None}
                cases.append(current)
            elif tag == 'E':
                current['events'].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif tag == 'U':
                current['beats'].append((int(fields[1]), int(fields[2], 16)))
            elif tag == 'C':
                current['credits'].append(int(fields[1]))
            elif tag == 'G':
                current['grants'].append((int(fields[1]), int(fields[2], 16)))
            elif tag == 'F':
                current['flags'].append((int(fields[1]), int(fields[2], 16)))
            elif tag == 'END':
                current['end'] = (int(fields[1]), int(fields[2], 16))
            elif tag == 'DONE':
                done = int(fields[1]) == 0
    return cases, done


def late_rule(decide, eligible):
    """The grant's late bit: now - E exceeds 1,024 sixteenths, compared modulo 2^33."""
    return model.time_gt(model.now16(decide), (eligible + model.SLOT16) % model.TIME_MOD)


def age_of(decide, eligible):
    age = (model.now16(decide) - eligible) % model.TIME_MOD
    return age - model.TIME_MOD if age >= model.HALF_WINDOW else age


def replay(case):
    """Model run over the case's stimulus. Returns grants [(now, session, E, link now)] and flag sets {bit: now}."""
    start = case['start']
    rules = model.SliceRules(start=start)
    wheel = model.Wheel(case['slots'], start=start)
    actions = {}

    def add(at, order, item):
        actions.setdefault(at, []).append((order, item))

    for at, phase, data in case['events']:
        add(at + CHARGE_LAG + (1 if phase == FRAME2_PHASE else 0), 2, ('event', data))
    for at in case['credits']:
        add(at, 1, ('credit', None))
    beats = case['beats']
    for index in range(0, len(beats) - 1, 2):
        add(beats[index + 1][0], 0, ('update', (beats[index][1], beats[index + 1][1])))

    eligible = {}
    linked = {}
    grants = []
    flag_sets = {}
    credit_error = False
    end = case['end'][0]

    def note_flags(at):
        value = rules.flags | (wheel.overrun << model.OVERRUN) | (credit_error << model.CREDIT_ERROR)
        for bit in range(8):
            if value >> bit & 1 and bit not in flag_sets:
                flag_sets[bit] = at

    def serve(at):
        before = len(wheel.grants)
        wheel.serve(at)
        for _, number, _ in wheel.grants[before:]:
            rules.grant(number)
            grants.append((at, number, eligible[number], linked[number]))

    for at in range(start, end + 1):
        if at % model.SLOT_CYCLES == 0:
            wheel.advance(at)
            serve(at)
        for order, (kind, item) in sorted(actions.get(at, []), key=lambda entry: entry[0]):
            if kind == 'update':
                rules.update(*item)
            elif kind == 'credit':
                if not wheel.credit():
                    credit_error = True
            else:
                result = rules.event(item >> 25, (item >> 11) & 0x3FFF, item & 0x7FF, at)
                if result and result[0] == 'link':
                    eligible[item & 0x7FF] = result[1]
                    linked[item & 0x7FF] = at
                    wheel.link(item & 0x7FF, result[1], model.now16(at))
            serve(at)
        note_flags(at)
    return grants, flag_sets


def check_case(case):
    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    if case['end'] is None:
        return ['%s: trace ends before the case does' % case['name']], notes
    expected, flag_sets = replay(case)
    seen = [(at - DECIDE_LAG, data & 0x7FF, data >> 11) for at, data in case['grants']]
    boundary = case['boundary']

    # grants, one by one in order
    for index in range(max(len(expected), len(seen))):
        if index >= len(seen):
            at, number = expected[index][:2]
            fail('model grant %d of session %d at now %d is missing' % (index, number, at))
            continue
        decide, number, late = seen[index]
        if index >= len(expected):
            fail('grant %d of session %d decided at now %d, the model has none' % (index, number, decide))
            continue
        model_at, model_number, eligible, _ = expected[index]
        if number != model_number:
            fail('grant %d is session %d decided at now %d, the model grants session %d at now %d'
                 % (index, number, decide, model_number, model_at))
            continue
        if not model_at - GRANT_EARLY <= decide <= model_at + GRANT_LATE:
            fail('session %d decided at now %d, the model grants it at now %d (E = %d sixteenths)'
                 % (number, decide, model_at, eligible))
        if late != late_rule(decide, eligible):
            fail('session %d decided at now %d (%d mod 2^29) at age %d sixteenths with late %d'
                 % (number, decide, decide % model.NOW_MOD, age_of(decide, eligible), late))

    # status flags: sticky, each set as the model sets it
    rtl_sets = {}
    previous = 0
    for at, value in case['flags']:
        if previous & ~value:
            fail('st_flags went from %02x to %02x at now %d with no clear sent' % (previous, value, at))
        for bit in range(8):
            if value >> bit & 1 and bit not in rtl_sets:
                rtl_sets[bit] = at
        previous = value
    for bit in range(8):
        if bit in rtl_sets and bit not in flag_sets:
            fail('st_flags bit %d set at now %d, the model never sets it' % (bit, rtl_sets[bit]))
        elif bit in flag_sets and bit not in rtl_sets:
            fail('st_flags bit %d never set, the model sets it at now %d' % (bit, flag_sets[bit]))
        elif bit in rtl_sets and not flag_sets[bit] <= rtl_sets[bit] <= flag_sets[bit] + FLAG_LATE:
            fail('st_flags bit %d set at now %d, the model sets it at now %d' % (bit, rtl_sets[bit], flag_sets[bit]))
    final = 0
    for bit in flag_sets:
        final |= 1 << bit
    if case['end'][1] != final:
        fail('st_flags %02x at the end, the model has %02x' % (case['end'][1], final))

    # The case must cross the boundary with grants on both sides, and with
    # sessions linked before it whose E lies beyond it (flow), or with E
    # before it and decided after it (late, hold).
    pairs = list(zip(seen, expected))
    across = [(decide, number, eligible) for (decide, number, _), (_, _, eligible, _) in pairs
              if decide >= boundary and model.time_gt(model.now16(boundary), eligible)]
    ahead = [number for (decide, number, _), (_, _, eligible, link_at) in pairs
             if link_at < boundary and model.time_ge(eligible, model.now16(boundary))]
    if not case['start'] < boundary < case['end'][0]:
        fail('the case does not cross now %d' % boundary)
    if not any(decide < boundary for decide, _, _ in seen) or not any(decide >= boundary for decide, _, _ in seen):
        fail('no grants on both sides of now %d' % boundary)
    if not (ahead if case['name'].startswith('flow') else across):
        fail('no session linked or eligible before now %d and granted after it' % boundary)
    notes.append('%d grants, %d linked before now %d with E beyond it, %d with E before it decided after it'
                 % (len(seen), len(ahead), boundary, len(across)))
    if case['name'].startswith('late'):
        ages = sorted(age_of(decide, eligible) for decide, _, eligible in across if abs(age_of(decide, eligible) - 1024) <= 48)
        notes.append('ages near the late edge across it: %s' % ages)
        if not any(age <= 1024 for age in ages) or not any(age > 1024 for age in ages):
            fail('the late edge is not met on both sides across now %d (ages %s)' % (boundary, ages))
    if case['name'].startswith('hold'):
        oldest = max([age_of(decide, eligible) for decide, _, eligible in across] or [0])
        notes.append('oldest grant %d slots' % (oldest // model.SLOT16))
        if oldest < 1000 * model.SLOT16:
            fail('no grant across now %d at an age near 1,024 slots' % boundary)
    return ['%s: %s' % (case['name'], message) for message in failures], notes


def main():
    if len(sys.argv) != 2:
        print('usage: check.py TRACE')
        return 2
    cases, done = parse(sys.argv[1])
    failures = []
    if not done:
        failures.append('bench did not finish cleanly')
    if not cases:
        failures.append('no case in the trace')
    for case in cases:
        case_failures, notes = check_case(case)
        failures += case_failures
        print('%-12s start %d: %s, %s' % (case['name'], case['start'], 'FAIL' if case_failures else 'pass', '; '.join(notes)))
    for message in failures[:MAX_MESSAGES]:
        print('  ' + message)
    if len(failures) > MAX_MESSAGES:
        print('  ... %d more' % (len(failures) - MAX_MESSAGES))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
