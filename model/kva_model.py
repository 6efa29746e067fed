"""Bit-exact reference model of the sunstone-kva arithmetic and of one decode step."""

import numpy as np

FLT_MAX = np.float32(3.4028234663852886e38)
MIN_NORMAL = 2.0 ** -126
LOG2E_BITS = 0x3FB8AA3B

# exponential: f has EXP_FRAC_BITS fraction bits, Horner terms EXP_TERM_BITS
EXP_FRAC_BITS = 24
EXP_TERM_BITS = 27
EXP_COEF = (93033350, 32232764, 7494171, 1204386, 253040)

# sine and cosine: u has 16 bits at 2^-17, Horner terms at 2^-18, results at 2^-16
TRIG_TERM_BITS = 18
SIN_COEF = (411690, 1661, -179489, 24613)
COS_COEF = (0, -323647, 1996, 62127)


# bit views

def bits32(x):
    return np.asarray(x, dtype=np.float32).view(np.uint32)


def from_bits32(u):
    return np.asarray(u, dtype=np.uint32).view(np.float32)


# FP32 rules

def clean(x):
    """Inputs with exponent field 0 read as zero of the same sign."""
    u = bits32(x)
    u = np.where((u & 0x7F800000) == 0, u & 0x80000000, u).astype(np.uint32)
    return from_bits32(u)


def finish(v):
    """Flush below 2^-126 keeping the sign and saturate beyond FLT_MAX; v is float64."""
    v = np.asarray(v, dtype=np.float64)
    mag = np.abs(v)
    v = np.where(mag < MIN_NORMAL, np.copysign(0.0, v), v)
    v = np.where(mag > float(FLT_MAX), np.copysign(float(FLT_MAX), v), v)
    return v.astype(np.float32)


def round_unbounded(v):
    """RNE to 24 significant bits with an unbounded exponent, then flush and saturate."""
    v = np.asarray(v, dtype=np.float64)
    tiny = np.abs(v) < 2.0 ** -100
    scale = np.where(tiny, 2.0 ** 130, 1.0)
    with np.errstate(over="ignore"):
        r = (v * scale).astype(np.float32).astype(np.float64) / scale
    return finish(r)


def mul(a, b):
    a = clean(a).astype(np.float64)
    b = clean(b).astype(np.float64)
    return round_unbounded(a * b)


def add(a, b):
    a = clean(a)
    b = clean(b)
    with np.errstate(over="ignore"):
        s = a + b
    return finish(s.astype(np.float64))


def neg(a):
    return from_bits32(bits32(a) ^ np.uint32(0x80000000))


def sub(a, b):
    return add(a, neg(b))


def greater(a, b):
    """Real-number compare, so -0.0 equals +0.0."""
    return np.asarray(a, dtype=np.float32) > np.asarray(b, dtype=np.float32)


# input formats

def e4m3_decode_int(byte):
    """E4M3 byte as a signed integer of units 2^-10 (zero, subnormal and NaN read as zero)."""
    byte = np.asarray(byte, dtype=np.int64)
    sign = (byte >> 7) & 1
    exponent = (byte >> 3) & 15
    mantissa = byte & 7
    magnitude = (8 + mantissa) << np.maximum(exponent - 1, 0)
    zero = (exponent == 0) | ((byte & 0x7F) == 0x7F)
    magnitude = np.where(zero, 0, magnitude)
    return np.where(sign == 1, -magnitude, magnitude)


def e4m3_value(byte):
    return e4m3_decode_int(byte).astype(np.float64) * 2.0 ** -9


def bf16_to_fp32(half):
    half = np.asarray(half, dtype=np.uint32)
    exponent = (half >> 7) & 0xFF
    u = np.where((exponent == 0) | (exponent == 0xFF), half & 0x8000, half) << 16
    return from_bits32(u.astype(np.uint32))


