#!/usr/bin/env python3
# Reference model tests

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eca_model as m  # noqa: E402
import eca_schedule  # noqa: E402

# Accuracy bound against the double-precision solve, in tap LSBs:
# |w - w_double| <= BOUND_FLOOR + BOUND_SLOPE * kappa * max|d|, with kappa the condition
# number of the normalized, loaded R and d the double-precision correction in LSBs.
BOUND_FLOOR = 2.0
BOUND_SLOPE = 2.0 ** -14

failures = []
worst = {"ratio": 0.0, "floor": 0.0}


def check(name, condition, detail="", quiet=False):
    if not condition or not quiet:
        print(f"  {'ok' if condition else 'FAIL':4} {name} {detail}")
    if not condition:
        failures.append(name)


def sample(value):
    return complex(max(-2048, min(2047, round(value.real))), max(-2048, min(2047, round(value.imag))))


def accumulate(beats):
    engine = m.Engine()
    engine.set_window_length(len(beats))
    engine.start()
    for x, e in beats:
        engine.beat(x, e, 0)
    return engine.terms_i[0], engine.terms_q[0], engine.saturated[0]


def compare(name, terms_i, terms_q, visible, code, expect_singular=False, quiet=False):
    taps, singular = m.solve_subband(terms_i, terms_q, visible, code)
    if expect_singular:
        check(name + " singular", singular)
        check(name + " keeps visible taps", taps == list(visible))
        return None
    check(name + " not singular", not singular, quiet=quiet)
    if singular:
        return None
    reference, delta = m.solve_reference(terms_i, terms_q, visible, code)
    _, shift_r, _ = m.block_exponents(terms_i, terms_q)
    r, _ = m.terms_to_matrix(terms_i, terms_q)
    kappa = np.linalg.cond(r / 2.0 ** shift_r + np.eye(m.TAPS) * code * 2.0 ** -12)
    limit = 2.0 ** 15
    target = np.clip(reference.real * 2 ** 13, -limit, limit - 1) + 1j * np.clip(reference.imag * 2 ** 13, -limit, limit - 1)
    got = np.array([complex(a, b) for a, b in taps])
    error = max(np.max(np.abs(got.real - target.real)), np.max(np.abs(got.imag - target.imag)))
    scale = kappa * np.max(np.abs(delta)) * 2 ** 13
    bound = BOUND_FLOOR + BOUND_SLOPE * scale
    worst["ratio"] = max(worst["ratio"], (error - BOUND_FLOOR) / scale if scale > 0 else 0.0)
    worst["floor"] = max(worst["floor"], error if scale * BOUND_SLOPE < 0.5 else 0.0)
    check(name, error <= bound, f"(error {error:.2f} LSB, bound {bound:.2f}, kappa {kappa:.3g})", quiet=quiet)
    return taps


def echo_beats(rng, count, echo, visible=None, power=None, correlation=0.0, amplitude=300.0, noise=2.0):
    visible = visible or [(0, 0)] * m.TAPS
    power = np.ones(m.TAPS) if power is None else power
    beats = []
    previous = None
    for _ in range(count):
        z = rng.normal(size=m.TAPS) + 1j * rng.normal(size=m.TAPS)
        if previous is not None:
            z = correlation * previous + np.sqrt(1 - correlation ** 2) * z
        previous = z
        x = [sample(v * amplitude * np.sqrt(p)) for v, p in zip(z, power)]
        e = m.residual(echo, visible, x, noise * (rng.normal() + 1j * rng.normal()))
        beats.append((x, e))
    return beats


def test_rsqrt():
    print("rsqrt recurrence against isqrt, every pivot mantissa")
    bad = sum(1 for a in range(1 << 16, 1 << 18) if m.rsqrt_recurrence(a) != m.rsqrt(a))
    check("rsqrt exhaustive", bad == 0, f"({bad} mismatches)")


