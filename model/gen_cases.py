#!/usr/bin/env python3
"""Writes the bench runs into tests/cases from the reference model."""

import collections
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nlc_model as nlc  # noqa: E402
from nlc_model import KernelWord, OKAY, SLVERR  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

ADDR_ID = nlc.ADDR_ID
ADDR_CTRL = nlc.ADDR_CTRL
ADDR_STATUS = nlc.ADDR_STATUS
ADDR_KCMD = nlc.ADDR_KCMD
KCMD_WRITE = 1 << 8

CORRECT = 1
ADAPT = 2

# factor sources
SOURCES = 16 + nlc.NUM_RINGS
ZERO = SOURCES


def ring(r):
    return 16 + r


def term(sel0, sel1, sel2=ZERO, order3=0):
    return sel0 | (sel1 << 8) | (sel2 << 16) | (order3 << 24)


def ctrl(correct=0, adapt=0, step=0):
    return (CORRECT if correct else 0) | (ADAPT if adapt else 0) | (step << 8)


# EFILT from the five section values a_k, each a multiple of 1/4
def efilt(*sections):
    value = 0
    for k, a in enumerate(sections):
        value |= (int(round(4 * a)) & 0x1F) << (5 * k)
    return value


def q23(value):
    if isinstance(value, int):
        return value
    return nlc.saturate(round(value * (1 << 23)), 24)


def kernel(coefficients, lags, enables):
    coefficients = list(coefficients) + [0] * (nlc.MAX_TERMS - len(coefficients))
    return KernelWord([q23(value) for value in coefficients], lags, enables)


def pack(samples):
    data = 0
    for p, sample in enumerate(samples):
        data |= (sample & 0xFFF) << (12 * p)
    return data


def clip12(value):
    return max(-2048, min(2047, value))


# sample sources, eight samples per valid word

class TwoTone:
    """Two carriers and noise through a mildly nonlinear front end."""

    def __init__(self, seed, tones=((0.33, 0.0173), (0.29, 0.0611)), noise=0.012,
                 second=0.045, third=-0.06, memory=0.02, phases=None):
        self.rng = random.Random(seed)
        self.tones = [(amplitude, frequency, self.rng.uniform(0, 2 * math.pi))
                      for amplitude, frequency in tones]
        if phases is not None:
            self.tones = [(amplitude, frequency, phase)
                          for (amplitude, frequency, _), phase in zip(self.tones, phases)]
        self.noise = noise
        self.second = second
        self.third = third
        self.memory = memory
        self.n = 0
        self.previous = 0.0
        self.clean = []
        self.sent = []

    def __call__(self):
        samples = []
        for _ in range(nlc.PHASES):
            s = sum(a * math.sin(2 * math.pi * f * self.n + phi) for a, f, phi in self.tones)
            s += self.rng.gauss(0.0, self.noise)
            x = s + self.second * s * s + self.third * s * s * s + self.memory * s * self.previous
            self.previous = s
            self.n += 1
            samples.append(clip12(round(x * 2048)))
            self.clean.append(s * 2048)
            self.sent.append(samples[-1])
        return samples


class Uniform:
    def __init__(self, seed, low=-2048, high=2047):
        self.rng = random.Random(seed)
        self.low = low
        self.high = high

    def __call__(self):
        return [self.rng.randint(self.low, self.high) for _ in range(nlc.PHASES)]


class Extremes:
    """Full-scale samples mixed with random ones, to reach every saturation."""

    def __init__(self, seed, values=(-2048, -2048, 2047, 2047, -2047, 0, 1, -1)):
        self.rng = random.Random(seed)
        self.values = values

    def __call__(self):
        samples = []
        for _ in range(nlc.PHASES):
            if self.rng.random() < 0.7:
                samples.append(self.rng.choice(self.values))
            else:
                samples.append(self.rng.randint(-2048, 2047))
        return samples


class Alternating:
    """A level with a square wave at half the sample rate on it."""

    def __init__(self, level, swing):
        self.high = clip12(level + swing)
        self.low = clip12(level - swing)

    def __call__(self):
        return [self.high if p % 2 == 0 else self.low for p in range(nlc.PHASES)]


class NearFull:
    """Mostly near full-scale samples of either sign, with random low bits.

    A three-factor basis of such samples stays large, so a wrong bit in any
    factor usually moves the output.
    """

    def __init__(self, seed, large=0.6):
        self.rng = random.Random(seed)
        self.large = large

    def __call__(self):
        samples = []
        for _ in range(nlc.PHASES):
            if self.rng.random() < self.large:
                magnitude = self.rng.randint(1536, 2047)
                samples.append(magnitude if self.rng.getrandbits(1) else -1 - magnitude)
            else:
                samples.append(self.rng.randint(-2048, 2047))
        return samples


def full_rate(cycle):
    return True


class Gaps:
    def __init__(self, seed, density):
        self.rng = random.Random(seed)
        self.density = density

    def __call__(self, cycle):
        return self.rng.random() < self.density


class Bursts:
    """Valid in bursts with gaps of a few cycles between them."""

    def __init__(self, seed, burst=(1, 12), gap=(1, 5)):
        self.rng = random.Random(seed)
        self.burst = burst
        self.gap = gap
        self.left = 0
        self.valid = False

    def __call__(self, cycle):
        if self.left == 0:
            self.valid = not self.valid
            span = self.burst if self.valid else self.gap
            self.left = self.rng.randint(*span)
        self.left -= 1
        return self.valid


# AXI4-Lite master

class Transfer:
    def __init__(self, write, address, data=0, strobes=0xF, expect=None,
                 address_delay=0, data_delay=0, ready_delay=0):
        self.write = write
        self.address = address
        self.data = data
        self.strobes = strobes
        self.expect = expect
        self.address_delay = address_delay
        self.data_delay = data_delay
        self.ready_delay = ready_delay
        self.address_done = False
        self.data_done = False
        self.response = None
        self.value = None
        self.finished = False
        self.dropped = False


class Master:
    """Drives s_axi_* on axi_clk lines only and follows the handshakes.

    While a transfer is under way, the payload of a channel whose valid is low
    carries random values, so that a register which captures it without a
    handshake takes a wrong value.
    """

    def __init__(self, seed=0):
        self.rng = random.Random(seed)
        self.writes = collections.deque()
        self.reads = collections.deque()
        self.write_now = None
        self.read_now = None
        self.last_low = -100
        self.pins = {
            "s_axi_awaddr": 0, "s_axi_awvalid": 0, "s_axi_wdata": 0, "s_axi_wstrb": 0,
            "s_axi_wvalid": 0, "s_axi_bready": 0, "s_axi_araddr": 0, "s_axi_arvalid": 0,
            "s_axi_rready": 0,
        }

    def idle(self):
        return not (self.writes or self.reads or self.write_now or self.read_now)

    def post(self, transfer):
        (self.writes if transfer.write else self.reads).append(transfer)
        return transfer

    def drive(self, line, last, in_reset):
        pins = self.pins
        if in_reset:
            self.last_low = line
            for transfer in (self.write_now, self.read_now):
                if transfer is not None:
                    transfer.dropped = True
                    transfer.finished = True
            self.write_now = None
            self.read_now = None
            for name in ("s_axi_awvalid", "s_axi_wvalid", "s_axi_bready",
                         "s_axi_arvalid", "s_axi_rready"):
                pins[name] = 0
            return dict(pins)
        allowed = line >= self.last_low + 4
        self._drive_write(line, last, allowed)
        self._drive_read(line, last, allowed)
        return dict(pins)

    def _drive_write(self, line, last, allowed):
        pins = self.pins
        transfer = self.write_now
        if transfer is None and self.writes and allowed:
            transfer = self.write_now = self.writes.popleft()
        pins["s_axi_awvalid"] = 0
        pins["s_axi_wvalid"] = 0
        pins["s_axi_bready"] = 0
        if transfer is None:
            return
        self._scramble_write()
        both_before = transfer.address_done and transfer.data_done
        if not transfer.address_done:
            if transfer.address_delay:
                transfer.address_delay -= 1
            else:
                pins["s_axi_awvalid"] = 1
                pins["s_axi_awaddr"] = transfer.address
                if last["s_axi_awready"]:
                    transfer.address_done = True
        if not transfer.data_done:
            if transfer.data_delay:
                transfer.data_delay -= 1
            else:
                pins["s_axi_wvalid"] = 1
                pins["s_axi_wdata"] = transfer.data
                pins["s_axi_wstrb"] = transfer.strobes
                if last["s_axi_wready"]:
                    transfer.data_done = True
        if both_before:
            if transfer.ready_delay:
                transfer.ready_delay -= 1
            else:
                pins["s_axi_bready"] = 1
                if last["s_axi_bvalid"]:
                    transfer.response = last["s_axi_bresp"]
                    transfer.finished = True
                    self.write_now = None

    def _scramble_write(self):
        pins = self.pins
        pins["s_axi_awaddr"] = self.rng.getrandbits(12)
        pins["s_axi_wdata"] = self.rng.getrandbits(32)
        pins["s_axi_wstrb"] = self.rng.getrandbits(4)

    def _drive_read(self, line, last, allowed):
        pins = self.pins
        transfer = self.read_now
        if transfer is None and self.reads and allowed:
            transfer = self.read_now = self.reads.popleft()
        pins["s_axi_arvalid"] = 0
        pins["s_axi_rready"] = 0
        if transfer is None:
            return
        pins["s_axi_araddr"] = self.rng.getrandbits(12)
        if not transfer.address_done:
            if transfer.address_delay:
                transfer.address_delay -= 1
            else:
                pins["s_axi_arvalid"] = 1
                pins["s_axi_araddr"] = transfer.address
                if last["s_axi_arready"]:
                    transfer.address_done = True
            return
        if transfer.ready_delay:
            transfer.ready_delay -= 1
            return
        pins["s_axi_rready"] = 1
        if last["s_axi_rvalid"]:
            transfer.response = last["s_axi_rresp"]
            transfer.value = last["s_axi_rdata"]
            transfer.finished = True
            self.read_now = None


