"""Reference model of Hongze-MBF as seen at the ports of mbf_top."""

import math
from dataclasses import dataclass, field

ELEMENTS = 64
BEATS_PER_FRAME = 16
LANES = 4
SUBARRAYS = 4
DEFAULT_BEAMS = 5
ID_VALUE = 0x4D424601

# Output timing. A beat on the AFE port in cycle t needs the advance register
# high in the 12 cycles that follow it to reach the accumulator; with every one
# of them high, beams 0 and 1 of its subarray are on ser_data in cycle t + 19.
LATENCY = 19
MOVES_TO_ACCUMULATOR = 12
DRAIN_CYCLES = 12
AFTER_LAST_MOVE = LATENCY - MOVES_TO_ACCUMULATOR


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _table(function):
    return [int(math.floor(127 * function(2 * math.pi * i / 256) + 0.5)) for i in range(256)]


COSINE = _table(math.cos)
SINE = _table(math.sin)


# Demodulation

def lane_samples(data, lane):
    word = (data >> (48 * lane)) & ((1 << 48) - 1)
    return [signed(word >> (12 * j), 12) for j in range(4)]


def demodulate(samples):
    x0, x1, x2, x3 = samples
    return x0 - x2, x3 - x1


def pack_lane(samples):
    word = 0
    for j, x in enumerate(samples):
        word |= (x & 0xFFF) << (12 * j)
    return word


def pack_beat(lanes):
    data = 0
    for lane, samples in enumerate(lanes):
        data |= pack_lane(samples) << (48 * lane)
    return data


# Rotation, sum and rounding

def phase_index(phase0, rate, frame):
    return ((phase0 + frame * rate) & 0xFFFF) >> 8


def rotate(i_value, q_value, index):
    c = COSINE[index]
    s = SINE[index]
    return i_value * c - q_value * s, i_value * s + q_value * c


def round_shift(total):
    """Shift right by 8, round half to even, saturate to 16 bits."""
    quotient, remainder = divmod(total, 256)
    if remainder > 128 or (remainder == 128 and quotient & 1):
        quotient += 1
    return max(-32768, min(32767, quotient))


@dataclass
class Config:
    """Register contents that a firing runs with."""

    beams: int = DEFAULT_BEAMS
    delay_words: list = field(default_factory=lambda: [0] * ELEMENTS)
    steer_words: list = None

    def __post_init__(self):
        if self.steer_words is None:
            self.steer_words = [[0] * ELEMENTS for _ in range(self.beams)]

    def delay(self, element):
        return self.delay_words[element] & 0x1F

    def phase0(self, beam, element):
        return self.steer_words[beam][element] & 0xFFFF

    def rate(self, beam, element):
        return signed(self.steer_words[beam][element] >> 16, 11)


def subarray_sums(samples, config, subarray, frame):
    """Rounded (I, Q) of every beam for one subarray and output frame.

    samples[e][m] is the demodulated (I, Q) of element e in frame m.
    """
    sums = []
    for beam in range(config.beams):
        total_re = 0
        total_im = 0
        for element in range(16 * subarray, 16 * subarray + 16):
            source = frame - config.delay(element)
            if source < 0:
                continue
            i_value, q_value = samples[element][source]
            index = phase_index(config.phase0(beam, element), config.rate(beam, element), frame)
            re, im = rotate(i_value, q_value, index)
            total_re += re
            total_im += im
        sums.append((round_shift(total_re), round_shift(total_im)))
    return sums


def group_beats(sums):
    beats = []
    for j in range((len(sums) + 1) // 2):
        word = 0
        for half in range(2):
            beam = 2 * j + half
            if beam < len(sums):
                i_value, q_value = sums[beam]
                word |= ((i_value & 0xFFFF) | (q_value & 0xFFFF) << 16) << (32 * half)
        beats.append(word)
    return beats


# Port-level simulation of one stretch of AFE input

@dataclass
class OutputBeat:
    cycle: int
    first: int
    position: int
    data: int
    last_beat_cycle: int
    firing: int
    frame: int
    subarray: int


@dataclass
class Firing:
    start: int
    count: int = 0
    samples: list = field(default_factory=lambda: [[] for _ in range(ELEMENTS)])
    completed: list = field(default_factory=list)


def advance_cycles(gates, valids, prev_gate=0):
    """Cycle by cycle, whether the pipeline moves a beat on.

    A rising gate stops the drain of the previous firing, so a hold (gate
    high, valid low) stalls the pipeline in every cycle of a gate.
    """
    length = len(gates)
    drain_until = -1
    advance = []
    previous = prev_gate
    for cycle in range(length):
        if previous and not gates[cycle]:
            drain_until = cycle + DRAIN_CYCLES - 1
        moves = bool(valids[cycle]) if gates[cycle] else cycle <= drain_until
        advance.append(moves)
        previous = gates[cycle]
    return advance


def simulate(cycles, config, prev_gate=0):
    """Expected ser_ beats for a list of (gate, valid, data) port cycles.

    The pipeline is taken as empty at cycle 0, and the gate value of the
    cycle before is prev_gate. Returns the beats sorted by cycle.
    """
    gates = [g for g, _, _ in cycles]
    valids = [v for _, v, _ in cycles]
    advance = advance_cycles(gates, valids, prev_gate)
    firings = []
    current = None
    previous = prev_gate
    for cycle, (gate, valid, data) in enumerate(cycles):
        if gate and not previous:
            current = Firing(start=cycle)
            firings.append(current)
        if not gate:
            current = None
        if gate and valid and current is not None:
            beat = current.count % BEATS_PER_FRAME
            frame = current.count // BEATS_PER_FRAME
            for lane in range(LANES):
                element = LANES * beat + lane
                current.samples[element].append(demodulate(lane_samples(data or 0, lane)))
                assert len(current.samples[element]) == frame + 1
            if beat % 4 == 3:
                current.completed.append((cycle, frame, beat // 4))
            current.count += 1
        previous = gate

    beats = []
    for number, firing in enumerate(firings):
        for last_cycle, frame, subarray in firing.completed:
            moves = 0
            cycle = last_cycle
            while moves < MOVES_TO_ACCUMULATOR:
                cycle += 1
                if cycle >= len(cycles):
                    raise ValueError("stimulus ends before the pipeline has drained")
                moves += advance[cycle]
            group_cycle = cycle + AFTER_LAST_MOVE
            sums = subarray_sums(firing.samples, config, subarray, frame)
            for position, word in enumerate(group_beats(sums)):
                beats.append(OutputBeat(
                    cycle=group_cycle + position,
                    first=int(subarray == 0 and position == 0),
                    position=position,
                    data=word,
                    last_beat_cycle=last_cycle,
                    firing=number,
                    frame=frame,
                    subarray=subarray))
    beats.sort(key=lambda b: b.cycle)
    for earlier, later in zip(beats, beats[1:]):
        if earlier.cycle == later.cycle:
            raise ValueError(f"two output beats in cycle {later.cycle}")
    if beats and beats[-1].cycle >= len(cycles):
        raise ValueError("stimulus ends before the last output beat")
    return beats


def firing_active(gates, cycle):
    """STATUS bit 0 in a cycle: the registered gate, or the drain after it."""
    return any(gates[c] for c in range(max(0, cycle - 1 - DRAIN_CYCLES), cycle))
