#!/usr/bin/env python3
# =============================================================================
# test_model.py  Self-checks of the reference model
# =============================================================================

import argparse
import contextlib
import os
import random
import sys
from fractions import Fraction
from math import floor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crsic_model as m  # noqa: E402
import gen_vectors as gv  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


class patched:
    def __init__(self, **attributes):
        self.attributes = attributes
        self.saved = {}

    def __enter__(self):
        for name, value in self.attributes.items():
            self.saved[name] = getattr(m, name)
            setattr(m, name, value)
        m._pilot_cache.clear()

    def __exit__(self, *exception):
        for name, value in self.saved.items():
            setattr(m, name, value)
        m._pilot_cache.clear()


SMOOTH         = m.smooth
DESPREAD_EXACT = m.despread_exact
LANE_LAYOUT    = m.lane_layout
EDGES          = (-32768, -32767, -16385, -1, 0, 1, 16384, 32766, 32767)

# -----------------------------------------------------------------------------
# Smoother
# -----------------------------------------------------------------------------


def folded_toward_zero(previous, value, shift):
    return int((((1 << shift) - 1) * previous + value) / (1 << shift))


@check
def smoother_forms(broken):
    folded = folded_toward_zero if broken else m.smooth_step_folded
    rng = random.Random(1)
    failures = []
    for shift in range(1, 5):
        pairs = [(h, x) for h in EDGES for x in EDGES]
        pairs += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(50000)]
        for h, x in pairs:
            if m.smooth_step(h, x, shift) != folded(h, x, shift):
                failures.append(f"s={shift} H={h} X={x}: {m.smooth_step(h, x, shift)} "
                                f"against {folded(h, x, shift)}")
        values = [rng.randint(-32768, 32767) for _ in range(m.GROUPS)]
        if m.smooth(values, shift) != m.smooth(values, shift, folded):
            failures.append(f"s={shift}: sequences differ")
        if m.smooth(values, shift)[0] != values[0]:
            failures.append(f"s={shift}: first output is not the first input")
    return failures


@check
def smoother_truncates(broken):
    rule = (lambda h, x, s: h + ((x - h + (1 << (s - 1))) >> s)) if broken else m.smooth_step
    failures = []
    for shift in range(1, 5):
        for h, x in ((0, -1), (0, 1), (5, -3), (-7, 9), (100, 99)):
            expected = h + floor(Fraction(x - h, 1 << shift))
            if rule(h, x, shift) != expected:
                failures.append(f"s={shift} H={h} X={x}: {rule(h, x, shift)} against {expected}")
    return failures


# -----------------------------------------------------------------------------
# Pilots
# -----------------------------------------------------------------------------

