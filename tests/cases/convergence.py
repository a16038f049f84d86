#!/usr/bin/env python3
# Convergence limits of the swap_delay case

import numpy as np

import gen_cases as g

m = g.m
SEEDS = range(100, 130)


def closed_loop(seed, flip_fraction=None):
    """Echo distance of each pair's second solve, with windows in pairs as in swap_delay.

    With flip_fraction set, the SWAP sent after the first solve of a pair is not
    held: the page flips that far into the second window, which then takes the
    rest of its residual with the new taps."""
    settings = g.SWAP_DELAY
    rng = np.random.default_rng(seed)
    echoes = [g.exact_echo(rng, settings["echo"]) for _ in range(m.SUBBANDS)]
    engine = m.Engine()
    engine.set_window_length(m.SUBBANDS * settings["per_subband"])
    engine.set_loading(settings["loading"])
    distances = []
    for number in range(settings["windows"]):
        engine.start()
        schedule = g.every_subband(rng, settings["per_subband"])
        visible = engine.visible_taps()
        flip_at = None
        if flip_fraction is not None and number % 2 == 1:
            flip_at = int(flip_fraction * len(schedule))
        for index, subband in enumerate(schedule):
            if index == flip_at:
                engine.swap()
                visible = engine.visible_taps()
            x = g.draw_regressor(rng, settings["amplitude"])
            e = m.residual(echoes[subband], visible[subband], x, settings["noise"] * complex(rng.normal(), rng.normal()))
            engine.beat(x, e, subband)
        result = engine.solve()
        if number % 2 == 1:
            if flip_fraction is None:
                engine.swap()
            distances.append(g.echo_distance(result["taps"], echoes, range(m.SUBBANDS)))
    return distances


def main():
    first = []
    later = []
    for seed in SEEDS:
        distances = closed_loop(seed)
        first.append(distances[0])
        later += distances[1:]
    print(f"{len(SEEDS)} seeds: largest distance to the echo {max(first):.2e} after the first swap,"
          f" {max(later):.2e} after later ones")
    for fraction in (0.25, 0.5):
        distances = closed_loop(SEEDS[0], fraction)
        print(f"page flip {fraction:.2f} into each second window: " + ", ".join(f"{v:.2e}" for v in distances))


if __name__ == "__main__":
    main()
