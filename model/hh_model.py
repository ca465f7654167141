import math
from collections import namedtuple

Bfp = namedtuple("Bfp", "i q e")

EXPONENT_MAX = 127
EXPONENT_MIN = -127
FLAG_EXPONENT = -128
ENGINE_EXPONENT_BITS = 12

FLAG_ZERO_REFERENCE = 1
FLAG_OVERFLOW = 2
FLAG_NOT_SETTLED = 3
FLAG_LOCK_LOST = 4

ZERO = Bfp(0, 0, 0)
ONE = Bfp(1 << 26, 0, -26)

FORWARD = 0
REVERSE = 1


def flag(code):
    return Bfp(code, 0, FLAG_EXPONENT)


def is_flag(value):
    return value.e == FLAG_EXPONENT


# NCO AND WINDOW TABLES

def nco_tables():
    cosine = [math.floor(32767 * math.cos(2 * math.pi * j / 16) + 0.5) for j in range(16)]
    sine = [math.floor(32767 * math.sin(2 * math.pi * j / 16) + 0.5) for j in range(16)]
    return cosine, sine


def ramp_table():
    return [math.floor(32768 * (1 - math.cos(math.pi * (n + 1) / 17)) / 2 + 0.5) for n in range(16)]


COS, SIN = nco_tables()
RAMP = ramp_table()


def nco_index(phase):
    return (phase >> 28) & 15


def nco_step(phase, if_index):
    return (phase + (if_index << 28)) & 0xFFFFFFFF


def window(dwell):
    weights = []
    for n in range(dwell):
        if n < 16:
            weights.append(RAMP[n])
        elif n < dwell - 16:
            weights.append(32768)
        else:
            weights.append(32768 - RAMP[n - (dwell - 16)])
    return weights


# MIXER

def mix(x, j):
    return (x * COS[j]) >> 13, (x * -SIN[j]) >> 13


def mix_period(wave, if_index, j0=0):
    # Sample i of a 16-set period is taken with table index j0 + k * i.
    return [mix(wave[i], (j0 + if_index * i) & 15) for i in range(16)]


# ACCUMULATION

def accumulate(mixed, dwell):
    weights = window(dwell)
    sum_i = 0
    sum_q = 0
    for n in range(dwell):
        mi, mq = mixed[n]
        sum_i += mi * weights[n]
        sum_q += mq * weights[n]
    return sum_i, sum_q


def block_sum(mixed):
    return sum(m[0] for m in mixed), sum(m[1] for m in mixed)


def periodic_accumulation(period_sum, dwell):
    scale = 2048 * (dwell - 16)
    return scale * period_sum[0], scale * period_sum[1]


# BLOCK FLOATING POINT

def bit_length(v):
    return v.bit_length() if v >= 0 else (-v - 1).bit_length()


def normalize(i, q, e):
    if i == 0 and q == 0:
        return ZERO

    shift = max(bit_length(i), bit_length(q)) - 27
    if shift <= 0:
        return Bfp(i << -shift, q << -shift, e + shift)

    while True:
        half = 1 << (shift - 1)
        mi = (i + half) >> shift
        mq = (q + half) >> shift
        if mi != 1 << 27 and mq != 1 << 27:
            return Bfp(mi, mq, e + shift)
        shift += 1


def is_zero(x):
    return x.i == 0 and x.q == 0


def mul(x, y):
    if is_zero(x) or is_zero(y):
        return ZERO
    return normalize(x.i * y.i - x.q * y.q, x.i * y.q + x.q * y.i, x.e + y.e)


def add(x, y):
    if is_zero(y):
        return x
    if is_zero(x):
        return y
    top = max(x.e, y.e)
    dx = top - x.e
    dy = top - y.e
    return normalize((x.i >> dx) + (y.i >> dy), (x.q >> dx) + (y.q >> dy), top)


def sub(x, y):
    if is_zero(y):
        return x
    negated = Bfp(-y.i, -y.q, y.e)
    if is_zero(x):
        return normalize(negated.i, negated.q, negated.e)
    return add(x, negated)


def conj(x):
    return Bfp(x.i, -x.q, x.e)


def recip_seed(m):
    top = m >> 19
    return (1 << 35) // (2 * top + 1)


def recip_quotient(m):
    # Two Newton-Raphson steps from an 8-bit seed leave q within one of the floor, and the
    # remainder correction takes out that last step.
    assert (1 << 26) <= m < (1 << 27)
    q = recip_seed(m)
    for _ in range(2):
        q += (q * ((1 << 53) - m * q)) >> 53

    steps = 0
    remainder = (1 << 53) - m * q
    while remainder < 0:
        q -= 1
        remainder += m
        steps += 1
    while remainder >= m:
        q += 1
        remainder -= m
        steps += 1
    return q, steps


def recip(x):
    m, _, e = normalize(x.i * x.i + x.q * x.q, 0, 2 * x.e)
    q, _ = recip_quotient(m)
    return mul(conj(x), normalize(q, 0, -53 - e))


# CORRECTION

def correct_steps(a, br, bt, terms):
    ed, es, er, ex, el, et = terms
    v = {}
    v["u1"] = mul(ed, a)
    v["u2"] = mul(ex, a)
    v["u3"] = mul(er, a)
    v["D"] = sub(br, v["u1"])
    v["T"] = sub(bt, v["u2"])
    v["u4"] = mul(es, v["D"])
    v["N"] = add(v["u3"], v["u4"])
    v["G"] = mul(et, v["N"])
    if is_zero(a) or is_zero(v["G"]):
        return v, None
    v["R"] = recip(v["G"])
    v["u5"] = mul(v["D"], et)
    v["S11"] = mul(v["u5"], v["R"])
    v["u6"] = mul(el, v["S11"])
    v["W"] = sub(ONE, v["u6"])
    v["u7"] = mul(v["T"], er)
    v["u8"] = mul(v["u7"], v["W"])
    v["S21"] = mul(v["u8"], v["R"])
    return v, (v["S11"], v["S21"])


