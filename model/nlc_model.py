"""Boylebrook-NLC cycle model at the ports, one call per core_clk edge."""

import collections
import os
import re

# the term count is the RTL package's, so the two can never disagree
_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nlc_pkg.sv")
NUM_TERMS = int(re.search(r"NUM_TERMS\s*=\s*(\d+)", open(_PACKAGE).read()).group(1))
MAX_TERMS = 8
NUM_RINGS = 4
PHASES = 8
KERNEL_SETS = 64
MIN_RING_LAG = 16
LATENCY = 16
EPOCH_LAST = 1023
SETTLE = 27
COMMIT_DELAY = 16

OKAY = 0
SLVERR = 2
ID_VALUE = 0x4E4C0000 | (NUM_TERMS << 8) | 0x01

# stages 17 to 26 are the LMS error unit's, 27 the tiles' error pin register
TOP_STAGES = (0, 1, 2) + tuple(range(14, 27))
TILE_STAGES = tuple(range(3, 14)) + (27,)
LAST_STAGE = 27

# LMS error: one word in 16, five filter sections on the output scaled by 2^5
SAMPLE_SPACING = 16
ERROR_SECTIONS = 5
ERROR_REACH = ERROR_SECTIONS
ERROR_FRACTION = 5
ERROR_A_LIMIT = 8
EFILT_RESET = sum(8 << (5 * k) for k in range(ERROR_SECTIONS))
DITHER_SEED = 0xACE1


# a field is clipped to -8..8
def filter_sections(efilt):
    return [max(-ERROR_A_LIMIT, min(ERROR_A_LIMIT, to_signed(efilt >> (5 * k), 5)))
            for k in range(ERROR_SECTIONS)]


def dither_step(state):
    bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | bit) & 0xFFFF

# register addresses
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_EFILT = 0x00C
ADDR_TERM = 0x010
ADDR_KCOEF = 0x040
ADDR_KLAG = 0x060
ADDR_KEN = 0x070
ADDR_KCMD = 0x080

CTRL_MASK = 0x00001F03
EFILT_MASK = 0x01FFFFFF
TERM_MASK = 0x011F1F1F
KCMD_MASK = 0x0000013F


class ModelError(Exception):
    pass


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class KernelWord:
    """One kernel set: eight Q1.23 coefficients, four ring lags, eight enables."""

    __slots__ = ("coefficients", "lags", "enables")

    def __init__(self, coefficients, lags, enables):
        self.coefficients = tuple(coefficients)
        self.lags = tuple(lags)
        self.enables = enables

    def to_int(self):
        value = 0
        for k, coefficient in enumerate(self.coefficients):
            value |= (coefficient & 0xFFFFFF) << (24 * k)
        for r, lag in enumerate(self.lags):
            value |= (lag & 0x3FF) << (192 + 10 * r)
        return value | ((self.enables & 0xFF) << 232)

    def __eq__(self, other):
        return isinstance(other, KernelWord) and self.to_int() == other.to_int()

    def __repr__(self):
        return "KernelWord(%r, %r, 0x%02x)" % (self.coefficients, self.lags, self.enables)


ZERO_WORD = KernelWord([0] * MAX_TERMS, [0] * NUM_RINGS, 0)


class Word:
    """An input word on its way from stage 0 to the LMS accumulators."""

    __slots__ = ("data", "out", "unknown", "terms", "bases", "deltas", "adapt", "sampled", "efilt")

    def __init__(self, data):
        self.data = data
        self.out = 0
        self.unknown = False
        self.terms = ()
        self.bases = ()
        self.deltas = None
        self.adapt = 0
        self.efilt = None
        self.sampled = False


class Operation:
    __slots__ = ("kind", "start", "index", "word", "kcmd", "dropped")

    def __init__(self, kind, start, index, word=None, kcmd=False):
        self.kind = kind
        self.start = start
        self.index = index
        self.word = word
        self.kcmd = kcmd
        self.dropped = False