def test_structured(rng):
    print("structured cases")
    echo = np.array([0.5, -0.25j, 0.1 + 0.1j, 0, 0.3, -0.7, 0.05j, 1.2 - 0.4j])
    beats = []
    for k in range(m.TAPS):
        x = [0j] * m.TAPS
        x[k] = complex(1000, -500)
        beats.append((x, m.residual(echo, [(0, 0)] * m.TAPS, x)))
    ti, tq, _ = accumulate(beats)
    compare("identity", ti, tq, [(0, 0)] * m.TAPS, 0)

    power = np.array([1, 0.5, 0.25, 0.1, 0.05, 0.02, 0.01, 0.005])
    beats = []
    for k in range(m.TAPS):
        x = [0j] * m.TAPS
        x[k] = sample(complex(1500, 700) * np.sqrt(power[k]))
        beats.append((x, m.residual(echo, [(0, 0)] * m.TAPS, x)))
    ti, tq, _ = accumulate(beats)
    compare("diagonal", ti, tq, [(0, 0)] * m.TAPS, 0)

    ti, tq, _ = accumulate(echo_beats(rng, 200, echo, correlation=0.9))
    compare("correlated taps, loading 16", ti, tq, [(0, 0)] * m.TAPS, 16)
    visible = [(int(a), int(b)) for a, b in rng.integers(-6000, 6000, size=(m.TAPS, 2))]
    ti, tq, _ = accumulate(echo_beats(rng, 200, echo, visible=visible, correlation=0.9))
    compare("correlated taps, visible taps", ti, tq, visible, 16)
    for code in (0, 1, 255):
        ti, tq, _ = accumulate(echo_beats(rng, 40, echo, correlation=0.95))
        compare(f"correlated taps, loading {code}", ti, tq, [(0, 0)] * m.TAPS, code)


def test_singular(rng):
    print("singular and near-singular cases")
    echo = np.array([0.5, 0.5, 0.2j, 0, 0, 0.1, 0, -0.3])
    beats = []
    for x, e in echo_beats(rng, 100, echo):
        x = list(x)
        x[1] = x[0]
        beats.append((x, e))
    ti, tq, _ = accumulate(beats)
    compare("two equal taps, loading 0", ti, tq, [(1, 2)] * m.TAPS, 0, expect_singular=True)
    compare("two equal taps, loading 1", ti, tq, [(0, 0)] * m.TAPS, 1)

    beats = []
    for x, e in echo_beats(rng, 100, echo):
        x = list(x)
        x[1] = x[0] + complex(rng.integers(-2, 3), rng.integers(-2, 3))
        beats.append((x, e))
    ti, tq, _ = accumulate(beats)
    compare("nearly equal taps, loading 0", ti, tq, [(5, -5)] * m.TAPS, 0, expect_singular=True)
    compare("nearly equal taps, loading 1", ti, tq, [(0, 0)] * m.TAPS, 1)
    compare("nearly equal taps, loading 255", ti, tq, [(0, 0)] * m.TAPS, 255)

    ti, tq, _ = accumulate(echo_beats(rng, 5, echo))
    compare("five beats, loading 0", ti, tq, [(0, 0)] * m.TAPS, 0, expect_singular=True)
    ti = [0] * m.TERMS
    tq = [0] * m.TERMS
    compare("all zero terms", ti, tq, [(3, 4)] * m.TAPS, 16, expect_singular=True)


def run_loop(rng, echo, windows, code, conjugate=False, beats=300):
    engine = m.Engine()
    engine.set_loading(code)
    engine.set_window_length(beats)
    history = []
    for _ in range(windows):
        engine.start()
        visible = engine.visible_taps(0)
        for x, _ in echo_beats(rng, beats, echo):
            e = m.residual(echo, visible, x, 2 * (rng.normal() + 1j * rng.normal()), conjugate=conjugate)
            engine.beat(x, e, 0)
        result = engine.solve()
        engine.swap()
        history.append(np.array([complex(a, b) for a, b in result["taps"][0]]) / 2 ** 13)
    return history


