#!/usr/bin/env python3
import argparse
import copy
import math
import os
import sys
import zlib
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dubhe_cpe_model import (ADDR_CLIP, ADDR_CPE_FLOOR, ADDR_CPT, ADDR_CTRL, ADDR_FRAME, ADDR_FRAME_POS,
                             ADDR_GAIN, ADDR_ID, ADDR_IN_FORCE, ADDR_J0_THRESH, ADDR_KERNEL, ADDR_KERNEL_SIG,
                             ADDR_MODE, ADDR_PHASE, ADDR_PIVOT_FLOOR, ADDR_STATUS, ADDR_SYMBOLS, CARRIERS, D_OUT,
                             EITHER, K_EXT, KERNEL_DROPPED, MIN_GAP, OKAY, PATTERNS, SLVERR, DubheModel,
                             reference_signs, round_shift, sincos)
from kernel_solver import factor, normalized, pivot_checks, solve

COMMAND = "python3 model/gen_cases.py"

# cycles one posted AXI access may take in the worst case, used to decide where a sync can stall
AXI_COST = 40

SIGNS = np.array(reference_signs(CARRIERS[-1]))


def continual_table():
    rng = np.random.default_rng(7)
    bounds = [(0, 852), (853, 1704), (1705, 3408), (3409, 6816), (6817, 6912)]
    counts = [20, 20, 36, 72, 4]
    table = []
    prefix = []
    for (low, high), count in zip(bounds, counts):
        inner = sorted(rng.choice(np.arange(low + 2, high - 2, 2), size=count - 1, replace=False).tolist())
        table.extend(inner + [high])
        prefix.append(len(table))
    table[3] = table[2] + 2
    assert all(b - a >= 2 for a, b in zip(table, table[1:]))
    return table, prefix


# synthetic continual pilot positions for test only, not the tables of the standard
CPT_TABLE, CPT_PREFIX = continual_table()


def dense_table(size, count, seed):
    rng = np.random.default_rng(seed)
    positions = [2 * n for n in range(8)]
    candidates = np.arange(18, size - 1, 2)
    positions += sorted(rng.choice(candidates, size=count - 9, replace=False).tolist())
    positions.append(size - 1)
    assert len(positions) == count and all(b - a >= 2 for a, b in zip(positions, positions[1:]))
    return positions


def to_hex12(value):
    return value & 0xFFF


def carrier_text(i, q):
    return "%03x%03x" % (to_hex12(i), to_hex12(q))


class Source:
    """Synthetic received symbols with a known frame position, phase and ICI."""

    def __init__(self, seed, mode, pattern, amplitude=420.0, noise=0.004, delay_spread=0.032):
        self.rng = np.random.default_rng(seed)
        self.amplitude = amplitude
        self.noise = noise
        self.delay_spread = delay_spread
        self.set_mode(mode, pattern)
        self.pn_flip = True
        self.phase = 0.0
        self.ici = {}

    def set_mode(self, mode, pattern, continual=None):
        self.mode = mode
        self.pattern = pattern
        self.size = CARRIERS[mode]
        self.continual = continual if continual is not None else CPT_TABLE[:CPT_PREFIX[mode]]
        paths = 3
        delays = np.sort(self.rng.uniform(0, self.delay_spread, paths))
        gains = self.rng.normal(size=paths) + 1j * self.rng.normal(size=paths)
        gains *= np.exp(-np.arange(paths))
        gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
        k = np.arange(self.size)
        self.channel = np.sum(gains[None, :] * np.exp(-2j * np.pi * np.outer(k, delays)), axis=1)
        self.channel /= np.sqrt(np.mean(np.abs(self.channel) ** 2))

    def transmitted(self, position, kind):
        size = self.size
        levels = np.array([-3, -1, 1, 3]) / math.sqrt(10)
        x = self.rng.choice(levels, size) + 1j * self.rng.choice(levels, size)
        sign = -1.0 if (self.pn_flip and self.rng.random() < 0.5) else 1.0
        pilots = np.zeros(size, dtype=bool)
        k = np.arange(size)
        dx, dy = PATTERNS[self.pattern]
        if kind == "data":
            kr = k - K_EXT[self.mode]
            pilots |= np.mod(kr, dx * dy) == dx * (position % dy)
        elif kind == "p2":
            pilots |= np.mod(k, 3) == 0
        elif kind == "closing":
            pilots |= np.mod(k - K_EXT[self.mode], dx) == 0
        pilots[[p for p in self.continual if p < size]] = True
        x[pilots] = sign * SIGNS[:size][pilots] * 4.0 / 3.0
        return x

    def receive(self, x, phase=None, ici=None, channel=None, noise=None):
        phase = self.phase if phase is None else phase
        ici = self.ici if ici is None else ici
        noise = self.noise if noise is None else noise
        h = self.channel if channel is None else channel
        faded = h * x
        y = faded.copy()
        for m, value in ici.items():
            shifted = np.zeros_like(faded)
            if m > 0:
                shifted[m:] = faded[:-m]
            else:
                shifted[:m] = faded[-m:]
            y += value * shifted
        y *= np.exp(1j * phase)
        y += noise * (self.rng.normal(size=len(y)) + 1j * self.rng.normal(size=len(y)))
        scaled = np.round(y * self.amplitude)
        i = np.clip(scaled.real, -2048, 2047).astype(int).tolist()
        q = np.clip(scaled.imag, -2048, 2047).astype(int).tolist()
        return list(zip(i, q))

    def symbol(self, position, kind, **impairments):
        return self.receive(self.transmitted(position, kind), **impairments)