def engine_exponent_ok(values):
    limit = 1 << (ENGINE_EXPONENT_BITS - 1)
    return all(-limit <= x.e < limit for x in values)


def to_trace(value):
    if value.e > EXPONENT_MAX:
        return flag(FLAG_OVERFLOW)
    if value.e < EXPONENT_MIN:
        return ZERO
    return value


def correct(a, br, bt, terms):
    steps, results = correct_steps(a, br, bt, terms)
    assert engine_exponent_ok(list(steps.values()))
    if results is None:
        return flag(FLAG_ZERO_REFERENCE), flag(FLAG_ZERO_REFERENCE)
    return to_trace(results[0]), to_trace(results[1])


def direction_receivers(values, direction):
    a1, b1, a2, b2 = values
    if direction == FORWARD:
        return a1, b1, b2
    return a2, b2, b1


# WORDS

def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(x):
    assert -(1 << 27) <= x.i < (1 << 27) and -(1 << 27) <= x.q < (1 << 27)
    assert FLAG_EXPONENT <= x.e <= EXPONENT_MAX
    return (field(x.i, 28) << 36) | (field(x.q, 28) << 8) | field(x.e, 8)


def unpack_word(word):
    return Bfp(signed(word >> 36, 28), signed(word >> 8, 28), signed(word, 8))


def pack_table_entry(dwell, threshold, forward, reverse):
    assert 0 <= dwell < (1 << 16) and 0 <= threshold < (1 << 14)
    return dwell | (threshold << 16) | (int(bool(forward)) << 30) | (int(bool(reverse)) << 31)


def unpack_table_entry(entry):
    return entry & 0xFFFF, (entry >> 16) & 0x3FFF, bool(entry >> 30 & 1), bool(entry >> 31 & 1)


def dwell_valid(dwell):
    return dwell >= 32 and dwell % 16 == 0


# SETTLING

def block_sums(sets, j0, if_index):
    sums = []
    for receiver in range(4):
        sum_i = 0
        sum_q = 0
        for n, samples in enumerate(sets):
            mi, mq = mix(samples[receiver], (j0 + if_index * n) & 15)
            sum_i += mi
            sum_q += mq
        sums.append((sum_i, sum_q))
    return sums


def blocks_agree(previous, current, threshold):
    for (pi, pq), (ci, cq) in zip(previous, current):
        if abs(ci - pi) > threshold or abs(cq - pq) > threshold:
            return False
    return True


def settle(blocks, threshold, settle_limit):
    limit = max(settle_limit, 2)
    previous = None
    for count, current in enumerate(blocks, start=1):
        if previous is not None and blocks_agree(previous, current, threshold):
            return count
        if count == limit:
            return None
        previous = current
    raise ValueError("input ended before settling finished")


# DIRECTION AND SWEEP

def measure(source, if_index, j0, dwell, threshold, settle_limit, periodic=False):
    # source(n) gives the four samples of set n counted from the first settling set,
    # and j0 is the NCO table index of that set.
    def index(n):
        return (j0 + if_index * n) & 15

    def blocks():
        start = 0
        while True:
            yield block_sums([source(start + n) for n in range(16)], index(start), if_index)
            start += 16

    settled = settle(blocks(), threshold, settle_limit)
    if settled is None:
        return None, None

    start = 16 * settled
    values = []
    for receiver in range(4):
        if periodic:
            mixed = [mix(source(start + n)[receiver], index(start + n)) for n in range(16)]
            sums = periodic_accumulation(block_sum(mixed), dwell)
        else:
            mixed = [mix(source(start + n)[receiver], index(start + n)) for n in range(dwell)]
            sums = accumulate(mixed, dwell)
        values.append(normalize(*sums, 0))
    return values, settled


def measure_periodic(waves, if_index, dwell, j0=0):
    values = []
    for wave in waves:
        total = block_sum(mix_period(wave, if_index, j0))
        values.append(normalize(*periodic_accumulation(total, dwell), 0))
    return values


def sweep(table, waves, terms, if_index, first_point=0, last_point=511, settle_limit=16, trace=None, j0=0):
    # waves[(point, direction)] holds four 16-periodic waveforms whose sample 0 meets NCO index j0,
    # and terms[(point, direction)] the six error terms.
    trace = dict(trace or {})
    flagged = 0
    for point in range(first_point, last_point + 1):
        dwell, threshold, forward, reverse = unpack_table_entry(table[point])
        for direction, selected in ((FORWARD, forward), (REVERSE, reverse)):
            if not selected:
                continue

            wave = waves[(point, direction)]
            values, _ = measure(lambda n: [w[n % 16] for w in wave], if_index, j0, dwell, threshold,
                                settle_limit, periodic=True)
            if values is None:
                first = second = flag(FLAG_NOT_SETTLED)
            else:
                first, second = correct(*direction_receivers(values, direction), terms[(point, direction)])
                flagged += is_flag(first) or is_flag(second)

            trace[(point, 2 * direction)] = pack_word(first)
            trace[(point, 2 * direction + 1)] = pack_word(second)
    return trace, flagged
