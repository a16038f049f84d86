# Ollerton-ECA reference model

import math

import numpy as np

SUBBANDS = 32
TAPS = 8
TERMS = 44
LANES = 4
TERMS_PER_LANE = 11

ACC_BITS = 32
SAMPLE_BITS = 12
TAP_BITS = 16
TAP_FRACTION = 13

# Solver formats
WORK_BITS = 18
WORK_FRACTION = 17
SUM_BITS = 40
SUM_FRACTION = 34
EXP_BITS = 10
EXP_ZERO = -(1 << (EXP_BITS - 1))
LOADING_SHIFT = WORK_FRACTION - 12
PIVOT_MIN = 1 << (SUM_FRACTION - 15)
PIVOT_BITS = 18
RSQRT_BITS = 18
RSQRT_ITERATIONS = 16
ALIGN_MAX = WORK_FRACTION
DELTA_BITS = 18


# Term index
def term_index(i, j):
    return sum(TAPS - r for r in range(i)) + (j - i)


R_TERMS = [(i, j) for i in range(TAPS) for j in range(i, TAPS)]
P_TERM = [36 + i for i in range(TAPS)]
DIAG_TERM = [term_index(k, k) for k in range(TAPS)]


# Integer helpers
def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    return max(bottom, min(top, value))


def sat_work(value):
    """Working values saturate symmetrically, so a part can always be negated."""
    top = (1 << (WORK_BITS - 1)) - 1
    return max(-top, min(top, value))


def round_shift(value, shift):
    """Shift right by shift with round half up, or left for a negative shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def magnitude(value):
    """Ones' complement magnitude, as the leading-zero counters see it."""
    return ~value if value < 0 else value


def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def align(value, shift):
    """Arithmetic right shift of an 18-bit operand, clamped like the RTL shifter."""
    shift = min(shift, ALIGN_MAX)
    return (value[0] >> shift, value[1] >> shift)


# Normalizer modes
def check_sum(acc):
    for part in acc:
        assert -(1 << (SUM_BITS - 1)) <= part < (1 << (SUM_BITS - 1)), "sum leaves the accumulator range"


def norm_fixed(acc, shift):
    """Cholesky entry: scale by 2^shift and round to the working format."""
    check_sum(acc)
    return tuple(sat_work(round_shift(part << shift, SUM_FRACTION - WORK_FRACTION)) for part in acc)


def norm_float(acc, exponent):
    """Mantissa with its largest part in [0.5, 1), and its exponent."""
    check_sum(acc)
    top = max(magnitude(acc[0]), magnitude(acc[1])).bit_length()
    if top == 0:
        return (0, 0), EXP_ZERO
    shift = top - WORK_FRACTION
    mantissa = tuple(sat_work(round_shift(part, shift)) for part in acc)
    return mantissa, exponent + top - SUM_FRACTION


def norm_pivot(acc):
    """Pivot mantissa in [0.25, 1) with an even shift, or None when singular."""
    pivot = acc[0]
    if pivot <= PIVOT_MIN:
        return None
    top = pivot.bit_length()
    half_shift = (SUM_FRACTION - top) // 2
    mantissa = (pivot << (2 * half_shift)) >> (SUM_FRACTION - PIVOT_BITS)
    return mantissa, half_shift


