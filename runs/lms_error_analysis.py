"""Word-level analysis of the LMS update: bit-true products, corrections and
errors, one coefficient update per epoch, not the cycle model."""

import itertools
import os
import sys

import numpy as np

EPOCH_SAMPLES = 8192
SPACING = 16
FRACTION = 5
SECTION_LIMIT = 8

FILTER_RESET = (2, 2, 2, 2, 2)
FILTER_CLEAN = (1, 1, 0.25, 0.25, 2)
FILTER_DISTORTED = (0.5, 0.5, -1, -1, 2)
FILTER_INVERTED = (0.5, 0.5, -1, -1, -2)

FOUR = ("x2", "x3", "x1x1x0", "x2x2x2")
TWO = ("x2", "x3")
DISTORTION = (0.05, 0.05)
CLEAN_TOLERANCE = 0.01
DISTORTED_TOLERANCE = 0.0125
SETTLED = 30
CASE_PHASES = (3.1028, 3.0307)
PAIRS = [("interface", None)] + [("seed %d" % seed, seed) for seed in range(1, 6)]


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    return quotient + ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# 4 a_k as EFILT holds it: five bits, two's complement, clipped to -8..8
def section_values(sections):
    values = []
    for a in sections:
        field = int(round(4 * a)) & 0x1F
        if field & 0x10:
            field -= 0x20
        values.append(max(-SECTION_LIMIT, min(SECTION_LIMIT, field)))
    return values


def response(sections, f):
    h = np.ones_like(f)
    for value in section_values(sections):
        h = h * (value / 4.0 - 2 * np.cos(2 * np.pi * f)) / 4
    return h


# The last section rounds down and adds the dither in place of the
# rounding. Without dither it rounds like the others. The "biased" dither is
# an earlier draft's, -2..1 added to the rounded quotient.
DITHERS = {"design": (0, 2), "biased": (-2, 2), "wide": (-3, 5)}


def filtered(y, values, dither, kind="design"):
    u = y << FRACTION
    for k, value in enumerate(values):
        total = value * u[1:-1] - 4 * (u[:-2] + u[2:])
        if k == len(values) - 1 and dither is not None:
            u = ((total + 8) >> 4 if kind == "biased" else total >> 4) + dither
        else:
            u = (total + 8) >> 4
    return u