def test_loop(rng):
    print("closed loop, three windows")
    echo = np.array([1j, 0.4 - 0.3j, 0, 0.25j, -0.6, 0.1 + 0.2j, 0, 0.05])
    history = run_loop(rng, echo, 3, 4)
    errors = [np.max(np.abs(w - echo)) for w in history]
    print("    distance to the echo per window: " + ", ".join(f"{v:.2e}" for v in errors))
    check("converges in the first window", errors[0] < 0.01)
    check("holds in the second and third windows", errors[1] < 0.002 and errors[2] < 0.002)
    check("hold does not drift", np.max(np.abs(history[2] - history[1])) < 0.002)

    history = run_loop(rng, echo, 3, 4, conjugate=True)
    errors = [np.max(np.abs(w - echo)) for w in history]
    print("    control, conjugated taps at the FPGA: " + ", ".join(f"{v:.2e}" for v in errors))
    check("control with the wrong convention diverges", errors[2] > 1.0 and errors[2] > errors[1] > errors[0] * 0.99)


def test_saturation(rng):
    print("saturation at 255, 256 and 257 full-scale beats")
    echo = np.array([0.5, 0, 0, 0, 0, 0, 0, 0.25j])
    for count, expect in ((255, False), (256, True), (257, True)):
        engine = m.Engine()
        engine.set_window_length(count + 20)
        engine.set_loading(16)
        engine.start()
        for n in range(count):
            x = [complex(-2048, -2048)] + [sample(complex(rng.normal(), rng.normal()) * 500) for _ in range(7)]
            engine.beat(x, m.residual(echo, [(0, 0)] * m.TAPS, x), 3)
        for x, e in echo_beats(rng, 20, echo):
            engine.beat(x, e, 4)
        check(f"{count} beats: diagonal term", engine.terms_i[3][0] == min(count * (1 << 23), (1 << 31) - 1))
        result = engine.solve()
        check(f"{count} beats: saturation bit {int(expect)}", bool(result["sat_mask"] >> 3 & 1) == expect)
        check(f"{count} beats: other subband solved", not result["sat_mask"] >> 4 & 1 and not result["singular_mask"])
        if expect:
            check(f"{count} beats: visible taps kept", result["taps"][3] == [(0, 0)] * m.TAPS)
        else:
            compare(f"{count} beats: solve", engine.terms_i[3], engine.terms_q[3], [(0, 0)] * m.TAPS, 16)


def test_empty(rng):
    print("empty subbands keep their visible taps")
    echo = np.array([0.3, -0.2j, 0.1, 0, 0, 0, 0, 0])
    engine = m.Engine()
    engine.set_window_length(400)
    engine.start()
    for n, (x, e) in enumerate(echo_beats(rng, 400, echo)):
        engine.beat(x, e, n % 4)
    first = engine.solve()
    engine.swap()
    check("first window empty mask", first["empty_mask"] == 0xFFFFFFF0)
    engine.start()
    for n, (x, e) in enumerate(echo_beats(rng, 400, echo)):
        engine.beat(x, e, 2 + n % 4)
    second = engine.solve()
    check("second window empty mask", second["empty_mask"] == 0xFFFFFFC3)
    check("subbands 0 and 1 keep their taps", second["taps"][0] == first["taps"][0] and second["taps"][1] == first["taps"][1])
    check("never-filled subbands stay zero", second["taps"][9] == [(0, 0)] * m.TAPS)
    check("beat without a window is refused", engine.beat([0j] * 8, 0j, 0) is False)


