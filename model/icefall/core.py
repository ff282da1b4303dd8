# -----------------------------------------------------------------------------
# core.py : bit-exact function model of the synchronizer core
# -----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

from . import golay

# =============================================================================
# Constants
# =============================================================================

FILL_PRODUCTS    = 32
FULL_PRODUCTS    = 288
SETTLE_SUMS      = 256
SEARCH_SUMS      = 32
TIMEOUT_SUMS     = 1792
RISE_OFFSET      = 4096
HEADER_OFFSET    = 1281

# The model restarts the sums this many groups after a packet's last replayed
# chip. The core restarts some tens of groups after it, depending on when the
# receiver ends the packet; any restart more than about 300 groups before the
# next STF gives the same result.
RESUME_MARGIN    = 64
TIMEOUT_RESTART  = 24

# =============================================================================
# Fixed point
# =============================================================================


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def round_half_up(value):
    return int(math.floor(value + 0.5))


def sign_extend(value, width):
    return wrap(value & ((1 << width) - 1), width)


# =============================================================================
# Tables
# =============================================================================

CORDIC_ANGLES = [round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))
                 for i in range(14)]
CEF_COS = [round_half_up(511 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
CEF_SIN = [round_half_up(511 * math.sin(2 * math.pi * i / 256)) for i in range(256)]
NCO_COS = np.array([round_half_up(255 * math.cos(2 * math.pi * i / 1024))
                    for i in range(1024)], dtype=np.int64)
NCO_SIN = np.array([round_half_up(255 * math.sin(2 * math.pi * i / 1024))
                    for i in range(1024)], dtype=np.int64)

# Segment s of the CEF: correlator and sign
CEF_SEGMENTS = (("b", -1), ("a", -1), ("b", +1), ("a", -1),
                ("b", -1), ("a", +1), ("b", -1), ("a", -1))


# =============================================================================
# Configuration
# =============================================================================

@dataclass
class Config:
    thresh:     int = 0x0008
    agc:        int = 0
    timing:     int = 8
    loop_shift: int = 6
    soft_shift: int = 13
    chest_taps: int = 48

    @property
    def window(self):
        return min(max(self.timing & 0x1F, 1), 16)

    @property
    def precursor(self):
        return self.chest_taps // 4


# =============================================================================
# Front end: lanes, correlator, products, power
# =============================================================================

def rotate_lanes(group_re, group_im):
    """Multiply chip k of each group by (-j)^k and clip; both inputs are (groups, 4)."""
    re = np.empty_like(group_re)
    im = np.empty_like(group_im)
    re[:, 0], im[:, 0] = group_re[:, 0], group_im[:, 0]
    re[:, 1], im[:, 1] = group_im[:, 1], -group_re[:, 1]
    re[:, 2], im[:, 2] = -group_re[:, 2], -group_im[:, 2]
    re[:, 3], im[:, 3] = -group_im[:, 3], group_re[:, 3]
    return np.clip(re, -127, 127).reshape(-1), np.clip(im, -127, 127).reshape(-1)


def correlate(chips, sequence):
    """C(n) = sum over i of G(i) x(n - 127 + i); chips before the stream are zero."""
    padded = np.concatenate([np.zeros(len(sequence) - 1, dtype=np.int64), chips])
    return np.correlate(padded, sequence, mode="valid").astype(np.int64)


def cascade_correlate(chips, delays, weights):
    """Delay-add form of correlate(): the recursion run on the chips."""
    a = chips.astype(np.int64)
    b = chips.astype(np.int64)
    for delay, weight in zip(delays, weights):
        delayed = np.zeros_like(b)
        delayed[delay:] = b[:-delay]
        a, b = weight * a + delayed, weight * a - delayed
    return a, b


def products(cb_re, cb_im):
    hold_re = sat((cb_re + 64) >> 7, 6)
    hold_im = sat((cb_im + 64) >> 7, 6)
    back_re = np.zeros_like(hold_re)
    back_im = np.zeros_like(hold_im)
    back_re[128:] = hold_re[:-128]
    back_im[128:] = hold_im[:-128]
    p_re = sat((cb_re * back_re + cb_im * back_im + 4) >> 3, 16)
    p_im = sat((cb_im * back_re - cb_re * back_im + 4) >> 3, 16)
    return p_re, p_im


class FrontEnd:
    """Per-chip values of the whole stream, indexed by chip position."""

    def __init__(self, group_re, group_im):
        group_re = np.asarray(group_re, dtype=np.int64).reshape(-1, 4)
        group_im = np.asarray(group_im, dtype=np.int64).reshape(-1, 4)
        self.groups = len(group_re)
        self.x_re, self.x_im = rotate_lanes(group_re, group_im)
        self.ca_re = correlate(self.x_re, golay.GA128)
        self.ca_im = correlate(self.x_im, golay.GA128)
        self.cb_re = correlate(self.x_re, golay.GB128)
        self.cb_im = correlate(self.x_im, golay.GB128)
        self.p_re, self.p_im = products(self.cb_re, self.cb_im)
        power = self.x_re * self.x_re + self.x_im * self.x_im
        self.group_power = power.reshape(-1, 4).sum(axis=1)


# =============================================================================
# Acquisition: power, AGC window, sums, metric, peak, flip
# =============================================================================

@dataclass
class Detection:
    restart:      int
    first_pass:   int = -1
    peak_group:   int = -1
    peak_lane:    int = -1
    peak_metric:  int = 0
    peak_power:   int = 0
    boundary:     int = -1
    peak_re:      int = 0
    peak_im:      int = 0
    timeout:      int = -1
    agc_windows:  list = field(default_factory=list)


class Acquisition:
    """Sums and metric for one run of the lanes, from a restart at group 'restart'."""

    def __init__(self, front, restart, config):
        self.front = front
        self.restart = restart
        self.config = config
        groups = front.groups

        # Block sums and totals
        power = front.group_power.copy()
        power[:restart] = 0
        blocks = (groups + 31) // 32
        padded = np.zeros(blocks * 32, dtype=np.int64)
        padded[:groups] = power
        self.block_sum = padded.reshape(blocks, 32).sum(axis=1)
        complete = groups // 32
        totals = np.cumsum(np.concatenate([np.zeros(8, dtype=np.int64), self.block_sum]))
        self.block_total = totals[8:] - totals[:-8]

        # AGC window by rise block
        zero_group = np.zeros(groups, dtype=bool)
        zero_group[:min(restart + FILL_PRODUCTS, groups)] = True
        self.agc_windows = []
        if config.agc & 0x3FF:
            length = config.agc & 0x3FF
            first_block = max(restart // 32, 0)
            previous = np.concatenate([[0], self.block_sum[:-1]])
            for block in range(first_block, complete):
                if self.block_sum[block] > 4 * previous[block] + RISE_OFFSET:
                    begin = 32 * (block + 1)
                    self.agc_windows.append((begin, begin + length - 1))
            for begin, end in self.agc_windows:
                zero_group[begin:min(end + 1, groups)] = True

        # Products as written and sums of eight repetitions
        zero_chip = np.repeat(zero_group, 4)
        self.w_re = np.where(zero_chip, 0, front.p_re)
        self.w_im = np.where(zero_chip, 0, front.p_im)
        self.s_re = self.w_re.copy()
        self.s_im = self.w_im.copy()
        for repeat in range(1, 8):
            self.s_re[128 * repeat:] += self.w_re[:-128 * repeat]
            self.s_im[128 * repeat:] += self.w_im[:-128 * repeat]

        # Metric per chip
        top_re = wrap(self.s_re >> 7, 16)
        top_im = wrap(self.s_im >> 7, 16)
        self.metric = top_re * top_re + top_im * top_im
        block_of_group = (np.arange(groups) >> 5) - 1
        total = np.where(block_of_group >= 0,
                         self.block_total[np.maximum(block_of_group, 0)], 0)
        self.power_total = total
        level = total >> 9
        self.quad = np.repeat(level * level, 4)
        self.passes = 256 * self.metric >= (config.thresh & 0xFFFF) * self.quad

    def detect(self):
        front = self.front
        result = Detection(restart=self.restart, agc_windows=list(self.agc_windows))
        start = self.restart + FULL_PRODUCTS
        if start >= front.groups:
            return None

        # First pass
        candidates = np.flatnonzero(self.passes[4 * start:])
        if len(candidates) == 0:
            return None
        first_pass = (4 * start + candidates[0]) // 4
        search = first_pass + 1 + SETTLE_SUMS
        if search + SEARCH_SUMS > front.groups:
            return None
        result.first_pass = first_pass

        # Peak search over one repetition, once every window holds the STF
        window = self.metric[4 * search:4 * (search + SEARCH_SUMS)]
        best = int(np.argmax(window))
        peak_chip = 4 * search + best
        result.peak_group = peak_chip // 4
        result.peak_lane = peak_chip % 4
        result.peak_metric = int(self.metric[peak_chip])
        result.peak_power = int(self.power_total[peak_chip // 4])

        # Flip at the end of the STF
        held_re = int(self.s_re[peak_chip])
        held_im = int(self.s_im[peak_chip])
        chip = peak_chip + 128
        while True:
            if chip // 4 - first_pass >= TIMEOUT_SUMS:
                result.timeout = chip // 4
                return result
            if chip >= 4 * front.groups:
                return None
            dot = (int(self.w_re[chip]) * (held_re >> 7)
                   + int(self.w_im[chip]) * (held_im >> 7))
            if dot < 0:
                break
            held_re = int(self.s_re[chip])
            held_im = int(self.s_im[chip])
            chip += 128
        result.boundary = chip
        result.peak_re = held_re >> 7
        result.peak_im = held_im >> 7
        return result


# =============================================================================
# Coarse offset
# =============================================================================

def cordic_angle(peak_re, peak_im):
    x = wrap(peak_re << 3, 22)
    y = wrap(peak_im << 3, 22)
    angle = 0
    if x < 0:
        x, y = wrap(-x, 22), wrap(-y, 22)
        angle = 32768
    for i in range(14):
        d = 1 if y < 0 else -1
        x, y = wrap(x - d * (y >> i), 22), wrap(y + d * (x >> i), 22)
        angle -= d * CORDIC_ANGLES[i]
    return angle % 65536


# =============================================================================
# Channel and timing
# =============================================================================

def channel_estimate(front, boundary, cfo_angle, config):
    taps = config.chest_taps
    precursor = config.precursor
    tap_re = np.zeros(taps, dtype=np.int64)
    tap_im = np.zeros(taps, dtype=np.int64)
    for segment, (kind, sign) in enumerate(CEF_SEGMENTS):
        index = ((-segment * cfo_angle) % 65536) >> 8
        c8, s8 = CEF_COS[index], CEF_SIN[index]
        first = boundary + 256 + 128 * segment - precursor
        if kind == "a":
            c_re = front.ca_re[first:first + taps]
            c_im = front.ca_im[first:first + taps]
        else:
            c_re = front.cb_re[first:first + taps]
            c_im = front.cb_im[first:first + taps]
        r_re = (c_re * c8 - c_im * s8) >> 9
        r_im = (c_re * s8 + c_im * c8) >> 9
        tap_re = wrap(tap_re + sign * r_re, 19)
        tap_im = wrap(tap_im + sign * r_im, 19)
    return tap_re, tap_im


def window_sums(energy, width):
    """Sum of e over taps w to w + width - 1 for every start w."""
    padded = np.concatenate([energy, np.zeros(width, dtype=np.int64)])
    return np.array([padded[start:start + width].sum() for start in range(len(energy))])


def timing_estimate(tap_re, tap_im, config):
    energy = (tap_re >> 5) ** 2 + (tap_im >> 5) ** 2
    width = config.window
    padded = np.concatenate([energy, np.zeros(width, dtype=np.int64)])
    sums = window_sums(energy, width)
    start = int(np.argmax(sums))
    finger = start + int(np.argmax(padded[start:start + width]))
    return wrap(finger - config.precursor, 8), energy


# =============================================================================
# Replay, derotator, despreader, loop
# =============================================================================

def loop_update(loop_freq, error, shift):
    rounding = (1 << shift) >> 1
    return sat(loop_freq + ((error + rounding) >> shift), 24)


def despread(front, header, symbol_count, cfo_angle, config):
    """Soft values of symbols 1 to symbol_count; symbol 0 is the reference."""
    coarse = 2 * sign_extend(cfo_angle, 16)
    phase = 0
    loop_freq = 0
    loop_after = []
    previous = None
    soft = []
    offsets = np.arange(32, dtype=np.int64)
    for index in range(symbol_count + 1):
        applied = loop_after[index - 2] if index >= 2 else 0
        step = wrap(coarse + applied, 24)
        first = header + 32 * index
        x_re = front.x_re[first:first + 32]
        x_im = front.x_im[first:first + 32]
        chip_phase = (phase + offsets * step) % (1 << 24)
        table = chip_phase >> 14
        c9 = NCO_COS[table]
        s9 = NCO_SIN[table]
        z_re = (x_re * c9 + x_im * s9) >> 8
        z_im = (x_im * c9 - x_re * s9) >> 8
        phase = (phase + 32 * step) % (1 << 24)
        y = (int(np.dot(golay.GA32, z_re)), int(np.dot(golay.GA32, z_im)))
        if previous is None:
            loop_after.append(loop_freq)
            previous = y
            continue
        d_re = y[0] * previous[0] + y[1] * previous[1]
        d_im = y[1] * previous[0] - y[0] * previous[1]
        soft.append(sat(d_re >> config.soft_shift, 8))
        z_loop_re = sat(d_re >> 12, 16)
        z_loop_im = sat(d_im >> 12, 16)
        decision = 1 if z_loop_re >= 0 else -1
        loop_freq = loop_update(loop_freq, decision * z_loop_im, config.loop_shift)
        loop_after.append(loop_freq)
        previous = y
    return soft, loop_freq


# =============================================================================
# Packets
# =============================================================================

@dataclass
class Packet:
    detection:   Detection
    boundary:    int
    peak_lag:    int
    cfo_angle:   int
    offset:      int
    header:      int
    report:      int
    soft:        list
    tap_re:      np.ndarray
    tap_im:      np.ndarray
    energy:      np.ndarray
    loop_freq:   int
    last_group:  int


def sync_report(peak_lag, offset, cfo_angle):
    return ((peak_lag & 0x7F) << 24) | ((offset & 0xFF) << 16) | (cfo_angle & 0xFFFF)


def synchronize(front, detection, symbol_count, config):
    boundary = detection.boundary
    cfo_angle = cordic_angle(detection.peak_re, detection.peak_im)
    tap_re, tap_im = channel_estimate(front, boundary, cfo_angle, config)
    offset, energy = timing_estimate(tap_re, tap_im, config)
    header = boundary + HEADER_OFFSET + offset
    available = (4 * front.groups - header) // 32 - 1
    symbol_count = max(min(symbol_count, available), 0)
    soft, loop_freq = despread(front, header, symbol_count, cfo_angle, config)
    peak_lag = boundary % 128
    last_chip = header + 32 * (symbol_count + 1) - 1
    return Packet(detection=detection, boundary=boundary, peak_lag=peak_lag,
                  cfo_angle=cfo_angle, offset=offset, header=header,
                  report=sync_report(peak_lag, offset, cfo_angle), soft=soft,
                  tap_re=tap_re, tap_im=tap_im, energy=energy,
                  loop_freq=loop_freq, last_group=last_chip // 4)


def by_packet(value, index):
    """value itself, or its entry for packet index (the last entry past the end)."""
    if isinstance(value, (list, tuple)):
        return value[min(index, len(value) - 1)]
    return value


def run_with_timeouts(group_re, group_im, symbols, config=None, restart=0):
    """Packets found in a stream of valid groups, and the detection of each
    timeout restart on the way (the restarts that FALSEDET counts).

    symbols is the number of soft symbols taken from each packet, either one
    number or a list by packet; the packet ends after them. config is one
    Config or a list by packet, the registers in effect for that packet.
    """
    config = config or Config()
    front = group_re if isinstance(group_re, FrontEnd) else FrontEnd(group_re, group_im)
    packets = []
    timeouts = []
    while True:
        packet_config = by_packet(config, len(packets))
        detection = Acquisition(front, restart, packet_config).detect()
        if detection is None:
            break
        if detection.timeout >= 0:
            timeouts.append(detection)
            restart = detection.timeout + TIMEOUT_RESTART
            continue
        count = by_packet(symbols, len(packets))
        packet = synchronize(front, detection, count, packet_config)
        packets.append(packet)
        restart = packet.last_group + RESUME_MARGIN
    return packets, timeouts


def run(group_re, group_im, symbols, config=None, restart=0):
    """Packets found in a stream of valid groups, as run_with_timeouts()."""
    return run_with_timeouts(group_re, group_im, symbols, config, restart)[0]
