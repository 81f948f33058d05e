# =============================================================================
# crsic_model.py  Bit-exact reference model of the canceller
# =============================================================================

from collections import Counter
from dataclasses import dataclass
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

GROUPS          = 200
SUBCARRIERS     = 6
CELL_SLOTS      = 4
LANE_SLOTS      = 2 * CELL_SLOTS
SAMPLE_BITS     = 10
ESTIMATE_BITS   = 16
PILOT_BITS      = 18
SUM_BITS        = 21
DIFFERENCE_BITS = 17
PRODUCT_BITS    = 27
MAX_BEATS       = 256

GOLD_OFFSET     = 1600
GROUP_OFFSET    = 10
REWIND_INDEX    = GOLD_OFFSET + 2 * GROUP_OFFSET

CRS_SYMBOLS     = (0, 4)

# -----------------------------------------------------------------------------
# Configuration word
# -----------------------------------------------------------------------------

CFG_ENABLE     = 0
CFG_PASSES     = 1
CFG_SHIFT      = 4
CFG_DAMP       = 7
CFG_CELL_ID    = 43
CFG_CELL_PORTS = 79
CFG_WIDTH      = 87


def _field(word, offset, width):
    return (word >> offset) & ((1 << width) - 1)


@dataclass(frozen=True)
class Config:
    enable: int = 0
    passes: int = 1
    shift: int = 2
    damp: tuple = (256, 256, 256, 256)
    cell_id: tuple = (0, 0, 0, 0)
    cell_ports: tuple = (2, 0, 0, 0)

    def check(self):
        if not 1 <= self.passes <= 4:
            raise ValueError(f"PASSES {self.passes} out of range 1..4")
        if not 1 <= self.shift <= 4:
            raise ValueError(f"SHIFT {self.shift} out of range 1..4")
        if len(self.damp) != 4 or any(not 0 <= b <= 256 for b in self.damp):
            raise ValueError(f"damping {self.damp} out of range 0..256")
        if len(self.cell_id) != CELL_SLOTS or any(not 0 <= n <= 503 for n in self.cell_id):
            raise ValueError(f"cell IDs {self.cell_id} out of range 0..503")
        if len(self.cell_ports) != CELL_SLOTS or any(not 0 <= p <= 2 for p in self.cell_ports):
            raise ValueError(f"port counts {self.cell_ports} out of range 0..2")
        if self.cell_ports[0] == 0:
            raise ValueError("the serving cell needs at least one port")

    def word(self):
        self.check()
        word = (self.enable & 1) << CFG_ENABLE
        word |= self.passes << CFG_PASSES
        word |= self.shift << CFG_SHIFT
        for n, b in enumerate(self.damp):
            word |= b << (CFG_DAMP + 9 * n)
        for c in range(CELL_SLOTS):
            word |= self.cell_id[c] << (CFG_CELL_ID + 9 * c)
            word |= self.cell_ports[c] << (CFG_CELL_PORTS + 2 * c)
        return word

    @classmethod
    def from_word(cls, word):
        return cls(
            enable=_field(word, CFG_ENABLE, 1),
            passes=_field(word, CFG_PASSES, 3),
            shift=_field(word, CFG_SHIFT, 3),
            damp=tuple(_field(word, CFG_DAMP + 9 * n, 9) for n in range(4)),
            cell_id=tuple(_field(word, CFG_CELL_ID + 9 * c, 9) for c in range(CELL_SLOTS)),
            cell_ports=tuple(_field(word, CFG_CELL_PORTS + 2 * c, 2) for c in range(CELL_SLOTS)),
        )


CFG_DEFAULT = Config().word()


def as_config(config):
    if isinstance(config, Config):
        return config
    return Config.from_word(config)


def split_tuser(tuser):
    return tuser & 0x1F, (tuser >> 5) & 0x7


def make_tuser(slot, symbol):
    return (slot & 0x1F) | ((symbol & 0x7) << 5)


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def unpack_beat(word):
    samples = []
    for i in range(SUBCARRIERS):
        real = to_signed(word >> (20 * i), SAMPLE_BITS)
        imag = to_signed(word >> (20 * i + 10), SAMPLE_BITS)
        samples.append((real, imag))
    return samples


def pack_beat(samples):
    word = 0
    for i, (real, imag) in enumerate(samples):
        check_width(real, SAMPLE_BITS)
        check_width(imag, SAMPLE_BITS)
        word |= to_unsigned(real, SAMPLE_BITS) << (20 * i)
        word |= to_unsigned(imag, SAMPLE_BITS) << (20 * i + 10)
    return word


def pack_estimates(lane0, lane1):
    word = 0
    for k, value in enumerate((lane0[0], lane0[1], lane1[0], lane1[1])):
        check_width(value, ESTIMATE_BITS)
        word |= to_unsigned(value, ESTIMATE_BITS) << (16 * k)
    return word


def unpack_estimates(word):
    values = [to_signed(word >> (16 * k), ESTIMATE_BITS) for k in range(4)]
    return (values[0], values[1]), (values[2], values[3])