def fp4_decode(code, scale):
    """E2M1 code with its E8M0 scale, as FP32; scale 255 gives +0.0."""
    code = np.asarray(code, dtype=np.int64)
    scale = np.asarray(scale, dtype=np.int64)
    sign = (code >> 3) & 1
    field = code & 7
    exponent_code = field >> 1
    low = field & 1
    # magnitude = significand x 2^(exponent - 1), significand 1.0 or 1.5
    unbiased = np.where(exponent_code == 0, -1, exponent_code - 1)
    exponent = scale + unbiased
    mantissa = np.where(exponent_code == 0, 0, low << 22)
    u = (sign << 31) | (exponent << 23) | mantissa
    u = np.where(exponent <= 0, sign << 31, u)
    # the largest FP32 value with two significant bits, which the value multiplier takes whole
    u = np.where(exponent >= 255, (sign << 31) | 0x7F400000, u)
    u = np.where(field == 0, sign << 31, u)
    u = np.where(scale == 255, 0, u)
    return from_bits32(u.astype(np.uint32))


def bf16_round(x):
    """FP32 to BF16 bits, RNE, zero input kept with its sign, saturation to 0x7F7F."""
    u = bits32(x).astype(np.uint64)
    sign = (u >> 31) << 15
    zero = (u & 0x7F800000) == 0
    r = (u + 0x7FFF + ((u >> 16) & 1)) >> 16
    r = np.where((r & 0x7F80) == 0x7F80, sign | 0x7F7F, r)
    r = np.where(zero, sign, r)
    return r.astype(np.uint16)


# key expansion

def dot32(coef, basis):
    """Exact sum of coef[..., c] x basis[c, ...] with one RNE rounding.

    coef is (..., 32) E4M3 bytes and basis (32, N); the result is (..., N) FP32.
    """
    a = e4m3_decode_int(coef)
    b = e4m3_decode_int(basis)
    exact = a @ b
    return (exact.astype(np.float32) * np.float32(2.0 ** -18)).astype(np.float32)


# sine and cosine

def _trig_step(t, h, coef):
    return coef + ((t * h) >> 17)


def sincos_magnitudes(phase):
    """Octant-folded polynomials: returns (cos, sin) fixed-point values at 2^-16."""
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFFFFFF
    octant = (phase >> 29) & 1
    low = phase & 0x1FFFFFFF
    w = np.where(octant == 1, low ^ 0x1FFFFFFF, low)
    t = w >> 13
    s_h = _trig_step(t, SIN_COEF[3], SIN_COEF[2])
    s_h = _trig_step(t, s_h, SIN_COEF[1])
    s_h = _trig_step(t, s_h, SIN_COEF[0])
    sine = (t * s_h) >> 19
    c_h = _trig_step(t, COS_COEF[3], COS_COEF[2])
    c_h = _trig_step(t, c_h, COS_COEF[1])
    c_h = _trig_step(t, c_h, COS_COEF[0])
    cosine = (1 << 16) + ((t * c_h) >> 19)
    first = np.where(octant == 1, sine, cosine)
    second = np.where(octant == 1, cosine, sine)
    return first, second


def fixed16_to_fp32(magnitude, negative):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    value = magnitude.astype(np.float64) * 2.0 ** -16
    value = np.where(negative & (magnitude != 0), -value, value)
    return value.astype(np.float32)


def sincos(phase):
    """cos and sin of 2 pi phase / 2^32 as FP32 with at most 16 significant bits."""
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFFFFFF
    quadrant = phase >> 30
    cos_q, sin_q = sincos_magnitudes(phase)
    cos_mag = np.choose(quadrant, [cos_q, sin_q, cos_q, sin_q])
    sin_mag = np.choose(quadrant, [sin_q, cos_q, sin_q, cos_q])
    cos_negative = (quadrant == 1) | (quadrant == 2)
    sin_negative = quadrant >= 2
    return fixed16_to_fp32(cos_mag, cos_negative), fixed16_to_fp32(sin_mag, sin_negative)


# exponential

LOG2E = from_bits32(np.uint32(LOG2E_BITS))


