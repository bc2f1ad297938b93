import numpy as np

E2M1_HALF_UNITS = (0, 1, 2, 3, 4, 6, 8, 12)
SCALE_NAN = 255
CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
BLOCK = 32


def e2m1_half(code):
    magnitude = E2M1_HALF_UNITS[code & 7]
    return -magnitude if code & 8 else magnitude


def int8_value(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


def block_sum(weight_codes, activations):
    total = 0
    for code, x in zip(weight_codes, activations):
        total += int8_value(x) * e2m1_half(code)
    return total


def round_shift(value, shift):
    # round value / 2^shift to the nearest integer, ties to even
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_fp32(sign, magnitude, exponent):
    # sign, integer magnitude and exponent of magnitude * 2^exponent, rounded once
    if magnitude == 0:
        return sign << 31
    width = magnitude.bit_length()
    unbiased = exponent + width - 1

    if unbiased >= -126:
        mantissa = round_shift(magnitude, width - 24)
        if mantissa >> 24:
            mantissa >>= 1
            unbiased += 1
        if unbiased > 127:
            return (sign << 31) | POSITIVE_INF
        return (sign << 31) | ((unbiased + 127) << 23) | (mantissa & 0x7FFFFF)

    # subnormal range counts in units of 2^-149, and a carry into 2^23 lands on the smallest normal
    quanta = round_shift(magnitude, -(exponent + 149))
    return (sign << 31) | quanta


def block_value(total, weight_scale, activation_scale):
    if weight_scale == SCALE_NAN or activation_scale == SCALE_NAN:
        return CANONICAL_NAN
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return to_fp32(sign, abs(total), weight_scale + activation_scale - 255)


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp_add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    sign_a, exp_a, man_a = a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF
    sign_b, exp_b, man_b = b >> 31, (b >> 23) & 0xFF, b & 0x7FFFFF

    # infinities
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else CANONICAL_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # both zero
    if exp_a == 0 and man_a == 0 and exp_b == 0 and man_b == 0:
        return (sign_a & sign_b) << 31

    # exact sum in units of 2^-149
    value_a = (man_a | (0x800000 if exp_a else 0)) << max(exp_a - 1, 0)
    value_b = (man_b | (0x800000 if exp_b else 0)) << max(exp_b - 1, 0)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return to_fp32(1 if total < 0 else 0, abs(total), -149)


def accumulate(values):
    acc = 0
    for value in values:
        acc = fp_add(acc, value)
    return acc


def matvec_exact(weight_codes, weight_scales, activations, activation_scales):
    """Integer reference: weight_codes (N, K) E2M1 codes, weight_scales (N, K/32),
    activations (V, K) int8, activation_scales (V, K/32). Returns (N, V) FP32 bits."""
    rows, columns = weight_codes.shape
    vectors = activations.shape[0]
    blocks = columns // BLOCK
    result = np.zeros((rows, vectors), dtype=np.uint32)
    for row in range(rows):
        for vector in range(vectors):
            acc = 0
            for b in range(blocks):
                span = slice(b * BLOCK, (b + 1) * BLOCK)
                total = block_sum(weight_codes[row, span].tolist(), activations[vector, span].tolist())
                acc = fp_add(acc, block_value(total, int(weight_scales[row, b]), int(activation_scales[vector, b])))
            result[row, vector] = acc
    return result


HALF_UNIT_TABLE = np.array([e2m1_half(code) for code in range(16)], dtype=np.int8)


def block_sums_fast(weight_codes, activations):
    """Exact block sums (N, K/32, V) as int32. Every partial sum is an integer below
    2^24, so float32 matrix products are exact in any summation order."""
    rows, columns = weight_codes.shape
    blocks = columns // BLOCK
    weights = HALF_UNIT_TABLE[weight_codes].astype(np.float32).reshape(rows, blocks, BLOCK).transpose(1, 0, 2)
    x = activations.astype(np.int8).astype(np.float32).reshape(-1, blocks, BLOCK).transpose(1, 2, 0)
    sums = np.matmul(weights, x)
    return sums.transpose(1, 0, 2).astype(np.int32)


def block_values_fast(sums, weight_scales, activation_scales):
    """Block values (N, B, V) as float32. The scaled value is exact in float64
    (|S| < 2^16, exponent -255..253), so the cast to float32 is the only rounding."""
    exponent = (weight_scales.astype(np.int32)[:, :, None]
                + activation_scales.astype(np.int32).T[None, :, :] - 255)
    with np.errstate(over="ignore"):
        values = np.ldexp(sums.astype(np.float64), exponent).astype(np.float32)
    nan = (weight_scales[:, :, None] == SCALE_NAN) | (activation_scales.T[None, :, :] == SCALE_NAN)
    values[nan] = np.float32(np.nan)
    return values


def canonical_bits(values):
    bits = values.view(np.uint32).copy()
    bits[np.isnan(values)] = CANONICAL_NAN
    return bits


def matvec_fast(weight_codes, weight_scales, activations, activation_scales, row_chunk=1024):
    """numpy path, equal to matvec_exact. Accumulates in float32 in block order."""
    rows = weight_codes.shape[0]
    vectors = activations.shape[0]
    result = np.zeros((rows, vectors), dtype=np.uint32)
    for first in range(0, rows, row_chunk):
        span = slice(first, min(first + row_chunk, rows))
        sums = block_sums_fast(weight_codes[span], activations)
        values = block_values_fast(sums, weight_scales[span], activation_scales)
        acc = np.zeros((values.shape[0], vectors), dtype=np.float32)
        with np.errstate(invalid="ignore", over="ignore"):
            for b in range(values.shape[1]):
                acc = acc + values[:, b, :]
        result[span] = canonical_bits(acc)
    return result


# top-1 order: NaN above every number, -0 equal to +0, infinities ordinary, ties to the lower row

NAN_KEY = 1 << 32


def order_key(bits):
    bits = int(bits) & 0xFFFFFFFF
    if is_nan(bits):
        return NAN_KEY
    if bits == 0x80000000:
        bits = 0
    return (~bits & 0xFFFFFFFF) if bits >> 31 else bits | 0x80000000


def order_keys(bits):
    bits = np.asarray(bits, dtype=np.uint32).astype(np.uint64)
    keys = np.where(bits >> 31 == 1, ~bits & 0xFFFFFFFF, bits | 0x80000000)
    keys[bits == 0x80000000] = 0x80000000
    nan = ((bits >> 23) & 0xFF == 0xFF) & (bits & 0x7FFFFF != 0)
    keys[nan] = NAN_KEY
    return keys


def beats(candidate, best):
    """(index, bits) candidate against best, None being no pair yet."""
    if best is None:
        return True
    ours, theirs = order_key(candidate[1]), order_key(best[1])
    return ours > theirs or (ours == theirs and candidate[0] < best[0])


def top1_of_rows(values, first_row=0):
    """Best (index, bits) per vector of an (R, V) block of FP32 bits whose first row is first_row."""
    values = np.asarray(values, dtype=np.uint32)
    rows = np.argmax(order_keys(values), axis=0)
    return [(first_row + int(row), int(values[row, vector])) for vector, row in enumerate(rows)]


def top1_combine(best, pairs):
    if best is None:
        return list(pairs)
    return [pair if beats(pair, old) else old for pair, old in zip(pairs, best)]