class Case:
    def __init__(self, name, title, threshold_zero=True):
        self.name = name
        self.model = DubheModel()
        self.lines = ["# generated by %s %s, do not edit" % (COMMAND, name), "N " + title]
        self.edge = 0
        self.uncertain = False
        self.axi_busy_until = 0
        self.reads_outstanding = False
        self.symbol_id = 0
        self.last_complete = None
        self.records = []
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.write_order = 0
        self.threshold_zero = threshold_zero
        self.threshold_at_reset = False

    # script primitives

    def note(self, text):
        self.lines.append("N " + text)

    def idle(self, cycles):
        if cycles > 0:
            self.lines.append("I %d" % cycles)
            self.edge += cycles

    def post(self):
        start = max(self.edge, self.axi_busy_until)
        self.axi_busy_until = start + AXI_COST

    def write(self, addr, data, strb=0xF, expect=None, abortable=False, response=None):
        if addr == ADDR_CTRL and data & 2:
            self.zero_threshold()
        if addr == ADDR_KERNEL_SIG:
            self.threshold_at_reset = False
        status = self.model.axi_write(addr, data, strb)
        if expect is not None:
            assert status == expect, (self.name, hex(addr), status, expect)
        response = status if response is None else response
        if abortable:
            response = 0xA
        self.write_order = (self.write_order + 1) % 3
        self.lines.append("W %03x %08x %x %x %d" % (addr, data & 0xFFFFFFFF, strb, response, self.write_order))
        self.post()
        return response

    def read(self, addr, expect=None, abortable=False, response=None, mask=None):
        status, data, model_mask = self.model.axi_read(addr)
        if mask is None:
            mask = model_mask
        if response is not None:
            status = response
        if expect is not None:
            assert data & mask == expect & mask, (self.name, hex(addr), hex(data), hex(expect))
        if abortable:
            status = 0xA
            mask = 0
        self.lines.append("R %03x %08x %08x %x" % (addr, data & mask, mask, status))
        self.post()
        self.reads_outstanding = True
        return data

    def zero_threshold(self):
        """Write KERNEL_SIG = 0 after a register reset, before the next apply or wait for the register port.

        Release 2.0's cases run at that release's reset threshold of 0, and copy_check holds that this write
        comes before the core's next copy. The write takes no turn of the write order, so that every other
        write keeps its handshake.
        """
        if not (self.threshold_zero and self.threshold_at_reset):
            return
        self.threshold_at_reset = False
        assert self.model.axi_write(ADDR_KERNEL_SIG, 0) == OKAY
        self.lines.append("W %03x %08x f %x 0" % (ADDR_KERNEL_SIG, 0, OKAY))
        self.post()

    def copy_check(self):
        copies = self.model.first_copy or self.model.apply_pending
        at_reset = self.threshold_zero and self.threshold_at_reset
        assert not (copies and at_reset), (self.name, "KERNEL_SIG copied at its reset value")

    def refused(self, addr, data=None):
        """A core-domain access made while the core is held in reset, which must end with SLVERR."""
        if data is None:
            self.lines.append("R %03x 00000000 ffffffff %x" % (addr, SLVERR))
        else:
            self.write_order = (self.write_order + 1) % 3
            self.lines.append("W %03x %08x f %x %d" % (addr, data & 0xFFFFFFFF, SLVERR, self.write_order))
        self.post()

    def sync(self, may_stall=True):
        if may_stall:
            self.zero_threshold()
            self.lines.append("Y 0")
            if self.axi_busy_until > self.edge:
                self.uncertain = True
        else:
            assert self.axi_busy_until <= self.edge, (self.name, "sync would stall")
            self.lines.append("Y 1")
        self.axi_busy_until = min(self.axi_busy_until, self.edge)
        self.reads_outstanding = False

    def reset(self, core=0, axi=0):
        if core and axi:
            self.lines.append("Z b %d %d" % (core, axi))
        elif core:
            self.lines.append("Z c %d" % core)
        else:
            self.lines.append("Z a %d" % axi)
        self.model.reset(core=bool(core), axi=bool(axi))
        self.edge += 1 + max(core, 2 * axi + 1)
        if axi:
            self.threshold_at_reset = True
            self.uncertain = True
            self.axi_busy_until = self.edge
        if core:
            self.last_complete = None

    def settle(self, cycles=80):
        if self.last_complete is not None and self.edge < self.last_complete + cycles:
            self.idle(self.last_complete + cycles - self.edge)

    def check(self, *addresses):
        self.settle()
        for addr in addresses:
            self.read(addr)
        self.sync()

    # symbols

    def symbol(self, carriers, gap=MIN_GAP, inner=None, label=None, posts=None):
        """Stream one symbol starting gap edges after the previous symbol's last carrier."""
        self.symbol_id += 1
        ended = self.last_complete if self.last_complete is not None else self.edge
        wait = max(0, ended + gap - 1 - self.edge)
        if self.axi_busy_until > self.edge or self.reads_outstanding:
            self.idle(wait)
            wait = 0
            self.sync(may_stall=self.axi_busy_until > self.edge)
        head = "S %d" % self.symbol_id
        if label:
            head += " " + label
        self.lines.append(head)
        self.copy_check()
        before = len(self.model.completed)
        reference = self.model.last_end is not None
        result = None
        for index, (i, q) in enumerate(carriers):
            if posts and index in posts:
                posts[index](self)
            spacing = wait if index == 0 else (inner[index] if inner is not None else 0)
            self.edge += spacing + 1
            if spacing:
                self.lines.append("%s %d" % (carrier_text(i, q), spacing))
            else:
                self.lines.append(carrier_text(i, q))
            outcome = self.model.carrier(self.edge, index == 0, index, i, q)
            if outcome is not None:
                result = outcome
        if len(self.model.completed) > before:
            self.last_complete = self.edge
            if self.uncertain and reference:
                assert result.admitted, (self.name, self.symbol_id, "outcome depends on a sync delay")
            if result.admitted:
                self.uncertain = False
                self.expect(result)
        elif self.uncertain and reference and self.model.last_end is not None:
            raise AssertionError((self.name, self.symbol_id, "ignored symbol after a sync delay"))
        self.records.append(result)
        return result

    def expect(self, symbol):
        self.lines.append("O %d %d %d" % (self.symbol_id, D_OUT, len(symbol.outputs)))
        self.lines.extend(carrier_text(i, q) for i, q in symbol.outputs)

    def raw(self, start, index, i, q, spacing=0):
        """One carrier with free start flag and index, for error cases."""
        if start:
            self.copy_check()
        self.edge += spacing + 1
        self.lines.append("K %d %d %s %d" % (start, index, carrier_text(i, q), spacing))
        outcome = self.model.carrier(self.edge, start, index, i, q)
        if outcome is not None:
            self.last_complete = self.edge
            if outcome.admitted:
                self.expect(outcome)
        return outcome

    # software sequences

    def load_table(self, positions, base=0):
        for offset, position in enumerate(positions):
            self.write(ADDR_CPT + 4 * (base + offset), position, expect=OKAY)

    def configure(self, mode, pattern, cp_count, frame=(64, 1, 0), gain=64, enable=1, apply=True,
                  position=None):
        self.write(ADDR_MODE, mode | (pattern << 4) | (cp_count << 8), expect=OKAY)
        length, p2_count, closing = frame
        self.write(ADDR_FRAME, length | (p2_count << 8) | (closing << 12), expect=OKAY)
        self.write(ADDR_GAIN, gain, expect=OKAY)
        self.write(ADDR_CTRL, enable | (2 if apply else 0), expect=OKAY)
        if position is not None:
            self.write(ADDR_FRAME_POS, position, expect=OKAY)

    def power_up(self):
        self.reset(core=8, axi=8)
        self.idle(16)

    def drain(self):
        self.settle(D_OUT + 8)
        self.sync()
        if self.model.admitted:
            last = self.model.admitted[-1]
            self.idle(max(0, last.edge + D_OUT + last.size + 8 - self.edge))

    def segment(self, name, title):
        # a segment appended to a run starts after every output has left, with random draws of its own
        self.drain()
        self.note(title)
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))

    def finish(self):
        self.drain()
        self.lines.append("E")
        self.lines.insert(2, "T %d" % (self.edge * 5 // 4 + 20000))
        return "\n".join(self.lines) + "\n"


class Frame:
    """True frame position of the transmitted signal."""

    def __init__(self, length, p2_count, closing, position):
        self.length = length
        self.p2_count = p2_count
        self.closing = closing
        self.position = position

    def kind(self):
        if self.position < self.p2_count:
            return "p2"
        if self.closing and self.position == self.length - 1:
            return "closing"
        return "data"

    def advance(self):
        self.position = (self.position + 1) % self.length


def send(case, source, frame, gap=MIN_GAP, inner=None, label=None, posts=None, **impairments):
    carriers = source.symbol(frame.position, frame.kind(), **impairments)
    result = case.symbol(carriers, gap=gap, inner=inner, label=label, posts=posts)
    frame.advance()
    return result


def random_inner(rng, size, rate=0.02, longest=6):
    inner = [0] * size
    for index in range(1, size):
        if rng.random() < rate:
            inner[index] = int(rng.integers(1, longest + 1))
    return inner


def walk(source, rng, step_deg=3.0, ici=0.03):
    source.phase += math.radians(rng.normal(0, step_deg))
    source.ici = {m: ici * (rng.normal() + 1j * rng.normal()) / math.sqrt(2) for m in (-1, 1)}


def standard_start(case, table=None):
    case.power_up()
    case.load_table(table if table is not None else CPT_TABLE)


# sustained workload

def case_workload(name="workload", threshold_zero=True):
    title = "sustained workload over every FFT size and pilot pattern"
    if not threshold_zero:
        title += ", with KERNEL_SIG left at its reset value"
    case = Case(name, title, threshold_zero=threshold_zero)
    standard_start(case)
    # every variant draws the workload's own carriers and gaps
    case.rng = np.random.default_rng(zlib.crc32(b"workload"))
    rng = case.rng
    segments = [(0, 7, 20), (0, 0, 6), (1, 2, 6), (1, 4, 6), (2, 5, 5), (2, 6, 6), (3, 1, 4), (4, 3, 4)]
    frame = Frame(200, 1, 0, 190)
    source = Source(11, 0, 7)
    mode, pattern, _ = segments[0]
    case.configure(mode, pattern, CPT_PREFIX[mode], frame=(200, 1, 0), position=frame.position)
    for index, (mode, pattern, count) in enumerate(segments):
        source.set_mode(mode, pattern)
        case.note("mode %d PP%d" % (mode, pattern + 1))
        for n in range(count):
            walk(source, rng)
            full_rate = n % 3 == 0
            gap = MIN_GAP if full_rate else MIN_GAP + int(rng.integers(0, 40))
            inner = None if full_rate else random_inner(rng, CARRIERS[mode])
            posts = {}
            if n == count - 1 and index + 1 < len(segments):
                posts[100] = lambda case, following=segments[index + 1]: apply_mode(case, following[0], following[1])
            send(case, source, frame, gap=gap, inner=inner, posts=posts)
    updates = [r for r in case.model.completed if r.notes.get("update_phase")]
    kernels = [r for r in case.model.completed if r.notes.get("kernel_update")]
    dropped = [r for r in case.model.completed if r.notes.get("kernel_dropped")]
    assert len(updates) > 30 and len(kernels) + len(dropped) > 10, (len(updates), len(kernels), len(dropped))
    assert threshold_zero == (not dropped), (name, len(dropped))
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS)
    case.lines.append("F")
    return case


# registers programmed as for the workload, then no carriers

IDLE_CYCLES = 100000


def case_idle():
    case = Case("idle", "registers programmed as for the workload, then clocks alone", threshold_zero=False)
    standard_start(case)
    case.configure(0, 7, CPT_PREFIX[0], frame=(200, 1, 0), position=190)
    case.check(ADDR_STATUS, ADDR_IN_FORCE)
    case.note("no carriers")
    case.idle(IDLE_CYCLES)
    return case


def apply_mode(case, mode, pattern, cp_count=None, enable=1):
    cp_count = CPT_PREFIX[mode] if cp_count is None else cp_count
    case.write(ADDR_MODE, mode | (pattern << 4) | (cp_count << 8), expect=OKAY)
    case.write(ADDR_CTRL, enable | 2, expect=OKAY)


def next_position(frame, ahead):
    return (frame.position + ahead) % frame.length


def kinds_at(frame, position):
    probe = Frame(frame.length, frame.p2_count, frame.closing, position)
    return probe.kind()


def lattice_fails(carriers, mode, pattern, position):
    dx, dy = PATTERNS[pattern]
    first = (dx * (position % dy) + K_EXT[mode]) % (dx * dy)
    power = [i * i + q * q for i, q in carriers]
    return 4 * dx * dy * sum(power[first::dx * dy]) < 5 * sum(power)


def status_clear(case, bits=0x1F):
    case.write(ADDR_STATUS, bits, expect=OKAY)


def lattice(mode, pattern, position):
    dx, dy = PATTERNS[pattern]
    first = (dx * (position % dy) + K_EXT[mode]) % (dx * dy)
    return range(first, CARRIERS[mode], dx * dy)


def send_collinear(case, source, frame, spread, pull=0j, posts=None):
    """Send a data symbol whose regressor Y'(p - 1) nearly repeats Y'(p + 1) at every scattered pilot p.

    The difference d between the two neighbours is random with a deviation of spread times the carrier
    amplitude, and the pilot itself moves by pull times d, which the solve returns as J(+1) = pull and
    J(-1) = -pull on top of the channel's own taps.
    """
    rng = source.rng
    carriers = source.symbol(frame.position, frame.kind())
    size = len(carriers)
    deviation = spread * source.amplitude
    for p in lattice(source.mode, source.pattern, frame.position):
        if p < 1 or p + 1 >= size:
            continue
        difference = complex(*rng.normal(0.0, deviation, 2))
        after = complex(*carriers[p + 1])
        pilot = complex(*carriers[p]) + pull * difference
        for index, value in ((p - 1, after + difference), (p, pilot)):
            carriers[index] = (int(np.clip(round(value.real), -2048, 2047)),
                               int(np.clip(round(value.imag), -2048, 2047)))
    result = case.symbol(carriers, posts=posts)
    frame.advance()
    return result


def solve_parts(result):
    return factor(result.notes["a"], result.notes["b"])


def track(case, source, frame, count, rng, step_deg=3.0, ici=0.03, **options):
    results = []
    for _ in range(count):
        walk(source, rng, step_deg, ici)
        results.append(send(case, source, frame, **options))
    return results


# wrong frame position, then a corrected one, in each pilot pattern

def case_frame():
    case = Case("frame", "wrong then corrected frame position in every pilot pattern, core reset in P2 and data")
    standard_start(case)
    rng = case.rng
    frame = Frame(12, 1, 1, 2)
    source = Source(21, 0, 0, delay_spread=0.004)
    for pattern in range(8):
        dx, dy = PATTERNS[pattern]
        case.note("PP%d wrong position" % (pattern + 1))
        while True:
            choices = [offset for offset in (1, 3, 5, 7)
                       if all(kinds_at(frame, next_position(frame, n)) == "data"
                              and kinds_at(frame, next_position(frame, n) + offset) == "data"
                              and next_position(frame, n) + offset < frame.length
                              and (next_position(frame, n) + offset) % dy != next_position(frame, n) % dy
                              for n in (0, 1))]
            if choices:
                break
            track(case, source, frame, 1, rng)
        offset = choices[0]
        source.set_mode(0, pattern)
        if pattern == 0:
            case.configure(0, pattern, CPT_PREFIX[0], frame=(12, 1, 1), position=frame.position + offset)
        else:
            case.write(ADDR_FRAME_POS, frame.position + offset, expect=OKAY)
            apply_mode(case, 0, pattern)
        for attempt in range(50):
            drafts = []
            for n in range(2):
                walk(source, rng)
                position = next_position(frame, n)
                drafts.append(source.symbol(position, "data"))
            if all(lattice_fails(draft, 0, pattern, next_position(frame, n) + offset)
                   for n, draft in enumerate(drafts)):
                break
        for draft in drafts:
            result = case.symbol(draft)
            frame.advance()
            assert result.notes["mismatch"], ("frame", pattern)
        case.check(ADDR_STATUS, ADDR_IN_FORCE)
        status_clear(case)
        case.note("PP%d corrected position" % (pattern + 1))
        case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
        results = track(case, source, frame, min(dy, 4) + 1, rng)
        while not any(r.notes["update_phase"] for r in results):
            results += track(case, source, frame, 1, rng)
        assert not any(r.notes["mismatch"] for r in results)
        case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)
    for kind in ("p2", "data"):
        case.note("core reset in a %s symbol" % kind)
        while frame.kind() != kind:
            track(case, source, frame, 1, rng)
        walk(source, rng)
        send(case, source, frame, posts={400: lambda case: case.reset(core=8)})
        case.read(ADDR_STATUS, response=EITHER)
        case.idle(16)
        case.check(ADDR_STATUS, ADDR_IN_FORCE, ADDR_SYMBOLS)
        case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
        results = track(case, source, frame, 6, rng)
        assert any(r.notes["update_phase"] for r in results)
        case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS)
    return case


# first symbols after reset, mode changes and enable, and an all-zero symbol

def case_startup():
    case = Case("startup", "first symbols after reset, mode change and enable, all-zero symbol")
    standard_start(case)
    rng = case.rng
    frame = Frame(40, 1, 0, 3)
    source = Source(31, 0, 0)
    case.configure(0, 0, CPT_PREFIX[0], frame=(40, 1, 0), position=frame.position)
    case.note("after power-up")
    track(case, source, frame, 6, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)

    changes = [("carrier mode", 1, 0, None), ("pilot pattern", 1, 2, None), ("cp_count", 1, 2, CPT_PREFIX[1] - 3)]
    for text, mode, pattern, count in changes:
        case.note("after a change of %s" % text)
        walk(source, rng)
        send(case, source, frame, posts={50: lambda case, m=mode, p=pattern, c=count: apply_mode(case, m, p, c)})
        source.set_mode(mode, pattern)
        if count is not None:
            source.continual = CPT_TABLE[:count]
        results = track(case, source, frame, PATTERNS[pattern][1] + 2, rng)
        assert not results[0].notes["update_phase"] and not results[0].notes["kernel_eligible"]
        case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)

    case.note("disable, then enable")
    walk(source, rng)
    send(case, source, frame, posts={50: lambda case: case.write(ADDR_CTRL, 2, expect=OKAY)})
    track(case, source, frame, 2, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)
    walk(source, rng)
    send(case, source, frame, posts={50: lambda case: case.write(ADDR_CTRL, 3, expect=OKAY)})
    results = track(case, source, frame, 6, rng)
    assert not results[0].notes["update_phase"]
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)

    case.note("all-zero symbol")
    while frame.kind() != "data":
        track(case, source, frame, 1, rng)
    case.symbol([(0, 0)] * source.size)
    frame.advance()
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL)
    status_clear(case)
    track(case, source, frame, 3, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL)

    case.note("after a core reset")
    case.settle()
    case.reset(core=8)
    case.idle(16)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    results = track(case, source, frame, 6, rng)
    assert results[0].outputs == results[0].carriers
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS)

    case.note("after a register reset")
    case.settle()
    case.reset(axi=8)
    case.check(ADDR_CTRL, ADDR_MODE, ADDR_GAIN, ADDR_FRAME, ADDR_FRAME_POS, ADDR_STATUS, ADDR_IN_FORCE)
    track(case, source, frame, 3, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)
    return case


