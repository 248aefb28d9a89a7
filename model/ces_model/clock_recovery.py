"""Line transmit clocks: 32-bit NCO and the PI loop that steers it."""

from collections import deque
from dataclasses import dataclass, field
import math

from . import srts
from .srts import CORE_HZ, PERIOD_EDGES

MODULUS = 1 << 32
HALF = 1 << 31

E1_FREQ = 0x047EB360
DS1_FREQ = 0x0363853B

# nominal rate, bits per frame, nominal NCO word
LINES = {
    "E1": (2_048_000, 256, E1_FREQ),
    "DS1": (1_544_000, 193, DS1_FREQ),
}

ADAPTIVE_FRAMES = 128

SRTS_DIRECTION = -1
ADAPTIVE_DIRECTION = 1


def nco_hz(freq):
    return CORE_HZ * (freq % MODULUS) / MODULUS


def saturate32(value):
    return max(-HALF, min(HALF - 1, value))


class Nco:
    """Phase accumulator, one add of `freq` per core cycle.

    line_tx_clk is the accumulator MSB through one register, so it rises in
    the cycle after the add that sets the MSB.
    """

    def __init__(self, freq, accumulator=0, cycle=0):
        self.freq = freq % MODULUS
        self.total = accumulator
        self.cycle = cycle

    @property
    def accumulator(self):
        return self.total % MODULUS

    def step(self):
        """One core cycle; return line_tx_clk in the next cycle."""
        self.total += self.freq
        self.cycle += 1
        return self.accumulator >> 31

    def advance_edges(self, edges):
        """Run until the MSB has risen `edges` more times; return the cycle
        in which line_tx_clk shows the last of those rises."""
        target = HALF + MODULUS * ((self.total - HALF) // MODULUS + edges)
        adds = -(-(target - self.total) // self.freq)
        self.total += adds * self.freq
        self.cycle += adds
        return self.cycle + 1


class PiLoop:
    """integral += e << KI_SHIFT, correction = integral + (e << KP_SHIFT).

    e is err for the adaptive loop (positive: local clock slow) and -err for
    SRTS (positive err: local clock fast), so a positive e raises FREQ. Both
    sums saturate at signed 32 bits.
    """

    def __init__(self, kp_shift, ki_shift, direction):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.direction = direction
        self.integral = 0
        self.correction = 0

    def update(self, err):
        error = err * self.direction
        self.integral = saturate32(self.integral + (error << self.ki_shift))
        self.correction = saturate32(self.integral + (error << self.kp_shift))
        return self.correction


# CR_GAIN after reset: KP_SHIFT 10, KI_SHIFT 1, which locks both loop types on both line rates
CR_GAIN_RESET = 0x001A


def gains_from_register(cr_gain):
    return cr_gain & 0xF, cr_gain >> 4 & 0xF


@dataclass
class LockTrace:
    line: str
    remote_hz: float
    nominal: int
    times: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    integrals: list = field(default_factory=list)
    fills: list = field(default_factory=list)

    def ppm(self, correction):
        return (nco_hz(self.nominal + correction) / self.remote_hz - 1) * 1e6

    def lock_time(self, tolerance_ppm):
        """Time after which the integral alone stays within tolerance_ppm."""
        locked_at = None
        for time, integral in zip(self.times, self.integrals):
            if abs(self.ppm(integral)) > tolerance_ppm:
                locked_at = None
            elif locked_at is None:
                locked_at = time
        return locked_at

    def window(self, start):
        return [index for index, time in enumerate(self.times) if time >= start]

    def mean_ppm(self, start):
        picked = self.window(start)
        return sum(self.ppm(self.corrections[index]) for index in picked) / len(picked)

    def peak_ppm(self, start):
        return max(abs(self.ppm(self.corrections[index])) for index in self.window(start))

    def peak_error(self, start):
        return max(abs(self.errors[index]) for index in self.window(start))


def _jitter(seed):
    state = seed
    while True:
        state = (state * 1103515245 + 12345) % (1 << 31)
        yield state / (1 << 31)


def simulate_srts(line, ppm, kp_shift, ki_shift, seconds, transit_seconds=0.002,
                  queue_depth=4):
    """SRTS loop on an unstructured line whose far end runs `ppm` off nominal.

    Remote sample k leaves in the next 8-cell cycle and is queued at the far
    end's SC = 7 cell plus `transit_seconds`. Every local sample (3,008 rises
    of line_tx_clk) takes the oldest queued residue; with none queued there
    is no update. A full queue drops its oldest entry.
    """
    hz, _, nominal = LINES[line]
    remote_hz = hz * (1 + ppm * 1e-6)
    period = PERIOD_EDGES / remote_hz
    trace = LockTrace(line, remote_hz, nominal)

    def remote_sample(k):
        cycle = srts.edge_cycle(k * period)
        ready = srts.edge_cycle((k + 1) * period + transit_seconds, 0)
        return ready, srts.network_count(cycle)

    loop = PiLoop(kp_shift, ki_shift, SRTS_DIRECTION)
    queue = deque()
    next_remote = 1
    ready, residue = remote_sample(next_remote)
    nco = Nco(nominal, accumulator=0x1234_5678, cycle=ready)

    while True:
        cycle = nco.advance_edges(PERIOD_EDGES)
        if cycle > seconds * CORE_HZ:
            return trace
        while ready <= cycle:
            if len(queue) < queue_depth:
                queue.append(residue)
            next_remote += 1
            ready, residue = remote_sample(next_remote)
        if not queue:
            continue

        err = srts.signed_error(queue.popleft(), srts.network_count(cycle))
        correction = loop.update(err)
        nco.freq = (nominal + correction) % MODULUS
        trace.times.append(cycle / CORE_HZ)
        trace.errors.append(err)
        trace.corrections.append(correction)
        trace.integrals.append(loop.integral)


def simulate_adaptive(line, ppm, slots, delay, kp_shift, ki_shift, seconds,
                      transit_seconds=0.001, cdv_seconds=0.0, seed=1):
    """Adaptive loop on a structured line; the reference circuit has `slots` slots.

    The far end completes a cell when its last byte's frame ends; the cell
    arrives `transit_seconds` later plus a delay variation up to `cdv_seconds`
    (in order). Playout starts with the first cell, which is written from
    frame `delay`. Every 128 played frames err = fill - delay, fill being the
    frame of the next byte to write less the frame about to be read.
    """
    hz, frame_bits, nominal = LINES[line]
    remote_hz = hz * (1 + ppm * 1e-6)
    frame_seconds = frame_bits / remote_hz
    trace = LockTrace(line, remote_hz, nominal)
    jitter = _jitter(seed)

    def arrivals():
        last_byte = -1
        previous = 0.0
        index = 0
        while True:
            length = 46 if index % 8 == 0 else 47
            last_byte += length
            done = (last_byte // slots + 1) * frame_seconds
            previous = max(previous, done + transit_seconds + cdv_seconds * next(jitter))
            yield previous, length
            index += 1

    cells = arrivals()
    arrival, length = next(cells)
    written = 0
    loop = PiLoop(kp_shift, ki_shift, ADAPTIVE_DIRECTION)
    nco = Nco(nominal, cycle=math.ceil(arrival * CORE_HZ))

    update = 0
    while True:
        update += 1
        time = nco.advance_edges(ADAPTIVE_FRAMES * frame_bits) / CORE_HZ
        if time > seconds:
            return trace
        while arrival <= time:
            written += length
            arrival, length = next(cells)

        fill = delay + written // slots - ADAPTIVE_FRAMES * update
        if not 0 < fill < 128:
            raise RuntimeError(f"fill {fill} frames at {time:.3f} s")
        err = fill - delay
        correction = loop.update(err)
        nco.freq = (nominal + correction) % MODULUS
        trace.times.append(time)
        trace.errors.append(err)
        trace.corrections.append(correction)
        trace.integrals.append(loop.integral)
        trace.fills.append(fill)