# one bench run

GROUPS = (("chan", 4), ("peer", 2), ("axi", 1))


class Run:
    def __init__(self, name, phase=0, seed=1):
        self.name = name
        self.phase = phase
        self.peer_rng = random.Random(seed + 7919)
        self.model = nlc.NlcModel(phase)
        self.master = Master(seed + 104729)
        self.lines = []
        self.full_lines = 0
        self.schedule = collections.defaultdict(list)
        self.event_index = 0
        self.last = self.model.outputs()
        self.axi_pins = dict(self.master.pins)
        self.forced = {}

        self.core_rst_n = 0
        self.axi_rst_n = 0
        self.axi_rst_line = 0
        self.core_low_run = 0
        self.gain_state = 0
        self.source = Uniform(seed + 1)
        self.pattern = full_rate
        self.strict = {"chan": False, "peer": False, "axi": False}
        self.watch = None

    @property
    def cycle(self):
        return self.model.cycle

    def at(self, cycle, action):
        if cycle < self.cycle:
            raise RuntimeError("%s: cycle %d is past" % (self.name, cycle))
        self.schedule[cycle].append(action)

    def stream(self, source=None, pattern=None):
        if source is not None:
            self.source = source
        if pattern is not None:
            self.pattern = pattern

    def check(self, chan=True, peer=True, axi=True):
        self.strict = {"chan": chan, "peer": peer, "axi": axi}

    # one line of the vector file
    def step(self, count=1):
        for _ in range(count):
            self._step()

    def _step(self):
        c = self.model.cycle
        for action in self.schedule.pop(c, ()):
            action()
        axi_line = (c & 1) == self.phase
        if axi_line:
            self.axi_rst_line = self.axi_rst_n
            self.axi_pins = self.master.drive(c, self.last, self.axi_rst_line == 0)
            self.axi_pins.update(self.forced)

        if self.core_rst_n:
            if 0 < self.core_low_run < 2:
                raise RuntimeError("%s: core reset shorter than two cycles at %d" % (self.name, c))
            self.core_low_run = 0
        else:
            self.core_low_run += 1

        valid = 1 if self.pattern(c) else 0
        data = pack(self.source()) if valid else 0
        peer_valid = self.peer_rng.getrandbits(1)
        peer_data = self.peer_rng.getrandbits(112)
        pins = {
            "core_rst_n": self.core_rst_n,
            "axi_rst_n": self.axi_rst_line,
            "adc_valid": valid,
            "adc_data": data,
            "peer_in_valid": peer_valid,
            "peer_in_data": peer_data,
            "gain_state": self.gain_state,
        }
        pins.update(self.axi_pins)
        out = self.model.step(pins)
        if self.model.ambiguities:
            raise RuntimeError("%s: %s" % (self.name, self.model.ambiguities))

        flags = 0
        for group, bit in GROUPS:
            if out[group + "_known"]:
                flags |= bit
            elif self.strict[group]:
                raise RuntimeError("%s: cycle %d checks an unknown %s value" % (self.name, c, group))
        if flags == 7:
            self.full_lines += 1

        a = self.axi_pins
        v = flags
        v = (v << 1) | pins["core_rst_n"]
        v = (v << 1) | pins["axi_rst_n"]
        v = (v << 1) | valid
        v = (v << 96) | data
        v = (v << 1) | peer_valid
        v = (v << 112) | peer_data
        v = (v << 6) | self.gain_state
        v = (v << 12) | a["s_axi_awaddr"]
        v = (v << 1) | a["s_axi_awvalid"]
        v = (v << 32) | a["s_axi_wdata"]
        v = (v << 4) | a["s_axi_wstrb"]
        v = (v << 1) | a["s_axi_wvalid"]
        v = (v << 1) | a["s_axi_bready"]
        v = (v << 12) | a["s_axi_araddr"]
        v = (v << 1) | a["s_axi_arvalid"]
        v = (v << 1) | a["s_axi_rready"]
        v = (v << 1) | out["chan_valid"]
        v = (v << 112) | out["chan_data"]
        v = (v << 1) | out["peer_out_valid"]
        v = (v << 112) | out["peer_out_data"]
        v = (v << 1) | out["s_axi_awready"]
        v = (v << 1) | out["s_axi_wready"]
        v = (v << 1) | out["s_axi_bvalid"]
        v = (v << 2) | out["s_axi_bresp"]
        v = (v << 1) | out["s_axi_arready"]
        v = (v << 1) | out["s_axi_rvalid"]
        v = (v << 2) | out["s_axi_rresp"]
        v = (v << 32) | out["s_axi_rdata"]
        self.lines.append("%0140x" % v)
        self.last = out
        if self.watch is not None:
            self.watch(out)

    # waiting
    def until(self, condition, limit=5000, what="condition"):
        for _ in range(limit):
            if condition():
                return
            self._step()
        raise RuntimeError("%s: no %s within %d cycles" % (self.name, what, limit))

    def settle(self, limit=2000):
        self.until(self.master.idle, limit, "end of AXI traffic")

    def next_event(self, name, limit=5000):
        """Steps until the model reports the event at an edge still to come, and returns it."""
        since = self.cycle
        for _ in range(limit + 1):
            events = self.model.events
            while self.event_index < len(events):
                event = events[self.event_index]
                self.event_index += 1
                if event[1] == name and event[0] >= since:
                    return event
            self._step()
        raise RuntimeError("%s: no %s event within %d cycles" % (self.name, name, limit))

    def events_since(self, cycle, name):
        return [event for event in self.model.events if event[0] >= cycle and event[1] == name]

    def next_axi_line(self, offset=0):
        c = self.cycle + offset
        return c if (c & 1) == self.phase else c + 1

    # AXI transfers
    def post_write(self, address, data, strobes=0xF, expect=OKAY, **delays):
        return self.master.post(Transfer(True, address, data, strobes, expect, **delays))

    def post_read(self, address, expect=OKAY, **delays):
        return self.master.post(Transfer(False, address, expect=expect, **delays))

    def finish(self, transfer, limit=2000):
        self.until(lambda: transfer.finished, limit, "AXI response")
        if transfer.dropped:
            raise RuntimeError("%s: transfer to 0x%03x dropped" % (self.name, transfer.address))
        if transfer.expect is not None and transfer.response != transfer.expect:
            raise RuntimeError("%s: 0x%03x answered %d, expected %d at cycle %d" % (
                self.name, transfer.address, transfer.response, transfer.expect, self.cycle))
        return transfer.value

    def write(self, address, data, strobes=0xF, expect=OKAY, **delays):
        return self.finish(self.post_write(address, data, strobes, expect, **delays))

    def read(self, address, expect=OKAY, **delays):
        return self.finish(self.post_read(address, expect, **delays))

    def program_terms(self, terms):
        for k, setting in enumerate(terms):
            self.write(nlc.ADDR_TERM + 4 * k, setting)

    def stage(self, word):
        """Writes the staging registers that differ from the word."""
        self.settle()
        axi = self.model.axi
        known = axi["staging_known"]
        for k in range(nlc.MAX_TERMS):
            value = word.coefficients[k] & 0xFFFFFF
            if not known[k] or axi["kcoef"][k] != value:
                self.write(nlc.ADDR_KCOEF + 4 * k, value)
        for r in range(nlc.NUM_RINGS):
            if not known[nlc.MAX_TERMS + r] or axi["klag"][r] != word.lags[r]:
                self.write(nlc.ADDR_KLAG + 4 * r, word.lags[r])
        if not known[-1] or axi["ken"] != word.enables:
            self.write(nlc.ADDR_KEN, word.enables)

    def kernel_write(self, index, word, expect=OKAY):
        self.stage(word)
        return self.write(ADDR_KCMD, KCMD_WRITE | index, expect=expect)

    def kernel_read(self, index, expect=None):
        """KCMD read of a set and a read of every staging register."""
        self.write(ADDR_KCMD, index)
        word = self.read_staging()
        if expect is not None and word != expect:
            raise RuntimeError("%s: set %d reads %r, expected %r" % (self.name, index, word, expect))
        return word

    def read_staging(self):
        coefficients = [nlc.to_signed(self.read(nlc.ADDR_KCOEF + 4 * k), 24)
                        for k in range(nlc.MAX_TERMS)]
        lags = [self.read(nlc.ADDR_KLAG + 4 * r) for r in range(nlc.NUM_RINGS)]
        return KernelWord(coefficients, lags, self.read(nlc.ADDR_KEN))

    # resets
    def boot(self, cycles=10):
        """Both resets from the first line, then the checks start."""
        self.core_rst_n = 0
        self.axi_rst_n = 0
        self.step(cycles)
        self.core_rst_n = 1
        self.axi_rst_n = 1
        self.step(2)
        self.check()

    def pulse_core_reset(self, cycles=2):
        self.core_rst_n = 0
        self.step(cycles)
        self.core_rst_n = 1

    def pulse_axi_reset(self, axi_cycles=1):
        self.until(lambda: (self.cycle & 1) == self.phase, 2, "axi_clk line")
        self.axi_rst_n = 0
        self.step(2 * axi_cycles)
        self.axi_rst_n = 1

    def write_files(self):
        os.makedirs(CASES, exist_ok=True)
        with open(os.path.join(CASES, self.name + ".hdr"), "w") as handle:
            handle.write("%08x\n%08x\n" % (len(self.lines), self.phase))
        with open(os.path.join(CASES, self.name + ".vec"), "w") as handle:
            handle.write("\n".join(self.lines))
            handle.write("\n")