# -----------------------------------------------------------------------------
# Pilots
# -----------------------------------------------------------------------------

def c_init(cell_id, slot, symbol):
    return (1 << 10) * (7 * (slot + 1) + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def gold_sequence(init, length):
    x1 = [1] + [0] * 30
    x2 = [(init >> k) & 1 for k in range(31)]
    for n in range(GOLD_OFFSET + length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


_pilot_cache = {}


def pilot_bits(cell_id, slot, symbol):
    key = c_init(cell_id, slot, symbol)
    if key not in _pilot_cache:
        c = gold_sequence(key, 2 * (GROUPS + GROUP_OFFSET))
        bits = []
        for g in range(GROUPS):
            m = g + GROUP_OFFSET
            bits.append((c[2 * m], c[2 * m + 1]))
        _pilot_cache[key] = tuple(bits)
    return _pilot_cache[key]


def pilots(cell_id, slot, symbol):
    return [(1 - 2 * b0, 1 - 2 * b1) for b0, b1 in pilot_bits(cell_id, slot, symbol)]


def x2_seed(cell_id, slot, symbol):
    # Bit k is x2(1620 + k), the state a generator is rewound to for group 0.
    x2 = [(c_init(cell_id, slot, symbol) >> k) & 1 for k in range(31)]
    for n in range(REWIND_INDEX):
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return sum(x2[REWIND_INDEX + k] << k for k in range(31))


def x1_rewind_state():
    x1 = [1] + [0] * 30
    for n in range(REWIND_INDEX):
        x1.append(x1[n + 3] ^ x1[n])
    return sum(x1[REWIND_INDEX + k] << k for k in range(31))


def pilot_position(cell_id, port, symbol):
    v = 0 if (port, symbol) in ((0, 0), (1, 4)) else 3
    return (v + cell_id % 6) % 6


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def check_width(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{value} does not fit {bits} signed bits")
    return value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def regenerate(estimate, pilot):
    p_real, p_imag = estimate
    s_real, s_imag = pilot
    real = p_real * s_real - p_imag * s_imag
    imag = p_real * s_imag + p_imag * s_real
    return check_width(real, PILOT_BITS), check_width(imag, PILOT_BITS)


def despread_exact(sample, position_sum, own, pilot):
    a = 16 * sample[0] - position_sum[0] + own[0]
    b = 16 * sample[1] - position_sum[1] + own[1]
    s_real, s_imag = pilot
    real = a * s_real + b * s_imag
    imag = b * s_real - a * s_imag
    if real & 1 or imag & 1:
        raise ArithmeticError(f"despread of {sample} {position_sum} {own} is odd")
    return real >> 1, imag >> 1


def despread(sample, position_sum, own, pilot):
    real, imag = despread_exact(sample, position_sum, own, pilot)
    return saturate(real, ESTIMATE_BITS), saturate(imag, ESTIMATE_BITS)


def smooth_step(previous, value, shift):
    return previous + ((value - previous) >> shift)


def smooth_step_folded(previous, value, shift):
    return (((1 << shift) - 1) * previous + value) >> shift


def smooth(values, shift, step=smooth_step):
    out = []
    state = None
    for value in values:
        state = value if state is None else step(state, value, shift)
        out.append(state)
    return out


def damp(previous, current, b):
    difference = check_width(current - previous, DIFFERENCE_BITS)
    product = check_width(b * difference, PRODUCT_BITS)
    return saturate(previous + ((product + 128) >> 8), ESTIMATE_BITS)


def clean_exact(sample, position_sum):
    return (16 * sample - position_sum + 8) >> 4


def clean(sample, position_sum):
    return saturate(clean_exact(sample, position_sum), SAMPLE_BITS)


# -----------------------------------------------------------------------------
# Sweeps
# -----------------------------------------------------------------------------

class Flags(NamedTuple):
    stored: bool
    frame_error: bool
    symbol_error: bool


def lane_layout(config, symbol, num_cells=CELL_SLOTS):
    config = as_config(config)
    positions = []
    active = []
    for lane in range(LANE_SLOTS):
        cell, port = divmod(lane, 2)
        positions.append(pilot_position(config.cell_id[cell], port, symbol))
        active.append(cell < num_cells and config.cell_ports[cell] > port and symbol in CRS_SYMBOLS)
    return positions, active


def _position_sums(regenerated, positions, included):
    sums = [[0, 0] for _ in range(SUBCARRIERS)]
    for lane in range(LANE_SLOTS):
        if included[lane]:
            sums[positions[lane]][0] += regenerated[lane][0]
            sums[positions[lane]][1] += regenerated[lane][1]
    for total in sums:
        check_width(total[0], SUM_BITS)
        check_width(total[1], SUM_BITS)
    return sums


def _regenerate_all(estimates, cell_pilots, active, g, stats, sweep):
    regenerated = []
    for lane in range(LANE_SLOTS):
        if not active[lane]:
            regenerated.append((0, 0))
            continue
        r = regenerate(estimates[lane][g], cell_pilots[lane // 2][g])
        if stats is not None:
            stats[f"{sweep}_r_real_65536"] += r[0] == 65536
            stats[f"{sweep}_r_imag_65536"] += r[1] == 65536
            stats["regenerated_wide"] += sum(v != saturate(v, ESTIMATE_BITS) for v in r)
        regenerated.append(r)
    return regenerated


def run_sweeps(config, tuser, samples, num_cells=CELL_SLOTS, stats=None, trace=None):
    config = as_config(config)
    slot, symbol = split_tuser(tuser)
    positions, active = lane_layout(config, symbol, num_cells)
    cell_pilots = [pilots(config.cell_id[c], slot, symbol) for c in range(CELL_SLOTS)]
    zero = [(0, 0)] * GROUPS
    previous = [zero for _ in range(LANE_SLOTS)]
    passes = config.passes if any(active) else 0

    for n in range(passes):
        b = config.damp[n]

        # Forward sweep
        despread_values = [list(zero) for _ in range(LANE_SLOTS)]
        for g in range(GROUPS):
            regenerated = _regenerate_all(previous, cell_pilots, active, g, stats, "forward")
            sums = _position_sums(regenerated, positions, active)
            for lane in range(LANE_SLOTS):
                if active[lane]:
                    p = positions[lane]
                    exact = despread_exact(samples[g][p], sums[p], regenerated[lane],
                                           cell_pilots[lane // 2][g])
                    x = (saturate(exact[0], ESTIMATE_BITS), saturate(exact[1], ESTIMATE_BITS))
                    if stats is not None:
                        stats["despread_saturated"] += (x[0] != exact[0]) + (x[1] != exact[1])
                    despread_values[lane][g] = x

        forward = []
        current = []
        for lane in range(LANE_SLOTS):
            if not active[lane]:
                forward.append(zero)
                current.append(zero)
                continue
            values = despread_values[lane]
            forward_real = smooth([x[0] for x in values], config.shift)
            forward_imag = smooth([x[1] for x in values], config.shift)
            forward.append(list(zip(forward_real, forward_imag)))

            # Backward sweep
            backward_real = smooth(forward_real[::-1], config.shift)[::-1]
            backward_imag = smooth(forward_imag[::-1], config.shift)[::-1]
            estimates = []
            for g in range(GROUPS):
                p_real, p_imag = previous[lane][g]
                h_real, h_imag = backward_real[g], backward_imag[g]
                if stats is not None and b == 256:
                    stats["full_damping_negative"] += (h_real < p_real) + (h_imag < p_imag)
                estimates.append((damp(p_real, h_real, b), damp(p_imag, h_imag, b)))
            current.append(estimates)

        if trace is not None:
            trace.setdefault("despread", []).append(despread_values)
            trace.setdefault("forward", []).append(forward)
            trace.setdefault("estimate", []).append(current)
        previous = current

    # Output sweep
    neighbours = [active[lane] and lane >= 2 for lane in range(LANE_SLOTS)]
    grid = []
    serving = []
    for g in range(GROUPS):
        regenerated = _regenerate_all(previous, cell_pilots, neighbours, g, stats, "output")
        sums = _position_sums(regenerated, positions, neighbours)
        cleaned = []
        for p in range(SUBCARRIERS):
            exact = [clean_exact(samples[g][p][k], sums[p][k]) for k in range(2)]
            values = [saturate(v, SAMPLE_BITS) for v in exact]
            if stats is not None:
                stats["grid_sum_half"] += sum(sums[p][k] % 16 == 8 for k in range(2))
                stats["grid_saturated"] += sum(values[k] != exact[k] for k in range(2))
            cleaned.append(tuple(values))
        grid.append(cleaned)
        serving.append((previous[0][g], previous[1][g]))
    return grid, serving


# -----------------------------------------------------------------------------
# Symbol
# -----------------------------------------------------------------------------

def frame(beat_count):
    if not 1 <= beat_count <= MAX_BEATS:
        raise ValueError(f"{beat_count} beats outside 1..{MAX_BEATS}")
    stored = beat_count >= GROUPS
    frame_error = beat_count != GROUPS
    return stored, frame_error


def process_symbol(config, tuser, beats, num_cells=CELL_SLOTS, stats=None, trace=None):
    """TLAST is taken to be on the last of `beats`. Returns grid beats, estimate beats, flags."""
    config = as_config(config)
    config.check()
    if not config.enable:
        frame(len(beats))
        return [], [], Flags(False, False, False)

    slot, symbol = split_tuser(tuser)
    stored, frame_error = frame(len(beats))
    symbol_error = symbol not in CRS_SYMBOLS
    flags = Flags(stored, frame_error, symbol_error)
    if not stored:
        return [], [], flags

    samples = [unpack_beat(word) for word in beats[:GROUPS]]
    grid, serving = run_sweeps(config, tuser, samples, num_cells, stats, trace)
    grid_beats = [pack_beat(cleaned) for cleaned in grid]
    est_beats = [pack_estimates(lane0, lane1) for lane0, lane1 in serving]
    return grid_beats, est_beats, flags


def new_stats():
    return Counter()
