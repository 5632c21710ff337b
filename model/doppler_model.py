# Doppler tracker reference model

import math
from collections import deque

SAMPLE_RATE = 8.0e9
LANES = 8
PHASE_BITS = 24
THETA_BITS = 32
OMEGA_BITS = 48
RHO_BITS = 32
LOOP_DELAY = 9
LOCK_BLOCK_WORDS = 1024
CAPTURE_WORDS = 128
POINTS = 1024
PASSES = 10
EDGE_BIN = 512
BIN_OMEGA_SHIFT = 36
LASER_BITS = 20
LASER_STEP = 16


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def omega_from_hz(frequency):
    return round(frequency / SAMPLE_RATE * (1 << OMEGA_BITS))


def hz_from_omega(omega):
    return omega / (1 << OMEGA_BITS) * SAMPLE_RATE


def signed_bin(bin_index):
    return bin_index if bin_index < EDGE_BIN else bin_index - POINTS


def hz_from_signed_bin(sb):
    return sb * SAMPLE_RATE / POINTS / 4


# Sine and cosine table

SINE_TABLE = [round_half_away(511 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


def sincos(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 14) & 255
    near = SINE_TABLE[index]
    far = SINE_TABLE[255 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


# Twiddle store

def twiddle_pair(t):
    angle = 2 * math.pi * t / POINTS
    return round_half_away(32767 * math.cos(angle)), round_half_away(-32767 * math.sin(angle))


def twiddle_word(t):
    real, imag = twiddle_pair(t)
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


TWIDDLE_STORE = [twiddle_word(t) for t in range(256)]


def twiddle_from_store(store, t):
    word = store[t & 255]
    real = wrap(word, 16)
    imag = wrap(word >> 16, 16)

    # Rotate by -j for the second half of the twiddle circle
    if t >= 256:
        return imag, -real
    return real, imag


# Word packing

def unpack_input(word):
    samples = []
    for k in range(LANES):
        field = word >> (16 * k)
        samples.append((wrap(field, 8), wrap(field >> 8, 8)))
    return samples


def pack_input(samples):
    word = 0
    for k, (xi, xq) in enumerate(samples):
        word |= ((to_unsigned(xq, 8) << 8) | to_unsigned(xi, 8)) << (16 * k)
    return word


def pack_output(samples):
    word = 0
    for k, (yi, yq) in enumerate(samples):
        word |= ((to_unsigned(yq, 10) << 10) | to_unsigned(yi, 10)) << (20 * k)
    return word


def unpack_output(word):
    samples = []
    for k in range(LANES):
        field = word >> (20 * k)
        samples.append((wrap(field, 10), wrap(field >> 10, 10)))
    return samples


# Lanes

def lane_phases(theta, omega):
    whole_phase = (theta >> 8) & 0xFFFFFF
    whole_frequency = (omega >> 24) & 0xFFFFFF
    return [(whole_phase + k * whole_frequency) & 0xFFFFFF for k in range(LANES)]


def derotate(xi, xq, phase):
    s, c = sincos(phase)
    product_i = xi * c + xq * s
    product_q = xq * c - xi * s
    return (product_i + 128) >> 8, (product_q + 128) >> 8


def lane_error(yi, yq):
    di = 1 if yi >= 0 else -1
    dq = 1 if yq >= 0 else -1
    error = di * yq - dq * yi
    good = 4 * abs(error) < abs(yi) + abs(yq)
    return error, good


# Loop gains

class LoopGains:
    def __init__(self, kp_shift=0, kp_on=False, ki_shift=0, ki_on=False, kr_shift=0, kr_on=False):
        self.kp_shift = kp_shift
        self.kp_on = kp_on
        self.ki_shift = ki_shift
        self.ki_on = ki_on
        self.kr_shift = kr_shift
        self.kr_on = kr_on

    @classmethod
    def from_register(cls, value):
        return cls(value & 31, bool(value >> 7 & 1),
                   value >> 8 & 31, bool(value >> 15 & 1),
                   value >> 16 & 31, bool(value >> 23 & 1))

    def register(self):
        return (self.kp_shift | self.kp_on << 7
                | self.ki_shift << 8 | self.ki_on << 15
                | self.kr_shift << 16 | self.kr_on << 23)

    def terms(self, error_sum):
        proportional = (error_sum << 16) >> self.kp_shift if self.kp_on else 0
        integral = (error_sum << 24) >> self.ki_shift if self.ki_on else 0
        rate = (error_sum << 8) >> self.kr_shift if self.kr_on else 0
        return proportional, integral, rate


# Phase accumulator and filter

class Nco:
    def __init__(self, gains=None):
        self.gains = gains or LoopGains()
        self.theta = 0
        self.omega = 0
        self.rho = 0
        self.errors = deque()

    def load(self, omega, rho):
        self.theta = 0
        self.omega = wrap(omega, OMEGA_BITS)
        self.rho = wrap(rho, RHO_BITS)
        self.clear_errors()

    def clear_errors(self):
        self.errors.clear()

    def apply_peak(self, sb):
        self.omega = wrap(self.omega + (sb << BIN_OMEGA_SHIFT), OMEGA_BITS)

    def clock(self, valid, error_sum):
        """Advance one clk_samp edge after the word held in the input register."""
        # Queue the error for the filter nine edges on
        self.errors.append(error_sum if valid else None)
        arriving = None
        if len(self.errors) == LOOP_DELAY:
            arriving = self.errors.popleft()

        theta = self.theta
        omega = self.omega
        rho = self.rho

        # Advance eight samples on the word's entry
        if valid:
            theta += omega >> 13

        # Correct by the word that entered nine edges ago
        if arriving is not None:
            proportional, integral, rate = self.gains.terms(arriving)
            theta += wrap(proportional, THETA_BITS)
            omega += rho + wrap(integral, OMEGA_BITS)
            rho += wrap(rate, RHO_BITS)

        self.theta = to_unsigned(theta, THETA_BITS)
        self.omega = wrap(omega, OMEGA_BITS)
        self.rho = wrap(rho, RHO_BITS)


# Lock detector

class LockDetector:
    def __init__(self, level=6144):
        self.level = level
        self.locked = False
        self.count = 0
        self.words = 0

    def restart(self):
        self.locked = False
        self.count = 0
        self.words = 0

    def update(self, valid, good_votes):
        if not valid:
            self.restart()
            return
        self.count += good_votes
        self.words += 1
        if self.words == LOCK_BLOCK_WORDS:
            self.locked = self.count >= self.level
            self.count = 0
            self.words = 0


# Offload decision

class Offload:
    def __init__(self, enable=False, threshold=1887437, interval=1720320):
        self.enable = enable
        self.threshold = threshold
        self.interval = interval
        self.cycles = 0

    def restart(self):
        self.cycles = 0

    def clock(self, omega, locked, in_transfer=False):
        """Return the step sent in this cycle: +1, -1 or 0."""
        step = 0
        wanted = self.enable and locked and abs(omega >> 24) > self.threshold
        if wanted and self.cycles >= self.interval and not in_transfer:
            step = 1 if omega > 0 else -1
            self.cycles = 0
        self.cycles = min(self.cycles + 1, self.interval)
        return step


# Laser interface

class LaserPort:
    def __init__(self):
        self.offset = 0

    def reset(self):
        self.offset = 0

    def preload(self, value):
        self.offset = wrap(value, LASER_BITS)
        return self.offset

    def step(self, direction):
        self.offset = saturate(self.offset + direction * LASER_STEP, LASER_BITS)
        return self.offset

    def clock(self, preload=None, direction=0):
        """Return the offsets strobed for a preload and a step that arrive together."""
        strobes = []
        if preload is not None:
            strobes.append(self.preload(preload))
        if direction:
            strobes.append(self.step(direction))
        return strobes


# Capture, fourth power, transform

def capture_sample(yi, yq):
    return saturate((yi + 1) >> 1, 8), saturate((yq + 1) >> 1, 8)


def fourth_power(ci, cq):
    u = ci * ci - cq * cq
    v = 2 * ci * cq
    ar = u * u - v * v
    ai = 2 * u * v
    return saturate((ar + (1 << 14)) >> 15, 16), saturate((ai + (1 << 14)) >> 15, 16)


def butterfly(a, b, twiddle):
    ar, ai = a
    br, bi = b
    wr, wi = twiddle
    top = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)
    dr = ar - br
    di = ai - bi
    bottom = (saturate((dr * wr - di * wi + (1 << 15)) >> 16, 16),
              saturate((dr * wi + di * wr + (1 << 15)) >> 16, 16))
    return top, bottom


def transform(points, store=TWIDDLE_STORE):
    """Ten in-place decimation-in-frequency passes; the result is in bit-reversed order."""
    data = list(points)
    for stage in range(PASSES):
        distance = (POINTS // 2) >> stage
        for p in range(POINTS):
            if p & distance:
                continue
            t = (p % distance) << stage
            data[p], data[p + distance] = butterfly(data[p], data[p + distance], twiddle_from_store(store, t))
    return data


def bin_magnitudes(data):
    magnitudes = [0] * POINTS
    for p, (real, imag) in enumerate(data):
        magnitudes[bit_reverse(p, PASSES)] = real * real + imag * imag
    return magnitudes


class SearchResult:
    def __init__(self, sb, magnitude, applied):
        self.sb = sb
        self.magnitude = magnitude
        self.applied = applied

    def peak_bin_register(self):
        return to_unsigned(self.sb, 11) | self.applied << 16 | 1 << 31

    def frequency(self):
        return hz_from_signed_bin(self.sb)


def pick_peak(magnitudes, window=512, threshold=0):
    best_bin = None
    for b in range(POINTS):
        if abs(signed_bin(b)) > window:
            continue
        if best_bin is None or magnitudes[b] > magnitudes[best_bin]:
            best_bin = b

    # Resolve the edge bin by its larger neighbour
    sb = signed_bin(best_bin)
    if best_bin == EDGE_BIN and magnitudes[EDGE_BIN - 1] > magnitudes[EDGE_BIN + 1]:
        sb = EDGE_BIN

    magnitude = magnitudes[best_bin]
    return SearchResult(sb, magnitude, magnitude >= threshold)


def search(captured, window=512, threshold=0, store=TWIDDLE_STORE):
    points = [fourth_power(ci, cq) for ci, cq in captured]
    return pick_peak(bin_magnitudes(transform(points, store)), window, threshold)


# Sample path and loop

class Tracker:
    def __init__(self, gains=None, lock_level=6144):
        self.nco = Nco(gains)
        self.lock = LockDetector(lock_level)
        self.capture = None
        self.blocks = []

    def load(self, omega, rho):
        self.nco.load(omega, rho)

    def start_capture(self):
        self.capture = []

    def word(self, valid, data):
        """Run one clk_samp cycle; return the derotated word, or None for an idle cycle."""
        if not valid:
            self.nco.clock(False, 0)
            self.lock.update(False, 0)
            return None

        phases = lane_phases(self.nco.theta, self.nco.omega)
        derotated = []
        error_sum = 0
        good_votes = 0
        for (xi, xq), phase in zip(unpack_input(data), phases):
            yi, yq = derotate(xi, xq, phase)
            error, good = lane_error(yi, yq)
            derotated.append((yi, yq))
            error_sum += error
            good_votes += good

        # Capture the next block's words
        if self.capture is not None:
            self.capture.extend(capture_sample(yi, yq) for yi, yq in derotated)
            if len(self.capture) == CAPTURE_WORDS * LANES:
                self.blocks.append(self.capture)
                self.capture = None

        self.lock.update(True, good_votes)
        self.nco.clock(True, error_sum)
        return pack_output(derotated)


# Register map

REGISTERS = {
    "ID": (0x0000, "RO", "reg", 0x7D0C0001, 0xFFFFFFFF),
    "STATUS": (0x0004, "RO", "reg", 0, 0x7),
    "GATE_CTRL": (0x0008, "RW", "samp", 0, 0x7),
    "LOOP_GAINS": (0x000C, "RW", "samp", 0, 0x009F9F9F),
    "OMEGA_PRELOAD_LO": (0x0010, "RW", "samp", 0, 0xFFFFFFFF),
    "OMEGA_PRELOAD_HI": (0x0014, "RW", "samp", 0, 0xFFFF),
    "RHO_PRELOAD": (0x0018, "RW", "samp", 0, 0xFFFFFFFF),
    "LOOP_CTRL": (0x001C, "WO", "samp", 0, 0x1),
    "SEARCH_WINDOW": (0x0020, "RW", "samp", 512, 0x3FF),
    "PEAK_THRESHOLD": (0x0024, "RW", "samp", 0, 0xFFFFFFFF),
    "SEARCH_CTRL": (0x0028, "WO", "samp", 0, 0x1),
    "LOCK_LEVEL": (0x002C, "RW", "samp", 6144, 0x3FFF),
    "OFFLOAD_THRESHOLD": (0x0030, "RW", "samp", 1887437, 0xFFFFFF),
    "OFFLOAD_INTERVAL": (0x0034, "RW", "samp", 1720320, 0xFFFFFF),
    "OFFLOAD_CTRL": (0x0038, "RW", "samp", 0, 0x1),
    "TWIDDLE_ADDR": (0x0040, "RW", "reg", 0, 0xFF),
    "TWIDDLE_DATA": (0x0044, "WO", "samp", 0, 0xFFFFFFFF),
    "LASER_PRELOAD": (0x0048, "RW", "tune", 0, 0xFFFFF),
    "PEAK_BIN": (0x0080, "RO", "status", 0, 0x8001FFFF),
    "PEAK_MAG": (0x0084, "RO", "status", 0, 0xFFFFFFFF),
    "SEARCH_CYCLES": (0x0088, "RO", "status", 0, 0xFFFF),
    "SEARCH_COUNT": (0x008C, "RO", "status", 0, 0xFFFF),
    "OMEGA_STATUS": (0x0090, "RO", "status", 0, 0xFFFFFFFF),
    "RHO_STATUS": (0x0094, "RO", "status", 0, 0xFFFFFFFF),
    "LOOP_STATUS": (0x0098, "RO", "status", 0, 0x1),
    "OFFLOAD_COUNT": (0x009C, "RO", "status", 0, 0xFFFF),
}

ADDRESSES = {fields[0]: name for name, fields in REGISTERS.items()}

REPLAY_ORDER = ["LOOP_GAINS", "OMEGA_PRELOAD_LO", "OMEGA_PRELOAD_HI", "RHO_PRELOAD",
                "SEARCH_WINDOW", "PEAK_THRESHOLD", "LOCK_LEVEL", "OFFLOAD_THRESHOLD",
                "OFFLOAD_INTERVAL", "OFFLOAD_CTRL", "GATE_CTRL"]


def address(name):
    return REGISTERS[name][0]


class RegisterFile:
    """Values as read at the register port."""

    def __init__(self):
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {name: fields[3] for name, fields in REGISTERS.items()}

    def read(self, addr):
        name = ADDRESSES.get(addr)
        if name is None or REGISTERS[name][1] == "WO":
            return 0
        return self.values[name]

    def write(self, addr, data):
        """Store a processor write; return the register name, or None if it is ignored."""
        name = ADDRESSES.get(addr)
        if name is None:
            return None
        _, access, _, _, mask = REGISTERS[name]
        if access == "RO":
            return None
        if access == "RW":
            self.values[name] = data & mask
        if name == "TWIDDLE_DATA":
            self.values["TWIDDLE_ADDR"] = (self.values["TWIDDLE_ADDR"] + 1) & 0xFF
        return name

    def push_ready(self, samp_ready, tune_ready, replay_busy):
        self.values["STATUS"] = int(samp_ready) | int(tune_ready) << 1 | int(replay_busy) << 2

    def push_search(self, result, cycles, count):
        self.values["PEAK_BIN"] = result.peak_bin_register()
        self.values["PEAK_MAG"] = result.magnitude
        self.values["SEARCH_CYCLES"] = cycles & 0xFFFF
        self.values["SEARCH_COUNT"] = count & 0xFFFF

    def push_loop(self, omega, rho, locked, offload_count):
        self.values["OMEGA_STATUS"] = to_unsigned(omega, OMEGA_BITS) >> 16
        self.values["RHO_STATUS"] = to_unsigned(rho, RHO_BITS)
        self.values["LOOP_STATUS"] = int(locked)
        self.values["OFFLOAD_COUNT"] = offload_count & 0xFFFF

    def omega_preload(self):
        raw = self.values["OMEGA_PRELOAD_HI"] << 32 | self.values["OMEGA_PRELOAD_LO"]
        return wrap(raw, OMEGA_BITS)

    def rho_preload(self):
        return wrap(self.values["RHO_PRELOAD"], RHO_BITS)