def exp_fixed(y):
    """2^y for y <= 0 given as FP32: returns FP32."""
    u = bits32(y).astype(np.int64)
    exponent = (u >> 23) & 0xFF
    significand = np.where(exponent == 0, 0, (u & 0x7FFFFF) | 0x800000)
    positive = (u >> 31) == 0
    significand = np.where(positive, 0, significand)
    # |y| x 2^24 truncated, with |y| = significand x 2^(exponent - 150)
    shift = exponent - 150 + EXP_FRAC_BITS
    big = (shift >= 8) & (significand != 0)
    magnitude = np.where(shift >= 0, significand << np.clip(shift, 0, 7), significand >> np.clip(-shift, 0, 63))
    whole = magnitude >> EXP_FRAC_BITS
    fraction = (-magnitude) & ((1 << EXP_FRAC_BITS) - 1)
    n = -whole - (fraction != 0)
    h = np.full_like(fraction, EXP_COEF[4])
    for k in (3, 2, 1, 0):
        h = EXP_COEF[k] + ((fraction * h) >> EXP_FRAC_BITS)
    drop = EXP_FRAC_BITS + EXP_TERM_BITS - 23
    mantissa = (fraction * h + (1 << (drop - 1))) >> drop
    biased = n + 127
    out = (biased << 23) | mantissa
    out = np.where(big | (biased <= 0), 0, out)
    return from_bits32(out.astype(np.uint32))


def exp(x):
    """e^x for x <= 0; a positive input is taken as 0."""
    y = mul(x, LOG2E)
    return exp_fixed(y)


# reciprocal

def recip(x):
    """1/x, correctly rounded RNE, flushed and saturated; 1/(+-0) = +-FLT_MAX."""
    u = bits32(x).astype(np.int64)
    sign = u >> 31
    exponent = (u >> 23) & 0xFF
    mantissa = u & 0x7FFFFF
    m = mantissa | 0x800000
    quotient = (1 << 48) // m
    remainder = (1 << 48) - quotient * m
    exact = mantissa == 0
    half = quotient >> 1
    guard = quotient & 1
    sticky = remainder != 0
    rounded = half + (guard & (sticky | (half & 1)))
    carry = rounded >> 24
    biased = np.where(exact, 254 - exponent, 253 - exponent + carry)
    out_mantissa = np.where(exact | (carry == 1), 0, rounded & 0x7FFFFF)
    out = (sign << 31) | (np.clip(biased, 0, 255) << 23) | out_mantissa
    out = np.where(biased <= 0, sign << 31, out)
    out = np.where(biased >= 255, (sign << 31) | 0x7F7FFFFF, out)
    out = np.where(exponent == 0, (sign << 31) | 0x7F7FFFFF, out)
    return from_bits32(out.astype(np.uint32))


# decode step

PARTS = 4
PAGE_TOKENS = 32
PAGE_BYTES = 4096
VALUE_OFFSET = 1024
GROUP_BYTES = 272


def page_coefficients(frame):
    return np.asarray(frame[:VALUE_OFFSET], dtype=np.uint8).reshape(PAGE_TOKENS, 32)


def page_values(frame):
    """FP32 values (32 tokens x 128 elements) of one page."""
    frame = np.asarray(frame, dtype=np.uint8)
    groups = frame[VALUE_OFFSET:VALUE_OFFSET + 8 * GROUP_BYTES].reshape(8, GROUP_BYTES)
    scales = groups[:, :16].reshape(32, 4).astype(np.int64)
    rows = groups[:, 16:].reshape(32, 4, 16).astype(np.int64)
    codes = np.stack([rows & 15, rows >> 4], axis=-1).reshape(32, 4, 32)
    values = fp4_decode(codes, scales[:, :, None])
    return values.reshape(32, 128)


def token_scores(keys, cos, sin, query):
    """keys (N, 128), cos and sin (N, 64), query FP32 (128): scores (N,)."""
    k0 = keys[:, :64]
    k1 = keys[:, 64:]
    r0 = sub(mul(k0, cos), mul(k1, sin))
    r1 = add(mul(k0, sin), mul(k1, cos))
    t = add(mul(query[None, :64], r0), mul(query[None, 64:], r1))
    partial = np.zeros((keys.shape[0], 4), dtype=np.float32)
    for i in range(64):
        partial[:, i % 4] = add(partial[:, i % 4], t[:, i])
    return add(add(partial[:, 0], partial[:, 1]), add(partial[:, 2], partial[:, 3]))