def run(tones, amplitude, second, third, epochs, step, terms, error="filter",
        sections=FILTER_RESET, dither=1, noise=0.0, seed=1, phases=None, kind="design"):
    rng = np.random.default_rng(seed)

    # phases are drawn even when given, so a seed keeps its noise and dither
    drawn = [rng.uniform(0, 2 * np.pi) for _ in tones]
    if phases is None:
        phases = drawn
    count = EPOCH_SAMPLES * epochs + 64
    n = np.arange(count)
    s = sum(amplitude * np.sin(2 * np.pi * f * n + p) for f, p in zip(tones, phases))
    s = s + noise / 2048 * rng.standard_normal(count)
    x = saturate(np.round((s + second * s * s + third * s ** 3) * 2048).astype(np.int64), 12)

    def lag(j):
        return np.concatenate([np.zeros(j, np.int64), x[:count - j]])

    def product(a, b):
        return saturate(rne(a * b, 11), 12)

    x0, x1, x2 = lag(0), lag(1), lag(2)
    square = product(x0, x0)
    catalogue = {"x2": square, "x3": product(square, x0),
                 "x1x1x0": product(product(x1, x1), x0), "x2x2x2": product(product(x2, x2), x2)}
    basis = np.array([catalogue[t] for t in terms])
    values = section_values(sections)
    reach = len(values)
    coefficient = np.zeros(len(terms), np.int64)
    history = []
    for epoch in range(epochs):
        low = epoch * EPOCH_SAMPLES + 32
        high = low + EPOCH_SAMPLES
        window = slice(low - reach, high + reach)
        correction = rne(((coefficient >> 8)[:, None] * basis[:, window]).sum(0), 15)
        y = saturate(x[window] - correction, 14)
        if error == "output":
            sign = np.where(y[reach:-reach] < 0, -1, 1)
        else:
            d = rng.integers(*DITHERS[kind], EPOCH_SAMPLES) if dither else None
            sign = np.sign(filtered(y, values, d, kind))
            index = np.arange(low, high)
            sign = np.where((index // 8) % SPACING == 0, sign, 0)
        total = (sign[None, :] * basis[:, low:high]).sum(1)
        coefficient = np.clip(coefficient + (total >> step), -(1 << 23), (1 << 23) - 1)
        history.append(coefficient / float(1 << 23))
    return np.array(history)


def values_at(history, epochs):
    return "  ".join("%d: %s" % (e, " ".join("%+.4f" % v for v in history[e - 1])) for e in epochs)


def show(name, history, epochs):
    print("%-38s %s" % (name, values_at(history, epochs)))


# worst distance from the target over the checked epochs, where it fell, and pass or miss
def judge(history, targets, terms):
    first = 1
    tolerance = CLEAN_TOLERANCE
    distance = np.abs(history)
    if targets is not None:
        first = SETTLED
        tolerance = DISTORTED_TOLERANCE
        distance = np.abs(history - np.array(targets))[SETTLED - 1:]
    epoch, term = np.unravel_index(distance.argmax(), distance.shape)
    worst = distance[epoch, term]
    return "worst %.4f (%s, epoch %d) of %.4f %s" % (worst, terms[term], epoch + first, tolerance,
                                                      "pass" if worst <= tolerance else "MISS")


# name, tones, amplitude, distortion, step, terms, filter, interface phases
CASES = (
    ("clean low", (0.0123, 0.0377), 0.3, (0.0, 0.0), 5, FOUR, FILTER_RESET, (2.5914, 2.5618)),
    ("distorted low", (0.12, 0.15), 0.35, DISTORTION, 0, TWO, FILTER_RESET, CASE_PHASES),
    ("band clean", (0.16, 0.23), 0.35, (0.0, 0.0), 0, TWO, FILTER_CLEAN, CASE_PHASES),
    ("band distorted", (0.21, 0.33), 0.35, DISTORTION, 0, TWO, FILTER_DISTORTED, CASE_PHASES),
)


def case_run(case, epochs, pair=None, **options):
    name, tones, amplitude, distortion, step, terms, sections, phases = case
    settings = dict(sections=sections, phases=phases)
    if pair is not None:
        settings = dict(sections=sections, seed=pair)
    settings.update(options)
    return run(tones, amplitude, distortion[0], distortion[1], epochs, step, terms, **settings)


if __name__ == "__main__":
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode == "interface":
        for case in CASES:
            targets = DISTORTION if case[3][0] else None
            epochs = 40 if case[0] == "distorted low" else 60
            for label, pair in PAIRS:
                history = case_run(case, epochs, pair)
                print("%-15s %-10s %s  %s" % (case[0], label, values_at(history, (10, 30, epochs)),
                                              judge(history, targets, case[5])))
    elif mode == "dither":
        for kind in DITHERS:
            for case in CASES[1:]:
                targets = DISTORTION if case[3][0] else None
                epochs = 40 if case[0] == "distorted low" else 60
                worst = [judge(case_run(case, epochs, pair, kind=kind), targets, case[5]).split()[1]
                         for _, pair in PAIRS]
                print("%-7s %-15s worst over six phase pairs: %s" % (kind, case[0], " ".join(worst)))
    elif mode == "coverage":
        # every legal setting: a_k on the 1/4 grid, each value but 2 an even number of times
        grid = [step / 4 for step in range(-8, 9)]
        settings = [combo for combo in itertools.combinations_with_replacement(grid, 5)
                    if all(combo.count(a) % 2 == 0 for a in set(combo) if a != 2)]
        f = np.linspace(0, 0.5, 2001)
        gains = np.array([response(sections, f) for sections in settings])
        relative = gains / gains.max(1, keepdims=True)
        print("%d legal settings" % len(settings))
        best = relative.min(0)
        print("single tones: worst best leakage %.2e (at f = %.3f)" % (best.max(), f[best.argmax()]))
        for width in (0.02, 0.03, 0.04, 0.06, 0.10):
            worst = 0.0
            for centre in np.arange(width / 2, 0.5 - width / 2 + 1e-9, 0.005):
                inside = (f >= centre - width / 2) & (f <= centre + width / 2)
                worst = max(worst, relative[:, inside].max(1).min())
            print("band %.2f wide: worst best leakage %.2e" % (width, worst))
        total = covered = 0
        for f1 in np.arange(0.02, 0.49, 0.01):
            for f2 in np.arange(f1 + 0.02, 0.49, 0.01):
                pair = np.maximum(relative[:, int(round(f1 * 4000))], relative[:, int(round(f2 * 4000))])
                total += 1
                covered += pair.min() <= 3.7e-4
        print("tone pairs on a 0.01 grid, 0.02 or more apart: %d of %d within 3.7e-4" % (covered, total))
    elif mode == "reset":
        for case in CASES[2:]:
            targets = DISTORTION if case[3][0] else None
            history = case_run(case, 60, sections=FILTER_RESET)
            show("%s, reset filter" % case[0], history, (10, 30, 60))
            print("%38s %s" % ("", judge(history, targets, case[5])))
    elif mode == "inverted":
        f = np.linspace(0, 0.5, 1001)
        for sections in (FILTER_DISTORTED, FILTER_INVERTED):
            h = response(sections, f)
            history = case_run(CASES[3], 60, sections=sections)
            show("band distorted, a = %s" % " ".join("%g" % a for a in sections), history, (10, 30, 60))
            print("%38s H from %+.4f to %+.4f, %s" % ("", h.min(), h.max(), judge(history, DISTORTION, TWO)))
    elif mode == "clean":
        show("clean, sign(y), full rate", run((0.0123, 0.0377), 0.3, 0.0, 0.0, 60, 5, FOUR,
                                                error="output", phases=CASES[0][7]), (10, 30, 60))
        history = case_run(CASES[0], 400)
        show("clean, reset filter", history, (60, 200, 400))
        print("%38s %s" % ("", judge(history, None, FOUR)))
    elif mode == "long":
        for sections in (FILTER_RESET, FILTER_CLEAN):
            history = run((0.16, 0.23), 0.3, 0.0, 0.0, 1000, 5, TWO, sections=sections, phases=CASE_PHASES)
            show("0.16/0.23 clean, a = %s" % " ".join("%g" % a for a in sections), history,
                 (100, 300, 600, 1000))
    elif mode == "skewed":
        for dither in (0, 1):
            for label, pair in PAIRS:
                settings = dict(dither=dither)
                if pair is None:
                    settings["phases"] = CASE_PHASES
                    label = "%g/%g" % CASE_PHASES
                else:
                    settings["seed"] = pair
                history = run((0.06, 0.11), 0.35, 0.05, 0.05, 400, 0, TWO, **settings)
                print("dither %d, %-13s %s  %s" % (dither, label, values_at(history, (60, 200, 400)),
                                                   judge(history, DISTORTION, TWO)))
    elif mode == "second":
        for seed in range(1, 7):
            show("0.12/0.15 distorted, seed %d" % seed,
                 run((0.12, 0.15), 0.35, 0.05, 0.05, 60, 0, TWO, seed=seed), (20, 30, 60))
    elif mode == "inband":
        for seed in range(1, 7):
            show("0.09/0.11 distorted, seed %d" % seed,
                 run((0.09, 0.11), 0.35, 0.05, 0.05, 200, 0, TWO, seed=seed), (60, 200))
    elif mode == "noise":
        for noise in (0.0, 32.0):
            show("0.12/0.15 distorted, noise %g LSB" % noise,
                 run((0.12, 0.15), 0.35, 0.05, 0.05, 200, 0, TWO, noise=noise, seed=3), (60, 200))
    elif mode == "high":
        show("clean 0.18/0.21, four terms", run((0.18, 0.21), 0.3, 0.0, 0.0, 400, 5, FOUR), (100, 400))
    elif mode == "model":
        # the skewed case through the cycle model, with the design's LFSR
        # and EFILT left at its reset value
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
        import gen_cases
        cycle_run = gen_cases.Run("skewed", phase=0, seed=5)
        cycle_run.stream(gen_cases.TwoTone(6, tones=((0.35, 0.06), (0.35, 0.11)), noise=0.0,
                                           second=0.05, third=0.05, memory=0.0), gen_cases.full_rate)
        cycle_run.boot()
        if cycle_run.read(gen_cases.nlc.ADDR_EFILT) != gen_cases.efilt(*FILTER_RESET):
            raise RuntimeError("EFILT does not hold a = 2 after reset")
        cycle_run.program_terms([gen_cases.term(0, 0), gen_cases.term(0, 0, 0, 1)])
        cycle_run.kernel_write(0, gen_cases.kernel([0.0] * 8, [16, 16, 16, 16], 0x03))
        cycle_run.write(gen_cases.ADDR_CTRL, gen_cases.ctrl(correct=1, adapt=1, step=0))
        for epoch in range(1, 401):
            cycle_run.next_event("commit", limit=1100)
            cycle_run.lines.clear()
            if epoch in (60, 200, 400):
                values = [c / float(1 << 23) for c in cycle_run.model.wc.coefficients[:2]]
                print("model, 0.06/0.11 distorted, epoch %d: %s" % (epoch, " ".join("%+.4f" % v for v in values)))
    else:
        sys.exit("modes: interface dither coverage reset inverted clean long skewed second inband noise high model")