def x1_step(state):
    bit = (state ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def x2_step(state):
    bit = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def gf2_multiply(a, b):
    # Matrices are 31 column masks: column k is the image of unit vector k.
    return [gf2_apply(a, column) for column in b]


def gf2_apply(matrix, vector):
    out = 0
    for k in range(31):
        if vector >> k & 1:
            out ^= matrix[k]
    return out


def x2_jump(seed, steps):
    step = [x2_step(1 << k) for k in range(31)]
    power = [1 << k for k in range(31)]
    while steps:
        if steps & 1:
            power = gf2_multiply(step, power)
        step = gf2_multiply(step, step)
        steps >>= 1
    return gf2_apply(power, seed)


def generator_bits(x1_state, x2_state):
    bits = []
    for _ in range(m.GROUPS):
        c0 = (x1_state ^ x2_state) & 1
        c1 = (x1_state ^ x2_state) >> 1 & 1
        bits.append((c0, c1))
        for _ in range(2):
            x1_state = x1_step(x1_state)
            x2_state = x2_step(x2_state)
    return bits


def rewound_pilots(x1_state):
    def pilots(cell, slot, symbol):
        seed = x2_jump(m.c_init(cell, slot, symbol), 1620)
        return [(1 - 2 * b0, 1 - 2 * b1) for b0, b1 in generator_bits(x1_state, seed)]
    return pilots


@check
def pilot_group_zero(broken):
    pilots = rewound_pilots(1) if broken else m.pilots
    group = pilots(0, 0, 0)[0]
    return [] if group == (-1, 1) else [f"group 0 of N_ID 0, ns 0, l 0 is {group}, not -1+j"]


@check
def pilot_generator(broken):
    x1_state = 1 if broken else m.x1_rewind_state()
    failures = []
    for cell in (0, 1, 167, 255, 503):
        for slot in (0, 7, 19):
            for symbol in (0, 4):
                seed = x2_jump(m.c_init(cell, slot, symbol), 1620)
                if seed != m.x2_seed(cell, slot, symbol):
                    failures.append(f"N_ID {cell} ns {slot} l {symbol}: x2 seed differs")
                reference = m.pilot_bits(cell, slot, symbol)
                bits = generator_bits(x1_state, seed)
                wrong = sum((a[0] != b[0]) + (a[1] != b[1]) for a, b in zip(bits, reference))
                if wrong:
                    failures.append(f"N_ID {cell} ns {slot} l {symbol}: {wrong} of 400 bits wrong")
    return failures


def c_init_swapped(cell_id, slot, symbol):
    return m.c_init(cell_id, symbol, slot)


@check
def pilot_seed(broken):
    rule = c_init_swapped if broken else m.c_init
    failures = []
    for cell, slot, symbol, expected in ((0, 0, 0, 8193), (1, 1, 4, 58371), (503, 19, 4, 149520367)):
        if rule(cell, slot, symbol) != expected:
            failures.append(f"N_ID {cell} ns {slot} l {symbol}: c_init {rule(cell, slot, symbol)}")
    largest = max(rule(cell, slot, symbol) for cell in range(504) for slot in range(32)
                  for symbol in range(8))
    if largest >= 1 << 31:
        failures.append(f"c_init reaches {largest}")
    return failures


POSITION_V = {(0, 0): 0, (0, 4): 3, (1, 0): 3, (1, 4): 0}


def position_ignoring_symbol(cell_id, port, symbol):
    return (3 * port + cell_id % 6) % 6


@check
def pilot_positions(broken):
    rule = position_ignoring_symbol if broken else m.pilot_position
    failures = []
    for cell in range(504):
        for (port, symbol), v in POSITION_V.items():
            if rule(cell, port, symbol) != (v + cell % 6) % 6:
                failures.append(f"N_ID {cell} port {port} l {symbol}: {rule(cell, port, symbol)}")
    return failures


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def regenerate_17_bits(estimate, pilot):
    real, imag = m.regenerate(estimate, pilot)
    return m.to_signed(real, 17), m.to_signed(imag, 17)


@check
def regenerated_pilot(broken):
    rule = regenerate_17_bits if broken else m.regenerate
    failures = []
    corner = (-32768, -32768)
    for pilot, expected in (((-1, 1), (65536, 0)), ((-1, -1), (0, 65536)),
                            ((1, -1), (-65536, 0)), ((1, 1), (0, -65536))):
        if rule(corner, pilot) != expected:
            failures.append(f"P=-32768(1+j) s={pilot}: {rule(corner, pilot)}")
    rng = random.Random(2)
    for _ in range(20000):
        p = (rng.choice(EDGES + (rng.randint(-32768, 32767),)), rng.randint(-32768, 32767))
        s = (rng.choice((-1, 1)), rng.choice((-1, 1)))
        expected = (p[0] * s[0] - p[1] * s[1], p[0] * s[1] + p[1] * s[0])
        if rule(p, s) != expected:
            failures.append(f"P={p} s={s}: {rule(p, s)}")
            break
    return failures


def despread_with_pilot(sample, position_sum, own, pilot):
    return m.despread(sample, position_sum, own, (pilot[0], -pilot[1]))


@check
def despread_rule(broken):
    rule = despread_with_pilot if broken else m.despread
    rng = random.Random(3)
    failures = []
    for _ in range(20000):
        s = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(4)]
        p = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        r = [m.regenerate(p[k], s[k]) for k in range(4)]
        total = (sum(v[0] for v in r), sum(v[1] for v in r))
        y = (rng.randint(-512, 511), rng.randint(-512, 511))
        a = Fraction(16 * y[0] - total[0] + r[0][0])
        b = Fraction(16 * y[1] - total[1] + r[0][1])
        expected = (m.saturate(int((a * s[0][0] + b * s[0][1]) / 2), 16),
                    m.saturate(int((b * s[0][0] - a * s[0][1]) / 2), 16))
        if rule(y, total, r[0], s[0]) != expected:
            failures.append(f"Y={y} S={total} R={r[0]} s={s[0]}: {rule(y, total, r[0], s[0])}")
            break
        if rule((0, 0), (0, 0), r[0], s[0]) != p[0]:
            failures.append(f"own pilot of P={p[0]} s={s[0]} despreads to "
                            f"{rule((0, 0), (0, 0), r[0], s[0])}")
            break
    try:
        m.despread((0, 0), (1, 0), (0, 0), (1, 1))
        failures.append("a sum of odd parity was accepted")
    except ArithmeticError:
        pass
    return failures


