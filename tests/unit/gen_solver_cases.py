#!/usr/bin/env python3
# Solver unit cases

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import eca_model as m  # noqa: E402
import eca_schedule  # noqa: E402


def regressors(rng, count, amplitude, correlation=0.0, equal_pair=False, near_copy=0.0):
    previous = None
    for _ in range(count):
        z = rng.normal(size=m.TAPS) + 1j * rng.normal(size=m.TAPS)
        if previous is not None:
            z = correlation * previous + np.sqrt(1 - correlation ** 2) * z
        previous = z
        if near_copy:
            z[6] = z[5] + near_copy * (rng.normal() + 1j * rng.normal())
        x = [m.quantize12(v * amplitude) for v in z]
        if equal_pair:
            x[1] = x[0]
        yield x


def fill(engine, rng, subband, count, amplitude, echo, visible, correlation=0.0, equal_pair=False, full_scale=False,
         near_copy=0.0):
    for x in regressors(rng, count, amplitude, correlation, equal_pair, near_copy):
        if full_scale:
            x[0] = complex(-2048, -2048)
        noise = 2 * complex(rng.normal(), rng.normal())
        assert engine.beat(x, m.residual(echo, visible[subband], x, noise), subband)


def build_case(rng, name, loading, page_valid, plan, latencies):
    """plan: subband -> dict of fill options, or 'saturate'."""
    engine = m.Engine()
    engine.set_loading(loading)
    engine.set_window_length(0xFFFF)
    visible = []
    for s in range(m.SUBBANDS):
        if page_valid:
            visible.append([(int(a), int(b)) for a, b in rng.integers(-20000, 20000, size=(m.TAPS, 2))])
        else:
            visible.append([(0, 0)] * m.TAPS)
    engine.start()
    for subband, options in plan.items():
        if options == "saturate":
            fill(engine, rng, subband, 260, 300.0, np.zeros(m.TAPS), visible, full_scale=True)
        else:
            echo = (rng.normal(size=m.TAPS) + 1j * rng.normal(size=m.TAPS)) * options.pop("echo", 0.4)
            # Put the echo along the innovation of tap 6 over tap 5
            innovation = options.pop("innovation", 0.0)
            echo[5] -= innovation
            echo[6] += innovation
            fill(engine, rng, subband, options.pop("count", 60), options.pop("amplitude", 300.0), echo, visible, **options)
    valid = sum(1 << s for s in range(m.SUBBANDS) if engine.valid[s])
    saturated = sum(1 << s for s in range(m.SUBBANDS) if engine.saturated[s])
    expected = []
    singular = 0
    raised = 0
    for s in range(m.SUBBANDS):
        if not valid >> s & 1 or saturated >> s & 1:
            expected.append(visible[s])
            continue
        trace = []
        taps, flag = m.solve_subband(engine.terms_i[s], engine.terms_q[s], visible[s], loading, trace)
        expected.append(taps)
        singular |= int(flag) << s
        # Count the subbands whose y6 exponent raises the common exponent of the last forward row
        exponents = {entry[1]: entry[3] for entry in trace if entry[0] == "y"}
        if len(exponents) == m.TAPS and exponents[6] > max([0] + [exponents[k] for k in range(6)]):
            raised += 1
    cycles, _ = eca_schedule.solve_cycles(valid & ~saturated, latencies[1])
    words = [(valid << 32) | saturated, (loading << 32) | singular, cycles]
    for s in range(m.SUBBANDS):
        for t in range(m.TERMS):
            words.append(((engine.terms_i[s][t] & 0xFFFFFFFF) << 32) | (engine.terms_q[s][t] & 0xFFFFFFFF))
    words += [m.pack_tap(v) for s in range(m.SUBBANDS) for v in visible[s]]
    words += [m.pack_tap(v) for s in range(m.SUBBANDS) for v in expected[s]]
    print(f"  {name}: valid {valid:08x}, saturated {saturated:08x}, singular {singular:08x},"
          f" loading {loading}, {cycles} cycles, y6 raises the exponent in {raised}")
    return words, raised


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "..", "build", "solver_unit")
    latencies = (int(sys.argv[2]), int(sys.argv[3])) if len(sys.argv) > 3 else (3, 3)
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(7)
    cases = []
    print(f"solver unit cases, accumulator read latency {latencies[0]}, coefficient read latency {latencies[1]}")

    cases.append(build_case(rng, "full", 16, True, {s: {"correlation": 0.5} for s in range(m.SUBBANDS)}, latencies)[0])

    plan = {s: {"count": 40 + 3 * s, "amplitude": float(rng.choice([2, 20, 300, 1500]))} for s in range(0, 32, 2)}
    plan[4] = "saturate"
    plan[6] = {"count": 50, "equal_pair": True}
    plan[10] = {"count": 30, "amplitude": 0.2}
    plan[12] = {"count": 255, "full_scale": True, "amplitude": 200.0}
    cases.append(build_case(rng, "mixed", 0, True, plan, latencies)[0])

    plan = {s: {"count": 25, "correlation": 0.95, "echo": 2.5} for s in range(5, 27)}
    cases.append(build_case(rng, "loading255", 255, False, plan, latencies)[0])

    plan = {s: {"count": 12, "correlation": 0.9, "amplitude": float(rng.choice([1, 5, 50, 700]))} for s in range(32)}
    cases.append(build_case(rng, "loading1", 1, True, plan, latencies)[0])

    cases.append(build_case(rng, "empty", 16, True, {}, latencies)[0])

    # Tap 6 nearly a copy of tap 5, so y6 often has the largest exponent when the last forward row starts
    plan = {s: {"count": 40 + s, "near_copy": 0.2, "echo": 0.05, "innovation": 1.0} for s in range(m.SUBBANDS)}
    words, raised = build_case(rng, "near_copy", 1, False, plan, latencies)
    if raised < 8:
        print(f"near_copy case reaches the exponent path in only {raised} subbands")
        sys.exit(1)
    cases.append(words)

    with open(os.path.join(out, "solver_cases.hex"), "w") as handle:
        handle.write(f"{len(cases):016x}\n")
        for words in cases:
            handle.write("\n".join(f"{w:016x}" for w in words) + "\n")
    print(f"wrote {len(cases)} cases to {out}/solver_cases.hex")


if __name__ == "__main__":
    main()
