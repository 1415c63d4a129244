"""Word-level analysis of the LMS update: bit-true products, corrections and
errors, one coefficient update per epoch, not the cycle model."""

import sys

import numpy as np

EPOCH_SAMPLES = 8192
SPACING = 16
TAPS = np.array([-1, 10, -45, 120, -210, 252, -210, 120, -45, 10, -1])


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    return quotient + ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def run(tones, amplitude, second, third, epochs, step, terms, error="filter",
        dither=512, noise=0.0, seed=1):
    rng = np.random.default_rng(seed)
    count = EPOCH_SAMPLES * epochs + 64
    n = np.arange(count)
    s = sum(amplitude * np.sin(2 * np.pi * f * n + rng.uniform(0, 2 * np.pi)) for f in tones)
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
    coefficient = np.zeros(len(terms), np.int64)
    history = []
    for epoch in range(epochs):
        low = epoch * EPOCH_SAMPLES + 32
        high = low + EPOCH_SAMPLES
        window = slice(low - 5, high + 5)
        correction = rne(((coefficient >> 8)[:, None] * basis[:, window]).sum(0), 15)
        y = saturate(x[window] - correction, 14)
        if error == "output":
            sign = np.where(y[5:-5] < 0, -1, 1)
        else:
            e = np.convolve(y, TAPS, mode="valid")
            if dither:
                e = e + rng.integers(-dither, dither, e.shape)
            e = ((e + 32768) % 65536) - 32768
            sign = np.sign(e)
            index = np.arange(low, high)
            sign = np.where((index // 8) % SPACING == 0, sign, 0)
        total = (sign[None, :] * basis[:, low:high]).sum(1)
        coefficient = np.clip(coefficient + (total >> step), -(1 << 23), (1 << 23) - 1)
        history.append(coefficient / float(1 << 23))
    return np.array(history)


def show(name, history, epochs):
    values = "  ".join("%d: %s" % (e, " ".join("%+.4f" % v for v in history[e - 1])) for e in epochs)
    print("%-34s %s" % (name, values))


CLEAN = ((0.0123, 0.0377), 0.3, 0.0, 0.0)
FOUR = ("x2", "x3", "x1x1x0", "x2x2x2")
TWO = ("x2", "x3")

if __name__ == "__main__":
    case = sys.argv[1]
    if case == "clean":
        show("clean, sign(y), full rate", run(*CLEAN, 60, 5, FOUR, error="output"), (10, 30, 60))
        show("clean, tenth difference", run(*CLEAN, 60, 5, FOUR), (10, 30, 60))
    elif case == "skewed":
        for dither in (0, 512):
            show("0.06/0.11 distorted, dither %d" % dither,
                 run((0.06, 0.11), 0.35, 0.05, 0.05, 400, 0, TWO, dither=dither, seed=7), (60, 200, 400))
    elif case == "second":
        for seed in range(1, 7):
            show("0.12/0.15 distorted, seed %d" % seed,
                 run((0.12, 0.15), 0.35, 0.05, 0.05, 60, 0, TWO, seed=seed), (20, 30, 60))
    elif case == "inband":
        for seed in range(1, 7):
            show("0.09/0.11 distorted, seed %d" % seed,
                 run((0.09, 0.11), 0.35, 0.05, 0.05, 200, 0, TWO, seed=seed), (60, 200))
    elif case == "noise":
        for noise in (0.0, 32.0):
            show("0.12/0.15 distorted, noise %g LSB" % noise,
                 run((0.12, 0.15), 0.35, 0.05, 0.05, 200, 0, TWO, noise=noise, seed=3), (60, 200))
    elif case == "model":
        # the skewed case through the cycle model, with the design's LFSR
        sys.path.insert(0, "model")
        import gen_cases
        run_ = gen_cases.Run("skewed", phase=0, seed=5)
        run_.stream(gen_cases.TwoTone(6, tones=((0.35, 0.06), (0.35, 0.11)), noise=0.0,
                                      second=0.05, third=0.05, memory=0.0), gen_cases.full_rate)
        run_.boot()
        run_.program_terms([gen_cases.term(0, 0), gen_cases.term(0, 0, 0, 1)])
        run_.kernel_write(0, gen_cases.kernel([0.0] * 8, [16, 16, 16, 16], 0x03))
        run_.write(gen_cases.ADDR_CTRL, gen_cases.ctrl(correct=1, adapt=1, step=0))
        for epoch in range(1, 401):
            run_.next_event("commit", limit=1100)
            run_.lines.clear()
            if epoch in (60, 200, 400):
                values = [c / float(1 << 23) for c in run_.model.wc.coefficients[:2]]
                print("model, 0.06/0.11 distorted, epoch %d: %s" % (epoch, " ".join("%+.4f" % v for v in values)))
    elif case == "high":
        show("clean 0.18/0.21, four terms", run((0.18, 0.21), 0.3, 0.0, 0.0, 400, 5, FOUR), (100, 400))