# shared settings

WORKLOAD_TERMS = [
    term(0, 0),
    term(0, 0, 0, 1),
    term(0, ring(0), ring(3), 1),
    term(1, ring(1), ring(2), 1),
    term(0, 1),
    term(ring(2), ring(3)),
]

WORKLOAD_SET = kernel([0.045, -0.06, 0.02, 0.004, -0.003, 0.002, 0.1, -0.1],
                      [200, 517, 1000, 37], 0x3F)


def random_word(rng, enables=None, low_lag=False):
    coefficients = [rng.randint(-(1 << 21), 1 << 21) for _ in range(nlc.MAX_TERMS)]
    lags = [rng.randint(16, 1023) for _ in range(nlc.NUM_RINGS)]
    if low_lag:
        lags[rng.randrange(nlc.NUM_RINGS)] = rng.randint(0, 15)
    if enables is None:
        enables = rng.getrandbits(8)
    return KernelWord(coefficients, lags, enables)


def tweak(rng, word, low_lag=False):
    """A word one coefficient and one lag away from the given one."""
    coefficients = list(word.coefficients)
    lags = list(word.lags)
    coefficients[rng.randrange(nlc.MAX_TERMS)] = rng.randint(-(1 << 21), 1 << 21)
    lags[rng.randrange(nlc.NUM_RINGS)] = rng.randint(0, 15) if low_lag else rng.randint(16, 1023)
    if min(lags) < 16 and not low_lag:
        lags = [max(16, lag) for lag in lags]
    return KernelWord(coefficients, lags, word.enables)


def random_terms(rng):
    terms = []
    for _ in range(nlc.NUM_TERMS):
        sources = [rng.choice((0, 1, 2, 3, 7, 15, 16, 17, 18, 19, rng.randint(0, 31)))
                   for _ in range(3)]
        terms.append(term(sources[0], sources[1], sources[2], rng.getrandbits(1)))
    return terms


def expect_events(run, since, name, detail, count=1):
    found = [event for event in run.events_since(since, name) if event[2:2 + len(detail)] == detail]
    if len(found) != count:
        raise RuntimeError("%s: expected %d %s %r events after %d, found %r" % (
            run.name, count, name, detail, since, found))


def run_workload():
    run = Run("workload", phase=0, seed=11)
    run.stream(TwoTone(12), full_rate)
    run.boot()
    run.program_terms(WORKLOAD_TERMS)
    run.kernel_write(0, WORKLOAD_SET)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=6))
    for _ in range(4):
        run.next_event("commit")
    run.step(40)
    run.kernel_read(0)
    run.step(24)
    return run


def run_history():
    run = Run("history", phase=0, seed=21)
    run.stream(TwoTone(22, noise=0.02), full_rate)
    run.boot()
    run.program_terms([
        term(0, ring(0)),
        term(ring(0), ring(1), ring(2), 1),
        term(ring(3), ring(3)),
        term(0, 0, 0, 1),
        term(ring(1), 5),
        term(ring(2), 15),
    ])
    run.kernel_write(0, kernel([0.21, -0.32, 0.17, -0.08, 0.26, -0.19], [1000, 1001, 999, 1023], 0x3F))
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
    run.step(300)

    # the rings now hold words from before the reset
    run.pulse_core_reset(3)
    start = run.cycle
    for _ in range(4):
        run.next_event("commit")
    expect_events(run, start, "op", ("load", 0))
    run.step(30)
    run.kernel_read(0)
    run.step(10)
    return run


def select_configs():
    """TERMn settings in which every term takes every source in every factor.

    Rotation c gives factor f of term k source (c + 7f + 3k) mod 20, so each
    term reads at most one ring per rotation. Then each factor of each term
    reads one of the zero sources 20 to 31 while the other two are live, and
    last every two-factor term leaves SEL2 on each ring in turn.
    """
    configs = []
    for c in range(SOURCES):
        configs.append([term(*[(c + 7 * f + 3 * k) % SOURCES for f in range(3)], order3=1)
                        for k in range(nlc.NUM_TERMS)])
    for j in range(3):
        config = []
        for k in range(nlc.NUM_TERMS):
            sources = [(j + 7 * f + 3 * k) % SOURCES for f in range(3)]
            zero = (k + j) % 3
            sources[zero] = ZERO + (5 * k + 4 * zero) % 12
            config.append(term(*sources, order3=1))
        configs.append(config)
    for j in range(nlc.NUM_RINGS):
        configs.append([term((k + 2 * j) % 16, (k + 2 * j + 5) % 16, ring((k + j) % nlc.NUM_RINGS))
                        for k in range(nlc.NUM_TERMS)])
    return configs


def run_terms():
    run = Run("terms", phase=0, seed=31)
    run.stream(TwoTone(32), full_rate)
    run.boot()
    run.program_terms(WORKLOAD_TERMS)
    old_set = kernel([0.05, -0.07, 0.03, 0.01, 0.2, -0.2, 0.3, -0.3], [200, 517, 1000, 37], 0xCF)
    new_set = kernel([0.45, -0.35, 0.3, -0.4, 0.5, 0.2, 0.1, -0.1], [300, 301, 302, 303], 0xFF)
    sweep_set = kernel([-0.4, 0.45, -0.3, 0.35, -0.5, -0.2, -0.1, 0.1], [45, 62, 79, 99], 0xFF)
    run.kernel_write(2, sweep_set)
    run.kernel_write(1, new_set)
    run.kernel_write(0, old_set)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=3))
    run.next_event("commit")
    run.step(100)

    # gain switch writes the adapted set back
    run.gain_state = 1
    run.next_event("landed")
    run.step(20)
    word = run.kernel_read(0)
    if word.coefficients[4:] != old_set.coefficients[4:] or word.lags != old_set.lags:
        raise RuntimeError("terms: disabled coefficients moved")
    if word.coefficients[:4] == old_set.coefficients[:4]:
        raise RuntimeError("terms: no update reached the enabled terms")
    run.kernel_read(1)

    # select sweep
    # Sets 1 and 2 differ in every ring's word offset, so the switch after each
    # rotation makes a ring-offset word on every ring while the whole rotation
    # is in place. Over the rotations each factor of each term reads each ring
    # alone on such a word, and a two-factor term must not be masked by the
    # ring that its unused SEL2 names.
    run.stream(NearFull(33))
    gain = 1
    for config in select_configs():
        run.program_terms(config)
        gain = 3 - gain
        run.gain_state = gain
        run.next_event("landed")
        run.step(1)
    run.step(40)
    return run