def test_sweep(rng):
    print("random sweep against the double-precision solve")
    count = 0
    for trial in range(150):
        code = int(rng.choice([0, 1, 2, 16, 64, 255]))
        beats = int(rng.choice([9, 12, 20, 60, 200]))
        amplitude = float(rng.choice([3, 30, 300, 1200]))
        correlation = float(rng.choice([0, 0.5, 0.9, 0.99]))
        echo = (rng.normal(size=m.TAPS) + 1j * rng.normal(size=m.TAPS)) * float(rng.choice([0.05, 0.5, 1.2]))
        visible = [(int(a), int(b)) for a, b in rng.integers(-8000, 8000, size=(m.TAPS, 2))]
        ti, tq, _ = accumulate(echo_beats(rng, beats, echo, visible=visible, correlation=correlation, amplitude=amplitude))
        taps, singular = m.solve_subband(ti, tq, visible, code)
        if singular:
            continue
        count += 1
        compare(f"sweep {trial} (code {code}, {beats} beats)", ti, tq, visible, code, quiet=True)
        if (trial + 1) % 50 == 0:
            print(f"    {trial + 1} drawn, {count} solved")


def test_schedule():
    print("solver schedule against the budget")
    macs = sum(step.mac for step in eca_schedule.PROGRAM)
    check("186 MAC operations a subband", macs == 186, f"({macs})")
    full = eca_schedule.window_cycles(0xFFFFFFFF)
    check("32 subbands within 7,500 cycles of window close", full <= 7500, f"({full} cycles)")
    none, _ = eca_schedule.solve_cycles(0)
    check("32 copies take 16 cycles each", none == 32 * 16 + 2, f"({none} cycles)")


def test_in_place(rng):
    print("in-place storage and the lane normalizer")
    bad = 0
    for part in range(-(1 << 17), 1 << 17):
        if m.lane_normalize(m.work_word(part), m.WORK_FRACTION) != part:
            bad += 1
    check("working words read back unchanged", bad == 0, f"({bad} mismatches)")
    bad = 0
    count = 0
    for trial in range(200):
        code = int(rng.integers(1, 256))
        beats = echo_beats(rng, int(rng.integers(4, 80)), rng.normal(size=m.TAPS) + 0j,
                           amplitude=float(rng.choice([3.0, 40.0, 300.0, 1500.0])))
        ti, tq, saturated = accumulate(beats)
        if saturated:
            continue
        largest, shift_r, shift_p = m.block_exponents(ti, tq)
        diagonal = max(m.leading_bit(ti[t], tq[t]) for t in m.DIAG_TERM)
        residual = max(m.leading_bit(ti[t], tq[t]) for t in m.P_TERM)
        if diagonal + 1 != shift_r or residual + 1 != shift_p:
            bad += 1
        for t in range(m.TERMS):
            shift = shift_p if t in m.P_TERM else shift_r
            for part in (ti[t], tq[t]):
                count += 1
                if m.lane_normalize(part & 0xFFFFFFFF, shift) != m.round_shift(part, shift - m.WORK_FRACTION):
                    bad += 1
    check("lane normalizer and leading bits match the solver's normalization", bad == 0,
          f"({count} parts, {bad} mismatches)")


def main():
    rng = np.random.default_rng(20261224)
    test_rsqrt()
    test_structured(rng)
    test_singular(rng)
    test_loop(rng)
    test_saturation(rng)
    test_empty(rng)
    test_sweep(rng)
    test_schedule()
    test_in_place(rng)
    print(f"worst (error - {BOUND_FLOOR:g}) / (kappa max|d|): 2^{np.log2(max(worst['ratio'], 1e-12)):.2f}"
          f" against the asserted 2^{np.log2(BOUND_SLOPE):.0f}")
    print(f"worst error of well-conditioned cases: {worst['floor']:.2f} LSB")
    if failures:
        print(f"MODEL TESTS FAILED: {len(failures)}")
        for name in failures:
            print("  " + name)
        sys.exit(1)
    print("MODEL TESTS PASSED")


if __name__ == "__main__":
    main()