# resets alone and together, in mid-symbol and mid-transfer

def case_resets():
    case = Case("resets", "each reset alone and together, mid-symbol, mid-transfer and the first access after")
    standard_start(case)
    rng = case.rng
    frame = Frame(30, 1, 0, 1)
    source = Source(41, 0, 1)
    case.configure(0, 1, CPT_PREFIX[0], frame=(30, 1, 0), position=frame.position)
    track(case, source, frame, 4, rng)

    case.note("register reset alone in mid-symbol and mid-write")
    posts = {300: lambda case: case.write(ADDR_GAIN, 70, abortable=True),
             303: lambda case: case.reset(axi=8),
             304: lambda case: case.read(ADDR_ID, expect=0x44504345)}
    walk(source, rng)
    send(case, source, frame, posts=posts)
    case.check(ADDR_CTRL, ADDR_MODE, ADDR_GAIN, ADDR_FRAME, ADDR_IN_FORCE, ADDR_STATUS)
    track(case, source, frame, 3, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_IN_FORCE)

    case.note("core reset alone in mid-symbol and mid-read")
    case.configure(0, 1, CPT_PREFIX[0], frame=(30, 1, 0), apply=False)
    posts = {300: lambda case: case.read(ADDR_SYMBOLS, response=EITHER, mask=0),
             302: lambda case: case.reset(core=8),
             303: lambda case: case.read(ADDR_SYMBOLS, response=EITHER)}
    walk(source, rng)
    send(case, source, frame, posts=posts)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    track(case, source, frame, 4, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_IN_FORCE, ADDR_SYMBOLS)

    case.note("both resets in mid-symbol and mid-write")
    posts = {300: lambda case: case.write(ADDR_CLIP, 3000, abortable=True),
             301: lambda case: case.reset(core=8, axi=8),
             302: lambda case: case.read(ADDR_ID, expect=0x44504345)}
    walk(source, rng)
    send(case, source, frame, posts=posts)
    case.idle(16)
    case.check(ADDR_CTRL, ADDR_CLIP, ADDR_STATUS, ADDR_IN_FORCE, ADDR_SYMBOLS)
    case.load_table(CPT_TABLE[:CPT_PREFIX[0]])
    case.configure(0, 1, CPT_PREFIX[0], frame=(30, 1, 0), position=frame.position)
    track(case, source, frame, 4, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_IN_FORCE)

    case.note("apply lost by a register reset")
    case.write(ADDR_MODE, 0 | (3 << 4) | (CPT_PREFIX[0] << 8), expect=OKAY)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    case.check(ADDR_CTRL, ADDR_STATUS)
    case.reset(axi=8)
    case.check(ADDR_CTRL, ADDR_MODE, ADDR_STATUS)
    track(case, source, frame, 2, rng)
    case.check(ADDR_IN_FORCE, ADDR_STATUS)

    case.note("full copy of unapplied registers after a core reset")
    case.configure(0, 1, CPT_PREFIX[0], frame=(30, 1, 0), apply=False)
    case.write(ADDR_MODE, 0 | (5 << 4) | (CPT_PREFIX[0] << 8), expect=OKAY)
    case.check(ADDR_CTRL)
    case.reset(core=8)
    case.idle(16)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    source.set_mode(0, 5)
    track(case, source, frame, 4, rng)
    case.check(ADDR_IN_FORCE, ADDR_STATUS, ADDR_PHASE)

    case.note("resets in each cycle of a table access")
    walk(source, rng)
    send(case, source, frame, posts={50: lambda case: case.write(ADDR_CTRL, 2, expect=OKAY)})
    track(case, source, frame, 1, rng)
    case.settle()
    case.sync()
    for offset in range(16):
        entry = 40 + offset
        near = ADDR_CPT + 4 * (offset % 8)
        case.read(near, response=EITHER, mask=0)
        case.idle(offset)
        case.reset(core=8)
        case.read(near, response=EITHER)
        case.idle(24)
        case.read(near)
        case.sync()

        case.write(ADDR_CPT + 4 * entry, 0x100 + offset, response=EITHER)
        case.idle(offset)
        case.reset(core=8)
        case.model.cpt[entry] = None
        case.idle(24)
        case.write(ADDR_CPT + 4 * entry, 0x200 + offset, expect=OKAY)
        case.read(ADDR_CPT + 4 * entry)
        case.sync()

        case.write(ADDR_CPT + 4 * entry, 0x300 + offset, abortable=True)
        case.idle(offset)
        case.reset(axi=8)
        case.model.cpt[entry] = None
        case.write(ADDR_CPT + 4 * entry, 0x400 + offset, expect=OKAY)
        case.read(ADDR_CPT + 4 * entry)
        case.sync()

        case.read(near, abortable=True)
        case.idle(offset)
        case.reset(core=8, axi=8)
        case.read(ADDR_ID)
        case.idle(16)
        case.sync()

    # the two ID reads delay the refused accesses until the core has left the active state
    case.note("core registers and table refused while the core is held in reset")
    case.read(ADDR_ID)
    case.read(ADDR_ID)
    for addr in (ADDR_STATUS, ADDR_PHASE, ADDR_SYMBOLS, ADDR_CPT + 4 * 41):
        case.refused(addr)
    case.refused(ADDR_CPT + 4 * 41, 0x1ABC)
    case.refused(ADDR_STATUS, 0x1F)
    case.reset(core=96)
    case.idle(24)
    case.read(ADDR_CPT + 4 * 41)
    case.read(ADDR_STATUS)
    case.sync()
    case.load_table(CPT_TABLE[:CPT_PREFIX[0]])
    case.configure(0, 1, CPT_PREFIX[0], frame=(30, 1, 0), position=frame.position)
    source.set_mode(0, 1)
    track(case, source, frame, 4, rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_IN_FORCE, ADDR_SYMBOLS)

    # a reset line after n idle cycles drops the core's active at eos_timer n + 3, so these offsets stop the
    # core in each cycle from 14 to 34 after the symbol's end
    case.note("core reset in each cycle of a kernel solve")
    reset_sweep(case, source, frame, rng, range(11, 32))

    # the rest of the chain, from edge 3 to the first output at edge 50
    case.note("core reset in each cycle of the chain outside the solve, up to the first output")
    reset_sweep(case, source, frame, rng, list(range(0, 11)) + list(range(32, 48)))
    return case


def reset_sweep(case, source, frame, rng, offsets):
    for offset in offsets:
        results = track(case, source, frame, 1, rng)
        while not results[-1].notes["kernel_eligible"]:
            results = track(case, source, frame, 1, rng)
        case.idle(offset)
        case.reset(core=8)
        case.idle(16)
        case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
        track(case, source, frame, PATTERNS[source.pattern][1], rng)
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS)


# every shortening of the symbol at the minimum gap and at the gap that just suffices

def case_shorten():
    case = Case("shorten", "every shortening change at the minimum gap and the gap that just suffices")
    standard_start(case)
    rng = case.rng
    frame = Frame(100, 1, 0, 1)
    source = Source(51, 4, 1)
    case.configure(4, 1, CPT_PREFIX[4], frame=(100, 1, 0), position=frame.position)

    plan = []
    for long_mode in (4, 3, 2, 1):
        for short_mode in range(long_mode - 1, -1, -1):
            plan.append((long_mode, short_mode))
    schedule = []
    for long_mode, short_mode in plan:
        difference = CARRIERS[long_mode] - CARRIERS[short_mode]
        schedule += [(long_mode, MIN_GAP, True), (short_mode, MIN_GAP, False),
                     (long_mode, MIN_GAP, True), (short_mode, difference + 1, True)]
        if long_mode == 4 and short_mode in (3, 0):
            schedule += [(long_mode, MIN_GAP, True), (short_mode, difference, False)]

    # two and more short symbols after one 8K extended symbol
    schedule += [(4, MIN_GAP, True)] + [(0, MIN_GAP, False)] * 7 + [(0, MIN_GAP, True)]

    for index, (mode, gap, admitted) in enumerate(schedule):
        posts = None
        if index + 1 < len(schedule) and schedule[index + 1][0] != mode:
            posts = {20: lambda case, following=schedule[index + 1][0]: apply_mode(case, following, 1)}
        source.set_mode(mode, 1)
        walk(source, rng)
        result = send(case, source, frame, gap=gap, label="m%d gap %d" % (mode, gap), posts=posts)
        assert result.admitted == admitted, (mode, gap, result.admitted)
    case.check(ADDR_STATUS, ADDR_SYMBOLS, ADDR_IN_FORCE)
    return case


# position table writes while enabled, full reload while disabled and streaming

def case_table():
    case = Case("table", "position table write while enabled and a full reload while streaming")
    standard_start(case)
    rng = case.rng
    frame = Frame(50, 1, 0, 1)
    source = Source(61, 1, 2)
    case.configure(1, 2, CPT_PREFIX[1], frame=(50, 1, 0), position=frame.position)
    track(case, source, frame, 3, rng)

    case.note("table access while enabled")
    posts = {10: lambda case: case.write(ADDR_CPT + 20, 0x123, expect=SLVERR),
             11: lambda case: case.read(ADDR_CPT + 20, response=SLVERR, mask=0),
             12: lambda case: case.write(ADDR_CTRL, 0, expect=OKAY),
             13: lambda case: case.write(ADDR_CPT + 24, 0x124, expect=SLVERR),
             14: lambda case: case.write(ADDR_CTRL, 2, expect=OKAY),
             15: lambda case: case.write(ADDR_CPT + 28, 0x125, expect=SLVERR),
             16: lambda case: case.read(ADDR_CPT + 28, response=SLVERR, mask=0)}
    walk(source, rng)
    send(case, source, frame, posts=posts)
    dense = dense_table(CARRIERS[1], 256, 62)

    case.note("full reload while disabled and streaming")
    for block in range(8):
        chunk = {60 + 40 * n: (lambda case, e=32 * block + n: case.write(ADDR_CPT + 4 * e, dense[e], expect=OKAY))
                 for n in range(32)}
        walk(source, rng)
        send(case, source, frame, posts=chunk)
    for block in range(8):
        chunk = {60 + 40 * n: (lambda case, e=32 * block + n: case.read(ADDR_CPT + 4 * e)) for n in range(32)}
        walk(source, rng)
        send(case, source, frame, posts=chunk)
        case.reads_outstanding = False
    case.check(ADDR_STATUS, ADDR_IN_FORCE)

    case.note("tracking with the reloaded table")
    case.write(ADDR_MODE, 1 | (2 << 4) | (256 << 8), expect=OKAY)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    source.set_mode(1, 2, continual=dense)
    results = track(case, source, frame, 6, rng)
    assert sum(r.notes["update_phase"] for r in results) >= 4
    case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE)
    case.read(ADDR_CPT + 4 * 255, response=SLVERR, mask=0)
    case.write(ADDR_CPT + 4 * 255, 5, expect=SLVERR)
    case.sync()
    return case


# kernel held on the J0 quality threshold