def lag_range(run):
    run.stream(TwoTone(42, noise=0.03), full_rate)
    run.boot()
    run.program_terms([
        term(0, ring(0)),
        term(ring(1), ring(1)),
        term(ring(0), ring(1), 3, 1),
        term(ring(2), 0),
        term(ring(3), 1, ring(2), 1),
        term(2, 3),
    ])
    active = kernel([0.3, -0.25, 0.2, -0.15, 0.1, 0.05], [16, 1023, 17, 1016], 0x3F)
    other = kernel([0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8], [16, 1023, 500, 700], 0x0F)
    run.kernel_write(3, other)
    run.kernel_write(0, active)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=5))
    run.next_event("commit")
    run.step(200)

    # lag 15 is refused on the loaded set and on another set
    start = run.cycle
    run.kernel_write(0, kernel([0.3, -0.25, 0.2, -0.15, 0.1, 0.05], [16, 1023, 15, 1016], 0x3F),
                     expect=SLVERR)
    run.kernel_write(3, kernel([0.5] * 8, [15, 15, 15, 15], 0xFF), expect=SLVERR)
    run.kernel_write(3, kernel([0.5] * 8, [0, 600, 601, 602], 0xFF), expect=SLVERR)
    expect_events(run, start, "op", ("refused", 0))
    expect_events(run, start, "op", ("refused", 3), count=2)
    if run.events_since(start, "landed"):
        raise RuntimeError("lags: a refused write changed the working copy")
    run.kernel_read(3, expect=other)
    run.kernel_read(0)

    # writes that strobe only the reserved bytes of the staging word change nothing
    staging = [(nlc.ADDR_KCOEF + 4 * k, 0x8) for k in range(nlc.MAX_TERMS)]
    staging += [(nlc.ADDR_KLAG + 4 * r, 0xC) for r in range(nlc.NUM_RINGS)]
    staging.append((nlc.ADDR_KEN, 0xE))
    for address, strobes in staging:
        before = run.read(address)
        run.write(address, ~before & 0xFFFFFFFF, strobes=strobes)
        if run.read(address) != before:
            raise RuntimeError("lags: a reserved-byte write to 0x%03x changed it" % address)
    run.step(100)
    run.kernel_write(3, kernel([0.1] * 8, [16, 16, 1023, 1023], 0xFF))
    run.kernel_read(3)
    run.step(40)


def run_kernel():
    run = Run("kernel", phase=0, seed=51)
    run.stream(TwoTone(52), full_rate)
    run.boot()
    run.program_terms(WORKLOAD_TERMS)
    set0 = kernel([0.05, -0.06, 0.02, 0.01, -0.01, 0.005], [200, 517, 1000, 37], 0x3F)
    set5 = kernel([0.04, -0.05, 0.03, -0.02, 0.02, -0.01], [64, 129, 777, 1023], 0x3F)
    set12 = kernel([0.06, -0.04, 0.01, 0.03, 0.0, 0.02], [16, 300, 450, 900], 0x2F)
    set7 = kernel([0.03, -0.07, 0.02, -0.01, 0.01, 0.01], [300, 41, 555, 88], 0x3F)
    run.kernel_write(0, set0)
    run.kernel_write(5, set5)
    run.kernel_write(12, set12)
    run.kernel_write(7, set7)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
    run.step(100)

    # reset with the gain state held at 5
    run.gain_state = 5
    run.next_event("landed")
    run.step(150)
    start = run.cycle
    run.pulse_core_reset(3)
    run.next_event("landed")
    expect_events(run, start, "op", ("load", 5))

    # read of the loaded set while adapting
    run.next_event("commit")
    run.step(5)
    start = run.cycle
    word = run.kernel_read(5)
    expect_events(run, start, "op", ("read_loaded", 5))
    if word == set5:
        raise RuntimeError("kernel: the working copy shows no update")

    # gain change one cycle after a boundary waits for the commit
    boundary = run.next_event("boundary")[0]
    run.gain_state = 12
    switch = run.next_event("op")
    if switch[2] != "switch" or switch[0] != boundary + 17:
        raise RuntimeError("kernel: switch %r after boundary %d" % (switch, boundary))
    run.next_event("landed")
    run.step(30)

    # core reset alone at gain 12 with a read in flight
    status = run.post_read(ADDR_STATUS)
    run.step(3)
    start = run.cycle
    run.pulse_core_reset(2)
    run.finish(status)
    run.next_event("landed")
    expect_events(run, start, "op", ("load", 12))
    run.settle()
    run.kernel_read(0, expect=set0)
    stored5 = run.kernel_read(5)
    if stored5 == set5:
        raise RuntimeError("kernel: the pending update was not written back")

    # write of the active set, then a switch and a read-back
    set12b = kernel([0.07, -0.03, 0.02, 0.02, 0.01, 0.01], [16, 300, 450, 900], 0x3F)
    start = run.cycle
    run.kernel_write(12, set12b)
    expect_events(run, start, "op", ("write_loaded", 12))
    run.step(80)
    run.gain_state = 7
    run.next_event("landed")
    run.step(20)
    run.kernel_read(12, expect=set12b)

    # lag changes of the loaded set, within a word and across words
    set7b = kernel(set7.coefficients, [301, 41, 555, 88], 0x3F)
    set7c = kernel(set7.coefficients, [421, 41, 555, 95], 0x3F)
    run.kernel_write(7, set7b)
    run.step(60)
    run.kernel_write(7, set7c)
    run.step(60)

    # write to the incoming set during the switch
    set5b = kernel([0.02, -0.02, 0.02, -0.02, 0.02, -0.02], [99, 130, 780, 1000], 0x3F)
    run.stage(set5b)
    start = run.cycle
    run.gain_state = 5
    command = run.post_write(ADDR_KCMD, KCMD_WRITE | 5)
    run.next_event("kcmd_write")
    if not run.events_since(start, "op") or run.events_since(start, "landed"):
        raise RuntimeError("kernel: the KCMD write did not meet the switch")
    run.finish(command)
    expect_events(run, start, "op", ("switch", 5))
    expect_events(run, start, "op", ("write_loaded", 5))
    run.step(60)
    run.kernel_read(5, expect=set5b)
    run.gain_state = 0
    run.next_event("landed")
    run.step(20)
    run.kernel_read(5, expect=set5b)
    run.step(40)
    return run


def run_offsets():
    run = Run("offsets", phase=0, seed=61)
    run.stream(TwoTone(62, noise=0.03), full_rate)
    run.boot()
    run.program_terms([
        term(0, 1, ring(0), 1),
        term(ring(1), ring(0)),
        term(ring(2), 3, ring(1), 1),
        term(ring(3), ring(2)),
        term(ring(3), 0, 0, 1),
        term(ring(1), 2),
    ])

    # Set 1 gives every ring a remainder of 5 or more, so in the valid gaps
    # the low phases take both halves of every kept word.
    set0 = kernel([0.3, 0.25, -0.3, 0.2, -0.25, 0.3], [200, 333, 203, 510], 0x3F)
    set1 = kernel([0.3, 0.25, -0.3, 0.2, -0.25, 0.3], [517, 333, 205, 647], 0x3F)
    run.kernel_write(1, set1)
    run.kernel_write(0, set0)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=3))
    run.step(300)

    # ring 0 moves from 200 to 517 and ring 3 from 510 to 647
    run.gain_state = 1
    run.next_event("commit")
    run.step(100)
    run.gain_state = 0
    run.next_event("landed")
    run.step(200)

    # valid gaps, then switches inside them
    run.stream(pattern=Gaps(63, 0.6))
    run.step(300)
    run.gain_state = 1
    run.next_event("landed")
    run.step(250)
    run.stream(pattern=Bursts(64))
    run.step(200)
    run.gain_state = 0
    run.next_event("landed")
    run.step(150)
    run.gain_state = 1
    run.step(600)
    return run