def axi_reset_values(old=None):
    state = {
        "ctrl": 0,
        "efilt": EFILT_RESET,
        "term": [0] * MAX_TERMS,
        "kcoef": [0] * MAX_TERMS,
        "klag": [0] * NUM_RINGS,
        "ken": 0,
        "kcmd": 0,
        "staging_known": [True] * (MAX_TERMS + NUM_RINGS + 1),
        "aw_held": 0,
        "awaddr": 0,
        "w_held": 0,
        "wdata": 0,
        "wstrb": 0,
        "waiting": 0,
        "req": 0,
        "bvalid": 0,
        "bresp": OKAY,
        "ar_held": 0,
        "araddr": 0,
        "rvalid": 0,
        "rresp": OKAY,
        "rdata": 0,
        "rdata_known": True,
        "ar1": None,
        "ar2": None,
        "crst": None,
    }
    if old is not None:
        for name in ("ar1", "ar2", "crst"):
            state[name] = old[name]
    return state


def strobe_mask(strobes):
    mask = 0
    for byte in range(4):
        if (strobes >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class NlcModel:
    def __init__(self, phase):
        if phase not in (0, 1):
            raise ModelError("divider phase must be 0 or 1")
        self.phase = phase
        self.cycle = 0
        self.events = []
        self.ambiguities = []

        # axi_clk domain, replaced whole at every axi_clk edge
        self.axi = axi_reset_values()
        self.axi_known = False

        # core reset and input registers
        self.core_known = False
        self.cr1 = None
        self.cr2 = None
        self.tile_rst = None
        self.arst = None
        self.gain = 0
        self.peer_a = None
        self.peer_b = None

        # kernel store, None for a set never written in this run
        self.store = [None] * KERNEL_SETS

        # stage k of the valid pipeline is pipe[k]
        self.pipe = collections.deque([None] * (LAST_STAGE + 1), LAST_STAGE + 1)
        self.acc = [0] * MAX_TERMS
        self.acc_known = True
        self.done = 0
        self.done_resp = OKAY
        self.done_word = ZERO_WORD
        self._reset_top()

    # top core logic at a reset edge
    def _reset_top(self):
        for stage in TOP_STAGES:
            self.pipe[stage] = None
        self.hist = []
        self.kept_q = [0] * NUM_RINGS
        self.wc = ZERO_WORD
        self.loaded = 0
        self.loaded_index = 0
        self.op = None
        self.idle_after = -1
        self.setchange_until = None
        self.restart_edge = None
        self.counter = 0
        self.commit = None
        self.sample_count = 0
        self.dither = DITHER_SEED
        self.read_data = None

    def _event(self, name, *detail):
        self.events.append((self.cycle, name) + detail)

    # one core_clk edge
    def step(self, pins):
        axi_old = self.axi
        if (self.cycle & 1) == self.phase:
            axi_new = self._axi_edge(pins)
        else:
            axi_new = axi_old
        self._core_edge(pins, axi_old, axi_new)
        self.axi = axi_new
        self.cycle += 1
        return self.outputs()

    # core_clk domain
    def _core_edge(self, pins, axi_old, axi_new):
        c = self.cycle
        top_reset = self.cr2 != 1
        tile_reset = self.tile_rst != 1
        axi_reset_seen = self.arst != 1
        gain_prev = self.gain

        # reset, cross-domain reset and gain registers
        if self.cr2 == 0:
            self.core_known = True
        self.tile_rst = self.cr2
        self.cr2 = self.cr1
        self.cr1 = pins["core_rst_n"]
        self.arst = axi_old["ar2"]
        self.gain = pins["gain_state"]

        # pass-through stages A and B
        self.peer_b = self.peer_a
        self.peer_a = (pins["peer_in_valid"], pins["peer_in_data"])

        # stage 0 input register, then every stage moves on
        pipe = self.pipe
        entering = None
        if not top_reset and pins["adc_valid"]:
            entering = Word(pins["adc_data"])
        pipe.appendleft(entering)
        if tile_reset:
            for stage in TILE_STAGES:
                pipe[stage] = None

        if top_reset:
            if self.op is not None:
                self._event("aborted", self.op.kind, self.op.index)
            self._reset_top()

            # A completion that the register block has not taken yet survives
            # the core reset, so the operation is answered with its own result.
            if axi_reset_seen or axi_old["req"] != 1:
                self.done = 0
        else:
            word = pipe[1]
            if word is not None:
                self._window(word, axi_new)

        # sampled words, marked at stage 10 by a counter that only a core
        # reset clears, and the dither LFSR
        word = pipe[10]
        if top_reset:
            self.sample_count = 0
            self.dither = DITHER_SEED
        else:
            if word is not None:
                word.sampled = self.sample_count == 0
            self.sample_count = (self.sample_count + 1) % SAMPLE_SPACING
            self.dither = dither_step(self.dither)

        # stage 15 takes the filter setting held after edge t0+14, and stage
        # 16 the error of a sampled word whose neighbours arrived in the
        # cycles next to it; phase p gets the dither held after edge t0+17+p
        word = pipe[15]
        if word is not None:
            word.efilt = axi_old["efilt"]
        word = pipe[16]
        if word is not None and word.sampled and pipe[15] is not None and pipe[17] is not None:
            dithers = []
            state = self.dither
            for _ in range(PHASES):
                state = dither_step(state)
                dithers.append(state & 1)
            word.deltas = self._error_deltas(pipe[17], word, pipe[15], dithers,
                                             filter_sections(word.efilt))

        # stage 25 samples CTRL.ADAPT
        word = pipe[25]
        if word is not None:
            word.adapt = (axi_new["ctrl"] >> 1) & 1

        # epoch counter, boundary and restart
        boundary = False
        restart = False
        if not top_reset:
            restart = self.restart_edge == c
            settling = self.setchange_until is not None and c <= self.setchange_until
            boundary = self.counter == EPOCH_LAST and not settling
            if self.setchange_until is not None and c >= self.setchange_until:
                self.setchange_until = None
            if restart:
                self.counter = 0
                self.restart_edge = None
                self._event("restart")
            else:
                self.counter = (self.counter + 1) & EPOCH_LAST

        # tile accumulators, stage 27
        if tile_reset:
            self.acc = [0] * MAX_TERMS
            self.acc_known = True
        else:
            word = pipe[LAST_STAGE]
            if word is not None and word.adapt and word.deltas is not None:
                if word.deltas == "unknown":
                    self.acc_known = False
                else:
                    acc = self.acc
                    for k, delta in zip(word.terms, word.deltas):
                        acc[k] += delta
            if boundary:
                step = (axi_old["ctrl"] >> 8) & 0x1F
                self.commit = (c + COMMIT_DELAY, list(self.acc), step, self.acc_known)
                self._event("boundary", list(self.acc), step)
            if boundary or restart:
                self.acc = [0] * MAX_TERMS
                self.acc_known = True

        if not top_reset:
            self._controller(c, axi_old, axi_reset_seen, gain_prev, boundary)

    # stage 1: window, ring read and the word's whole arithmetic
    def _window(self, word, axi_new):
        hist = self.hist
        base = len(hist)
        data = word.data
        for p in range(PHASES):
            sample = (data >> (12 * p)) & 0xFFF
            hist.append(sample - 4096 if sample & 0x800 else sample)

        wc = self.wc
        if wc is None:
            q = [None] * NUM_RINGS
        else:
            q = [lag >> 3 for lag in wc.lags]
        offset = []
        for r in range(NUM_RINGS):
            if q[r] is None or self.kept_q[r] is None:
                offset.append(None)
            else:
                offset.append(q[r] != self.kept_q[r])
        self.kept_q = q

        if not self.loaded or not (axi_new["ctrl"] & 1):
            word.out = self._pack(hist, base, ())
            return
        if wc is None:
            word.unknown = True
            return

        terms = axi_new["term"]
        active = []
        for k in range(NUM_TERMS):
            if not (wc.enables >> k) & 1:
                continue
            setting = terms[k]
            selects = [setting & 31, (setting >> 8) & 31]
            order3 = (setting >> 24) & 1
            if order3:
                selects.append((setting >> 16) & 31)
            masked = False
            unsure = False
            distances = []
            for select in selects:
                if select < 16:
                    distances.append(select)
                elif select < 16 + NUM_RINGS:
                    ring = select - 16
                    distances.append(wc.lags[ring])
                    if offset[ring] is None:
                        unsure = True
                    elif offset[ring]:
                        masked = True
                else:
                    distances.append(None)
            if masked:
                continue
            if unsure:
                word.unknown = True
                return
            while len(distances) < 3:
                distances.append(None)
            active.append((k, distances[0], distances[1], distances[2], order3,
                           wc.coefficients[k] >> 8))
        word.out = self._pack(hist, base, active, word)

    @staticmethod
    def _pack(hist, base, active, word=None):
        out = 0
        phase_bases = []
        for p in range(PHASES):
            n = base + p
            x = hist[n]
            total = 0
            bases = []
            for k, d0, d1, d2, order3, coefficient in active:
                f0 = hist[n - d0] if d0 is not None and n >= d0 else 0
                f1 = hist[n - d1] if d1 is not None and n >= d1 else 0
                b = rne(f0 * f1, 11)
                if b > 2047:
                    b = 2047
                elif b < -2048:
                    b = -2048
                if order3:
                    f2 = hist[n - d2] if d2 is not None and n >= d2 else 0
                    b = rne(b * f2, 11)
                    if b > 2047:
                        b = 2047
                    elif b < -2048:
                        b = -2048
                bases.append(b)
                total += coefficient * b
            y = x - rne(total, 15) if active else x
            if y > 8191:
                y = 8191
            elif y < -8192:
                y = -8192
            out |= (y & 0x3FFF) << (14 * p)
            phase_bases.append(tuple(bases))
        if word is not None:
            word.terms = tuple(item[0] for item in active)
            word.bases = tuple(phase_bases)
        return out

    # sign of the filtered output around each phase of word, plus dither,
    # times the phase's bases
    @staticmethod
    def _error_deltas(before, word, after, dithers, sections):
        if not word.terms:
            return ()
        if word.unknown or before.unknown or after.unknown:
            return "unknown"
        window = []
        for source, phases in ((before, range(PHASES - ERROR_REACH, PHASES)),
                               (word, range(PHASES)),
                               (after, range(ERROR_REACH))):
            for p in phases:
                window.append(to_signed(source.out >> (14 * p), 14) << ERROR_FRACTION)
        for k, a in enumerate(sections):
            last = k == len(sections) - 1
            filtered = []
            for i in range(1, len(window) - 1):
                total = a * window[i] - 4 * (window[i - 1] + window[i + 1])
                total += dithers[i - 1] << 4 if last else 8
                filtered.append(total >> 4)
            window = filtered
        deltas = [0] * len(word.terms)
        for p, error in enumerate(window):
            if error == 0:
                continue
            sign = -1 if error < 0 else 1
            for i, b in enumerate(word.bases[p]):
                deltas[i] += sign * b
        return deltas

    # kernel controller, LMS commit and the KCMD handshake
    def _controller(self, c, axi_old, axi_reset_seen, gain_prev, boundary):
        pending = self.commit is not None
        request = axi_old["req"] == 1 and self.done == 0 and not axi_reset_seen

        # LMS commit at b+16
        if pending and self.commit[0] == c:
            _, sums, step, known = self.commit
            wc = self.wc
            if wc is None or not known:
                self.wc = None
            else:
                coefficients = list(wc.coefficients)
                for k in range(NUM_TERMS):
                    if (wc.enables >> k) & 1:
                        coefficients[k] = saturate(coefficients[k] + (sums[k] >> step), 24)
                self.wc = KernelWord(coefficients, wc.lags, wc.enables)
            self.commit = None
            self._event("commit")

        # completion is held until the request drops, and an AXI reset drops both
        if axi_reset_seen or (self.done and axi_old["req"] != 1):
            self.done = 0

        # operation in progress
        op = self.op
        if op is not None:
            if axi_reset_seen and op.kcmd:
                op.dropped = True
            self._advance(op, c)

        # start a new operation
        if self.idle_after >= c or pending or boundary:
            return
        if not self.loaded:
            self._start(Operation("load", c, gain_prev), gain_prev, 2)
        elif gain_prev != self.loaded_index:
            self._start(Operation("switch", c, gain_prev), gain_prev, 3)
        elif request:
            kcmd = axi_old["kcmd"]
            index = kcmd & 0x3F
            if not (kcmd >> 8) & 1:
                if index == self.loaded_index:
                    self._event("op", "read_loaded", index)
                    self.idle_after = c
                    self._complete(None, OKAY, self.wc)
                else:
                    self._start(Operation("read_other", c, index, kcmd=True), None, 0)
                    self.idle_after = c + 2
                return
            word, lags_known = self._staging(axi_old)
            if not lags_known:
                raise ModelError("cycle %d: KCMD write with an unknown staged lag" % c)
            if min(axi_old["klag"]) < MIN_RING_LAG:
                self._event("op", "refused", index)
                self.idle_after = c
                self._complete(None, SLVERR, None)
            elif index == self.loaded_index:
                self._start(Operation("write_loaded", c, index, word, True), None, 1)
            else:
                self._start(Operation("write_other", c, index, word, True), None, 0)
                self.idle_after = c + 1

    def _start(self, op, gain_prev, land_delay):
        c = op.start
        self.op = op
        self._event("op", op.kind, op.index)

        # A load or switch takes the gain seen by its start edge. Scenarios keep
        # gain_state steady on that edge, so the set does not depend on which of
        # the two neighbouring gain values the controller captures.
        if gain_prev is not None and self.gain != gain_prev:
            self.ambiguities.append((c, "gain_state changes at the edge that starts a %s" % op.kind))
        if land_delay:
            self.setchange_until = c + land_delay + SETTLE
            self.idle_after = self.setchange_until

    def _land(self, index, word, c):
        self.wc = word
        self.loaded = 1
        self.loaded_index = index
        self.restart_edge = c + SETTLE
        self._event("landed", index)

    def _advance(self, op, c):
        age = c - op.start
        kind = op.kind
        store = self.store
        if kind == "load":
            if age == 1:
                self.read_data = store[op.index]
            elif age == 2:
                self._land(op.index, self.read_data, c)
                self.op = None
        elif kind == "switch":
            if age == 1:
                store[self.loaded_index] = self.wc
            elif age == 2:
                self.read_data = store[op.index]
            elif age == 3:
                self._land(op.index, self.read_data, c)
                self.op = None
        elif kind == "read_other":
            if age == 1:
                self.read_data = store[op.index]
            elif age == 2:
                self._complete(op, OKAY, self.read_data)
                self.op = None
        elif kind == "write_loaded":
            store[op.index] = op.word
            self._land(op.index, op.word, c)
            self._complete(op, OKAY, None)
            self.op = None
        elif kind == "write_other":
            store[op.index] = op.word
            self._complete(op, OKAY, None)
            self.op = None

    def _complete(self, op, response, word):
        if op is not None and op.dropped:
            self._event("dropped", op.kind, op.index)
            return
        self.done = 1
        self.done_resp = response
        self.done_word = word
        self._event("complete", response)

    @staticmethod
    def _staging(axi):
        known = axi["staging_known"]
        lags_known = all(known[MAX_TERMS:MAX_TERMS + NUM_RINGS])
        if not all(known):
            return None, lags_known
        coefficients = [to_signed(value, 24) for value in axi["kcoef"]]
        return KernelWord(coefficients, axi["klag"], axi["ken"]), lags_known

    # axi_clk domain, next state from the present one
    def _axi_edge(self, pins):
        old = self.axi
        if old["ar2"] != 1:
            if old["ar2"] == 0:
                self.axi_known = True
            new = axi_reset_values(old)
        else:
            new = dict(old)
        new["ar1"] = pins["axi_rst_n"]
        new["ar2"] = old["ar1"]
        new["crst"] = self.cr2
        if old["ar2"] != 1:
            return new

        open_ports = old["ar1"] == 1
        awready = open_ports and not old["aw_held"]
        wready = open_ports and not old["w_held"]
        arready = open_ports and not old["ar_held"]

        # write response, KCMD completion, write execution
        if old["bvalid"]:
            if open_ports and pins["s_axi_bready"]:
                new["bvalid"] = 0
                new["aw_held"] = 0
                new["w_held"] = 0
        elif old["waiting"]:
            if self.done:
                self._respond_kcmd(new, self.done_resp, self.done_word)
            elif old["crst"] != 1:
                self._respond_kcmd(new, SLVERR, None)
        elif old["aw_held"] and old["w_held"]:
            self._write_register(old, new)

        # write address and data channels
        if awready and pins["s_axi_awvalid"]:
            new["aw_held"] = 1
            new["awaddr"] = pins["s_axi_awaddr"]
        if wready and pins["s_axi_wvalid"]:
            new["w_held"] = 1
            new["wdata"] = pins["s_axi_wdata"]
            new["wstrb"] = pins["s_axi_wstrb"]

        # read data and read address channels
        if old["rvalid"]:
            if open_ports and pins["s_axi_rready"]:
                new["rvalid"] = 0
                new["ar_held"] = 0
        elif old["ar_held"]:
            response, data, known = self._read_register(old, old["araddr"])
            new["rvalid"] = 1
            new["rresp"] = response
            new["rdata"] = data
            new["rdata_known"] = known
        if arready and pins["s_axi_arvalid"]:
            new["ar_held"] = 1
            new["araddr"] = pins["s_axi_araddr"]
        return new

    def _respond_kcmd(self, new, response, word):
        new["waiting"] = 0
        new["req"] = 0
        new["bvalid"] = 1
        new["bresp"] = response
        self._event("kcmd_response", response)
        if response != OKAY or (new["kcmd"] >> 8) & 1:
            return
        if word is None:
            new["staging_known"] = [False] * (MAX_TERMS + NUM_RINGS + 1)
            return
        new["kcoef"] = [value & 0xFFFFFF for value in word.coefficients]
        new["klag"] = list(word.lags)
        new["ken"] = word.enables
        new["staging_known"] = [True] * (MAX_TERMS + NUM_RINGS + 1)

    def _write_register(self, old, new):
        address = old["awaddr"] & 0xFFC
        mask = strobe_mask(old["wstrb"])
        data = old["wdata"]

        def merge(previous, field_mask):
            return ((previous & ~mask) | (data & mask)) & field_mask

        response = OKAY
        if address == ADDR_CTRL:
            new["ctrl"] = merge(old["ctrl"], CTRL_MASK)
        elif address == ADDR_EFILT:
            new["efilt"] = merge(old["efilt"], EFILT_MASK)
        elif ADDR_TERM <= address < ADDR_TERM + 4 * MAX_TERMS:
            k = (address - ADDR_TERM) >> 2
            if k < NUM_TERMS:
                new["term"] = list(old["term"])
                new["term"][k] = merge(old["term"][k], TERM_MASK)
        elif ADDR_KCOEF <= address < ADDR_KCOEF + 4 * MAX_TERMS:
            k = (address - ADDR_KCOEF) >> 2
            new["kcoef"] = list(old["kcoef"])
            new["kcoef"][k] = merge(old["kcoef"][k], 0xFFFFFF)
            if mask & 0xFFFFFF == 0xFFFFFF:
                new["staging_known"] = list(old["staging_known"])
                new["staging_known"][k] = True
        elif ADDR_KLAG <= address < ADDR_KLAG + 4 * NUM_RINGS:
            r = (address - ADDR_KLAG) >> 2
            new["klag"] = list(old["klag"])
            new["klag"][r] = merge(old["klag"][r], 0x3FF)
            if mask & 0x3FF == 0x3FF:
                new["staging_known"] = list(old["staging_known"])
                new["staging_known"][MAX_TERMS + r] = True
        elif address == ADDR_KEN:
            new["ken"] = merge(old["ken"], 0xFF)
            if mask & 0xFF == 0xFF:
                new["staging_known"] = list(old["staging_known"])
                new["staging_known"][-1] = True
        elif address == ADDR_KCMD:
            new["kcmd"] = merge(old["kcmd"], KCMD_MASK)
            self._event("kcmd_write", new["kcmd"])
            if old["crst"] != 1:
                new["bvalid"] = 1
                new["bresp"] = SLVERR
                self._event("kcmd_response", SLVERR)
            else:
                new["req"] = 1
                new["waiting"] = 1
            return
        else:
            response = SLVERR
        new["bvalid"] = 1
        new["bresp"] = response

    def _read_register(self, old, address):
        address &= 0xFFC
        known = old["staging_known"]
        if address == ADDR_ID:
            return OKAY, ID_VALUE, True
        if address == ADDR_CTRL:
            return OKAY, old["ctrl"], True
        if address == ADDR_EFILT:
            return OKAY, old["efilt"], True
        if address == ADDR_STATUS:
            if old["crst"] != 1:
                return SLVERR, 0, True
            value = self.loaded | (self.loaded_index << 8) | (self.gain << 16)
            return OKAY, value, True
        if ADDR_TERM <= address < ADDR_TERM + 4 * MAX_TERMS:
            return OKAY, old["term"][(address - ADDR_TERM) >> 2], True
        if ADDR_KCOEF <= address < ADDR_KCOEF + 4 * MAX_TERMS:
            k = (address - ADDR_KCOEF) >> 2
            return OKAY, old["kcoef"][k], known[k]
        if ADDR_KLAG <= address < ADDR_KLAG + 4 * NUM_RINGS:
            r = (address - ADDR_KLAG) >> 2
            return OKAY, old["klag"][r], known[MAX_TERMS + r]
        if address == ADDR_KEN:
            return OKAY, old["ken"], known[-1]
        if address == ADDR_KCMD:
            return OKAY, old["kcmd"], True
        return SLVERR, 0, True

    # port values after the last edge
    def outputs(self):
        word = self.pipe[LATENCY]
        axi = self.axi
        open_ports = axi["ar1"] == 1 and axi["ar2"] == 1

        # the response valids close with the ready outputs
        bvalid = int(open_ports and axi["bvalid"])
        rvalid = int(open_ports and axi["rvalid"])
        out = {
            "chan_valid": 0 if word is None else 1,
            "chan_data": 0 if word is None else word.out,
            "chan_known": self.core_known and (word is None or not word.unknown),
            "peer_out_valid": 0,
            "peer_out_data": 0,
            "peer_known": self.peer_b is not None,
            "s_axi_awready": int(open_ports and not axi["aw_held"]),
            "s_axi_wready": int(open_ports and not axi["w_held"]),
            "s_axi_bvalid": bvalid,
            "s_axi_bresp": axi["bresp"] if bvalid else 0,
            "s_axi_arready": int(open_ports and not axi["ar_held"]),
            "s_axi_rvalid": rvalid,
            "s_axi_rresp": axi["rresp"] if rvalid else 0,
            "s_axi_rdata": axi["rdata"] if rvalid else 0,
            "axi_known": self.axi_known and (not rvalid or axi["rdata_known"]),
        }
        if self.peer_b is not None:
            out["peer_out_valid"], out["peer_out_data"] = self.peer_b
        return out

    # views for scenarios
    def staging_word(self):
        word, _ = self._staging(self.axi)
        return word

    def controller_idle(self):
        return self.op is None and self.idle_after < self.cycle