def case_quality():
    case = Case("quality", "kernel held on the J0 quality threshold, pivot floor and clip")
    standard_start(case)
    rng = case.rng
    frame = Frame(60, 1, 0, 1)
    source = Source(71, 0, 1)
    case.configure(0, 1, CPT_PREFIX[0], frame=(60, 1, 0), position=frame.position)
    results = track(case, source, frame, 5, rng, ici=0.05)
    assert results[-1].notes["kernel_update"]
    case.check(ADDR_STATUS, ADDR_KERNEL)

    case.note("threshold above every quality figure")
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_J0_THRESH, 0x7FFF, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    results = track(case, source, frame, 3, rng, ici=0.05)
    assert all(r.notes["kernel_eligible"] and not r.notes["ok"] for r in results)
    case.check(ADDR_STATUS, ADDR_KERNEL, ADDR_PHASE)
    status_clear(case)

    case.note("threshold restored")
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_J0_THRESH, 2048, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    results = track(case, source, frame, 3, rng, ici=0.05)
    assert all(r.notes["kernel_update"] for r in results)
    case.check(ADDR_STATUS, ADDR_KERNEL)

    case.note("decorrelated channel")
    walk(source, rng, ici=0.05)
    spacing = PATTERNS[1][0] * PATTERNS[1][1]
    scrambled = source.channel * np.where((np.arange(source.size) // spacing) % 2 == 0, 1.0, -1.0)
    result = send(case, source, frame, channel=scrambled)
    assert result.notes["kernel_eligible"] and not result.notes["ok"], result.notes.get("j0q")
    case.check(ADDR_STATUS, ADDR_KERNEL)
    status_clear(case)
    track(case, source, frame, 3, rng, ici=0.05)

    case.note("pivot floor and clip")
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_PIVOT_FLOOR, 0xFFFF, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    results = track(case, source, frame, 2, rng, ici=0.05)
    if any(r.notes.get("ok") for r in results):
        print("quality: the pivot floor did not hold the kernel", file=sys.stderr)
    case.check(ADDR_STATUS, ADDR_KERNEL)
    status_clear(case)
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_PIVOT_FLOOR, 16, expect=OKAY),
                                                       case.write(ADDR_CLIP, 64, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    results = track(case, source, frame, 3, rng, ici=0.08)
    assert results[-1].notes["kernel_update"]
    case.check(ADDR_STATUS, ADDR_KERNEL)

    case.note("third pivot alone under the floor")
    results = track(case, source, frame, 2, rng, ici=0.05)
    a00, c22, det, _ = solve_parts(results[-1])
    floor = (c22 << 11) // a00 // 3
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_PIVOT_FLOOR, floor, expect=OKAY),
                                                       case.write(ADDR_CLIP, 4096, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    walk(source, rng, ici=0.05)
    result = send_collinear(case, source, frame, spread=0.05)
    a00, c22, det, _ = solve_parts(result)
    assert result.notes["kernel_eligible"] and pivot_checks(a00, c22, det, floor) == (True, True, False)
    assert solve(full_matrix(result.notes["a"]), result.notes["b"], 3, 0, 2048, 4096)[0]
    case.check(ADDR_STATUS, ADDR_KERNEL)
    status_clear(case)

    case.note("kernel beyond the clip limit, rotated through every quadrant")
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_PIVOT_FLOOR, 0, expect=OKAY),
                                                       case.write(ADDR_CLIP, 0xFFFF, expect=OKAY),
                                                       case.write(ADDR_GAIN, 128, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    walk(source, rng, ici=0.05)
    result = send_collinear(case, source, frame, spread=0.15, pull=6 + 6j,
                            posts={30: lambda case: (case.write(ADDR_J0_THRESH, 0x7FFF, expect=OKAY),
                                                     case.write(ADDR_CTRL, 3, expect=OKAY))})
    assert result.notes["kernel_update"]
    assert sorted(case.model.kernel.values()) == [(-32767, -32767), (32767, 32767)], case.model.kernel
    case.check(ADDR_KERNEL)
    limits = set()
    for n in range(16):
        walk(source, rng, 0, 0.05)
        source.phase += math.radians(40)
        send(case, source, frame)
        limits |= rotation_limits(case.model)
        if len(limits) == 4 and n >= 8:
            break
    assert len(limits) == 4, limits
    case.check(ADDR_STATUS, ADDR_KERNEL, ADDR_PHASE)
    status_clear(case)
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_PIVOT_FLOOR, 16, expect=OKAY),
                                                       case.write(ADDR_CLIP, 4096, expect=OKAY),
                                                       case.write(ADDR_GAIN, 64, expect=OKAY),
                                                       case.write(ADDR_J0_THRESH, 2048, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    results = track(case, source, frame, 3, rng, ici=0.05)
    assert results[-1].notes["kernel_update"]
    case.check(ADDR_STATUS, ADDR_KERNEL)

    case.note("nearly singular Gram matrix at full scale")
    while any(kinds_at(frame, next_position(frame, n)) != "data" for n in range(9)):
        track(case, source, frame, 1, rng, ici=0.05)
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: case.write(ADDR_CTRL, 2, expect=OKAY)})
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    result = send_singular(case, frame, rng, 0, 1)
    gram = result.notes["a"]
    assert result.notes["kernel_eligible"] and not result.notes["ok"]
    assert gram[0][1] == gram[0][0] == gram[2][2] and abs(gram[0][2][0]) < gram[0][0][0] >> 6, gram
    case.check(ADDR_STATUS, ADDR_KERNEL)
    status_clear(case)

    case.note("full-scale pilots and neighbours in 8K extended PP2")
    walk(source, rng, ici=0.05)
    send(case, source, frame, posts={30: lambda case: apply_mode(case, 4, 1)})
    results = [send_full_scale(case, frame, rng, 4, 1) for _ in range(3)]
    assert results[-1].notes["kernel_eligible"]
    case.check(ADDR_STATUS, ADDR_KERNEL)
    return case


# 1944 puts the normalized diagonal of the 71 pilots of 1K PP2 at 2047, the top of its range
SINGULAR_LEVEL = 1944


def quiet_symbol(rng, size, level=40):
    return [(int(i), int(q)) for i, q in rng.integers(-level, level + 1, (size, 2))]


def send_singular(case, frame, rng, mode, pattern):
    """Send three data symbols of one lattice phase, the last with a nearly singular Gram matrix.

    The running phase must be 0 and held, so that Y' = 8 X. In the last symbol Y'(p + 1) repeats the stored
    channel at every scattered pilot p, and Y'(p - 1) alternates in sign, so the first two regressors are equal
    and the third is orthogonal to them, all at full scale. A cofactor then reaches the low end of its range.
    """
    assert case.model.phi == 0
    size = CARRIERS[mode]
    level = SINGULAR_LEVEL
    pilots = list(lattice(mode, pattern, frame.position))
    stored = quiet_symbol(rng, size)
    for p in pilots:
        stored[p] = (level, level) if p + 1 < size else (0, 0)
    case.symbol(stored)
    frame.advance()

    other = quiet_symbol(rng, size)
    for p in lattice(mode, pattern, frame.position):
        for k in range(max(p - 1, 0), min(p + 2, size)):
            other[k] = (level, level)
    case.symbol(other)
    frame.advance()

    carriers = quiet_symbol(rng, size)
    sign = 1
    for p in pilots:
        if p + 1 < size:
            carriers[p + 1] = stored[p]
        carriers[p] = (level, -level)
        if p >= 1:
            carriers[p - 1] = (sign * level, sign * level)
            sign = -sign
    result = case.symbol(carriers)
    frame.advance()
    return result


def send_full_scale(case, frame, rng, mode, pattern):
    """Send a data symbol with every scattered pilot and both its neighbours at the most negative input."""
    size = CARRIERS[mode]
    carriers = quiet_symbol(rng, size)
    for p in lattice(mode, pattern, frame.position):
        for k in range(max(p - 1, 0), min(p + 2, size)):
            carriers[k] = (-2048, -2048)
    result = case.symbol(carriers)
    frame.advance()
    return result


def full_matrix(upper):
    return [[upper[row][column] if column >= row else (upper[column][row][0], -upper[column][row][1])
             for column in range(3)] for row in range(3)]


def rotation_limits(model):
    """Which of the rotated kernel taps' components reached the 16-bit limits before saturation."""
    cos, sin = sincos(model.phi)
    limits = set()
    for kr, ki in model.kernel.values():
        for part, value in (("re", round_shift(kr * cos + ki * sin, 14)), ("im", round_shift(ki * cos - kr * sin, 14))):
            if value > 32767:
                limits.add((part, "high"))
            elif value < -32768:
                limits.add((part, "low"))
    return limits


# latency with the last carrier a scattered pilot, a continual pilot and data

def last_carrier_positions(mode, pattern, length):
    dx, dy = PATTERNS[pattern]
    last = CARRIERS[mode] - 1 - K_EXT[mode]
    scattered = None
    other = None
    for position in range(1, length):
        hit = (last % (dx * dy)) == dx * (position % dy)
        if hit and scattered is None:
            scattered = position
        if not hit and other is None:
            other = position
    return scattered, other


def case_latency():
    case = Case("latency", "latency in every size and pilot pattern by class of the last carrier")
    standard_start(case)
    rng = case.rng
    length = 64
    frame = Frame(length, 1, 0, 1)
    source = Source(81, 0, 0)
    plan = []
    for mode in range(5):
        for pattern in range(8):
            scattered, other = last_carrier_positions(mode, pattern, length)
            plan.append((mode, pattern, CPT_PREFIX[mode], scattered if scattered is not None else other))
            plan.append((mode, pattern, CPT_PREFIX[mode] - 1, other))
    mode, pattern, count, position = plan[0]
    case.configure(mode, pattern, count, frame=(length, 1, 0), position=position)
    for index, (mode, pattern, count, position) in enumerate(plan):
        source.set_mode(mode, pattern, continual=CPT_TABLE[:count])
        frame.position = position
        posts = None
        if index + 1 < len(plan):
            following = plan[index + 1]
            posts = {30: lambda case, f=following: (apply_mode(case, f[0], f[1], f[2]),
                                                    case.write(ADDR_FRAME_POS, f[3], expect=OKAY))}
        walk(source, rng)
        result = send(case, source, frame, posts=posts, label="m%d PP%d" % (mode, pattern + 1))
        last = CARRIERS[mode] - 1
        result.notes["last_class"] = (last in result.notes["continual"], last in result.notes["scattered"])
    classes = {r.notes["last_class"] for r in case.records}
    assert classes >= {(True, True), (False, False), (True, False)}, classes
    case.lines.append("F")
    return case


# phase ramp across frame boundaries, and the settling of a constant ramp

def case_ramp():
    case = Case("ramp", "phase ramp across frame boundaries with P2 symbols, settling at gain 64")
    standard_start(case)
    rng = case.rng
    frame = Frame(10, 2, 1, 2)
    source = Source(91, 0, 0, noise=0.002)
    case.configure(0, 0, CPT_PREFIX[0], frame=(10, 2, 1), position=frame.position)
    case.note("30 degrees a symbol across frame boundaries")
    for n in range(30):
        source.phase += math.radians(30)
        source.ici = {}
        result = send(case, source, frame)
        if result.kind == "data" and result.notes["update_phase"]:
            assert abs(result.notes["delta"] - 5461) < 60, result.notes["delta"]
        if n % 10 == 9:
            case.check(ADDR_PHASE, ADDR_STATUS)

    case.note("10 degrees a symbol at gain 64")
    walk(source, rng, 0, 0)
    send(case, source, frame, posts={30: lambda case: case.write(ADDR_CTRL, 2, expect=OKAY)})
    send(case, source, frame)
    case.write(ADDR_FRAME, 200 | (1 << 8), expect=OKAY)
    case.write(ADDR_GAIN, 64, expect=OKAY)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    case.write(ADDR_FRAME_POS, 1, expect=OKAY)
    frame = Frame(200, 1, 0, 1)
    origin = None
    errors = []
    for n in range(24):
        source.phase += math.radians(10)
        result = send(case, source, frame)
        if origin is None:
            origin = source.phase
        true_turns = (source.phase - origin) / (2 * math.pi)
        error = (true_turns * 65536 - result.notes["phi"] + 32768) % 65536 - 32768
        errors.append(error)
        case.check(ADDR_PHASE)
    drift = [abs(b - a) for a, b in zip(errors, errors[1:])]
    assert max(drift[19:]) < 20, drift

    case.note("every entry of the sine table at gain 128")
    walk(source, rng, 0, 0)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_GAIN, 128, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    visited = {table_entry(case.model.phi)}
    for n in range(400):
        if len(visited) == 256:
            break
        step = min((sweep_step(case.model, entry) for entry in range(256) if entry not in visited), key=abs)
        source.phase += step * 2 * math.pi / 65536
        send(case, source, frame)
        visited.add(table_entry(case.model.phi))
        if n % 64 == 63:
            case.check(ADDR_PHASE)
    assert len(visited) == 256, 256 - len(visited)
    case.check(ADDR_PHASE, ADDR_STATUS)
    return case


def table_entry(phi):
    return ((phi + 32) >> 6) & 255


def sweep_step(model, entry):
    """Phase step in binary-angle units that brings the running phase to the middle of a table entry."""
    reach = model.phi + model.residual
    steps = [(64 * (entry + 256 * quadrant) - reach + 32768) % 65536 - 32768 for quadrant in range(4)]
    return min(steps, key=abs)


# gain-only apply keeps the frame position; kernel held until each lattice phase is stored