def run_gating():
    run = Run("gating", phase=0, seed=71)
    run.stream(TwoTone(72), full_rate)
    run.boot()
    run.program_terms(WORKLOAD_TERMS)
    set0 = kernel([0.05, -0.06, 0.03, 0.02, -0.02, 0.01], [200, 517, 1000, 37], 0x3F)
    set1 = kernel([0.04, -0.05, 0.02, 0.01, -0.01, 0.02], [210, 500, 990, 40], 0x3F)
    run.kernel_write(1, set1)
    run.kernel_write(0, set0)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=5))
    run.step(200)

    # term 3 off and on again while samples are in flight
    run.kernel_write(0, kernel(set0.coefficients, set0.lags, 0x37))
    run.step(40)
    run.kernel_write(0, kernel(set0.coefficients, set0.lags, 0x3F))
    run.step(30)
    run.kernel_write(0, kernel(set0.coefficients, set0.lags, 0x1E))
    run.step(3)
    run.kernel_write(0, kernel(set0.coefficients, set0.lags, 0x3F))
    run.next_event("commit")

    # adaptation off across a gain switch, then on again
    run.step(100)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=0, step=5))
    run.step(50)
    run.gain_state = 1
    run.next_event("landed")
    run.step(100)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=5))
    run.next_event("commit")

    # adaptation off mid-epoch, then a core reset before the boundary
    # A small STEP makes any accumulator left over from before the reset show
    # in every coefficient at the next commit, and STEP 0 after the reset
    # makes the read-back carry every bit of every tile's snapshot.
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=1))
    run.step(400)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=0, step=1))
    run.step(200)
    run.pulse_core_reset(2)
    run.next_event("landed")
    run.step(50)

    # valid gaps in the epoch that the read-back carries
    # The terms keep forming products of the held window while valid is low,
    # so an accumulator that adds them shows in the coefficients.
    run.stream(pattern=Bursts(74))
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=0))
    run.next_event("commit")
    run.step(20)
    run.kernel_read(1)
    run.step(20)
    return run


def background_traffic(run, count, rng):
    for _ in range(count):
        choice = rng.random()
        delays = {"address_delay": rng.randint(0, 2), "data_delay": rng.randint(0, 2),
                  "ready_delay": rng.randint(0, 2)}
        if choice < 0.3:
            run.post_read(rng.choice((ADDR_ID, ADDR_CTRL, nlc.ADDR_TERM, nlc.ADDR_KCOEF, nlc.ADDR_KEN)),
                          expect=None, **delays)
        elif choice < 0.5:
            run.post_write(nlc.ADDR_KCOEF + 4 * rng.randrange(8), rng.getrandbits(24), expect=None,
                           **delays)
        elif choice < 0.7:
            run.post_write(ADDR_CTRL, ctrl(1, 1, rng.randint(2, 8)), expect=None, **delays)
        elif choice < 0.85:
            run.post_read(ADDR_STATUS, expect=None, **delays)
        else:
            run.post_write(0x0C, rng.getrandbits(32), expect=None, **delays)


def started_at(run, cycle, kind, index):
    found = [event for event in run.events_since(cycle, "op") if event[0] == cycle]
    if found != [(cycle, "op", kind, index)]:
        raise RuntimeError("%s: expected %s of set %d to start at %d, found %r" % (
            run.name, kind, index, cycle, run.events_since(cycle - 4, "op")[:3]))


def kernel_writes_against_core_reset(run, rng, indices):
    """KCMD writes carried out at axi_clk edge a, with a core reset sampled at a, a+1 or a+2.

    The core starts the write at a+1 and writes the store at a+2. A reset
    sampled at a stops it, so the write answers SLVERR and changes nothing.
    From a+1 on the write has completed before the top goes into reset, and
    it must answer OKAY with the new word in the store.
    """
    run.pulse_core_reset(2)
    for operation in ("write_other", "write_loaded"):
        for offset in (0, 1, 2):
            run.settle()
            run.until(run.model.controller_idle, 100, "idle controller")
            loaded = run.model.loaded_index
            if operation == "write_loaded":
                index = loaded
            else:
                index = rng.choice([candidate for candidate in indices if candidate != loaded])
            before = run.model.store[index]
            word = tweak(rng, before)
            run.stage(word)

            carry = run.next_axi_line() + 2
            reset = carry + offset
            run.at(reset, lambda: setattr(run, "core_rst_n", 0))
            run.at(reset + 2, lambda: setattr(run, "core_rst_n", 1))
            expect = SLVERR if offset == 0 else OKAY
            run.finish(run.post_write(ADDR_KCMD, KCMD_WRITE | index, expect=expect))
            started_at(run, carry + 1, operation, index)

            # the store, and for the loaded set the copy loaded after the reset
            run.step(max(0, reset + 8 - run.cycle))
            run.until(run.model.controller_idle, 100, "load after the core reset")
            stored = before if offset == 0 else word
            if run.model.store[index] != stored:
                raise RuntimeError("%s: set %d holds %r" % (run.name, index, run.model.store[index]))
            if operation == "write_loaded" and run.model.wc != stored:
                raise RuntimeError("%s: set %d loaded as %r" % (run.name, index, run.model.wc))
            run.kernel_read(index, expect=stored)


def kernel_completions_against_core_reset(run, rng, indices):
    """KCMD reads and a refused write that complete at axi_clk edge x, against a core reset.

    A gain switch holds the request back, so that the core starts it at an
    axi_clk edge and completes it at x. The reset is sampled at x-2, x-1 or x.
    At x-1 it puts the top in reset at x+1, before the register block takes
    the completion at x+2, and the completion must survive it. A read then
    answers OKAY and loads the staging word. At x-2 the operation is stopped.
    """
    run.pulse_core_reset(2)
    for operation in ("read_loaded", "read_other", "refused"):
        for offset in (-2, -1, 0):
            run.settle()
            run.until(run.model.controller_idle, 100, "idle controller")
            loaded = run.model.loaded_index
            target = rng.choice([candidate for candidate in indices if candidate != loaded])
            other = [candidate for candidate in indices if candidate not in (loaded, target)][0]
            index = target if operation == "read_loaded" else other
            before = run.model.store[other]
            if operation == "refused":
                run.stage(tweak(rng, before, low_lag=True))
            else:
                run.stage(random_word(rng))
            staged = run.model.staging_word()

            # The switch starts at the edge after the gain change and the
            # request waits until the controller is idle again.
            if (run.cycle + 5 + nlc.SETTLE - run.phase) & 1:
                run.step()
            switch = run.cycle + 1
            start = switch + 4 + nlc.SETTLE
            complete = start + 2 if operation == "read_other" else start
            reset = complete + offset
            run.gain_state = target
            run.at(reset, lambda: setattr(run, "core_rst_n", 0))
            run.at(reset + 2, lambda: setattr(run, "core_rst_n", 1))
            answered = operation != "refused" and offset > -2
            command = KCMD_WRITE | other if operation == "refused" else index
            run.finish(run.post_write(ADDR_KCMD, command, expect=OKAY if answered else SLVERR))
            started_at(run, switch, "switch", target)
            if reset + 2 > start:
                started_at(run, start, operation, index)

            run.step(max(0, reset + 8 - run.cycle))
            run.until(run.model.controller_idle, 100, "load after the core reset")
            if run.model.store[other] != before:
                raise RuntimeError("%s: set %d changed after %s" % (run.name, other, operation))
            word = run.read_staging()
            expected = run.model.store[index] if answered else staged
            if word != expected:
                raise RuntimeError("%s: staging word %r after %s of set %d, expected %r" % (
                    run.name, word, operation, index, expected))


def responses_against_axi_reset(run, control, terms):
    """A write and a read response held by the master over an AXI reset of one axi_clk cycle.

    axi_rst_n is sampled low at axi_clk edge e and the master raises bready
    and rready from the next line. Both valids must be low after e, so that
    neither response is taken at e+1.
    """
    run.settle()
    write = run.post_write(ADDR_CTRL, ctrl(correct=1, adapt=0, step=9), expect=None, ready_delay=40)
    read = run.post_read(ADDR_ID, expect=None, ready_delay=40)
    run.until(lambda: run.last["s_axi_bvalid"] and run.last["s_axi_rvalid"], 40, "held responses")
    line = run.next_axi_line()
    run.at(line, lambda: setattr(run, "axi_rst_n", 0))
    run.at(line + 2, lambda: setattr(run, "axi_rst_n", 1))
    run.at(line + 2, lambda: run.forced.update(s_axi_bready=1, s_axi_rready=1))
    run.at(line + 6, run.forced.clear)
    run.step(line + 1 - run.cycle)
    if run.last["s_axi_bvalid"] or run.last["s_axi_rvalid"]:
        raise RuntimeError("%s: a response is offered after axi_rst_n is sampled low" % run.name)
    run.step(6)
    for transfer in (write, read):
        if transfer.response is not None or not transfer.dropped:
            raise RuntimeError("%s: a held response was taken over the AXI reset" % run.name)

    # the first accesses after the reset
    if run.read(ADDR_CTRL) != 0:
        raise RuntimeError("%s: CTRL survived the AXI reset" % run.name)
    run.write(ADDR_CTRL, control)
    run.program_terms(terms)


