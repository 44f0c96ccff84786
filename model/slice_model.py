#!/usr/bin/env python3
"""Reference model of the shaper slice: charge arithmetic, event semantics and wheel rules."""

import argparse
import random
import sys

# time arithmetic
TIME_BITS = 33
TIME_MOD = 1 << TIME_BITS
HALF_WINDOW = 1 << 32
LIMIT = 1 << 31
SCALED_MAX = 1 << 31
NOW_BITS = 29
NOW_MOD = 1 << NOW_BITS
SLOT_CYCLES = 64
SLOT16 = SLOT_CYCLES * 16

# rate engine
RATE_K = 114_278_400
SLOWEST_CODE = (31 << 9) | 511
FASTEST_CODE = 1

# event types
ARRIVE = 1
DEPART_MORE = 2
DEPART_EMPTY = 3
CHARGE = 4

# session states
IDLE = 0
LINKED = 1
GRANTED = 2

# st_flags bits
ARRIVE_NOT_IDLE = 0
DEPART_NOT_GRANTED = 1
CHARGE_NOT_IDLE = 2
BAD_TYPE = 3
OVERRUN = 4
CREDIT_ERROR = 5
BAD_UPDATE = 6
SATURATED = 7

# update kinds
RATE = 1
PROFILE = 2
CLEAR = 3

CREDITS = 16


def time_ge(a, b):
    return (a - b) % TIME_MOD < HALF_WINDOW


def time_gt(a, b):
    return a != b and time_ge(a, b)


def time_max(a, b):
    return a if time_ge(a, b) else b


def now16(now):
    return (now % NOW_MOD) << 4


def profile_entry(vlan=0, pppoe=0, atm=0):
    return (atm << 16) | (pppoe << 8) | vlan


def wire_length(length, entry):
    overhead = (entry & 0xFF) + ((entry >> 8) & 0xFF)
    if (entry >> 16) & 1:
        cells = (length + overhead + 8 + 47) // 48
        return 53 * cells
    return length + overhead


def inverse_code(exponent, mantissa):
    return (exponent << 9) | mantissa


def scaled_length(wire, code):
    """Scaled length in 1/16 cycle, truncated, saturated at 2^31."""
    if code == 0:
        return 0
    exponent = code >> 9
    mantissa = code & 511
    product = wire * (512 + mantissa)
    if exponent >= 12:
        product <<= exponent - 12
    else:
        product >>= 12 - exponent
    return min(product, SCALED_MAX)


def unsaturated_scaled(wire, code):
    if code == 0:
        return 0
    exponent = code >> 9
    product = wire * (512 + (code & 511))
    return product << (exponent - 12) if exponent >= 12 else product >> (12 - exponent)