def case_review():
    case = Case("review", "gain-only apply keeps the frame position, late mode change holds the kernel")
    standard_start(case)
    rng = case.rng
    frame = Frame(20, 1, 0, 1)
    source = Source(101, 0, 0)
    case.configure(0, 0, CPT_PREFIX[0], frame=(20, 1, 0), position=frame.position)
    track(case, source, frame, 6, rng)
    case.write(ADDR_FRAME_POS, 15, expect=OKAY)
    case.check(ADDR_FRAME_POS)

    case.note("FRAME_POS load then a gain-only apply")
    walk(source, rng)
    frame.position = 15
    send(case, source, frame)
    track(case, source, frame, 1, rng)
    walk(source, rng)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_GAIN, 100, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    results = track(case, source, frame, 3, rng)
    assert [r.position for r in results] == [18, 19, 0], [r.position for r in results]
    assert results[0].notes["update_phase"] and results[1].notes["kernel_eligible"]
    case.check(ADDR_IN_FORCE, ADDR_STATUS, ADDR_FRAME_POS, ADDR_PHASE)

    case.note("mode change with its first data symbol late in the frame")
    walk(source, rng)
    send(case, source, frame, posts={30: lambda case: (apply_mode(case, 0, 2),
                                                       case.write(ADDR_FRAME_POS, 18, expect=OKAY))})
    frame.position = 18
    source.set_mode(0, 2)
    results = track(case, source, frame, 12, rng)
    eligible = [(r.position, r.notes["kernel_eligible"]) for r in results]
    assert eligible[:8] == [(18, False), (19, False), (0, False), (1, False), (2, True), (3, True),
                            (4, False), (5, True)], eligible
    case.check(ADDR_STATUS, ADDR_KERNEL, ADDR_IN_FORCE)
    return case


# round half to even and saturation at the output

def crafted_values(cos, sin, rng):
    grid = np.arange(-2048, 2048, dtype=np.int64)
    wanted = {}
    for target_part in ("re", "im"):
        for i_value in range(-2048, 2048, 512):
            block = np.arange(i_value, i_value + 512, dtype=np.int64)[:, None]
            q = grid[None, :]
            value = cos * block + sin * q if target_part == "re" else cos * q - sin * block
            for name, condition in (
                    ("tie even", (value % 16384 == 8192) & ((value >> 14) % 2 == 0)),
                    ("tie odd", (value % 16384 == 8192) & ((value >> 14) % 2 == 1)),
                    ("above", value > 2048 * 16384),
                    ("below", value < -2049 * 16384)):
                key = (target_part, name, i_value >= 0)
                if key in wanted:
                    continue
                rows, columns = np.nonzero(condition)
                if len(rows):
                    choice = int(rng.integers(len(rows)))
                    wanted[key] = (int(block[rows[choice], 0]), int(grid[columns[choice]]))
    picks = list(wanted.values())
    picks += [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047), (0, 0), (-2048, 0), (0, -2048)]
    return picks, sorted(wanted)


def case_rounding():
    case = Case("rounding", "round half to even and saturation at the output")
    standard_start(case)
    rng = case.rng
    frame = Frame(50, 1, 0, 1)
    source = Source(111, 0, 0, noise=0.002)
    case.configure(0, 0, CPT_PREFIX[0], frame=(50, 1, 0), position=frame.position)
    case.write(ADDR_CLIP, 0, expect=OKAY)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    updates = 0
    while updates < 3 or min(abs(value) for value in sincos(case.model.phi)) < 6000:
        source.phase += math.radians(23.0)
        source.ici = {}
        updates += send(case, source, frame).notes["update_phase"]
    walk(source, rng, 0, 0)
    send(case, source, frame, posts={30: lambda case: (case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY),
                                                       case.write(ADDR_CTRL, 3, expect=OKAY))})
    phi = case.model.phi
    cos, sin = sincos(phi)
    assert abs(sin) > 2000 and abs(cos) > 2000, phi
    picks, found = crafted_values(cos, sin, rng)
    case.note("crafted carriers at phase %d, %d cases" % (phi, len(found)))
    for repeat in range(2):
        carriers = source.symbol(frame.position, frame.kind())
        spots = rng.choice(np.arange(5, source.size - 5), size=len(picks), replace=False)
        for spot, value in zip(spots, picks):
            carriers[int(spot)] = value
        result = case.symbol(carriers)
        frame.advance()
        assert case.model.phi == phi and all(v == (0, 0) for v in case.model.kernel.values())
    case.check(ADDR_PHASE, ADDR_KERNEL)
    return case


# input errors, gap errors and the register map

def case_errors():
    case = Case("errors", "input and gap errors, illegal register values and unmapped addresses")
    standard_start(case)
    rng = case.rng
    frame = Frame(40, 1, 0, 1)
    source = Source(121, 0, 0)

    case.note("register map")
    case.read(ADDR_ID, expect=0x44504345)
    for addr in (ADDR_CTRL, ADDR_MODE, ADDR_GAIN, ADDR_CPE_FLOOR, ADDR_J0_THRESH, ADDR_CLIP, ADDR_PIVOT_FLOOR,
                 ADDR_FRAME, ADDR_FRAME_POS):
        case.read(addr)
    case.write(ADDR_GAIN, 90, strb=0x7, expect=SLVERR)
    case.write(ADDR_GAIN, 0, expect=SLVERR)
    case.write(ADDR_GAIN, 129, expect=SLVERR)
    case.write(ADDR_GAIN, 128, expect=OKAY)
    case.write(ADDR_MODE, 5, expect=SLVERR)
    case.write(ADDR_MODE, 7 | (2 << 4), expect=SLVERR)
    case.write(ADDR_MODE, 1 | (257 << 8), expect=SLVERR)
    case.write(ADDR_MODE, 2 | (7 << 4) | (256 << 8), expect=OKAY)
    case.write(ADDR_FRAME, 0 | (3 << 8), expect=SLVERR)
    case.write(ADDR_FRAME, 10 | (3 << 8) | (1 << 12), expect=OKAY)
    case.write(ADDR_FRAME_POS, 10, expect=SLVERR)
    case.write(ADDR_FRAME_POS, 9, expect=OKAY)
    case.write(ADDR_CPE_FLOOR, 0xDEADBEEF, expect=OKAY)
    case.write(ADDR_J0_THRESH, 0x1234, strb=0xE, expect=SLVERR)
    case.write(ADDR_J0_THRESH, 0x1234, expect=OKAY)
    case.write(ADDR_CLIP, 0x2345, expect=OKAY)
    case.write(ADDR_PIVOT_FLOOR, 0x3456, expect=OKAY)
    case.write(ADDR_CPT, 0x10, strb=0x3, expect=SLVERR)
    for addr in (ADDR_CTRL, ADDR_MODE, ADDR_GAIN, ADDR_CPE_FLOOR, ADDR_J0_THRESH, ADDR_CLIP, ADDR_PIVOT_FLOOR,
                 ADDR_FRAME, ADDR_FRAME_POS, ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS):
        case.read(addr)
    # the write to KERNEL_SIG leaves the threshold at 0, since bits 31 to 12 are ignored
    case.read(ADDR_KERNEL_SIG, expect=0x0C6)
    case.write(ADDR_KERNEL_SIG, 0x5A5A5000, expect=OKAY)
    for addr in (0x100, 0x3FC, 0x800, 0xFFC):
        case.read(addr, expect=0)
        case.write(addr, 0x5A5A5A5A, expect=SLVERR)
    for addr in (0x00E, 0x025, 0x402, 0x7FF):
        case.read(addr, expect=0)
        case.write(addr, 0x3C, expect=SLVERR)
    case.read(ADDR_GAIN)
    case.read(ADDR_FRAME_POS)
    case.read(ADDR_CPT)
    case.sync()
    case.load_table(CPT_TABLE[:CPT_PREFIX[0]])
    case.write(ADDR_CPE_FLOOR, 1024, expect=OKAY)
    case.write(ADDR_J0_THRESH, 2048, expect=OKAY)
    case.write(ADDR_CLIP, 4096, expect=OKAY)
    case.write(ADDR_PIVOT_FLOOR, 16, expect=OKAY)
    case.configure(0, 0, CPT_PREFIX[0], frame=(40, 1, 0), position=frame.position)
    track(case, source, frame, 4, rng)

    case.note("symbol start inside the minimum gap")
    walk(source, rng)
    result = send(case, source, frame, gap=MIN_GAP - 1)
    assert result is None
    frame.position = (frame.position - 1) % frame.length
    case.idle(MIN_GAP)
    walk(source, rng)
    send(case, source, frame, gap=MIN_GAP)
    case.check(ADDR_STATUS, ADDR_SYMBOLS, ADDR_IN_FORCE)
    status_clear(case)
    track(case, source, frame, 2, rng)

    case.note("index jump inside a symbol")
    carriers = source.symbol(frame.position, frame.kind())
    case.idle(MIN_GAP)
    case.lines.append("S %d broken" % (case.symbol_id + 1))
    case.symbol_id += 1
    for index in range(200):
        case.raw(index == 0, index, *carriers[index])
    for index in range(201, source.size):
        case.raw(0, index, *carriers[index])
    case.check(ADDR_STATUS, ADDR_SYMBOLS)
    status_clear(case)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    case.sync()
    track(case, source, frame, 3, rng)

    case.note("new start before the last carrier")
    carriers = source.symbol(frame.position, frame.kind())
    case.idle(MIN_GAP)
    case.symbol_id += 1
    for index in range(400):
        case.raw(index == 0, index, *carriers[index])
        if index == 50:
            case.write(ADDR_FRAME_POS, (frame.position + 1) % frame.length, expect=OKAY)
    frame.advance()
    walk(source, rng)
    send(case, source, frame, gap=0)
    case.check(ADDR_STATUS, ADDR_SYMBOLS, ADDR_IN_FORCE)
    status_clear(case)

    case.note("start with a non-zero index")
    carriers = source.symbol(frame.position, frame.kind())
    case.idle(MIN_GAP)
    case.symbol_id += 1
    for index in range(5, 300):
        case.raw(index == 5, index, *carriers[index])
    case.check(ADDR_STATUS, ADDR_SYMBOLS)
    status_clear(case)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    track(case, source, frame, 3, rng)
    case.check(ADDR_STATUS, ADDR_SYMBOLS, ADDR_IN_FORCE, ADDR_PHASE)
    return case


# kernel significance test

SIG_MAX = 4095

# a STATUS write line x idle cycles after a symbol's last carrier clears in the core at edge x + 3 or x + 4
# for write order 0, and at x + 5 or x + 6 for orders 1 and 2, by the phase of the register clock
CLEAR_DELAY = {0: 3, 1: 5, 2: 5}

# rows of a Walsh basis of length 8, orthogonal to each other and to a constant
WALSH = ((1, 1, 1, 1, -1, -1, -1, -1), (1, 1, -1, -1, 1, 1, -1, -1), (1, -1, 1, -1, 1, -1, 1, -1))


def set_threshold(case, value, apply=True):
    case.write(ADDR_KERNEL_SIG, value, expect=OKAY)
    if apply:
        case.write(ADDR_CTRL, 3, expect=OKAY)


def threshold_of(notes):
    """K* = 16 (N - 3) D / R', or None where the outcome does not depend on KERNEL_SIG above 0."""
    residual = (notes["w"] << 14) - notes["d"]
    if notes["d"] < 0 or residual <= 0:
        return None
    return Fraction(16 * (notes["n"] - 3) * notes["d"], residual)


def quiet_check(case, *addresses):
    """Read registers and wait them out, so that the sync cannot stall and the cycle count stays exact."""
    case.settle()
    for addr in addresses:
        case.read(addr)
    case.idle(AXI_COST * len(addresses))
    case.sync(may_stall=False)


def preview(case, carriers, sig=None):
    """The symbol as the model would process it next, without sending it, with sig in force where given."""
    model = case.model
    kept = model.completed, model.admitted
    model.completed, model.admitted = [], []
    trial = copy.deepcopy(model)
    model.completed, model.admitted = kept
    if sig is not None:
        trial.config["kernel_sig"] = sig
        trial.copies["kernel_sig"] = sig
    start = max(case.edge, trial.last_end or 0) + MIN_GAP
    for index, (i, q) in enumerate(carriers):
        result = trial.carrier(start + index, index == 0, index, i, q)
    return result


def send_carriers(case, frame, carriers, posts=None):
    result = case.symbol(carriers, posts=posts)
    frame.advance()
    return result