def run_axireset():
    run = Run("axireset", phase=0, seed=81)
    rng = random.Random(82)
    run.stream(TwoTone(83), full_rate)
    run.boot()
    run.program_terms(WORKLOAD_TERMS)
    sets = [kernel([0.05, -0.06, 0.02, 0.01, -0.01, 0.005], [200, 517, 1000, 37], 0x3F),
            kernel([0.04, -0.05, 0.03, -0.02, 0.02, -0.01], [64, 129, 777, 1023], 0x3F),
            kernel([0.06, -0.04, 0.01, 0.03, 0.0, 0.02], [16, 300, 450, 900], 0x3F)]
    for index in (1, 2, 0):
        run.kernel_write(index, sets[index])
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
    run.step(100)

    for reset in ("axi", "core"):
        for delay in (4, 12):
            # a KCMD write waits behind a switch while the reset comes
            run.settle()
            run.until(run.model.controller_idle, 100, "idle controller")
            loaded = run.model.loaded_index
            target = (loaded + 1) % 3
            other = 3 - loaded - target
            run.stage(random_word(rng, 0x3F))
            start = run.cycle
            run.gain_state = target
            command = run.post_write(ADDR_KCMD, KCMD_WRITE | other, expect=None)
            run.next_event("kcmd_write")
            run.step(delay)
            if reset == "axi":
                run.pulse_axi_reset(1)
            else:
                run.pulse_core_reset(2)
            run.until(lambda: command.finished, 100, "end of the KCMD write")
            carried = run.model.store[other] != sets[other]
            if (delay == 4 or reset == "core") and carried:
                raise RuntimeError("axireset: the waiting KCMD write was carried out")
            if reset == "core" and command.response != SLVERR:
                raise RuntimeError("axireset: the core reset did not answer SLVERR")
            sets[other] = run.model.store[other]

            # an access in the first cycle after the reset ends
            if reset == "axi":
                run.kernel_read(other, expect=sets[other])
                run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
                run.program_terms(WORKLOAD_TERMS)
            else:
                status = run.post_read(ADDR_STATUS, expect=None)
                run.kernel_read(other, expect=sets[other])
                run.finish(status)
            run.step(40)

    # each reset alone in mid-traffic
    for reset in ("axi", "core", "axi", "core"):
        background_traffic(run, 12, rng)
        run.step(rng.randint(20, 40))
        if reset == "axi":
            run.pulse_axi_reset(rng.randint(1, 2))
        else:
            run.pulse_core_reset(rng.randint(2, 4))
        run.step(4)
        run.settle()
        run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
        run.program_terms(WORKLOAD_TERMS)
        run.step(60)

    # STATUS and KCMD answer SLVERR while the register block sees the core in reset
    run.core_rst_n = 0
    run.step(3)
    status = run.post_read(ADDR_STATUS, expect=SLVERR)
    command = run.post_write(ADDR_KCMD, 0, expect=SLVERR)
    run.step(5)
    run.core_rst_n = 1
    run.finish(status)
    run.finish(command)
    run.settle()
    run.step(40)

    # a KCMD read of another set started by the core as the AXI reset comes
    for offset in (0, 2):
        run.settle()
        run.until(run.model.controller_idle, 100, "idle controller")
        other = (run.model.loaded_index + 1) % 3
        line = run.next_axi_line()
        carry = line + 2
        run.at(carry + offset, lambda: setattr(run, "axi_rst_n", 0))
        run.at(carry + offset + 2, lambda: setattr(run, "axi_rst_n", 1))
        command = run.post_write(ADDR_KCMD, other, expect=None)
        run.step(30)
        run.settle()
        if not command.dropped:
            raise RuntimeError("axireset: the master kept its KCMD read over the reset")
        run.kernel_read(other, expect=sets[other])
        run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
        run.program_terms(WORKLOAD_TERMS)
        run.step(30)

    # a waiting KCMD read starts two or three cycles after the AXI reset is sampled
    for lead in (2, 3):
        run.settle()
        run.until(run.model.controller_idle, 100, "idle controller")
        loaded = run.model.loaded_index
        target = (loaded + 1) % 3
        other = 3 - loaded - target
        if (run.cycle + 5 + nlc.SETTLE - lead - run.phase) & 1:
            run.step()
        change = run.cycle
        begin = change + 5 + nlc.SETTLE - lead
        run.gain_state = target
        command = run.post_write(ADDR_KCMD, other, expect=None)
        run.at(begin, lambda: setattr(run, "axi_rst_n", 0))
        run.at(begin + 2, lambda: setattr(run, "axi_rst_n", 1))
        run.step(begin + 20 - run.cycle)
        expect_events(run, change, "op", ("read_other", other))
        expect_events(run, change, "dropped", ("read_other", other))
        if not command.dropped:
            raise RuntimeError("axireset: the master kept its KCMD read over the reset")
        run.settle()
        run.kernel_read(other, expect=sets[other])
        run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=4))
        run.program_terms(WORKLOAD_TERMS)
        run.step(30)

    # held responses over an AXI reset
    responses_against_axi_reset(run, ctrl(correct=1, adapt=1, step=4), WORKLOAD_TERMS)
    run.step(60)
    return run


def reprogram(run, terms, control):
    run.settle()
    run.write(ADDR_CTRL, control)
    run.program_terms(terms)


def run_resets():
    run = Run("resets", phase=0, seed=91)
    rng = random.Random(92)
    run.stream(TwoTone(93), Bursts(94, (5, 40), (1, 3)))
    run.boot()
    control = ctrl(correct=1, adapt=1, step=5)
    run.program_terms(WORKLOAD_TERMS)
    for index in (1, 2, 3, 0):
        run.kernel_write(index, random_word(rng, 0x3F))
    run.write(ADDR_CTRL, control)

    # random start state
    for _ in range(6):
        background_traffic(run, 4, rng)
        run.gain_state = rng.randrange(4)
        run.step(rng.randint(30, 60))
    reprogram(run, WORKLOAD_TERMS, control)

    # every start offset from the KCMD carry-out past its response
    plans = [("core", operation, offset)
             for operation in ("read_other", "write_other", "write_loaded", "read_loaded", "refused")
             for offset in range(-1, 6)]
    plans += [(kind, operation, offset)
              for kind in ("axi", "both")
              for operation in ("read_other", "write_other", "write_loaded")
              for offset in (0, 2, 4, 6)]
    for kind, operation, offset in plans:
        run.settle()
        run.until(run.model.controller_idle, 100, "idle controller")
        loaded = run.model.loaded_index
        other = rng.choice([index for index in range(4) if index != loaded])
        if operation == "read_loaded":
            command = loaded
        elif operation == "read_other":
            command = other
        else:
            run.stage(tweak(rng, run.model.staging_word(), operation == "refused"))
            command = KCMD_WRITE | (loaded if operation == "write_loaded" else other)
        carry = run.next_axi_line() + 2
        begin = carry + offset
        if kind in ("core", "both"):
            run.at(begin, lambda: setattr(run, "core_rst_n", 0))
            run.at(begin + 2, lambda: setattr(run, "core_rst_n", 1))
        if kind in ("axi", "both"):
            run.at(begin, lambda: setattr(run, "axi_rst_n", 0))
            run.at(begin + 2, lambda: setattr(run, "axi_rst_n", 1))
        transfer = run.post_write(ADDR_KCMD, command, expect=None)
        run.step(carry + 2 - run.cycle)
        if not run.events_since(carry, "kcmd_write") or run.events_since(carry, "kcmd_write")[0][0] != carry:
            raise RuntimeError("resets: KCMD not carried out at %d" % carry)
        run.until(lambda: transfer.finished, 200, "end of the KCMD transfer")
        run.step(max(0, begin + 30 - run.cycle))
        if kind != "core":
            reprogram(run, WORKLOAD_TERMS, control)
        run.step(rng.randint(3, 12))

    # operations completed just before a core reset
    kernel_writes_against_core_reset(run, rng, range(4))
    kernel_completions_against_core_reset(run, rng, range(4))
    run.step(40)
    return run