def damp_signed(previous, current, b):
    return m.damp(previous, current, m.to_signed(b, 9))


@check
def damping_rule(broken):
    rule = damp_signed if broken else m.damp
    rng = random.Random(4)
    cases = [(p, h, b) for p in EDGES for h in EDGES for b in (0, 1, 127, 128, 129, 255, 256)]
    cases += [(0, 1, 128), (0, -1, 128), (0, -3, 128), (5, 4, 128)]
    cases += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(0, 256))
              for _ in range(30000)]
    failures = []
    for p, h, b in cases:
        expected = m.saturate(p + floor(Fraction(b * (h - p), 256) + Fraction(1, 2)), 16)
        if rule(p, h, b) != expected:
            failures.append(f"P={p} H={h} B={b}: {rule(p, h, b)} against {expected}")
    for p, h in ((1000, -1000), (32767, -32768), (-5, -6)):
        if rule(p, h, 256) != h:
            failures.append(f"B=256 P={p} H={h} gives {rule(p, h, 256)}")
    return failures


def clean_truncated(sample, position_sum):
    return m.saturate((16 * sample - position_sum) >> 4, m.SAMPLE_BITS)


@check
def cleaned_grid_rounding(broken):
    rule = clean_truncated if broken else m.clean
    rng = random.Random(5)
    cases = [(y, s) for y in (-512, -1, 0, 1, 511) for s in range(-40, 41)]
    cases += [(0, 8), (0, -8), (3, 24), (-512, 200000), (511, -200000)]
    cases += [(rng.randint(-512, 511), rng.randint(-(1 << 20), (1 << 20) - 1)) for _ in range(20000)]
    failures = []
    for y, s in cases:
        expected = m.saturate(floor(Fraction(16 * y - s, 16) + Fraction(1, 2)), 10)
        if rule(y, s) != expected:
            failures.append(f"Y={y} S={s}: {rule(y, s)} against {expected}")
    return failures


# -----------------------------------------------------------------------------
# Configuration word
# -----------------------------------------------------------------------------

def word_reversed_damping(config):
    return m.Config.word(m.Config(**{**config.__dict__, "damp": config.damp[::-1]}))


@check
def configuration_word(broken):
    word = word_reversed_damping if broken else m.Config.word
    failures = []
    if word(m.Config()) != 0x100000000040201008022:
        failures.append(f"default word {word(default):#x}")
    rng = random.Random(6)
    for _ in range(2000):
        config = m.Config(enable=rng.randint(0, 1), passes=rng.randint(1, 4), shift=rng.randint(1, 4),
                          damp=tuple(rng.randint(0, 256) for _ in range(4)),
                          cell_id=tuple(rng.randint(0, 503) for _ in range(4)),
                          cell_ports=(rng.randint(1, 2),) + tuple(rng.randint(0, 2) for _ in range(3)))
        value = word(config)
        if m.Config.from_word(value) != config:
            failures.append(f"{config} does not survive packing")
            break
        for n in range(4):
            if (value >> (7 + 9 * n)) & 0x1FF != config.damp[n]:
                failures.append(f"B{n + 1} not at bit {7 + 9 * n}")
        if value >> m.CFG_WIDTH:
            failures.append("word wider than 87 bits")
    return failures


# -----------------------------------------------------------------------------
# Symbols
# -----------------------------------------------------------------------------

def expected_position(cell, port, symbol):
    return (POSITION_V[(port, symbol)] + cell % 6) % 6