def zero_until(case, frame, position):
    size = CARRIERS[case.model.config["carrier_mode"]]
    while frame.position != position:
        send_carriers(case, frame, [(0, 0)] * size)


def pilot_symbol(size, values):
    carriers = [(0, 0)] * size
    for index, value in values.items():
        carriers[index] = (int(value.real), int(value.imag))
    return carriers


def active_pilots(mode, pattern, position, count):
    """count scattered pilots spread evenly over the lattice, away from both band edges."""
    pilots = [p for p in lattice(mode, pattern, position) if 0 < p < CARRIERS[mode] - 1]
    step = len(pilots) // count
    return [pilots[step // 2 + step * k] for k in range(count)]


def walsh_symbols(mode, pattern, position, level, side, spread, offset, residual, count=8):
    """The stored symbol and the test symbol of a solve whose sums follow from the Walsh rows.

    At a running phase of 0 the regressors and targets are half of even inputs. The stored pilots are level,
    the test symbol's pilots level + offset H + residual W, its carriers p + 1 side H and p - 1 spread G. The
    exact solution is J(0) = 1, J(-1) = offset / side and J(+1) = 0, so where the solver's J(-1) is exact,
    D / R' = offset^2 / residual^2 and K* = 16 (N - 3) offset^2 / residual^2. The rows repeat over count pilots.
    """
    size = CARRIERS[mode]
    row_h, row_g, row_w = WALSH
    stored = {}
    tested = {}
    for k, p in enumerate(active_pilots(mode, pattern, position, count)):
        stored[p] = 2 * level
        tested[p] = 2 * (level + offset * row_h[k % 8] + residual * row_w[k % 8])
        tested[p + 1] = 2 * side * row_h[k % 8]
        tested[p - 1] = 2 * spread * row_g[k % 8]
    return pilot_symbol(size, stored), pilot_symbol(size, tested)


def energy_symbols(mode, pattern, position, design, energy):
    """The stored and test symbols of a solve with small regressors and E_t above 2^30, so that s = 0.

    design holds c0, p1, c1, p2, c2, t0, t1 and t2. At the k-th of eight pilots, at a running phase of 0, the
    stored pilot gives x0 = c0, the carrier p + 1 gives x1 = p1 + c1 W, the carrier p - 1 gives x2 = p2 + c2 G
    and the test pilot t = t0 + t1 W + t2 G. With x1 and x2 close to multiples of x0, u(m) / a00 reaches
    several times b(m), and the side taps are saturated in the direction of u(m). The other pilots add only
    to E_t, at the most negative input and then one partial target, until E_t is at least energy.
    """
    size = CARRIERS[mode]
    c0, p1, c1, p2, c2, t0, t1, t2 = design
    _, row_g, row_w = WALSH
    active = active_pilots(mode, pattern, position, 8)
    stored = {}
    tested = {}
    total = 0
    for k, p in enumerate(active):
        target = t0 + t1 * row_w[k] + t2 * row_g[k]
        stored[p] = 2 * c0
        tested[p] = 2 * target
        tested[p + 1] = 2 * (p1 + c1 * row_w[k])
        tested[p - 1] = 2 * (p2 + c2 * row_g[k])
        total += int(target.real) ** 2 + int(target.imag) ** 2
    for p in lattice(mode, pattern, position):
        if p in stored or total >= energy:
            continue
        rest = energy - total
        if rest >= 2 * 1024 ** 2:
            tested[p] = -2048 - 2048j
            total += 2 * 1024 ** 2
        else:
            real = min(1024, math.isqrt(rest - 1) + 1)
            imag = math.isqrt(max(rest - real ** 2, 0) - 1) + 1 if rest > real ** 2 else 0
            tested[p] = -2 * complex(real, imag)
            total += real ** 2 + imag ** 2
    assert total >= energy, (total, energy)
    return pilot_symbol(size, stored), pilot_symbol(size, tested)


def threshold_chain(case, frame, position, stored, tested, sig):
    """Stored, tested at sig, stored again and tested at sig + 1, all at one frame position and with the same sums."""
    results = []
    for carriers, value in ((stored, None), (tested, sig), (stored, None), (tested, sig + 1)):
        zero_until(case, frame, position)
        if value is not None:
            set_threshold(case, value)
        results.append(send_carriers(case, frame, carriers))
        case.check(ADDR_KERNEL, ADDR_STATUS)
    first, second = results[1].notes, results[3].notes
    assert all(first[key] == second[key] for key in ("d", "w", "n", "e_t")), (first, second)
    assert first["d"] * (16 * (first["n"] - 3) + sig) == sig * first["w"] << 14, threshold_of(first)
    assert first["kernel_update"] and second["kernel_dropped"], (first, second)
    case.note("D = %d, W = %d, N = %d, J = %s: threshold %d" % (first["d"], first["w"], first["n"], first["j"], sig))
    return first


def threshold_bracket(case, frame, position, stored, tested):
    """Stored, tested at K*, the floor of the exact threshold, stored again and tested at K* + 1, with the same sums.

    The margin of either outcome is below one step of K, so an error in D, W or M that moves the threshold
    past K* or K* + 1 turns one of the two.
    """
    zero_until(case, frame, position)
    send_carriers(case, frame, stored)
    case.check(ADDR_KERNEL, ADDR_STATUS)
    notes = preview(case, tested).notes
    exact = threshold_of(notes)
    sig = math.floor(exact)
    assert notes["ok"] and 1 <= sig < SIG_MAX, (notes, exact)
    results = []
    for carriers, value in ((tested, sig), (stored, None), (tested, sig + 1)):
        zero_until(case, frame, position)
        if value is not None:
            set_threshold(case, value)
        results.append(send_carriers(case, frame, carriers))
        case.check(ADDR_KERNEL, ADDR_STATUS)
    first, second = results[0].notes, results[2].notes
    assert all(first[key] == second[key] for key in ("d", "w", "n", "e_t")), (first, second)
    assert first["kernel_update"] and second["kernel_dropped"], (first, second)
    norm = normalized(full_matrix(first["a"]), first["b"])
    case.note("s = %d, a00 = %d, e_t = %d, D = %d, W = %d, N = %d: threshold %.6f, K* = %d" % (
        norm["s"], norm["a00"], first["e_t"], first["d"], first["w"], first["n"], exact, sig))
    return first, norm


def draw_test_symbol(case, stored, rng, wanted, tries=2000):
    """Draw test symbols against stored pilots until the solve is valid and wanted(notes) holds.

    Each pilot repeats its stored value with a step of at most one unit, and the carrier p - 1 follows 0.9
    times the carrier p + 1, so the regressors are nearly collinear at a high signal-to-noise ratio.
    """
    size = CARRIERS[case.model.config["carrier_mode"]]
    for attempt in range(1, tries + 1):
        values = {}
        for p, pilot in stored.items():
            after = rng.integers(-40, 41, 2)
            before = np.round(0.9 * after) + rng.integers(-6, 7, 2)
            values[p + 1] = 2 * complex(*after)
            values[p - 1] = 2 * complex(*before)
            values[p] = pilot + 2 * complex(*rng.integers(-1, 2, 2))
        carriers = pilot_symbol(size, values)
        notes = preview(case, carriers).notes
        if notes.get("ok") and wanted(notes):
            return carriers, attempt
    raise AssertionError("no test symbol in %d draws" % tries)


def random_pilots(case, position, rng, count=16):
    config = case.model.config
    pilots = active_pilots(config["carrier_mode"], config["pilot_pattern"], position, count)
    return {p: 2 * complex(*rng.integers(-30, 31, 2)) for p in pilots}


def noisy_symbol(case, source, frame, rng, passing, posts=None):
    """A tracked symbol with a strong kernel, or with one well under the pilot noise whose taps fail at SIG_MAX."""
    walk(source, rng, ici=0.05 if passing else 0.005)
    return send(case, source, frame, posts=posts)


def clear_dropped_at(case, edge):
    """Write 1 to KERNEL_DROPPED so that the clear acts at edge or at edge + 1 of the last symbol's chain."""
    delay = CLEAR_DELAY[(case.write_order + 1) % 3]
    case.idle(case.last_complete + edge - delay - case.edge)
    case.write(ADDR_STATUS, KERNEL_DROPPED, expect=OKAY)
    # the drop strobe of edge 41 sets the bit at edge 42, and wins over a clear at that edge
    if edge + 1 <= 42:
        case.model.sticky |= KERNEL_DROPPED


def case_significance(case):
    case.segment("significance", "kernel significance test at its edges, KERNEL_SIG writes, core resets in the test")
    standard_start(case)
    rng = case.rng
    frame = Frame(200, 1, 0, 1)

    case.note("KERNEL_SIG reset value and unused bits")
    case.read(ADDR_KERNEL_SIG, expect=0x0C6)
    case.write(ADDR_KERNEL_SIG, 0xFFFFF123, expect=OKAY)
    case.read(ADDR_KERNEL_SIG, expect=0x123)
    case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY)
    case.configure(0, 1, CPT_PREFIX[0], frame=(200, 1, 0), position=frame.position)

    # the floor at its top holds the running phase at 0, so regressors and targets are exactly half the inputs
    case.note("D < 0 with W > 0 fails at KERNEL_SIG = 1, and a clamped residual with D > 0 passes at 4095")
    send_carriers(case, frame, [(0, 0)] * CARRIERS[0])
    negative = random_pilots(case, frame.position + 1, rng)
    clamped = random_pilots(case, frame.position + 2, rng)
    send_carriers(case, frame, [(0, 0)] * CARRIERS[0])
    send_carriers(case, frame, pilot_symbol(CARRIERS[0], negative))
    send_carriers(case, frame, pilot_symbol(CARRIERS[0], clamped))
    set_threshold(case, 1)
    negative_carriers, draws = draw_test_symbol(case, negative, rng, lambda notes: notes["d"] < 0 < notes["w"])
    result = send_carriers(case, frame, negative_carriers)
    assert result.notes["kernel_dropped"], result.notes
    case.note("D = %d, W = %d, N = %d in %d draws" % (result.notes["d"], result.notes["w"], result.notes["n"], draws))
    case.check(ADDR_KERNEL, ADDR_STATUS)
    set_threshold(case, SIG_MAX)
    carriers, draws = draw_test_symbol(case, clamped, rng,
                                       lambda notes: 0 < notes["w"] and notes["w"] << 14 <= notes["d"])
    result = send_carriers(case, frame, carriers)
    assert result.notes["kernel_update"], result.notes
    case.note("D = %d, W = %d, N = %d in %d draws" % (result.notes["d"], result.notes["w"], result.notes["n"], draws))
    case.check(ADDR_KERNEL, ADDR_STATUS)

    # here D M >= K W 2^14, so only the sign of D keeps the side taps out
    case.note("D < 0 and W < 0 fail at 4095")

    def negative_both(notes):
        weight = 16 * (notes["n"] - 3) + SIG_MAX
        return notes["d"] < 0 and notes["w"] < 0 and notes["d"] * weight >= SIG_MAX * notes["w"] << 14

    stored = {p: complex(*negative_carriers[p]) for p in negative}
    carriers, draws = draw_test_symbol(case, stored, rng, negative_both)
    result = send_carriers(case, frame, carriers)
    assert result.notes["kernel_dropped"], result.notes
    case.note("D = %d, W = %d, N = %d in %d draws" % (result.notes["d"], result.notes["w"], result.notes["n"], draws))
    case.check(ADDR_KERNEL, ADDR_STATUS)

    case.note("tracking at KERNEL_SIG = 0")
    source = Source(131, 0, 1, noise=0.05)
    case.write(ADDR_CPE_FLOOR, 1024, expect=OKAY)
    set_threshold(case, 0)
    results = [noisy_symbol(case, source, frame, rng, True) for _ in range(4)]
    assert results[-1].notes["kernel_update"]
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_PHASE)

    case.note("KERNEL_SIG written between symbols without apply, then applied")
    set_threshold(case, SIG_MAX, apply=False)
    result = noisy_symbol(case, source, frame, rng, False)
    assert result.notes["kernel_update"], result.notes
    case.check(ADDR_KERNEL_SIG, ADDR_KERNEL, ADDR_STATUS)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    result = noisy_symbol(case, source, frame, rng, False)
    assert result.notes["kernel_dropped"], result.notes
    case.check(ADDR_KERNEL, ADDR_STATUS)

    case.note("KERNEL_SIG written with apply during a symbol, which keeps the threshold it started with")
    result = noisy_symbol(case, source, frame, rng, False, posts={30: lambda case: set_threshold(case, 0)})
    assert result.notes["kernel_dropped"], result.notes
    result = noisy_symbol(case, source, frame, rng, False)
    assert result.notes["kernel_update"], result.notes
    case.check(ADDR_KERNEL, ADDR_STATUS)

    case.note("KERNEL_SIG written during a symbol without apply")
    result = noisy_symbol(case, source, frame, rng, False,
                          posts={30: lambda case: set_threshold(case, SIG_MAX, apply=False)})
    assert result.notes["kernel_update"], result.notes
    result = noisy_symbol(case, source, frame, rng, False)
    assert result.notes["kernel_update"], result.notes
    case.check(ADDR_KERNEL_SIG, ADDR_KERNEL, ADDR_STATUS)

    # the core copies KERNEL_SIG as it stands at the start that takes the apply, not as it stood at the apply
    case.note("KERNEL_SIG written while an apply is pending")
    posts = {30: lambda case: case.write(ADDR_CTRL, 3, expect=OKAY),
             400: lambda case: set_threshold(case, 0, apply=False)}
    noisy_symbol(case, source, frame, rng, False, posts=posts)
    result = noisy_symbol(case, source, frame, rng, False)
    assert result.notes["kernel_update"], result.notes
    posts = {30: lambda case: case.write(ADDR_CTRL, 3, expect=OKAY),
             400: lambda case: set_threshold(case, SIG_MAX, apply=False)}
    noisy_symbol(case, source, frame, rng, False, posts=posts)
    result = noisy_symbol(case, source, frame, rng, False)
    assert result.notes["kernel_dropped"], result.notes
    case.check(ADDR_KERNEL_SIG, ADDR_KERNEL, ADDR_STATUS)

    # the carriers around each scattered pilot are kept, so the sums are those of the unbroken symbol
    case.note("mismatched symbol whose solve fails the test, with no drop")
    status_clear(case, 0x3F)
    walk(source, rng, ici=0.005)
    carriers = source.symbol(frame.position, frame.kind())
    kept = {k for p in lattice(0, 1, frame.position) for k in (p - 1, p, p + 1)}
    mismatched = [value if k in kept else tuple(int(np.clip(2 * part, -2048, 2047)) for part in value)
                  for k, value in enumerate(carriers)]
    notes = preview(case, carriers).notes
    assert notes["ok"] and not notes["pass"], notes
    result = send_carriers(case, frame, mismatched)
    assert result.notes["mismatch"] and not result.notes["kernel_dropped"], result.notes
    case.note("unbroken symbol: D = %d, W = %d, N = %d, K* = %.1f" % (notes["d"], notes["w"], notes["n"],
                                                                     threshold_of(notes)))
    case.check(ADDR_STATUS, ADDR_KERNEL)

    case.note("W1C clear of KERNEL_DROPPED one cycle before and in the cycle of the drop, then after it")
    noisy_symbol(case, source, frame, rng, False)
    noisy_symbol(case, source, frame, rng, False)
    status_clear(case, 0x3F)
    first = None
    for edge in (41, 41, 43):
        if first is not None and (case.edge + CARRIERS[0] - first) % 2 == 0:
            case.idle(1)
        result = noisy_symbol(case, source, frame, rng, False)
        assert result.notes["kernel_dropped"], result.notes
        assert first is None or (case.last_complete - first) % 2 == 1
        first = case.last_complete
        clear_dropped_at(case, edge)
        quiet_check(case, ADDR_STATUS)

    # one frame position, so that every symbol is at one lattice phase and the first after a reset refills it
    case.note("core reset in each cycle from edge 16 to edge 41 of a dropping symbol")
    frame = Frame(1, 0, 0, 0)
    case.write(ADDR_FRAME, 1, expect=OKAY)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    case.write(ADDR_FRAME_POS, 0, expect=OKAY)
    noisy_symbol(case, source, frame, rng, False)
    for offset in range(13, 39):
        result = noisy_symbol(case, source, frame, rng, False)
        assert result.notes["kernel_dropped"], result.notes
        case.idle(offset)
        case.reset(core=8)
        case.idle(16)
        case.write(ADDR_FRAME_POS, 0, expect=OKAY)
        set_threshold(case, 0)
        noisy_symbol(case, source, frame, rng, True)
        result = noisy_symbol(case, source, frame, rng, True)
        assert result.notes["kernel_update"], result.notes
        case.check(ADDR_KERNEL, ADDR_STATUS)
        set_threshold(case, SIG_MAX)

    # the two ID reads delay the KERNEL_SIG read until the core is held in reset
    case.note("KERNEL_SIG answers while the core is held in reset")
    case.settle()
    case.sync()
    case.read(ADDR_ID)
    case.read(ADDR_ID)
    case.read(ADDR_KERNEL_SIG)
    case.reset(core=96)
    case.idle(24)
    case.read(ADDR_KERNEL_SIG)
    case.read(ADDR_STATUS)
    case.sync()

    # the floor at its top holds the running phase at 0 in the threshold chains
    case.note("exactly at the threshold and one above it at N = 8, 1K PP8 at l mod 16 = 15")
    frame = Frame(16, 15, 0, 0)
    case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY)
    case.configure(0, 7, CPT_PREFIX[0], frame=(16, 15, 0), position=frame.position)
    stored, tested = walsh_symbols(0, 7, 15, level=10, side=4, spread=10, offset=2, residual=1)
    notes = threshold_chain(case, frame, 15, stored, tested, 320)
    assert notes["n"] == 8

    case.note("exactly at the threshold and one above it at N = 577, 8K extended PP1 at l mod 4 = 0")
    frame = Frame(1, 0, 0, 0)
    case.configure(4, 0, CPT_PREFIX[4], frame=(1, 0, 0), position=frame.position)
    stored, tested = walsh_symbols(4, 0, 0, level=10, side=4, spread=10, offset=2, residual=4)
    notes = threshold_chain(case, frame, 0, stored, tested, 2296)
    assert notes["n"] == 577

    case.note("full-scale pilots at 45 degrees of running phase with small regressors, N = 577")
    size = CARRIERS[4]
    pilots = list(lattice(4, 0, 0))
    continual = CPT_TABLE[:CPT_PREFIX[4]]
    for value, posts in (
            (1000, {30: lambda case: (case.write(ADDR_CPE_FLOOR, 1024, expect=OKAY),
                                      case.write(ADDR_GAIN, 128, expect=OKAY),
                                      case.write(ADDR_CTRL, 3, expect=OKAY))}),
            (707 + 707j, {30: lambda case: (case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY),
                                            case.write(ADDR_CTRL, 3, expect=OKAY))})):
        values = {p: 400 for p in pilots}
        values.update({p: value for p in continual})
        send_carriers(case, frame, pilot_symbol(size, values), posts=posts)
    assert sincos(case.model.phi) == (11585, 11585), case.model.phi
    stored = pilot_symbol(size, {p: 2 for p in pilots})
    values = {}
    for p in pilots:
        values[p] = -2048 - 2048j
        if p + 1 < size:
            values[p + 1] = 2 * int(rng.choice((-1, 1)))
        if p >= 1:
            values[p - 1] = 2j * int(rng.choice((-1, 1)))
    set_threshold(case, SIG_MAX)
    send_carriers(case, frame, stored)
    result = send_carriers(case, frame, pilot_symbol(size, values))
    notes = result.notes
    assert notes["ok"] and notes["n"] == 577 and notes["e_t"] > 1 << 30, notes
    case.note("E_t = e_t = %d, D = %d, W = %d, pass %s" % (notes["e_t"], notes["d"], notes["w"], notes["pass"]))
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_PHASE)

    # the floor at its top holds the running phase at 0 from the start
    case.segment("brackets", "threshold brackets, K* and K* + 1 on the same sums")
    standard_start(case)
    frame = Frame(1, 0, 0, 0)
    case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY)

    case.note("s = 6 at N = 9, 1K PP8 at l mod 16 = 0")
    case.configure(0, 7, CPT_PREFIX[0], frame=(1, 0, 0), position=frame.position)
    stored, tested = walsh_symbols(0, 7, 0, level=-59 - 76j, side=-14j, spread=-24 + 8j, offset=2 + 2j,
                                   residual=2 + 1j)
    notes, norm = threshold_bracket(case, frame, 0, stored, tested)
    assert norm["s"] == 6 and notes["n"] == 9, norm

    # e_t has bit 30 set and bit 29 clear and a00's radix-4 digit 3 is +2 or -2, so that bit 29 read as 1 in that
    # digit's row of a00 e_t moves W by 2^36 and turns one outcome of the bracket
    case.configure(4, 0, CPT_PREFIX[4], frame=(1, 0, 0), position=frame.position)
    for title, design, energy, a00 in (
            ("s = 0 and E_t above 2^30, a00 with digits 5, 4 and 3 at +1, +1 and +2",
             (13 + 2j, -2 + 13j, 6 - 1j, -13 - 2j, -2 - 1j, -43 + 32j, -189 - 134j, 598 - 202j), 1138400000, 1384),
            ("s = 0 and E_t just above 2^30, a00 with digits 4 and 3 at +1 and -2",
             (-4, -15j, -3 + 3j, 13j, -4 - 6j, -125 + 125j, -792, -82 + 409j), (1 << 30) + 16000000, 128)):
        case.note(title + ", 8K extended PP1")
        stored, tested = energy_symbols(4, 0, 0, design, energy)
        notes, norm = threshold_bracket(case, frame, 0, stored, tested)
        assert norm["s"] == 0 and norm["a00"] == a00 and notes["n"] == 577, norm
        assert notes["e_t"] >> 29 == 2, notes["e_t"]

    case.note("s = 19 at N = 577, 8K extended PP1")
    stored, tested = walsh_symbols(4, 0, 0, level=999 + 278j, side=-363 - 395j, spread=-564 + 63j, offset=17 - 4j,
                                   residual=-1 - 1j, count=568)
    notes, norm = threshold_bracket(case, frame, 0, stored, tested)
    assert norm["s"] == 19 and notes["n"] == 577, norm

    # W < 0 comes only from the floors of a00, e_t and b0, and T = K W+ is then 0. At K = 4095 the digits of K
    # left uncleared would give T = -4097 W, which the draw makes larger than D M / 2^14.
    case.segment("negative residual", "W < 0 with D >= 0 passes at KERNEL_SIG = 4095")
    standard_start(case)
    rng = case.rng
    frame = Frame(200, 1, 0, 1)
    case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY)
    case.configure(0, 1, CPT_PREFIX[0], frame=(200, 1, 0), position=frame.position)
    send_carriers(case, frame, [(0, 0)] * CARRIERS[0])
    stored = random_pilots(case, frame.position + 1, rng)
    send_carriers(case, frame, [(0, 0)] * CARRIERS[0])
    send_carriers(case, frame, pilot_symbol(CARRIERS[0], stored))
    send_carriers(case, frame, [(0, 0)] * CARRIERS[0])
    set_threshold(case, SIG_MAX)

    def negative_residual(notes):
        weight = 16 * (notes["n"] - 3) + SIG_MAX
        return notes["w"] < 0 <= notes["d"] and notes["d"] * weight < (-4097 * notes["w"]) << 14

    carriers, draws = draw_test_symbol(case, stored, rng, negative_residual)
    result = send_carriers(case, frame, carriers)
    assert result.notes["kernel_update"], result.notes
    case.note("D = %d, W = %d, N = %d in %d draws" % (result.notes["d"], result.notes["w"], result.notes["n"], draws))
    case.check(ADDR_KERNEL, ADDR_STATUS)
    return case


