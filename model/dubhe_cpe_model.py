import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kernel_solver import normalized, side_taps_pass, significance_terms, solve_taps

D_OUT = 45
MIN_GAP = 56

CARRIERS = [853, 1705, 3409, 6817, 6913]
K_EXT = [0, 0, 0, 0, 48]
PATTERNS = [(3, 4), (6, 2), (6, 4), (12, 2), (12, 4), (24, 2), (24, 4), (6, 16)]

TAB = [round(16384 * math.sin(2 * math.pi * j / 1024)) for j in range(257)]
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18) for i in range(16)]

ID_VALUE = 0x44504345

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_MODE = 0x008
ADDR_GAIN = 0x00C
ADDR_CPE_FLOOR = 0x010
ADDR_J0_THRESH = 0x014
ADDR_CLIP = 0x018
ADDR_PIVOT_FLOOR = 0x01C
ADDR_FRAME = 0x020
ADDR_FRAME_POS = 0x024
ADDR_STATUS = 0x028
ADDR_PHASE = 0x02C
ADDR_KERNEL = 0x030
ADDR_IN_FORCE = 0x034
ADDR_SYMBOLS = 0x038
ADDR_KERNEL_SIG = 0x03C
ADDR_CPT = 0x400

OKAY = 0
SLVERR = 2
# either response is accepted where the outcome is left open
EITHER = 0xF

ERR_INPUT = 1 << 0
ERR_GAP = 1 << 1
ERR_SHORT = 1 << 2
LATTICE_MISMATCH = 1 << 3
KERNEL_HELD = 1 << 4
KERNEL_DROPPED = 1 << 5
STICKY_BITS = 0x3F

MODE_FIELDS = ("carrier_mode", "pilot_pattern", "cp_count")
COPY_FIELDS = ("enable", "carrier_mode", "pilot_pattern", "cp_count", "gain", "cpe_floor",
               "j0_thresh", "clip", "pivot_floor", "kernel_sig", "frame_len", "p2_count", "closing")


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sincos(phi):
    a = ((phi + 32) >> 6) % 1024
    quadrant = a >> 8
    n = a & 255
    if quadrant == 0:
        return TAB[256 - n], TAB[n]
    if quadrant == 1:
        return -TAB[n], TAB[256 - n]
    if quadrant == 2:
        return -TAB[256 - n], -TAB[n]
    return TAB[n], -TAB[256 - n]


def reference_signs(count):
    state = 0x7FF
    signs = []
    for _ in range(count):
        signs.append(1 - 2 * (state & 1))
        feedback = (state ^ (state >> 2)) & 1
        state = (state >> 1) | (feedback << 10)
    return signs


def cordic(x0, y0):
    x = wrap(x0, 20)
    y = wrap(y0, 20)
    z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, 18)
    return (z + 2) >> 2


def measure_delta(ci, cq, floor):
    if ci < 0:
        ci, cq = -ci, -cq
    magnitude = max(ci, abs(cq))
    if magnitude == 0 or magnitude < floor:
        return None
    shift = max(0, magnitude.bit_length() - 15)
    return cordic(ci >> shift, cq >> shift)


def tap_set(taps):
    return {3: [-1, 0, 1], 4: [-1, 0, 1, 2], 5: [-2, -1, 0, 1, 2]}[taps]


def quantize(value):
    return (value + 8) >> 4


def config_reset():
    return {
        "enable": 0, "carrier_mode": 3, "pilot_pattern": 0, "cp_count": 0, "gain": 64,
        "cpe_floor": 1024, "j0_thresh": 2048, "clip": 4096, "pivot_floor": 16, "kernel_sig": 198,
        "frame_len": 64, "p2_count": 1, "closing": 0, "frame_pos": 0,
    }


def copies_reset():
    values = config_reset()
    copies = {name: values[name] for name in COPY_FIELDS}

    # the core's copy of KERNEL_SIG resets to 0, and the first start after a core reset always loads it
    copies["kernel_sig"] = 0
    return copies


class Symbol:
    def __init__(self, number, start_edge, copies):
        self.number = number
        self.start_edge = start_edge
        self.copies = dict(copies)
        self.size = CARRIERS[copies["carrier_mode"]]
        self.carriers = []
        self.edge = None
        self.position = None
        self.kind = None
        self.phi_start = 0
        self.cps_before = False
        self.cs_before = False
        self.store = False
        self.admitted = False
        self.outputs = None
        self.notes = {}