def aligned_beats(config, tuser, constants, fill):
    slot, symbol = m.split_tuser(tuser)
    samples = [[(fill, -fill)] * m.SUBCARRIERS for _ in range(m.GROUPS)]
    for lane, constant in constants.items():
        pilot = m.pilots(config.cell_id[lane // 2], slot, symbol)
        for g in range(m.GROUPS):
            samples[g] = list(samples[g])
            samples[g][expected_position(config.cell_id[lane // 2], lane % 2, symbol)] = \
                gv.complex_product(constant, pilot[g])
    return samples


@check
def aligned_symbol(broken):
    failures = []
    context = patched(pilot_position=position_ignoring_symbol) if broken else contextlib.nullcontext()
    with context:
        for symbol in (0, 4):
            for passes, shift in ((1, 3), (3, 1)):
                config = gv.config(passes, shift, (256,) * 4, (0, 1, 2, 0), (2, 2, 1, 0))
                tuser = m.make_tuser(5, symbol)
                constants = {0: (20, -7), 1: (-3, 11), 2: (100, 50), 3: (-60, 25), 4: (7, 200)}
                samples = aligned_beats(config, tuser, constants, 9)
                grid, est, _ = m.process_symbol(config, tuser, [m.pack_beat(r) for r in samples])
                for g in range(m.GROUPS):
                    lane0, lane1 = m.unpack_estimates(est[g])
                    if (lane0, lane1) != ((320, -112), (-48, 176)):
                        failures.append(f"l {symbol} passes {passes} group {g}: estimates {lane0} {lane1}")
                        break
                    out = m.unpack_beat(grid[g])
                    for p in range(m.SUBCARRIERS):
                        neighbour = p in {expected_position(1, 0, symbol), expected_position(1, 1, symbol),
                                          expected_position(2, 0, symbol)}
                        expected = (0, 0) if neighbour else samples[g][p]
                        if out[p] != expected:
                            failures.append(f"l {symbol} passes {passes} group {g} position {p}: {out[p]}")
                            break
    return failures


@check
def backward_over_forward(broken):
    def rounding_smooth(values, shift, step=None):
        return SMOOTH(values, shift, lambda h, x, s: h + ((x - h + (1 << (s - 1))) >> s))
    context = patched(smooth=rounding_smooth) if broken else contextlib.nullcontext()
    rng = random.Random(7)
    config = gv.config(1, 2, (200, 256, 256, 256), (9, 0, 0, 0), (1, 0, 0, 0))
    tuser = m.make_tuser(3, 4)
    samples = [[(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(6)] for _ in range(200)]
    pilot = m.pilots(9, 3, 4)
    position = expected_position(9, 0, 4)
    expected = []
    for k in range(2):
        x = []
        for g in range(m.GROUPS):
            y, s = samples[g][position], pilot[g]
            x.append(8 * ((y[0] * s[0] + y[1] * s[1]) if k == 0 else (y[1] * s[0] - y[0] * s[1])))
        forward = []
        for value in x:
            forward.append(value if not forward else forward[-1] + ((value - forward[-1]) >> 2))
        backward = []
        for value in forward[::-1]:
            backward.append(value if not backward else backward[-1] + ((value - backward[-1]) >> 2))
        expected.append([m.damp(0, h, 200) for h in backward[::-1]])
    with context:
        _, est, _ = m.process_symbol(config, tuser, [m.pack_beat(r) for r in samples])
    failures = []
    for g in range(m.GROUPS):
        lane0, lane1 = m.unpack_estimates(est[g])
        if lane0 != (expected[0][g], expected[1][g]) or lane1 != (0, 0):
            failures.append(f"group {g}: {lane0} {lane1} against {expected[0][g]} {expected[1][g]}")
            break
    return failures


def frame_dropping_long(beat_count):
    return beat_count == m.GROUPS, beat_count != m.GROUPS


@check
def framing_flags(broken):
    context = patched(frame=frame_dropping_long) if broken else contextlib.nullcontext()
    rng = random.Random(8)
    config = gv.config(2, 2, (256,) * 4, (1, 2, 3, 4), (2, 2, 2, 2))
    beats = [m.pack_beat([(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(6)])
             for _ in range(256)]
    failures = []
    with context:
        normal = m.process_symbol(config, m.make_tuser(1, 0), beats[:200])
        for count, stored, frame_error in ((1, False, True), (199, False, True), (200, True, False),
                                           (201, True, True), (256, True, True)):
            grid, est, flags = m.process_symbol(config, m.make_tuser(1, 0), beats[:count])
            if flags != (stored, frame_error, False):
                failures.append(f"{count} beats: {flags}")
            if stored and (grid, est) != normal[:2]:
                failures.append(f"{count} beats: output differs from the first 200 beats alone")
        for symbol in (1, 2, 3, 5, 6, 7):
            grid, est, flags = m.process_symbol(config, m.make_tuser(1, symbol), beats[:200])
            if flags != (True, False, True) or grid != beats[:200] or any(est):
                failures.append(f"l {symbol}: not passed through with zero estimates")
        off = gv.config(2, 2, (256,) * 4, (1, 2, 3, 4), (2, 2, 2, 2), enable=0)
        for count in (1, 200, 256):
            if m.process_symbol(off, m.make_tuser(1, 0), beats[:count]) != ([], [], (False, False, False)):
                failures.append(f"ENABLE 0 with {count} beats raised an event or gave output")
    return failures


def layout_ignoring_ports(config, symbol, num_cells=m.CELL_SLOTS):
    positions, _ = LANE_LAYOUT(config, symbol, num_cells)
    return positions, [symbol in m.CRS_SYMBOLS] * m.LANE_SLOTS


@check
def lane_masks(broken):
    context = patched(lane_layout=layout_ignoring_ports) if broken else contextlib.nullcontext()
    failures = []
    tuser = m.make_tuser(4, 0)
    config = gv.config(2, 2, (256,) * 4, (0, 1, 2, 0), (1, 0, 2, 0))
    constants = {lane: (60 + lane, -30 + lane) for lane in range(6)}
    samples = aligned_beats(config, tuser, constants, 5)
    beats = [m.pack_beat(r) for r in samples]
    with context:
        grid, est, _ = m.process_symbol(config, tuser, beats)
    for g in range(m.GROUPS):
        lane0, lane1 = m.unpack_estimates(est[g])
        if lane1 != (0, 0) or lane0 != (16 * 60, -16 * 30):
            failures.append(f"group {g}: serving estimates {lane0} {lane1}")
            break
        out = m.unpack_beat(grid[g])
        for p in range(m.SUBCARRIERS):
            removed = p in (expected_position(2, 0, 0), expected_position(2, 1, 0))
            if out[p] != ((0, 0) if removed else samples[g][p]):
                failures.append(f"group {g} position {p}: {out[p]}")
                break

    full = gv.config(2, 2, (256,) * 4, (0, 1, 2, 4), (1, 0, 2, 2))
    without = gv.config(2, 2, (256,) * 4, (0, 1, 2, 4), (1, 0, 2, 0))
    with context:
        three = m.process_symbol(full, tuser, beats, num_cells=3)
        four = m.process_symbol(full, tuser, beats, num_cells=4)
        reference = m.process_symbol(without, tuser, beats)
    if three != reference or four == reference:
        failures.append("cell 3 is not ignored at NUM_CELLS 3 alone")
    return failures


def saturated(value, bits):
    return complex(m.saturate(int(value.real), bits), m.saturate(int(value.imag), bits))


def smoothed(values, shift):
    out = [values[0]]
    for value in values[1:]:
        step = value - out[-1]
        out.append(out[-1] + complex(int(step.real) >> shift, int(step.imag) >> shift))
    return out


def independent_symbol(config, tuser, samples, num_cells):
    slot, symbol = tuser & 31, tuser >> 5
    lanes = [(c, p) for c in range(num_cells) for p in range(2)
             if config.cell_ports[c] > p and symbol in m.CRS_SYMBOLS]
    position = {lane: expected_position(config.cell_id[lane[0]], lane[1], symbol) for lane in lanes}
    pilot = {c: [complex(*s) for s in m.pilots(config.cell_id[c], slot, symbol)] for c in range(num_cells)}
    grid = [[complex(*y) for y in row] for row in samples]
    estimate = {lane: [0j] * m.GROUPS for lane in lanes}
    for n in range(config.passes if lanes else 0):
        despread = {lane: [] for lane in lanes}
        for g in range(m.GROUPS):
            regenerated = {lane: estimate[lane][g] * pilot[lane[0]][g] for lane in lanes}
            for lane in lanes:
                total = sum(regenerated[o] for o in lanes if position[o] == position[lane])
                value = (16 * grid[g][position[lane]] - total + regenerated[lane])
                value *= pilot[lane[0]][g].conjugate()
                despread[lane].append(saturated(value / 2, 16))
        for lane in lanes:
            backward = smoothed(smoothed(despread[lane], config.shift)[::-1], config.shift)[::-1]
            b = config.damp[n]
            estimate[lane] = [saturated(p + complex((b * int((h - p).real) + 128) >> 8,
                                                    (b * int((h - p).imag) + 128) >> 8), 16)
                              for p, h in zip(estimate[lane], backward)]
    out = []
    for g in range(m.GROUPS):
        row = list(grid[g])
        for lane in lanes:
            if lane[0] > 0:
                row[position[lane]] -= estimate[lane][g] * pilot[lane[0]][g] / 16
        out.append([(m.saturate(floor(y.real + 0.5), 10), m.saturate(floor(y.imag + 0.5), 10))
                    for y in row])
    serving = [tuple((int(estimate[(0, p)][g].real), int(estimate[(0, p)][g].imag))
                     if (0, p) in estimate else (0, 0) for p in range(2)) for g in range(m.GROUPS)]
    return out, serving


def despread_without_own(sample, position_sum, own, pilot):
    return DESPREAD_EXACT(sample, position_sum, (0, 0), pilot)


@check
def independent_sweeps(broken):
    context = patched(despread_exact=despread_without_own) if broken else contextlib.nullcontext()
    rng = random.Random(10)
    failures = []
    for k in range(24):
        cell_id = tuple(rng.choice((0, 3, 6, 7, 12, 100, 503)) for _ in range(4))
        ports = (rng.randint(1, 2),) + tuple(rng.randint(0, 2) for _ in range(3))
        damp = tuple(rng.choice((0, 1, 128, 200, 255, 256)) for _ in range(4))
        config = gv.config(rng.randint(1, 4), rng.randint(1, 4), damp, cell_id, ports)
        tuser = m.make_tuser(rng.randint(0, 19), rng.choice((0, 4, 0, 4, 2)))
        level = rng.choice((100, 511))
        samples = [[(rng.randint(-level - 1, level), rng.randint(-level - 1, level)) for _ in range(6)]
                   for _ in range(m.GROUPS)]
        num_cells = rng.choice((3, 4))
        expected = independent_symbol(config, tuser, samples, num_cells)
        with context:
            grid, est, _ = m.process_symbol(config, tuser, [m.pack_beat(r) for r in samples],
                                            num_cells=num_cells)
        if [m.unpack_beat(w) for w in grid] != expected[0]:
            failures.append(f"symbol {k} {config}: cleaned grid differs")
        if [m.unpack_estimates(w) for w in est] != expected[1]:
            failures.append(f"symbol {k} {config}: estimates differ")
    return failures


@check
def workload_cancellation(broken):
    context = patched(clean_exact=lambda y, s: y) if broken else contextlib.nullcontext()
    rng = random.Random(9)
    failures = []
    for k in range(2):
        tuser = m.make_tuser(6 + k, 4 * k)
        grid = gv.synthesize(rng, gv.WORKLOAD_CONFIG, tuser, gv.lane_gains(rng), data_gain=40, target=520)
        with context:
            out, _, _ = m.process_symbol(gv.WORKLOAD_CONFIG, tuser, grid.beats(), gv.NUM_CELLS)
        before = after = 0
        for g in range(m.GROUPS):
            cleaned = m.unpack_beat(out[g])
            for p in range(m.SUBCARRIERS):
                for i in range(2):
                    before += (grid.samples[g][p][i] - grid.reference[g][p][i]) ** 2
                    after += (cleaned[p][i] - grid.reference[g][p][i]) ** 2
        if after > before // 3:
            failures.append(f"record {k}: neighbour pilot energy only down from {before} to {after}")
    return failures


@check
def record_cell_slots(broken):
    # A wrong rule here lets every slot be programmed, as with NUM_CELLS = 4.
    saved = gv.NUM_CELLS
    gv.NUM_CELLS = m.CELL_SLOTS if broken else saved
    failures = []
    beats = [0] * m.GROUPS
    try:
        for cell_id, ports in (((1, 2, 3, 4), (2, 2, 2, 0)), ((1, 2, 3, 0), (2, 2, 2, 1))):
            try:
                gv.Record(gv.config(1, 2, (256,) * 4, cell_id, ports), m.make_tuser(1, 0), beats)
                failures.append(f"cell 3 at ID {cell_id[3]} PORTS {ports[3]} was accepted in a record")
            except ValueError:
                pass
        gv.Record(gv.config(1, 2, (256,) * 4, (1, 2, 3, 0), (2, 2, 2, 0)), m.make_tuser(1, 0), beats)
    finally:
        gv.NUM_CELLS = saved
    return failures


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true",
                        help="run every check against its wrong rule and report its failures")
    args = parser.parse_args()

    errors = 0
    for function in CHECKS:
        name = function.__name__
        try:
            failures = function(args.broken)
            control = [] if args.broken else function(True)
        except Exception as error:
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            errors += 1
            continue
        if failures:
            errors += 1
            print(f"FAIL {name}: {len(failures)} failures, first: {failures[0]}")
        elif not args.broken and not control:
            errors += 1
            print(f"FAIL {name}: passes with its wrong rule too")
        elif not args.broken:
            print(f"PASS {name} (wrong rule fails {len(control)} cases, first: {control[0]})")
        else:
            print(f"PASS {name}")
    print(f"{len(CHECKS) - errors} of {len(CHECKS)} checks passed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