# commit of the kernel in force

def kernel_in_use(model):
    return any(value != (0, 0) for value in model.kernel.values())


def case_commit(case):
    case.segment("commit", "kernel in force after dropped side taps, P2 and frame-closing symbols, J0 and clears")
    standard_start(case)
    rng = case.rng
    frame = Frame(10, 1, 1, 1)
    source = Source(141, 0, 1, noise=0.05)
    case.configure(0, 1, CPT_PREFIX[0], frame=(10, 1, 1), position=frame.position)

    def step(passing, posts=None):
        result = noisy_symbol(case, source, frame, rng, passing, posts=posts)
        case.check(ADDR_KERNEL, ADDR_STATUS)
        return result

    case.note("kernel committed at KERNEL_SIG = 0")
    results = [step(True) for _ in range(4)]
    assert results[-1].notes["kernel_update"] and kernel_in_use(case.model)

    case.note("drop, then a frame-closing symbol and a P2 symbol")
    while frame.position != 7:
        step(True)
    result = step(True, posts={30: lambda case: set_threshold(case, SIG_MAX)})
    assert result.notes["kernel_update"]
    result = step(False)
    assert result.notes["kernel_dropped"] and result.position == 8, result.notes
    assert step(True).kind == "closing"
    assert step(True, posts={30: lambda case: set_threshold(case, 0)}).kind == "p2"

    case.note("passing symbol after the drop and the two symbols that follow it")
    result = step(True, posts={30: lambda case: set_threshold(case, SIG_MAX)})
    assert result.notes["kernel_update"], result.notes

    case.note("drop, then a symbol under the J0 threshold")
    result = step(False, posts={30: lambda case: (case.write(ADDR_J0_THRESH, 0x7FFF, expect=OKAY),
                                                  case.write(ADDR_CTRL, 3, expect=OKAY))})
    assert result.notes["kernel_dropped"], result.notes
    result = step(True, posts={30: lambda case: (case.write(ADDR_J0_THRESH, 2048, expect=OKAY),
                                                 case.write(ADDR_CTRL, 3, expect=OKAY))})
    assert result.notes["kernel_eligible"] and not result.notes["ok"], result.notes

    case.note("drop after a drop, then a pass")
    while frame.kind() != "data" or frame.position == 1:
        step(False)
    result = step(False)
    assert result.notes["kernel_dropped"], result.notes
    result = step(False, posts={30: lambda case: set_threshold(case, 0)})
    assert result.notes["kernel_dropped"], result.notes
    result = step(True)
    assert result.notes["kernel_update"], result.notes

    case.note("drop, then a P2 symbol with no frame-closing symbol between")
    case.write(ADDR_FRAME, 10 | (1 << 8), expect=OKAY)
    case.write(ADDR_CTRL, 3, expect=OKAY)
    frame.closing = 0
    while frame.position != 8:
        step(True)
    step(True, posts={30: lambda case: set_threshold(case, SIG_MAX)})
    result = step(False)
    assert result.notes["kernel_dropped"] and result.position == 9, result.notes
    assert step(True).kind == "p2"

    case.note("drop, then a clear of the kernel by a frame position load")
    while frame.kind() != "data" or frame.position == 1:
        step(False)
    result = step(False, posts={30: lambda case: case.write(ADDR_FRAME_POS, (frame.position + 1) % 10, expect=OKAY)})
    assert result.notes["kernel_dropped"], result.notes
    result = step(False)
    assert not result.notes["kernel_eligible"] and not kernel_in_use(case.model)
    set_threshold(case, 0)
    results = [step(True) for _ in range(3)]
    assert results[-1].notes["kernel_update"]
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_IN_FORCE, ADDR_KERNEL_SIG)
    return case