class DubheModel:
    def __init__(self, taps=3):
        self.taps = taps
        self.taps_m = tap_set(taps)
        self.signs = reference_signs(CARRIERS[-1])
        self.cpt = [None] * 256
        self.cps = [None] * 256
        self.cs = {}
        self.symbol_number = 0
        self.admitted = []
        self.completed = []
        self.axi_reset()
        self.core_reset()

    # resets

    def axi_reset(self):
        self.config = config_reset()
        self.apply_pending = False
        self.pos_pending = False

    def core_reset(self):
        self.core_active = True
        self.first_copy = True
        self.copies = copies_reset()
        self.position = 0
        self.known = False
        self.last_end = None
        self.admitted_end = None
        self.admitted_size = None
        self.phi = 0
        self.residual = 0
        self.delta = 0
        self.j0q = 0
        self.j0q_known = True
        self.kernel = {m: (0, 0) for m in self.taps_m if m != 0}
        self.taps_dropped = False
        self.cps_valid = False
        self.cs_valid = [False] * 16
        self.sticky = 0
        self.sticky_unknown = 0
        self.symbols = 0
        self.state = "idle"
        self.current = None

    def reset(self, core=False, axi=False):
        if axi:
            self.axi_reset()
        if core:
            self.core_reset()

    # register interface

    def cpt_open(self):
        return self.core_active and not self.config["enable"] and not self.copies["enable"]

    def axi_write(self, addr, data, strb=0xF):
        if strb != 0xF:
            return SLVERR
        config = self.config
        if addr == ADDR_CTRL:
            config["enable"] = data & 1
            if data & 2:
                self.apply_pending = True
            return OKAY
        if addr == ADDR_MODE:
            mode = data & 7
            pattern = (data >> 4) & 7
            count = (data >> 8) & 0x1FF
            if mode > 4 or count > 256:
                return SLVERR
            config["carrier_mode"], config["pilot_pattern"], config["cp_count"] = mode, pattern, count
            return OKAY
        if addr == ADDR_GAIN:
            gain = data & 0xFF
            if gain == 0 or gain > 128:
                return SLVERR
            config["gain"] = gain
            return OKAY
        if addr == ADDR_CPE_FLOOR:
            config["cpe_floor"] = data & 0xFFFFFFFF
            return OKAY
        if addr in (ADDR_J0_THRESH, ADDR_CLIP, ADDR_PIVOT_FLOOR):
            name = {ADDR_J0_THRESH: "j0_thresh", ADDR_CLIP: "clip", ADDR_PIVOT_FLOOR: "pivot_floor"}[addr]
            config[name] = data & 0xFFFF
            return OKAY
        if addr == ADDR_KERNEL_SIG:
            config["kernel_sig"] = data & 0xFFF
            return OKAY
        if addr == ADDR_FRAME:
            length = data & 0xFF
            if length == 0:
                return SLVERR
            config["frame_len"] = length
            config["p2_count"] = (data >> 8) & 0xF
            config["closing"] = (data >> 12) & 1
            return OKAY
        if addr == ADDR_FRAME_POS:
            position = data & 0xFF
            if position >= config["frame_len"]:
                return SLVERR
            config["frame_pos"] = position
            self.pos_pending = True
            return OKAY
        if addr == ADDR_STATUS:
            if not self.core_active:
                return SLVERR
            clear = data & STICKY_BITS
            self.sticky &= ~clear
            self.sticky_unknown &= ~clear
            return OKAY
        if ADDR_CPT <= addr < 0x800 and addr % 4 == 0:
            if not self.cpt_open():
                return SLVERR
            self.cpt[(addr - ADDR_CPT) >> 2] = data & 0x1FFF
            return OKAY
        if addr in (ADDR_ID, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS):
            return EITHER
        return SLVERR

    def axi_read(self, addr):
        config = self.config
        full = 0xFFFFFFFF
        if addr == ADDR_ID:
            return OKAY, ID_VALUE, full
        if addr == ADDR_CTRL:
            return OKAY, config["enable"] | (self.apply_pending << 1), full
        if addr == ADDR_MODE:
            return OKAY, config["carrier_mode"] | (config["pilot_pattern"] << 4) | (config["cp_count"] << 8), full
        if addr == ADDR_GAIN:
            return OKAY, config["gain"], full
        if addr == ADDR_CPE_FLOOR:
            return OKAY, config["cpe_floor"], full
        if addr == ADDR_J0_THRESH:
            return OKAY, config["j0_thresh"], full
        if addr == ADDR_CLIP:
            return OKAY, config["clip"], full
        if addr == ADDR_PIVOT_FLOOR:
            return OKAY, config["pivot_floor"], full
        if addr == ADDR_KERNEL_SIG:
            return OKAY, config["kernel_sig"], full
        if addr == ADDR_FRAME:
            return OKAY, config["frame_len"] | (config["p2_count"] << 8) | (config["closing"] << 12), full
        if addr == ADDR_FRAME_POS:
            return OKAY, config["frame_pos"] | (self.pos_pending << 31), full
        core = addr in (ADDR_STATUS, ADDR_PHASE, ADDR_KERNEL, ADDR_IN_FORCE, ADDR_SYMBOLS)
        cpt = ADDR_CPT <= addr < 0x800 and addr % 4 == 0
        if (core or cpt) and not self.core_active:
            return SLVERR, 0, 0
        if addr == ADDR_STATUS:
            value = self.sticky
            value |= self.cps_valid << 8
            value |= any(self.cs_valid) << 9
            value |= (not self.known) << 10
            value |= self.apply_pending << 11
            value |= self.pos_pending << 12
            value |= 1 << 13
            mask = full & ~self.sticky_unknown
            return OKAY, value, mask
        if addr == ADDR_PHASE:
            return OKAY, (self.phi & 0xFFFF) | ((self.delta & 0xFFFF) << 16), full
        if addr == ADDR_KERNEL:
            in_use = any(value != (0, 0) for value in self.kernel.values())
            mask = 0xFFFF0000 | (0xFFFF if self.j0q_known else 0)
            value = (self.j0q & 0xFFFF) | (in_use << 16) | (self.taps_dropped << 17)
            return OKAY, value, mask
        if addr == ADDR_IN_FORCE:
            copies = self.copies
            value = copies["carrier_mode"] | (copies["pilot_pattern"] << 4) | (copies["enable"] << 7)
            value |= (self.position & 0xFF) << 8
            value |= self.known << 16
            mask = full & ~(0 if self.known else 0xFF00)
            return OKAY, value, mask
        if addr == ADDR_SYMBOLS:
            return OKAY, self.symbols & full, full
        if cpt:
            if not self.cpt_open():
                return SLVERR, 0, 0
            entry = self.cpt[(addr - ADDR_CPT) >> 2]
            if entry is None:
                return OKAY, 0, 0xFFFFE000
            return OKAY, entry, full
        return SLVERR, 0, full

    # validity

    def clear_validity(self):
        self.cps_valid = False
        self.cs_valid = [False] * 16
        for m in self.kernel:
            self.kernel[m] = (0, 0)
        self.taps_dropped = False

    # carrier stream

    def carrier(self, edge, start, index, i, q):
        if not self.core_active:
            return None
        if start:
            return self.start(edge, index, i, q)
        if self.state == "symbol":
            symbol = self.current
            if index != len(symbol.carriers):
                self.input_error()
                return None
            symbol.carriers.append((i, q))
            if index == symbol.size - 1:
                return self.complete(symbol, edge)
            return None
        if self.state == "done":
            self.input_error()
        return None

    def input_error(self):
        self.sticky |= ERR_INPUT
        self.clear_validity()
        self.state = "wait"
        self.current = None

    def start(self, edge, index, i, q):
        if index != 0:
            self.input_error()
            return None
        if self.state == "symbol":
            self.input_error()
        if self.last_end is not None and self.last_end + MIN_GAP > edge:
            self.sticky |= ERR_GAP
            self.state = "ignore"
            return None
        self.take_copies()
        copies = self.copies
        self.symbol_number += 1
        symbol = Symbol(self.symbol_number, edge, copies)

        if self.pos_pending:
            self.position = self.config["frame_pos"]
            self.known = True
            self.pos_pending = False
            self.clear_validity()
        elif self.known:
            self.position = (self.position + 1) % copies["frame_len"]

        if not copies["enable"]:
            self.phi = 0
            self.residual = 0
            self.delta = 0
            self.clear_validity()

        if self.known:
            symbol.position = self.position
            if self.position < copies["p2_count"]:
                symbol.kind = "p2"
            elif copies["closing"] and self.position == copies["frame_len"] - 1:
                symbol.kind = "closing"
            else:
                symbol.kind = "data"
        dy = PATTERNS[copies["pilot_pattern"]][1]
        symbol.phi_start = self.phi
        symbol.cps_before = self.cps_valid
        symbol.cs_before = self.known and self.cs_valid[self.position % dy]
        symbol.store = symbol.kind == "data" and bool(copies["enable"])
        symbol.carriers.append((i, q))
        self.current = symbol
        self.state = "symbol"
        return None

    def take_copies(self):
        previous = dict(self.copies)
        if self.first_copy or self.apply_pending:
            for name in COPY_FIELDS:
                self.copies[name] = self.config[name]
            self.apply_pending = False
            changed = any(self.copies[name] != previous[name] for name in MODE_FIELDS)
            if changed or self.copies["enable"] != previous["enable"] or self.first_copy:
                self.clear_validity()
            self.first_copy = False

    # symbol end

    def complete(self, symbol, edge):
        symbol.edge = edge
        self.state = "done"
        self.current = None
        symbol.admitted = self.admitted_end is None or edge - self.admitted_end >= self.admitted_size
        self.last_end = edge
        self.process(symbol)
        self.completed.append(symbol)
        if symbol.admitted:
            self.admitted_end = edge
            self.admitted_size = symbol.size
            self.symbols = (self.symbols + 1) & 0xFFFFFFFF
            self.admitted.append(symbol)
        return symbol

    def derotated(self, carriers, phi):
        cos, sin = sincos(phi)
        result = []
        for i, q in carriers:
            result.append((round_shift(i * cos + q * sin, 11), round_shift(q * cos - i * sin, 11)))
        return result

    def classify(self, symbol):
        copies = symbol.copies
        size = symbol.size
        continual = {}
        pointer = 0
        count = copies["cp_count"]
        for rank in range(count):
            entry = self.cpt[rank]
            if entry is None:
                raise ValueError("position table entry %d used before it was written" % rank)
        while pointer < count:
            position = self.cpt[pointer]
            if position >= size:
                break
            continual[position] = pointer
            pointer += 1
            if pointer < count and self.cpt[pointer] <= position:
                break
        scattered = []
        if symbol.kind == "data":
            dx, dy = PATTERNS[copies["pilot_pattern"]]
            offset = K_EXT[copies["carrier_mode"]]
            phase = dx * (symbol.position % dy)
            start = (phase + offset) % (dx * dy)
            scattered = list(range(start, size, dx * dy))
        return continual, scattered

    def process(self, symbol):
        copies = symbol.copies
        carriers = symbol.carriers
        size = symbol.size
        notes = symbol.notes
        enabled = bool(copies["enable"])
        continual, scattered = self.classify(symbol)
        notes["continual"] = continual
        notes["scattered"] = scattered
        cos, sin = sincos(symbol.phi_start)

        def derotate(k):
            i, q = carriers[k]
            return round_shift(i * cos + q * sin, 11), round_shift(q * cos - i * sin, 11)

        # cpe sums and store
        ci = 0
        cq = 0
        for k, rank in sorted(continual.items()):
            i, q = carriers[k]
            if symbol.cps_before:
                ip, qp = self.cps[rank]
                ci = wrap(ci + i * ip + q * qp, 33)
                cq = wrap(cq + q * ip - i * qp, 33)
            if symbol.store:
                self.cps[rank] = (i, q)

        # lattice check
        mismatch = False
        if symbol.kind == "data":
            dx, dy = PATTERNS[copies["pilot_pattern"]]
            power_all = sum(i * i + q * q for i, q in carriers)
            power_sp = sum(carriers[k][0] ** 2 + carriers[k][1] ** 2 for k in scattered)
            mismatch = 4 * dx * dy * power_sp < 5 * power_all
        notes["mismatch"] = mismatch

        # kernel sums and channel store
        taps = self.taps
        others = [m for m in self.taps_m if m != 0]
        a_sum = [[(0, 0)] * taps for _ in range(taps)]
        b_sum = [(0, 0)] * taps
        target_energy = 0
        pilot_count = 0
        dx = PATTERNS[copies["pilot_pattern"]][0]
        for p in scattered:
            entry = p // dx
            sign = self.signs[p]
            yi, yq = derotate(p)
            if symbol.cs_before:
                si, sq = self.cs[entry]
                vector = [(quantize(sign * si), quantize(sign * sq))]
                for m in others:
                    if 0 <= p - m < size:
                        ni, nq = derotate(p - m)
                        vector.append((quantize(ni), quantize(nq)))
                    else:
                        vector.append((0, 0))
                target = (quantize(yi), quantize(yq))
                square = target[0] ** 2 + target[1] ** 2
                assert square < 1 << 22, square
                target_energy += square
                assert target_energy < 1 << 32, target_energy
                pilot_count += 1
                for row in range(taps):
                    ar, ai = vector[row]
                    for column in range(row, taps):
                        br, bi = vector[column]
                        old_r, old_i = a_sum[row][column]
                        a_sum[row][column] = (wrap(old_r + ar * br + ai * bi, 36), wrap(old_i + ar * bi - ai * br, 36))
                    old_r, old_i = b_sum[row]
                    b_sum[row] = (wrap(old_r + ar * target[0] + ai * target[1], 36),
                                  wrap(old_i + ar * target[1] - ai * target[0], 36))
            if symbol.store:
                self.cs[entry] = (sign * yi, sign * yq)

        # decisions
        usable = symbol.admitted and symbol.kind == "data" and enabled and not mismatch
        update_phase = usable and symbol.cps_before
        kernel_eligible = usable and symbol.cs_before
        notes["update_phase"] = update_phase
        notes["kernel_eligible"] = kernel_eligible

        # phase loop
        delta = None
        if update_phase:
            delta = measure_delta(ci, cq, copies["cpe_floor"])
            if delta is not None:
                error = wrap(self.residual + delta, 24)
                step = (error * copies["gain"] + 64) >> 7
                self.phi = (self.phi + step) & 0xFFFF
                self.residual = wrap(error - step, 24)
                self.delta = delta
        notes["delta"] = delta
        notes["sums"] = (ci, cq)

        # kernel solve
        notes["kernel_update"] = False
        notes["kernel_dropped"] = False
        if kernel_eligible:
            full_a = [[a_sum[row][column] if column >= row else (a_sum[column][row][0], -a_sum[column][row][1])
                       for column in range(taps)] for row in range(taps)]
            ok, coefficients, j0q, side = solve_taps(full_a, b_sum, taps, copies["pivot_floor"], copies["j0_thresh"],
                                                     copies["clip"])
            self.j0q = j0q & 0xFFFF
            self.j0q_known = True
            notes["ok"] = ok
            notes["j0q"] = j0q
            notes["a"] = a_sum
            notes["b"] = b_sum

            # significance of the side taps
            norm = normalized(full_a, b_sum)
            e_t = target_energy >> norm["s"]
            passed = side_taps_pass(norm, side, e_t, pilot_count, copies["kernel_sig"])
            notes["d"], notes["w"] = significance_terms(norm, side, e_t)
            notes["pass"] = passed
            notes["n"] = pilot_count
            notes["e_t"] = e_t
            notes["j"] = side

            # commit of the kernel in force
            if ok and passed:
                for m, value in zip(others, coefficients):
                    self.kernel[m] = (value[0], value[1])
                self.taps_dropped = False
                notes["kernel_update"] = True
            elif ok:
                for m in others:
                    self.kernel[m] = (0, 0)
                self.taps_dropped = True
                self.sticky |= KERNEL_DROPPED
                notes["kernel_dropped"] = True
            else:
                self.sticky |= KERNEL_HELD
        else:
            self.j0q_known = False

        # validity at the end
        if not symbol.admitted:
            self.sticky |= ERR_SHORT
            self.clear_validity()
        elif symbol.kind in ("p2", "closing"):
            self.cps_valid = False
        elif symbol.kind == "data" and enabled:
            if mismatch:
                self.clear_validity()
            else:
                self.cps_valid = True
                self.cs_valid[symbol.position % PATTERNS[copies["pilot_pattern"]][1]] = True
        if mismatch:
            if symbol.admitted and enabled:
                self.sticky |= LATTICE_MISMATCH
            elif not self.sticky & LATTICE_MISMATCH:
                self.sticky_unknown |= LATTICE_MISMATCH

        notes["phi"] = self.phi
        notes["residual"] = self.residual
        notes["kernel"] = dict(self.kernel)
        if symbol.admitted:
            symbol.outputs = self.filter(carriers, self.coefficients())

    def coefficients(self):
        cos, sin = sincos(self.phi)
        rotated = {0: (cos, -sin)}
        for m, (kr, ki) in self.kernel.items():
            rotated[m] = (saturate(round_shift(kr * cos + ki * sin, 14), 16),
                          saturate(round_shift(ki * cos - kr * sin, 14), 16))
        return rotated

    def filter(self, carriers, rotated):
        size = len(carriers)
        taps = sorted(rotated.items())
        outputs = []
        for k in range(size):
            re = 0
            im = 0
            for m, (cr, ci) in taps:
                n = k - m
                if 0 <= n < size:
                    xi, xq = carriers[n]
                    re += cr * xi - ci * xq
                    im += cr * xq + ci * xi
            outputs.append((saturate(round_half_even(re, 14), 12), saturate(round_half_even(im, 14), 12)))
        return outputs