def rsqrt(mantissa):
    """Largest M below 2^17 with mantissa * M^2 <= 2^50, so M * 2^-17 = 1 / (2 sqrt(a))."""
    root = math.isqrt((1 << 50) // mantissa)
    return min(root, (1 << (RSQRT_BITS - 1)) - 1)


def rsqrt_recurrence(mantissa):
    """The same root, one bit a step, as eca_rsqrt computes it."""
    remainder = (1 << 20) - 4 * mantissa
    prefix = 1
    weighted = mantissa
    for _ in range(RSQRT_ITERATIONS):
        trial = remainder - 4 * weighted - mantissa
        if trial >= 0:
            remainder = trial
            prefix = 2 * prefix + 1
            weighted = 2 * weighted + mantissa
        else:
            prefix = 2 * prefix
            weighted = 2 * weighted
        remainder <<= 2
    return prefix


def scale_u(value, root):
    product = (value[0] * root, value[1] * root)
    return tuple(sat_work(round_shift(part, WORK_FRACTION - 1)) for part in product)


def scale_float(value, exponent, root, half_shift):
    product = (value[0] * root, value[1] * root)
    mantissa = tuple(sat_work(round_shift(part, WORK_FRACTION)) for part in product)
    if mantissa == (0, 0):
        return mantissa, EXP_ZERO
    return mantissa, exponent + half_shift + 1


def tap_delta(mantissa, exponent, shift_p, shift_r):
    """Correction in tap units, clamped to 18 bits."""
    if exponent == EXP_ZERO:
        return 0
    shift = exponent + shift_p - shift_r + TAP_FRACTION - WORK_FRACTION
    shift = max(-(DELTA_BITS + 1), min(DELTA_BITS, shift))
    return sat(round_shift(mantissa, -shift), DELTA_BITS)


def block_exponents(terms_i, terms_q):
    largest = max(terms_i[t] for t in DIAG_TERM)
    peak = max(max(magnitude(terms_i[t]), magnitude(terms_q[t])) for t in P_TERM)
    return largest, largest.bit_length() + 1, peak.bit_length() + 1


# In-place storage in the lane macros
def work_word(part):
    """32-bit macro word of an 18-bit working part: the part in bits 17:0, its sign above."""
    return wrap(part, WORK_BITS) & 0xFFFFFFFF


def lane_normalize(word, shift):
    """Lane read normalizer: round(word x 2^(17 - shift)) half up, wrapped to 18 bits."""
    return wrap(round_shift(wrap(word, ACC_BITS), shift - WORK_FRACTION), WORK_BITS)


def leading_bit(word_i, word_q):
    """Bit length of |I| OR |Q| in ones' complement, returned with every lane read."""
    return (magnitude(wrap(word_i, ACC_BITS)) | magnitude(wrap(word_q, ACC_BITS))).bit_length()


def solve_subband(terms_i, terms_q, visible, loading_code, trace=None):
    """Bit-exact solve of one subband. Returns (taps, singular)."""
    largest, shift_r, shift_p = block_exponents(terms_i, terms_q)
    if largest <= 0:
        return list(visible), True

    # Normalize R and p
    work = [[None] * (TAPS + 1) for _ in range(TAPS)]
    for (i, j) in R_TERMS:
        t = term_index(i, j)
        work[i][j] = (round_shift(terms_i[t], shift_r - WORK_FRACTION),
                      round_shift(terms_q[t], shift_r - WORK_FRACTION))
    for k in range(TAPS):
        work[k][k] = (work[k][k][0] + (loading_code << LOADING_SHIFT), work[k][k][1])
        work[k][TAPS] = (round_shift(terms_i[P_TERM[k]], shift_p - WORK_FRACTION),
                         round_shift(terms_q[P_TERM[k]], shift_p - WORK_FRACTION))
    column_exp = [0] * TAPS
    roots = [0] * TAPS
    half_shifts = [0] * TAPS

    # Factor with p as the ninth column
    for k in range(TAPS):
        pivot = work[k][k][0] << WORK_FRACTION
        for m in range(k):
            pivot -= conj_mul(work[m][k], work[m][k])[0]
        normalized = norm_pivot((pivot, 0))
        if normalized is None:
            return list(visible), True
        mantissa, half_shift = normalized
        root = rsqrt(mantissa)
        roots[k] = root
        half_shifts[k] = half_shift
        if trace is not None:
            trace.append(("pivot", k, pivot, mantissa, half_shift, root))

        for j in range(k + 1, TAPS):
            acc = (work[k][j][0] << WORK_FRACTION, work[k][j][1] << WORK_FRACTION)
            for m in range(k):
                product = conj_mul(work[m][k], work[m][j])
                acc = (acc[0] - product[0], acc[1] - product[1])
            work[k][j] = scale_u(norm_fixed(acc, half_shift), root)

        common = max([0] + [column_exp[m] for m in range(k)])
        init = align(work[k][TAPS], common)
        acc = (init[0] << WORK_FRACTION, init[1] << WORK_FRACTION)
        for m in range(k):
            product = conj_mul(work[m][k], align(work[m][TAPS], common - column_exp[m]))
            acc = (acc[0] - product[0], acc[1] - product[1])
        mantissa, exponent = norm_float(acc, common)
        work[k][TAPS], column_exp[k] = scale_float(mantissa, exponent, root, half_shift)
        if trace is not None:
            trace.append(("y", k, work[k][TAPS], column_exp[k]))

    # Back substitution, column by column
    for j in reversed(range(TAPS)):
        work[j][TAPS], column_exp[j] = scale_float(work[j][TAPS], column_exp[j], roots[j], half_shifts[j])
        if trace is not None:
            trace.append(("d", j, work[j][TAPS], column_exp[j]))
        for i in reversed(range(j)):
            common = max(column_exp[i], column_exp[j])
            init = align(work[i][TAPS], common - column_exp[i])
            operand = align(work[j][TAPS], common - column_exp[j])
            product = mul(work[i][j], operand)
            acc = ((init[0] << WORK_FRACTION) - product[0], (init[1] << WORK_FRACTION) - product[1])
            work[i][TAPS], column_exp[i] = norm_float(acc, common)

    # New taps
    taps = []
    for k in range(TAPS):
        mantissa, exponent = work[k][TAPS], column_exp[k]
        delta_i = tap_delta(mantissa[0], exponent, shift_p, shift_r)
        delta_q = tap_delta(mantissa[1], exponent, shift_p, shift_r)
        taps.append((sat(visible[k][0] + delta_i, TAP_BITS), sat(visible[k][1] + delta_q, TAP_BITS)))
    return taps, False


def terms_to_matrix(terms_i, terms_q):
    r = np.zeros((TAPS, TAPS), dtype=complex)
    for (i, j) in R_TERMS:
        t = term_index(i, j)
        r[i, j] = complex(terms_i[t], terms_q[t])
        r[j, i] = np.conj(r[i, j])
    p = np.array([complex(terms_i[t], terms_q[t]) for t in P_TERM])
    return r, p


def solve_reference(terms_i, terms_q, visible, loading_code):
    """Double-precision solve with the same relative loading. Returns (taps in tap units, correction)."""
    largest, shift_r, _ = block_exponents(terms_i, terms_q)
    r, p = terms_to_matrix(terms_i, terms_q)
    r = r + np.eye(TAPS) * loading_code * 2.0 ** (shift_r - 12)
    delta = np.linalg.solve(r, p)
    base = np.array([complex(v[0], v[1]) for v in visible]) / 2.0 ** TAP_FRACTION
    return base + delta, delta


def pack_tap(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack_tap(word):
    return (wrap(word >> 16, 16), wrap(word, 16))


def beat_word(x, e, subband):
    """lnk_rx_data of one beat: x is 8 complex samples, e the residual."""
    word = 0
    for k, sample in enumerate(x):
        word |= (int(sample.real) & 0xFFF) << (24 * k)
        word |= (int(sample.imag) & 0xFFF) << (24 * k + 12)
    word |= (int(e.real) & 0xFFF) << 192
    word |= (int(e.imag) & 0xFFF) << 204
    word |= (subband & 0x1F) << 216
    return word


def beat_products(x, e):
    """The 44 term products of one beat, as (I, Q) pairs."""
    samples = [(int(v.real), int(v.imag)) for v in x]
    residual = (int(e.real), int(e.imag))
    products = [conj_mul(samples[i], samples[j]) for (i, j) in R_TERMS]
    products += [conj_mul(samples[i], residual) for i in range(TAPS)]
    return products


class Engine:
    """Transaction-level model of the accumulators, window, solver and coefficient pages."""

    def __init__(self):
        self.terms_i = [[0] * TERMS for _ in range(SUBBANDS)]
        self.terms_q = [[0] * TERMS for _ in range(SUBBANDS)]
        self.valid = [False] * SUBBANDS
        self.saturated = [False] * SUBBANDS
        self.window_length = 1024
        self.loading = 16
        self.window_open = False
        self.window_closed = False
        self.count = 0
        self.length = 0
        self.code = 0
        self.pages = [[[(0, 0)] * TAPS for _ in range(SUBBANDS)] for _ in range(2)]
        self.page_valid = [False, False]
        self.visible = 0

    def set_window_length(self, n):
        assert 1 <= n <= 0xFFFF
        self.window_length = n

    def set_loading(self, code):
        assert 0 <= code <= 0xFF
        self.loading = code

    def start(self):
        self.window_open = True
        self.window_closed = False
        self.count = 0
        self.length = self.window_length
        self.code = self.loading
        self.valid = [False] * SUBBANDS
        self.saturated = [False] * SUBBANDS

    def beat(self, x, e, subband):
        if not self.window_open:
            return False
        for sample in list(x) + [e]:
            for part in (int(sample.real), int(sample.imag)):
                assert -2048 <= part <= 2047
        products = beat_products(x, e)
        for t, product in enumerate(products):
            for part, store in ((product[0], self.terms_i), (product[1], self.terms_q)):
                if self.valid[subband]:
                    total = store[subband][t] + part
                else:
                    total = part
                if total != sat(total, ACC_BITS):
                    self.saturated[subband] = True
                store[subband][t] = sat(total, ACC_BITS)
        self.valid[subband] = True
        self.count += 1
        if self.count == self.length:
            self.window_open = False
            self.window_closed = True
        return True

    def visible_taps(self, subband=None):
        if subband is None:
            return [self.visible_taps(s) for s in range(SUBBANDS)]
        if not self.page_valid[self.visible]:
            return [(0, 0)] * TAPS
        return list(self.pages[self.visible][subband])

    def solve(self):
        if not self.window_closed:
            raise RuntimeError("solve needs a closed window")
        back = 1 - self.visible
        taps = []
        singular_mask = 0
        sat_mask = 0
        empty_mask = 0
        for s in range(SUBBANDS):
            visible = self.visible_taps(s)
            if not self.valid[s]:
                empty_mask |= 1 << s
                result = visible
            elif self.saturated[s]:
                sat_mask |= 1 << s
                result = visible
            else:
                result, singular = solve_subband(self.terms_i[s], self.terms_q[s], visible, self.code)
                if singular:
                    singular_mask |= 1 << s
            taps.append(result)
            self.pages[back][s] = list(result)
        self.page_valid[back] = True
        self.window_closed = False
        return {"taps": taps, "singular_mask": singular_mask, "sat_mask": sat_mask,
                "empty_mask": empty_mask}

    def swap(self):
        self.visible = 1 - self.visible


def quantize12(value):
    def part(v):
        return int(max(-2048, min(2047, math.floor(v + 0.5))))
    return complex(part(value.real), part(value.imag))


def residual(echo, visible, x, noise=0j, conjugate=False):
    """Residual that the FPGA sends: d - sum w_k x_k with the taps as stored (or conjugated, for a control)."""
    taps = np.array([complex(v[0], v[1]) for v in visible]) / 2.0 ** TAP_FRACTION
    if conjugate:
        taps = np.conj(taps)
    return quantize12(np.dot(echo, x) - np.dot(taps, x) + noise)