def step(basis, query, freq, frames, length, pos0, pass_tokens=4):
    """One decode step.

    basis: (32, 128) E4M3 bytes, basis[c][j]; query: 128 BF16 codes; freq: 64 unsigned
    32-bit words; frames: one 4096-byte array per page of the step, in page order;
    length: L; pos0: position of token 0. Returns (outputs as 128 BF16 codes, state),
    with state holding each partition's m, l, empty flag and acc.
    """
    basis = np.asarray(basis, dtype=np.uint8)
    query32 = bf16_to_fp32(query)
    freq = np.asarray(freq, dtype=np.uint64)
    pages = (length + PAGE_TOKENS - 1) // PAGE_TOKENS

    # keys, rotation and scores of every token
    coefficients = np.concatenate([page_coefficients(frames[k]) for k in range(pages)])[:length]
    values = np.concatenate([page_values(frames[k]) for k in range(pages)])[:length]
    keys = dot32(coefficients, basis)
    position = (np.uint64(pos0) + np.arange(length, dtype=np.uint64)) & np.uint64(0xFFFFFFFF)
    phase = (position[:, None] * freq[None, :]) & np.uint64(0xFFFFFFFF)
    cos, sin = sincos(phase.astype(np.int64))
    scores = token_scores(keys, cos, sin, query32)

    # token slots of every pass in every partition
    streams = []
    for p in range(PARTS):
        own = [np.arange(32 * k, min(32 * k + 32, length)) for k in range(p, pages, PARTS)]
        streams.append(np.concatenate(own) if own else np.zeros(0, dtype=np.int64))
    passes = max((len(s) + pass_tokens - 1) // pass_tokens for s in streams)
    slots = np.full((PARTS, passes * pass_tokens), -1, dtype=np.int64)
    for p in range(PARTS):
        slots[p, :len(streams[p])] = streams[p]
    slots = slots.reshape(PARTS, passes, pass_tokens)

    m = np.zeros(PARTS, dtype=np.float32)
    l = np.zeros(PARTS, dtype=np.float32)
    empty = np.ones(PARTS, dtype=bool)
    acc = np.zeros((PARTS, 128), dtype=np.float32)
    zero = np.zeros(PARTS, dtype=np.float32)
    for j in range(passes):
        index = slots[:, j, :]
        valid = index >= 0
        s = np.where(valid, scores[np.maximum(index, 0)], np.float32(0)).astype(np.float32)
        active = valid.any(axis=1)

        # running maximum
        m_new = m.copy()
        started = ~empty
        for t in range(pass_tokens):
            take = valid[:, t] & (~started | greater(s[:, t], m_new))
            m_new = np.where(take, s[:, t], m_new).astype(np.float32)
            started = started | valid[:, t]
        alpha = exp(sub(m, m_new))
        p = np.stack([np.where(valid[:, t], exp(sub(s[:, t], m_new)), zero) for t in range(pass_tokens)], axis=1)
        psum = p[:, 0]
        for t in range(1, pass_tokens):
            psum = add(psum, p[:, t])
        l_new = np.where(empty, psum, add(mul(alpha, l), psum))

        # value pass
        first_seen = np.zeros(PARTS, dtype=bool)
        for t in range(pass_tokens):
            v = values[np.maximum(index[:, t], 0)]
            tv = mul(p[:, t:t + 1], v)
            scaled = add(mul(alpha[:, None], acc), tv)
            summed = add(acc, tv)
            first = valid[:, t] & ~first_seen
            result = np.where((first & empty)[:, None], tv, np.where(first[:, None], scaled, summed))
            acc = np.where(valid[:, t:t + 1], result, acc).astype(np.float32)
            first_seen = first_seen | valid[:, t]

        m = np.where(active, m_new, m).astype(np.float32)
        l = np.where(active, l_new, l).astype(np.float32)
        empty = empty & ~active

    out = merge(m, l, empty, acc)
    state = {"m": m, "l": l, "empty": empty, "acc": acc}
    return out, state


def merge(m, l, empty, acc):
    """Combine the partitions' results into 128 BF16 codes."""
    present = [p for p in range(len(m)) if not empty[p]]
    top = m[present[0]]
    for p in present[1:]:
        if greater(m[p], top):
            top = m[p]
    lsum = None
    num = None
    for p in range(len(m)):
        if empty[p]:
            term_l = np.float32(0)
            term_a = np.zeros(acc.shape[1], dtype=np.float32)
        else:
            w = exp(sub(m[p], top))
            term_l = mul(w, l[p])
            term_a = mul(w, acc[p])
        lsum = term_l if lsum is None else add(lsum, term_l)
        num = term_a if num is None else add(num, term_a)
    r = recip(lsum)
    return bf16_round(mul(num, r))