def run_saturate():
    run = Run("saturate", phase=0, seed=101)
    run.stream(Extremes(102), full_rate)
    run.boot()
    run.program_terms([
        term(0, 0),
        term(0, 0, 0, 1),
        term(0, 1),
        term(1, 1, 1, 1),
        term(0, 2, 1, 1),
        term(2, 2),
    ])
    high = (1 << 23) - 1
    low = -(1 << 23)
    set0 = KernelWord([high, low, high, low, high, high, 0, 0], [16, 17, 18, 19], 0x3F)
    set1 = KernelWord([low, low, low, low, low, low, 0, 0], [16, 17, 18, 19], 0x3F)
    run.kernel_write(1, set1)
    run.kernel_write(0, set0)

    seen = set()

    def watch(out):
        if out["chan_valid"]:
            data = out["chan_data"]
            for p in range(nlc.PHASES):
                value = (data >> (14 * p)) & 0x3FFF
                if value in (0x1FFF, 0x2000):
                    seen.add(value)

    run.watch = watch
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=0))
    run.step(200)
    run.write(ADDR_CTRL, ctrl(correct=0, adapt=1, step=0))
    run.step(60)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=0))
    run.step(60)
    run.gain_state = 1
    run.step(200)

    # With a small square wave at half the sample rate on a level, x^2 and
    # the error alternate in step, so STEP 0 drives the coefficient to its
    # bound. The swing keeps the error far below the 2^15 where it wraps.
    run.watch = None
    run.program_terms([term(0, 0), term(0, ZERO), term(ZERO, 1), term(ZERO, 2, 0, 1),
                       term(3, 3, 3, 1), term(ZERO, ZERO)])
    run.stream(Alternating(512, 16))
    run.kernel_write(2, KernelWord([high - 1000, 0, 0, 0, 0, 0, 0, 0], [16, 17, 18, 19], 0x3F))
    run.gain_state = 2
    run.next_event("landed")
    run.next_event("commit")
    run.step(20)
    if run.model.wc.coefficients[0] != high:
        raise RuntimeError("saturate: coefficient 0 reads %d" % run.model.wc.coefficients[0])
    run.stream(Alternating(-512, 16))
    run.kernel_write(2, KernelWord([low + 1000, 0, 0, 0, 0, 0, 0, 0], [16, 17, 18, 19], 0x3F))
    run.next_event("commit")
    run.step(20)
    if run.model.wc.coefficients[0] != low:
        raise RuntimeError("saturate: coefficient 0 reads %d" % run.model.wc.coefficients[0])
    run.kernel_read(2)
    run.step(30)
    if seen != {0x1FFF, 0x2000}:
        raise RuntimeError("saturate: outputs reached only %r" % seen)
    return run


def switch_with_read(run):
    rng = random.Random(112)
    run.stream(TwoTone(113), full_rate)
    run.boot()
    run.program_terms(WORKLOAD_TERMS)
    set3 = kernel([0.04, -0.05, 0.01, 0.02, 0.01, -0.01], [300, 301, 302, 303], 0x3F)
    run.kernel_write(3, set3)
    run.kernel_write(0, WORKLOAD_SET)
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=5))
    background_traffic(run, 12, rng)
    run.step(150)
    run.settle()

    # switch with a KCMD read of the incoming set in flight
    start = run.cycle
    run.gain_state = 3
    command = run.post_write(ADDR_KCMD, 3)
    run.finish(command)
    expect_events(run, start, "op", ("switch", 3))
    expect_events(run, start, "op", ("read_loaded", 3))
    start = run.cycle
    while not run.events_since(start, "commit"):
        background_traffic(run, 2, rng)
        run.step(40)
    run.settle()
    run.kernel_read(3)
    run.kernel_read(0)
    run.gain_state = 0
    run.next_event("landed")
    run.step(60)
    run.kernel_read(3)
    run.step(30)


def run_phase():
    run = Run("phase", phase=1, seed=111)
    rng = random.Random(114)
    lag_range(run)

    # both resets, then the switch with a read in flight
    run.settle()
    switch_with_read(run)

    # reset tests in this phase
    run.kernel_write(1, random_word(rng, 0x3F))
    kernel_writes_against_core_reset(run, rng, (0, 1, 3))
    kernel_completions_against_core_reset(run, rng, (0, 1, 3))
    responses_against_axi_reset(run, ctrl(correct=1, adapt=1, step=5), WORKLOAD_TERMS)
    run.step(40)
    return run


def run_random():
    run = Run("random", phase=1, seed=121)
    rng = random.Random(122)
    run.stream(TwoTone(123, noise=0.05), Bursts(124, (1, 30), (1, 6)))
    run.boot()
    pool = [0, 9, 17, 33, 42, 63]
    terms = WORKLOAD_TERMS
    control = ctrl(correct=1, adapt=1, step=4)
    run.program_terms(terms)
    for index in pool[1:] + pool[:1]:
        run.kernel_write(index, random_word(rng, rng.getrandbits(8)))
    run.write(ADDR_CTRL, control)

    quiet_until = 0
    last_reset = -100
    while run.cycle < 5000:
        choice = rng.random()
        delays = {"address_delay": rng.randint(0, 2), "data_delay": rng.randint(0, 3),
                  "ready_delay": rng.randint(0, 2)}
        if choice < 0.12:
            if run.cycle >= quiet_until and run.cycle - last_reset > 40:
                run.gain_state = rng.choice(pool)
                quiet_until = run.cycle + 90
        elif choice < 0.30:
            word = random_word(rng, rng.getrandbits(8), low_lag=rng.random() < 0.15)
            for k in range(nlc.MAX_TERMS):
                run.post_write(nlc.ADDR_KCOEF + 4 * k, word.coefficients[k] & 0xFFFFFF, expect=None)
            for r in range(nlc.NUM_RINGS):
                run.post_write(nlc.ADDR_KLAG + 4 * r, word.lags[r], expect=None)
            run.post_write(nlc.ADDR_KEN, word.enables, expect=None)
            run.post_write(ADDR_KCMD, KCMD_WRITE | rng.choice(pool), expect=None, **delays)
        elif choice < 0.40:
            run.post_write(ADDR_KCMD, rng.choice(pool), expect=None, **delays)
            for address in rng.sample(range(nlc.ADDR_KCOEF, nlc.ADDR_KEN + 4, 4), 4):
                run.post_read(address, expect=None, **delays)
        elif choice < 0.50:
            control = ctrl(rng.random() < 0.8, rng.random() < 0.7, rng.randint(0, 12))
            run.post_write(ADDR_CTRL, control, strobes=rng.choice((0xF, 0x1, 0x2, 0x3)),
                           expect=None, **delays)
        elif choice < 0.58:
            k = rng.randrange(nlc.MAX_TERMS)
            run.post_write(nlc.ADDR_TERM + 4 * k, random_terms(rng)[0],
                           strobes=rng.choice((0xF, 0xF, 0x1, 0x6, 0x8)), expect=None, **delays)
        elif choice < 0.70:
            address = rng.choice((ADDR_ID, ADDR_CTRL, ADDR_STATUS, 0x00C, nlc.ADDR_TERM + 24,
                                  nlc.ADDR_TERM + 4 * rng.randrange(8), ADDR_KCMD, 0x084, 0xFFC,
                                  0x3C1, nlc.ADDR_KLAG + 4 * rng.randrange(4)))
            run.post_read(address, expect=None, **delays)
        elif choice < 0.76:
            address = rng.choice((ADDR_ID, ADDR_STATUS, 0x00C, 0x090, 0x7F8))
            run.post_write(address, rng.getrandbits(32), expect=None, **delays)
        elif choice < 0.80:
            run.stream(pattern=rng.choice((full_rate, Gaps(rng.getrandbits(16), 0.5),
                                           Bursts(rng.getrandbits(16)))))
        elif choice < 0.83 and run.cycle >= quiet_until:
            kind = rng.choice(("core", "axi", "both", "core"))
            if kind in ("core", "both"):
                length = rng.randint(2, 5)
                begin = run.cycle + 1
                run.at(begin, lambda: setattr(run, "core_rst_n", 0))
                run.at(begin + length, lambda: setattr(run, "core_rst_n", 1))
            if kind in ("axi", "both"):
                line = run.next_axi_line(1)
                run.at(line, lambda: setattr(run, "axi_rst_n", 0))
                run.at(line + 2 * rng.randint(1, 2), lambda: setattr(run, "axi_rst_n", 1))
            last_reset = run.cycle
            quiet_until = run.cycle + 50
        run.step(rng.randint(4, 40))
    run.settle()
    run.step(30)
    return run