def effective_rate(net_kbps, percent, ceiling_kbps):
    return min(net_kbps * percent // 100, ceiling_kbps)


def rate_inverse(eff_kbps):
    if eff_kbps == 0:
        return SLOWEST_CODE
    quotient = RATE_K * 4096 // eff_kbps
    if quotient < 512:
        return FASTEST_CODE
    position = quotient.bit_length() - 1
    exponent = position - 9
    mantissa = (quotient >> exponent) & 511
    return inverse_code(exponent, mantissa)


def charge(eligible, scaled, now_sixteenths):
    """VFT' = E + scaled, limited to now + 2^27 cycles. Returns (VFT', saturated).

    A scaled length of SCALED_MAX has saturated and sets the flag even where
    the limit leaves the sum as it is."""
    finish = (eligible + scaled) % TIME_MOD
    limit = (now_sixteenths + LIMIT) % TIME_MOD
    if time_gt(finish, limit):
        return limit, True
    return finish, scaled >= SCALED_MAX


def scrub(finish, now_sixteenths):
    """An idle T older than 2^27 cycles is lifted to now - 2^27 cycles."""
    age = (now_sixteenths - finish) % TIME_MOD
    if LIMIT <= age < HALF_WINDOW:
        return (now_sixteenths - LIMIT) % TIME_MOD
    return finish


class Session:
    def __init__(self):
        self.time = 0
        self.code = 0
        self.profile = 0
        self.state = IDLE


class SliceRules:
    """Event and update semantics of the slice, one event at a time at its charge stage.

    With start, the slice has run idle for that many cycles since the sweep:
    once now is past 2^27 cycles, the scrub holds every idle T at now - 2^27.
    """

    def __init__(self, start=0):
        self.sessions = [Session() for _ in range(2048)]
        if start >= LIMIT // 16:
            for session in self.sessions:
                session.time = (now16(start) - LIMIT) % TIME_MOD
        self.profiles = [0] * 16
        self.flags = 0
        self.update_header = None

    def scaled_for(self, session, length):
        return scaled_length(wire_length(length, self.profiles[session.profile]), session.code)

    def event(self, kind, length, number, now):
        """Returns ('link', E), ('idle', T) or None; E goes to the wheel or a direct grant."""
        session = self.sessions[number]
        current = now16(now)
        if kind == ARRIVE:
            if session.state != IDLE:
                self.flags |= 1 << ARRIVE_NOT_IDLE
                return None
            session.time = time_max(session.time, current)
            session.state = LINKED
            return ('link', session.time)
        if kind in (DEPART_MORE, DEPART_EMPTY):
            if session.state != GRANTED:
                self.flags |= 1 << DEPART_NOT_GRANTED
                return None
            finish, saturated = charge(session.time, self.scaled_for(session, length), current)
            if saturated:
                self.flags |= 1 << SATURATED
            if kind == DEPART_EMPTY:
                session.time = finish
                session.state = IDLE
                return ('idle', finish)
            session.time = time_max(finish, current)
            session.state = LINKED
            return ('link', session.time)
        if kind == CHARGE:
            if session.state != IDLE:
                self.flags |= 1 << CHARGE_NOT_IDLE
                return None
            start = time_max(session.time, current)
            finish, saturated = charge(start, self.scaled_for(session, length), current)
            if saturated:
                self.flags |= 1 << SATURATED
            session.time = finish
            return ('idle', finish)
        self.flags |= 1 << BAD_TYPE
        return None

    def grant(self, number):
        session = self.sessions[number]
        assert session.state == LINKED
        session.state = GRANTED

    def scrub_session(self, number, now):
        session = self.sessions[number]
        if session.state == IDLE:
            session.time = scrub(session.time, now16(now))

    def update(self, header, payload):
        kind = header >> 28
        number = (header >> 17) & 0x7FF
        profile = (header >> 13) & 0xF
        if kind == RATE:
            self.sessions[number].code = payload & 0x3FFF
            self.sessions[number].profile = profile
        elif kind == PROFILE:
            self.profiles[profile] = payload & 0x1FFFF
        elif kind == CLEAR:
            self.flags &= ~(payload & 0xFF)
        else:
            self.flags |= 1 << BAD_UPDATE


class Wheel:
    """Slot-level wheel: R, S, link placement, parking, pops, grants and credits.

    Time advances one slot per step. Within a step every session due in [S, R] is
    popped in slot order and FIFO order, while credits last. With start, the
    wheel begins empty at that cycle, with S = R at its slot.
    """

    def __init__(self, slots=1024, start=0):
        self.slots = slots
        self.real = (start // SLOT_CYCLES) % slots
        self.service = self.real
        self.real_start16 = now16((start // SLOT_CYCLES) * SLOT_CYCLES)
        self.lists = [[] for _ in range(slots)]
        self.credits = CREDITS
        self.overrun = False
        self.eligible = {}
        self.grants = []

    def target(self, eligible_time, current16):
        if time_ge(current16, eligible_time):
            return self.real
        # The horizon counts from S without wrapping the distance, so a link
        # more than a turn ahead parks instead of aliasing into the wheel.
        distance = ((eligible_time - self.real_start16) % TIME_MOD) // SLOT16
        ahead = (self.real - self.service) % self.slots + distance
        if ahead < self.slots - 1:
            return (self.real + distance) % self.slots
        return (self.service - 1) % self.slots

    def link(self, number, eligible_time, current16):
        self.eligible[number] = eligible_time
        slot = self.target(eligible_time, current16)
        self.lists[slot].append(number)
        return slot

    def advance(self, now):
        """Move R to the slot of now, one slot at a time, holding at S + W - 1."""
        goal = (now // SLOT_CYCLES) % self.slots
        while self.real != goal:
            if (self.real - self.service) % self.slots == self.slots - 1:
                self.overrun = True
                return
            self.real = (self.real + 1) % self.slots
            self.real_start16 = now16((now // SLOT_CYCLES) * SLOT_CYCLES)

    def serve(self, now):
        current = now16(now)
        while True:
            span = (self.real - self.service) % self.slots
            slot = self.service
            if not self.lists[slot]:
                if span == 0:
                    return
                self.service = (self.service + 1) % self.slots
                continue
            number = self.lists[slot][0]
            eligible_time = self.eligible[number]
            if time_ge(eligible_time, (self.real_start16 + SLOT16) % TIME_MOD):
                self.lists[slot].pop(0)
                relinked = self.target(eligible_time, current)
                if relinked == slot:
                    # parked in the slot being served: it stays for the next turn
                    self.lists[slot].append(number)
                    if all(time_ge(self.eligible[n], (self.real_start16 + SLOT16) % TIME_MOD)
                           for n in self.lists[slot]):
                        if span == 0:
                            return
                        self.service = (self.service + 1) % self.slots
                    continue
                self.lists[relinked].append(number)
                continue
            if self.credits == 0:
                return
            self.lists[slot].pop(0)
            self.credits -= 1
            late = time_gt(current, (eligible_time + SLOT16) % TIME_MOD)
            self.grants.append((now, number, late))
            del self.eligible[number]

    def credit(self):
        if self.credits == CREDITS:
            return False
        self.credits += 1
        return True


# charge vectors for the bench
def vector_cases(seed):
    rng = random.Random(seed)
    cases = []
    entries = [profile_entry(), profile_entry(4, 8), profile_entry(0, 0, 1), profile_entry(8, 8, 1),
               profile_entry(255, 255), profile_entry(255, 255, 1), profile_entry(18), profile_entry(0, 22, 1)]
    codes = [0, 1, inverse_code(12, 0), inverse_code(8, 0), inverse_code(11, 511), inverse_code(13, 1),
             inverse_code(0, 511), inverse_code(31, 511), rate_inverse(10_000), rate_inverse(100_000_000),
             rate_inverse(195_312), rate_inverse(964), rate_inverse(91)]
    lengths = [0, 1, 39, 40, 41, 64, 84, 1500, 9000, 16383]
    for entry in entries:
        for code in codes:
            for length in lengths:
                cases.append((length, entry, code))
    for _ in range(200):
        cases.append((rng.randrange(16384), rng.randrange(1 << 17), rng.randrange(1 << 14)))
    return cases


def driven(wire, code, scaled):
    # The bench drives a case through the slice when its charge lands between
    # 2 and 300 slots ahead, so the grant time resolves it.
    return code != 0 and 2 * SLOT16 <= scaled <= 300 * SLOT16


def write_vectors(path, seed):
    lines = ['// Generated by model/slice_model.py --vectors (charge arithmetic cases); do not edit.',
             '// {drive, profile index[3:0], 1, length[13:0]} entry inverse wire scaled, 32 bits each']
    entries = []
    for length, entry, code in vector_cases(seed):
        wire = wire_length(length, entry)
        scaled = scaled_length(wire, code)
        flag = 1 if driven(wire, code, scaled) and (entry in entries or len(entries) < 16) else 0
        if flag and entry not in entries:
            entries.append(entry)
        index = entries.index(entry) if flag else 0
        first = (flag << 31) | (index << 27) | (1 << 26) | length
        lines.append('%08x%08x%08x%08x%08x' % (first, entry, code, wire, scaled))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return len(lines) - 2


# lowest rates shaped exactly
def lowest_exact_rate(wire):
    """Lowest effective rate (kb/s) whose charge for one packet stays within 2^27 cycles."""
    low, high = 1, 100_000_000
    while low < high:
        middle = (low + high) // 2
        if unsaturated_scaled(wire, rate_inverse(middle)) <= SCALED_MAX:
            high = middle
        else:
            low = middle + 1
    return low


def backlog_spacing_exact(length, entry, code, start_now, packets):
    """Backlogged session: every grant spacing equals the scaled length, across the window edges."""
    rules = SliceRules()
    rules.sessions[5].code = code
    rules.sessions[5].profile = 1
    rules.profiles[1] = entry
    expected = unsaturated_scaled(wire_length(length, entry), code)
    now = start_now
    result = rules.event(ARRIVE, 0, 5, now)
    eligible = result[1]
    for _ in range(packets):
        # granted about 20 cycles after E, departed 3 cycles later
        rules.grant(5)
        now = (eligible >> 4) + 23
        result = rules.event(DEPART_MORE, length, 5, now % NOW_MOD)
        step = (result[1] - eligible) % TIME_MOD
        if step != expected or rules.flags & (1 << SATURATED):
            return False
        eligible = result[1]
    return True


def sweep(report=True):
    """Lowest rates shaped exactly, and every rate from there up to 400 Gb/s in factors of two."""
    rows = []
    cases = (('16,383-byte packet as ATM cells', 16383, profile_entry(0, 0, 1)),
             ('16,383-byte packet as ATM cells, 510 bytes overhead', 16383, profile_entry(255, 255, 1)),
             ('1,500-byte ATM frame', 1500, profile_entry(0, 0, 1)),
             ('1,500-byte ATM frame, 510 bytes overhead', 1500, profile_entry(255, 255, 1)))
    starts = (0, NOW_MOD // 2 - 5000, NOW_MOD - 5000, NOW_MOD - 1)
    for name, length, entry in cases:
        wire = wire_length(length, entry)
        rate = lowest_exact_rate(wire)
        code = rate_inverse(rate)
        exact = True
        step = rate
        while step <= 400_000_000:
            exact &= all(backlog_spacing_exact(length, entry, rate_inverse(step), start, 4) for start in starts)
            step *= 2
        # one step slower, the charge saturates and the spacing is cut
        saturates = not backlog_spacing_exact(length, entry, rate_inverse(rate - 1), 0, 4)
        rows.append((name, wire, rate, code, scaled_length(wire, code), exact, saturates))
    if report:
        print('%-52s %6s %6s %7s %11s %6s %s' % ('packet', 'wire', 'kb/s', 'code', 'scaled', 'exact', 'one kb/s slower saturates'))
        for name, wire, rate, code, scaled, exact, saturates in rows:
            print('%-52s %6d %6d  0x%04x %11d %6s %s' % (name, wire, rate, code, scaled, exact, saturates))
    return rows


# time window checks
def window_checks(passed=None):
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)
        elif passed is not None:
            passed.append(name)

    for edge in (0, 1, (1 << 27) - 1, 1 << 27, (1 << 28) - 1, 1 << 28, NOW_MOD - (1 << 27), NOW_MOD - 2, NOW_MOD - 1):
        current = now16(edge)
        ahead = (current + LIMIT) % TIME_MOD
        behind = (current - LIMIT) % TIME_MOD
        check('saturated length lands on the limit at %d' % edge, charge(current, SCALED_MAX, current) == (ahead, True))
        check('saturated length behind now is not cut at %d' % edge,
              charge((current - 16) % TIME_MOD, SCALED_MAX, current) == ((ahead - 16) % TIME_MOD, True))
        check('length under saturation sets no flag at %d' % edge,
              charge(current, SCALED_MAX - 1, current) == ((ahead - 1) % TIME_MOD, False))
        check('limit applies past 2^27 at %d' % edge, charge((current + 16) % TIME_MOD, SCALED_MAX, current) == (ahead, True))
        check('idle just under 2^27 kept at %d' % edge, scrub((behind + 16) % TIME_MOD, current) == (behind + 16) % TIME_MOD)
        check('idle at 2^27 lifted at %d' % edge, scrub(behind, current) == behind)
        older = (current - LIMIT - 16) % TIME_MOD
        check('idle past 2^27 lifted at %d' % edge, scrub(older, current) == behind)
        oldest = (current - HALF_WINDOW + 16) % TIME_MOD
        check('idle near 2^28 lifted at %d' % edge, scrub(oldest, current) == behind)
        check('future T not touched at %d' % edge, scrub(ahead, current) == ahead)
        check('lifted T not in the future at %d' % edge, time_ge(current, scrub(oldest, current)))
        # ARRIVE after a long idle time is eligible now (R2)
        rules = SliceRules()
        rules.sessions[3].time = older
        rules.scrub_session(3, edge)
        result = rules.event(ARRIVE, 0, 3, edge)
        check('arrive after long idle eligible now at %d' % edge, result == ('link', current))
        # three 16,383-byte charges at 2 Mb/s stay in the window (R2)
        rules = SliceRules()
        rules.sessions[4].code = rate_inverse(2000)
        rules.sessions[4].time = current
        for _ in range(3):
            rules.event(CHARGE, 16383, 4, edge)
        check('three long charges saturate at %d' % edge,
              rules.sessions[4].time == ahead and rules.flags & (1 << SATURATED))
        check('saturated T is in the future at %d' % edge, time_gt(rules.sessions[4].time, current))
        # one 1,500-byte ATM frame at 64 kb/s
        rules = SliceRules()
        rules.profiles[1] = profile_entry(0, 0, 1)
        rules.sessions[6].code = rate_inverse(64)
        rules.sessions[6].profile = 1
        rules.event(CHARGE, 1500, 6, edge)
        check('64 kb/s ATM frame saturates at %d' % edge, rules.sessions[6].time == ahead)

    # credits held back just under 2^27 cycles (R18)
    granted = credit_stall((1 << 27) - 65536)
    check('stall just under 2^27 cycles: first session granted late', granted.get(1, False))
    check('stall just under 2^27 cycles: charged session not granted early', 5 not in granted)
    return failures


def credit_stall(hold):
    """Every credit held from cycle 0 to hold. Returns {session: late} for the grants
    that follow, of session 1 linked at the start and session 5 charged ahead at the end."""
    wheel = Wheel()
    rules = SliceRules()
    rules.sessions[5].code = rate_inverse(2000)
    for number in range(CREDITS):
        kind, eligible = rules.event(ARRIVE, 0, 100 + number, 0)
        wheel.link(100 + number, eligible, now16(0))
    wheel.serve(0)
    kind, first = rules.event(ARRIVE, 0, 1, 0)
    wheel.link(1, first, now16(0))

    # R stops at S + 1,023, after which a step changes nothing
    step = 0
    while step < hold and not wheel.overrun:
        step += SLOT_CYCLES
        wheel.advance(step)
        wheel.serve(step)

    rules.event(CHARGE, 16383, 5, hold)
    kind, ahead = rules.event(ARRIVE, 0, 5, hold)
    wheel.link(5, ahead, now16(hold))
    for _ in range(CREDITS):
        wheel.credit()
    wheel.serve(hold)
    return {number: late for at, number, late in wheel.grants[CREDITS:]}


# self test
def selftest():
    failures = []
    passed = []

    def check(name, condition):
        (passed if condition else failures).append(name)

    # wire length
    check('plain length', wire_length(1500, 0) == 1500)
    check('vlan and pppoe', wire_length(64, profile_entry(4, 8)) == 76)
    check('atm one cell', wire_length(40, profile_entry(0, 0, 1)) == 53)
    check('atm two cells', wire_length(41, profile_entry(0, 0, 1)) == 106)
    check('atm longest', wire_length(16383, profile_entry(255, 255, 1)) == 53 * 353)
    check('atm 1500', wire_length(1500, profile_entry(0, 0, 1)) == 53 * 32)

    # inverse rate codes
    check('code zero', scaled_length(1500, 0) == 0)
    check('code 12/0 is 512 per byte', scaled_length(3, inverse_code(12, 0)) == 1536)
    check('right shift truncates', scaled_length(1, inverse_code(0, 1)) == 0)
    check('left shift', scaled_length(1, inverse_code(13, 0)) == 1024)
    check('saturation at 2^31', scaled_length(18709, SLOWEST_CODE) == SCALED_MAX)
    check('longest ATM packet at 500 kb/s saturates',
          scaled_length(wire_length(16383, profile_entry(0, 0, 1)), 0x297C) == SCALED_MAX)
    check('10 Mb/s code', rate_inverse(10_000) == inverse_code(16, 202))
    check('10 Mb/s 1,500 bytes spacing', scaled_length(1500, rate_inverse(10_000)) == 1500 * 714 * 16)
    check('zero rate', rate_inverse(0) == SLOWEST_CODE)
    check('fastest', rate_inverse(1_000_000_000) == FASTEST_CODE)
    check('effective rate', effective_rate(20_000, 50, 8_000) == 8_000)
    check('195.3 Mb/s minimum frame spacing',
          abs(scaled_length(84, rate_inverse(195_312)) / 16 - 3072) < 2)

    # modular compare
    check('ge wrap', time_ge(5, TIME_MOD - 5))
    check('gt wrap', not time_gt(TIME_MOD - 5, 5))
    check('max wrap', time_max(3, TIME_MOD - 3) == 3)

    # event semantics
    rules = SliceRules()
    rules.sessions[1].code = inverse_code(12, 0)
    result = rules.event(ARRIVE, 0, 1, 100)
    check('arrive links at now', result == ('link', 1600))
    check('arrive twice flags', rules.event(ARRIVE, 0, 1, 101) is None and rules.flags == 1)
    check('depart before grant flags', rules.event(DEPART_MORE, 10, 1, 102) is None and rules.flags & 2)
    rules.grant(1)
    result = rules.event(DEPART_MORE, 10, 1, 110)
    check('depart charges from E', result == ('link', 1600 + 5120))
    rules.grant(1)
    result = rules.event(DEPART_EMPTY, 10, 1, 500)
    check('depart empty leaves VFT', result == ('idle', 6720 + 5120) and rules.sessions[1].state == IDLE)
    result = rules.event(CHARGE, 2, 1, 600)
    check('charge from max(T, now)', result == ('idle', 11840 + 1024))
    result = rules.event(CHARGE, 2, 1, 10000)
    check('charge after idle time', result == ('idle', 160000 + 1024))
    check('charge of linked flags', (rules.event(ARRIVE, 0, 1, 10001), rules.event(CHARGE, 0, 1, 10002))[1] is None
          and rules.flags & 4)
    rules.event(5, 0, 2, 10003)
    check('bad type flag', rules.flags & 8)
    rules.update(0x9 << 28, 0)
    check('bad update flag', rules.flags & 64)
    rules.update(CLEAR << 28, 0xFF)
    check('clear', rules.flags == 0)
    rules.update((RATE << 28) | (7 << 17) | (3 << 13), inverse_code(9, 5))
    check('rate update', rules.sessions[7].code == inverse_code(9, 5) and rules.sessions[7].profile == 3)
    rules.update((PROFILE << 28) | (3 << 13), profile_entry(1, 2, 1))
    check('profile update', rules.profiles[3] == profile_entry(1, 2, 1))

    # a saturated scaled length flags at CHARGE and at a DEPART behind now
    rules = SliceRules()
    rules.profiles[1] = profile_entry(0, 0, 1)
    rules.sessions[10].code = 0x297C
    rules.sessions[10].profile = 1
    rules.event(CHARGE, 16383, 10, 50)
    check('saturated length flags a CHARGE', rules.flags == 1 << SATURATED
          and rules.sessions[10].time == now16(50) + SCALED_MAX)
    rules.flags = 0
    rules.sessions[11].code = 0x297C
    rules.sessions[11].profile = 1
    rules.event(ARRIVE, 0, 11, 60)
    rules.grant(11)
    result = rules.event(DEPART_EMPTY, 16383, 11, 70)
    check('saturated length flags a DEPART behind now', rules.flags == 1 << SATURATED
          and result == ('idle', now16(60) + SCALED_MAX))

    # R4: two charges in a row accumulate
    rules = SliceRules()
    rules.sessions[9].code = rate_inverse(10_000)
    rules.event(CHARGE, 1500, 9, 50)
    first = rules.sessions[9].time
    rules.event(ARRIVE, 0, 9, 51)
    check('arrive after charge waits for T', rules.sessions[9].time == first and time_gt(first, now16(51)))

    # wheel: R1, a parked and a due session in one slot
    wheel = Wheel(1024)
    far = now16(70_000)
    slot = wheel.link(1, far, 0)
    check('far session parked at S - 1', slot == 1023)
    for now in range(0, 75_000, 64):
        wheel.advance(now)
        if now == 1023 * 64:
            wheel.link(2, now16(now), now16(now))
        wheel.serve(now)
    granted = [(n, t) for t, n, _ in wheel.grants]
    check('due session granted in the park slot', granted and granted[0][0] == 2 and granted[0][1] == 1023 * 64)
    check('parked session granted at its E', len(granted) == 2 and granted[1][0] == 1
          and 70_000 - 64 <= granted[1][1] <= 70_000 + 64)

    # wheel: R3, S lags with credits held, a far link parks instead of aliasing into [S, R]
    wheel = Wheel(1024)
    wheel.credits = 0
    wheel.link(1, now16(490 * 64 + 10), 0)
    for now in range(0, 500 * 64 + 1, 64):
        wheel.advance(now)
        wheel.serve(now)
    check('S held at 490', wheel.service == 490 and wheel.real == 500)
    current = now16(500 * 64)
    slot = wheel.link(2, (current + 1014 * SLOT16) % TIME_MOD, current)
    check('link near horizon parks at S - 1', slot == 489)
    for now in range(500 * 64 + 64, 1600 * 64, 64):
        wheel.advance(now)
        wheel.serve(now)
    check('overrun when R reaches S + W - 1', wheel.overrun and wheel.real == (490 + 1023) % 1024)
    for _ in range(CREDITS):
        wheel.credit()
    for now in range(1600 * 64, 2700 * 64, 64):
        wheel.advance(now)
        wheel.serve(now)
    times = {n: t for t, n, _ in wheel.grants}
    check('held session granted late', times.get(1) == 1600 * 64 and wheel.grants[0][2])
    check('near-horizon session never early', 2 in times and times[2] >= 500 * 64 + 1014 * 64 - 64)
    check('credit error at 16', not Wheel(1024).credit())
    early = Wheel(1024)
    early.link(7, now16(5 * 64 + 10), now16(0))
    for now in range(0, 8 * 64, 64):
        early.advance(now)
        early.serve(now)
    check('granted at its slot start, before E, and not late',
          [(n, late) for _, n, late in early.grants] == [(7, False)])

    # vectors and window
    check('vector cases drive some', sum(driven(wire_length(l, e), c, scaled_length(wire_length(l, e), c))
                                         for l, e, c in vector_cases(1)) > 50)
    window_failures = window_checks()
    failures += window_failures
    passed += ['window'] if not window_failures else []
    rows = sweep(report=False)
    check('1 Mb/s long ATM packet exact', rows[0][5] and rows[0][6] and rows[0][2] == 965)
    check('90 kb/s 1,500-byte ATM exact', rows[2][5] and rows[2][6] and rows[2][2] == 91)
    check('every sweep row exact', all(row[5] and row[6] for row in rows))
    for name in failures:
        print('FAIL', name)
    print('%d passed, %d failed' % (len(passed), len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--vectors', metavar='PATH')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sweep', action='store_true')
    parser.add_argument('--window', action='store_true')
    args = parser.parse_args()
    ok = True
    if args.vectors:
        count = write_vectors(args.vectors, args.seed)
        print('%d vectors written to %s' % (count, args.vectors))
    if args.sweep:
        rows = sweep()
        ok &= all(row[5] and row[6] for row in rows)
    if args.window:
        passed = []
        failures = window_checks(passed)
        for name in failures:
            print('FAIL', name)
        print('%d passed, %d failed' % (len(passed), len(failures)))
        ok &= not failures
    if args.selftest:
        ok &= selftest()
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