# second of two continual pilots on consecutive cycles

def case_continual(case):
    case.segment("continual", "symbol broken off on a continual pilot, then a start with a continual pilot at index 0")
    table = [0] + CPT_TABLE[1:CPT_PREFIX[0]]
    standard_start(case, table)
    rng = case.rng
    frame = Frame(40, 1, 0, 1)
    source = Source(151, 0, 1)
    source.set_mode(0, 1, continual=table)
    case.configure(0, 1, len(table), frame=(40, 1, 0), position=frame.position)
    results = track(case, source, frame, 4, rng)
    assert results[-1].notes["update_phase"]
    case.check(ADDR_STATUS, ADDR_PHASE)

    # the broken symbol's last carrier and the new start reach the CPE estimator on consecutive cycles
    for rank in (5, len(table) - 2):
        case.note("symbol broken off on the continual pilot of rank %d, then a start on the one at index 0" % rank)
        walk(source, rng)
        carriers = source.symbol(frame.position, frame.kind())
        case.idle(MIN_GAP)
        case.lines.append("S %d broken" % (case.symbol_id + 1))
        case.symbol_id += 1
        for index in range(table[rank] + 1):
            case.raw(index == 0, index, *carriers[index])
        frame.advance()
        walk(source, rng)
        result = send(case, source, frame, gap=0)
        assert 0 in result.notes["continual"] and not result.notes["update_phase"], result.notes
        case.check(ADDR_STATUS, ADDR_PHASE)
        status_clear(case)
        results = track(case, source, frame, 3, rng)
        assert results[0].notes["update_phase"], results[0].notes
        case.check(ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL)
    return case


# KERNEL_SIG at its reset value

SIG_RESET = 0x0C6


def weak_symbols(case, source, frame, rng, count, ici=0.005):
    """Tracked symbols with a kernel under the pilot noise, each checked against the model at KERNEL_SIG = 0.

    Where the side taps are dropped, the same symbol at 0 must commit its kernel and give other outputs, so
    that the outputs show which threshold is in force.
    """
    results = []
    for _ in range(count):
        walk(source, rng, ici=ici)
        carriers = source.symbol(frame.position, frame.kind())
        zero = preview(case, carriers, sig=0)
        result = case.symbol(carriers)
        frame.advance()
        if result.notes.get("kernel_dropped"):
            assert zero.notes["kernel_update"] and zero.outputs != result.outputs, result.notes
        results.append(result)
    return results


def track_dropping(case, source, frame, rng, least=6):
    """Weak symbols until the last one drops its side taps, at least least symbols."""
    results = weak_symbols(case, source, frame, rng, least)
    while not results[-1].notes.get("kernel_dropped"):
        results += weak_symbols(case, source, frame, rng, 1)
    assert case.model.copies["kernel_sig"] == SIG_RESET
    return results


def case_threshold():
    case = Case("threshold", "KERNEL_SIG at its reset value after each reset, and tracking at that value",
                threshold_zero=False)
    standard_start(case)
    rng = case.rng

    case.note("KERNEL_SIG after both resets")
    case.read(ADDR_KERNEL_SIG, expect=SIG_RESET)
    case.sync()

    case.note("tracking from both resets with KERNEL_SIG left at reset, 1K PP2")
    frame = Frame(200, 1, 0, 1)
    source = Source(161, 0, 1, noise=0.05)
    case.configure(0, 1, CPT_PREFIX[0], frame=(200, 1, 0), position=frame.position)
    results = track_dropping(case, source, frame, rng)
    assert sum(r.notes["kernel_dropped"] for r in results) >= 3
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL_SIG)
    status_clear(case, 0x3F)

    case.note("strong kernel passing at the reset value")
    results = [noisy_symbol(case, source, frame, rng, True) for _ in range(3)]
    assert results[-1].notes["kernel_update"], results[-1].notes
    case.check(ADDR_KERNEL, ADDR_STATUS)

    case.note("register reset alone, then an apply that copies the reset value")
    set_threshold(case, 0)
    weak = weak_symbols(case, source, frame, rng, 3)
    assert weak[-1].notes["kernel_update"]
    case.read(ADDR_KERNEL_SIG, expect=0)
    case.check(ADDR_KERNEL)
    case.reset(axi=8)
    case.read(ADDR_KERNEL_SIG, expect=SIG_RESET)
    case.check(ADDR_CTRL, ADDR_IN_FORCE, ADDR_STATUS)
    weak = weak_symbols(case, source, frame, rng, 2)
    assert weak[-1].notes["kernel_update"] and case.model.copies["kernel_sig"] == 0
    case.check(ADDR_KERNEL, ADDR_KERNEL_SIG)
    case.configure(0, 1, CPT_PREFIX[0], frame=(200, 1, 0))
    track_dropping(case, source, frame, rng, 2)
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_KERNEL_SIG)
    status_clear(case, 0x3F)

    case.note("register reset in mid-symbol and mid-write, then an apply that copies the reset value")
    set_threshold(case, 0)
    weak = weak_symbols(case, source, frame, rng, 2)
    assert weak[-1].notes["kernel_update"]
    posts = {300: lambda case: case.write(ADDR_KERNEL_SIG, 0x123, abortable=True),
             301: lambda case: case.reset(axi=8),
             302: lambda case: case.read(ADDR_KERNEL_SIG, expect=SIG_RESET)}
    walk(source, rng, ici=0.005)
    result = send(case, source, frame, posts=posts)
    assert result.notes.get("kernel_update") and case.model.copies["kernel_sig"] == 0, result.notes
    case.check(ADDR_KERNEL_SIG, ADDR_KERNEL, ADDR_IN_FORCE)
    case.configure(0, 1, CPT_PREFIX[0], frame=(200, 1, 0))
    track_dropping(case, source, frame, rng, 2)
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_KERNEL_SIG)
    status_clear(case, 0x3F)

    case.note("core reset alone keeps KERNEL_SIG, and the first start after it copies the register")
    set_threshold(case, 0)
    case.check(ADDR_KERNEL_SIG)
    case.reset(core=8)
    case.idle(16)
    case.read(ADDR_KERNEL_SIG, expect=0)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    weak = weak_symbols(case, source, frame, rng, 4)
    assert weak[-1].notes["kernel_update"] and case.model.copies["kernel_sig"] == 0
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_KERNEL_SIG)

    case.note("register reset, registers written again without an apply, then a core reset")
    case.settle()
    case.reset(axi=8)
    case.read(ADDR_KERNEL_SIG, expect=SIG_RESET)
    case.configure(0, 1, CPT_PREFIX[0], frame=(200, 1, 0), apply=False)
    case.check(ADDR_STATUS, ADDR_IN_FORCE)
    case.reset(core=8)
    case.idle(16)
    case.read(ADDR_KERNEL_SIG, expect=SIG_RESET)
    case.write(ADDR_FRAME_POS, frame.position, expect=OKAY)
    track_dropping(case, source, frame, rng)
    case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_IN_FORCE, ADDR_KERNEL_SIG)

    # the floor at its top holds the running phase at 0, so that each solve follows from its Walsh rows; a
    # pass at K* = 198.26 and a drop at K* = 197.47 hold only at a threshold of exactly 198
    case.note("the reset value between two solves at N = 9, 1K PP8 at l mod 16 = 0")
    frame = Frame(1, 0, 0, 0)
    case.write(ADDR_CPE_FLOOR, 0xFFFFFFFF, expect=OKAY)
    case.configure(0, 7, CPT_PREFIX[0], frame=(1, 0, 0), position=frame.position)
    for offset, residual, passing in ((-6 - 4j, -5 - 1j, True), (1 - 5j, -2 - 3j, False)):
        stored, tested = walsh_symbols(0, 7, 0, level=-59 - 76j, side=-14j, spread=-24 + 8j, offset=offset,
                                       residual=residual)
        send_carriers(case, frame, stored)
        case.check(ADDR_KERNEL, ADDR_STATUS)
        notes = preview(case, tested).notes
        exact = threshold_of(notes)
        assert notes["n"] == 9 and math.floor(exact) == SIG_RESET - (not passing), notes
        for sig in (SIG_RESET - 1, SIG_RESET + 1):
            assert preview(case, tested, sig).notes["pass"] == (sig <= exact)
        result = send_carriers(case, frame, tested)
        assert result.notes["pass"] == passing and result.notes["kernel_update" if passing else "kernel_dropped"]
        case.note("D = %d, W = %d, N = %d: K* = %.6f" % (notes["d"], notes["w"], notes["n"], exact))
        case.check(ADDR_KERNEL, ADDR_STATUS, ADDR_KERNEL_SIG)
    return case


CASES = {
    "workload": case_workload,
    "frame": lambda: case_commit(case_frame()),
    "startup": case_startup,
    "resets": case_resets,
    "shorten": case_shorten,
    "table": case_table,
    "quality": lambda: case_significance(case_quality()),
    "latency": case_latency,
    "ramp": case_ramp,
    "review": case_review,
    "rounding": case_rounding,
    "errors": lambda: case_continual(case_errors()),
    "threshold": case_threshold,
    "workload_198": lambda: case_workload("workload_198", threshold_zero=False),
    "idle": case_idle,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    names = args.names or list(CASES)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        case = CASES[name]()
        text = case.finish()
        with open(os.path.join(args.out, name + ".case"), "w") as handle:
            handle.write(text)
        admitted = len(case.model.admitted)
        print("%-10s %7d lines %6.2f MB %4d admitted %8d cycles" % (
            name, text.count("\n"), len(text) / 1e6, admitted, case.edge))


if __name__ == "__main__":
    main()