# adaptation
# Each case starts from zero coefficients and must meet the interface's
# tolerances (LMS adaptation), so a miss stops the generator. The first two
# keep the wanted signal low in the band under the reset filter. The last two
# put it at 0.16 to 0.33, where the filter's zeros must move onto it.
CLEAN_TOLERANCE = 0.01
DISTORTION = (0.05, 0.05)
DISTORTION_TOLERANCE = 0.0125
DISTORTION_SETTLED = 30
CASE_PHASES = (3.1028, 3.0307)
FILTER_LOW = (2, 2, 2, 2, 2)
FILTER_CLEAN = (1, 1, 0.25, 0.25, 2)
FILTER_DISTORTED = (0.5, 0.5, -1, -1, 2)


def read_coefficients(run, count):
    word = run.kernel_read(0)
    return [value / float(1 << 23) for value in word.coefficients[:count]]


def adapt_case(run, name, source, terms, step, epochs, filter_sections, targets):
    run.stream(source)
    run.write(nlc.ADDR_EFILT, efilt(*filter_sections))
    run.program_terms(terms)
    run.kernel_write(0, kernel([0.0] * 8, [16, 16, 16, 16], (1 << len(terms)) - 1))
    run.write(ADDR_CTRL, ctrl(correct=1, adapt=1, step=step))
    for epoch in range(1, epochs + 1):
        run.next_event("commit", limit=1100)
        values = read_coefficients(run, len(terms))
        if epoch % 10 == 0:
            print("%s epoch %2d: %s" % (name, epoch, " ".join("%+.5f" % v for v in values)))
        if targets is None:
            if max(abs(value) for value in values) > CLEAN_TOLERANCE:
                raise RuntimeError("%s: coefficients %s after %d epochs on a clean input"
                                   % (name, values, epoch))
        elif epoch >= DISTORTION_SETTLED:
            for value, target in zip(values, targets):
                if abs(value - target) > DISTORTION_TOLERANCE:
                    raise RuntimeError("%s: coefficient %.5f after %d epochs, distortion %.3f"
                                       % (name, value, epoch, target))


# rms distance from the clean signal, of the input and of the output, over
# the next count words; each output word is matched to the input word that
# it stays closest to, searched over the last 40 words sent
def distances(run, source, count):
    outputs = []
    run.watch = lambda out: outputs.append(out["chan_data"]) if out["chan_valid"] else None
    first = len(source.sent) // nlc.PHASES
    run.step(count)
    run.watch = None
    samples = [nlc.to_signed(data >> (14 * p), 14) for data in outputs for p in range(nlc.PHASES)]

    def offset_error(start):
        return sum(abs(y - source.sent[start + i]) for i, y in enumerate(samples[:256]))

    start = min(range(nlc.PHASES * (first - 40), nlc.PHASES * first + 1, nlc.PHASES), key=offset_error)
    inputs = [source.sent[start + i] - source.clean[start + i] for i in range(len(samples))]
    corrected = [y - source.clean[start + i] for i, y in enumerate(samples)]

    def rms(values):
        return math.sqrt(sum(v * v for v in values) / len(values))

    return rms(inputs), rms(corrected)


def run_adapt():
    run = Run("adapt", phase=1, seed=131)
    run.boot()
    adapt_case(run, "adapt clean",
               TwoTone(132, tones=((0.3, 0.0123), (0.3, 0.0377)), noise=0.0,
                       second=0.0, third=0.0, memory=0.0),
               [term(0, 0), term(0, 0, 0, 1), term(1, 1, 0, 1), term(2, 2, 2, 1)],
               5, 60, FILTER_LOW, None)
    adapt_case(run, "adapt distorted",
               TwoTone(133, tones=((0.35, 0.12), (0.35, 0.15)), noise=0.0,
                       second=DISTORTION[0], third=DISTORTION[1], memory=0.0),
               [term(0, 0), term(0, 0, 0, 1)], 0, 40, FILTER_LOW, DISTORTION)
    adapt_case(run, "band clean",
               TwoTone(138, tones=((0.35, 0.16), (0.35, 0.23)), noise=0.0,
                       second=0.0, third=0.0, memory=0.0, phases=CASE_PHASES),
               [term(0, 0), term(0, 0, 0, 1)], 0, 60, FILTER_CLEAN, None)
    source = TwoTone(139, tones=((0.35, 0.21), (0.35, 0.33)), noise=0.0,
                     second=DISTORTION[0], third=DISTORTION[1], memory=0.0, phases=CASE_PHASES)
    adapt_case(run, "band distorted", source, [term(0, 0), term(0, 0, 0, 1)], 0, 60,
               FILTER_DISTORTED, DISTORTION)
    before, after = distances(run, source, 1024)
    print("band distorted: input %.1f LSB rms from the clean signal, output %.1f" % (before, after))
    if after >= before:
        raise RuntimeError("band: output %.1f LSB rms from the clean signal, input %.1f" % (after, before))
    run.step(20)
    return run


RUNS = [run_workload, run_history, run_terms, run_kernel, run_offsets, run_gating,
        run_axireset, run_resets, run_saturate, run_phase, run_random, run_adapt]


def main():
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README)
    for builder in RUNS:
        run = builder()
        run.write_files()
        print("%-10s %6d cycles %6d checked" % (run.name, len(run.lines), run.full_lines))


README = """Bench vectors
=============

Every ``.hdr`` and ``.vec`` file here is generated by ``python3 model/gen_cases.py``
from the reference model and must not be edited by hand. Run the command again
after a change to the model or to a scenario, and commit its output with it.

Each pair is one run of the testbench (``+test=NAME``). The ``.hdr`` file gives
the line count and the divider phase, which is the parity of the ``core_clk``
edges that are also ``axi_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Scenarios
   * - ``workload``
     - 0
     - Full-rate stream with adaptation over four epochs. It prints the
       throughput and latency figures and gives the activity for power.
   * - ``history``
     - 0
     - Ring lags near 1,023 and a core reset in mid-stream, after which the
       history from before the reset reads as zero.
   * - ``terms``
     - 0
     - Write-back of an adapted set with disabled terms at a gain switch, and
       a sweep of every factor source through every term.
   * - ``kernel``
     - 0
     - Load after reset at a held gain state, reads and writes of the loaded
       set, a switch right after a boundary, and a write to the incoming set.
   * - ``offsets``
     - 0
     - Gain switches that move ring word offsets, at full rate and in valid
       gaps.
   * - ``gating``
     - 0
     - Terms disabled and enabled with samples in flight, adaptation off across
       a switch, and a core reset in mid-epoch.
   * - ``axireset``
     - 0
     - Each reset against a waiting KCMD request, each reset alone in
       mid-traffic, SLVERR while the core is in reset, and a write and a read
       response held by the master over a one-cycle AXI reset.
   * - ``resets``
     - 0
     - Core, AXI and both resets at every offset from a KCMD carry-out, then
       KCMD writes, reads and a refused write that complete just before a
       core reset.
   * - ``saturate``
     - 0
     - Output saturation at both bounds and coefficients driven to both
       bounds by the LMS.
   * - ``phase``
     - 1
     - Ring lags 16 and 1,023, refused writes with a lag below 16 and writes
       to reserved staging bytes. After both resets, a gain switch with a KCMD
       read of the incoming set in flight. Last, the KCMD tests of
       ``resets`` and the held responses of ``axireset`` in this phase.
   * - ``random``
     - 1
     - Random AXI traffic, gain changes, valid patterns and resets.
   * - ``adapt``
     - 1
     - Four adaptation cases of the interface, 40 or 60 epochs each. Two keep
       the wanted signal low in the band under the reset error filter: a
       clean two-tone input (every coefficient stays near zero), then two
       tones with a known second- and third-order distortion (the
       coefficients of x^2 and x^3 find it). Two put it at 0.16 and 0.23,
       then at 0.21 and 0.33 cycles a sample, with the error filter's zeros
       set on it (``EFILT``), and the distorted one also checks that the
       output ends closer to the clean signal than the input. The generator
       stops when a coefficient read misses the interface's tolerance.
"""


if __name__ == "__main__":
    main()
