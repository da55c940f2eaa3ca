#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected-result files to tests/cases/."""

import argparse
import math
import random
from collections import Counter
from contextlib import contextmanager
from pathlib import Path

import mbf_model
from mbf_model import (DEFAULT_BEAMS, ELEMENTS, BEATS_PER_FRAME, LATENCY, Config,
                       advance_cycles, pack_beat, simulate)

MAGIC = 0x4D424643
WORD_DIGITS = 48
EXPECT_DIGITS = 33
VARIANT_FLAG = 1 << 108
VARIANT_SHIFT = 112
TAIL_CYCLES = 40
FULL_SCALE = 4095


class RoundingCount:
    """Subarray totals that the model rounds, by the case they fall in."""

    def __init__(self):
        self.totals = 0
        self.ties = 0
        self.ties_up = 0
        self.saturated_high = 0
        self.saturated_low = 0

    def add(self, total):
        self.totals += 1
        quotient, remainder = divmod(total, 256)
        if remainder == 128:
            self.ties += 1
            self.ties_up += quotient & 1
        rounded = quotient + (remainder > 128 or (remainder == 128 and quotient & 1))
        if rounded > 32767:
            self.saturated_high += 1
        if rounded < -32768:
            self.saturated_low += 1


@contextmanager
def counting(count):
    rounding = mbf_model.round_shift

    def counted(total):
        count.add(total)
        return rounding(total)

    mbf_model.round_shift = counted
    try:
        yield
    finally:
        mbf_model.round_shift = rounding


def gate_low_runs(cycles):
    """Lengths of the gate's low stretches that lie between two firings."""
    gates = [gate for gate, _, _ in cycles]
    runs = []
    length = None
    for previous, gate in zip(gates, gates[1:]):
        if previous and not gate:
            length = 0
        if not gate and length is not None:
            length += 1
        if gate and not previous and length is not None:
            runs.append(length)
            length = None
    return runs


class Stimulus:
    """AFE port values, one (gate, valid, data) per cycle; data None drives 0."""

    def __init__(self):
        self.cycles = []

    def idle(self, count, rng=None):
        for _ in range(count):
            if rng is None:
                self.cycles.append((0, 0, None))
            else:
                self.cycles.append((0, rng.getrandbits(1), rng.getrandbits(192)))

    def beats(self, data):
        for word in data:
            self.cycles.append((1, 1, word))

    def hold(self, count, rng=None):
        for _ in range(count):
            self.cycles.append((1, 0, None if rng is None else rng.getrandbits(192)))


class CaseFile:
    def __init__(self, name, beams):
        self.name = name
        self.beams = beams
        self.configs = []
        self.segments = []
        self.rounding = RoundingCount()
        self.gate_low = Counter()

    def config(self, delay_words, steer_words, note):
        self.configs.append((Config(self.beams, list(delay_words), [list(w) for w in steer_words]), note))
        return len(self.configs)

    def segment(self, stimulus, config_id, note, variants=None, first_sampled=0):
        """variants: four configurations, indexed by 1 for the second DELAY
        value and 2 for the second STEER value of the element that the run
        writes. A beat whose data differs between them carries the sums of all
        four for each of its beams, and the bench picks one per beam.
        first_sampled: the first cycle after a core reset that the bench
        releases during the segment, before which the port is ignored."""
        stimulus.idle(TAIL_CYCLES)
        config = self.configs[config_id - 1][0] if config_id else Config(self.beams)
        with counting(self.rounding):
            expected = simulate(stimulus.cycles[first_sampled:], config, prev_gate=int(first_sampled > 0))
        for beat in expected:
            beat.cycle += first_sampled
            beat.last_beat_cycle += first_sampled
        while expected and expected[-1].cycle + 8 > len(stimulus.cycles):
            stimulus.idle(8)
        self.gate_low.update(gate_low_runs(stimulus.cycles))
        tables = {}
        if variants is not None:
            outcomes = [simulate(stimulus.cycles, variant) for variant in variants]
            for number, beat in enumerate(expected):
                words = [outcome[number] for outcome in outcomes]
                assert all((w.cycle, w.first, w.position) == (beat.cycle, beat.first, beat.position) for w in words)
                assert words[0].data == beat.data
                if len({w.data for w in words}) > 1:
                    tables[number] = [sum(((w.data >> (32 * half)) & 0xFFFFFFFF) << (32 * v)
                                          for v, w in enumerate(words)) for half in range(2)]
        self.segments.append((stimulus.cycles, config_id, expected, note, tables))
        return len(self.segments) - 1

    def summary(self):
        lines = []
        count = self.rounding
        lines.append(f"{count.totals} rounded totals, {count.ties} exact ties ({count.ties_up} of them"
                     f" rounded up to an even result), {count.saturated_high} saturated high, {count.saturated_low} low")
        if self.gate_low:
            lengths = ", ".join(f"{length} x{number}" for length, number in sorted(self.gate_low.items()))
            lines.append(f"gate low between firings (cycles x times): {lengths}")
        return lines

    def write(self, path, generator):
        config_words = ELEMENTS * (1 + self.beams)
        seg_base = 1
        cfg_base = seg_base + len(self.segments)
        position = cfg_base + config_words * len(self.configs)
        layout = []
        for cycles, config_id, expected, note, tables in self.segments:
            ctl_start = position
            position += len(cycles)
            data_start = position
            position += sum(1 for _, _, data in cycles if data is not None)
            exp_start = position
            position += len(expected)
            table_start = position
            position += 2 * len(tables)
            layout.append((ctl_start, data_start, exp_start, table_start))

        lines = [f"// generated by {generator} with the reference model model/mbf_model.py; do not edit",
                 f"// run {self.name}: {self.beams} beams, {len(self.configs)} configurations,"
                 f" {len(self.segments)} segments, {position} words"]
        lines.extend(f"// {line}" for line in self.summary())
        lines.append("@0")
        lines.append(fields([MAGIC, self.beams, len(self.segments), len(self.configs), seg_base, cfg_base]))
        lines.append(f"@{seg_base:x}")
        for (cycles, config_id, expected, note, tables), (ctl, data, exp, _) in zip(self.segments, layout):
            lines.append(fields([ctl, len(cycles), data, exp, len(expected), config_id]))
        for number, (config, note) in enumerate(self.configs, 1):
            lines.append(f"// configuration {number}: {note}")
            lines.append(f"@{cfg_base + config_words * (number - 1):x}")
            lines.extend(f"{w & 0xFFFFFFFF:08x}" for w in config.delay_words)
            for beam in range(self.beams):
                lines.extend(f"{w & 0xFFFFFFFF:08x}" for w in config.steer_words[beam])
        for number, ((cycles, config_id, expected, note, tables), (ctl, data, exp, table)) in enumerate(
                zip(self.segments, layout)):
            lines.append(f"// segment {number}: {note}; {len(cycles)} cycles, {len(expected)} output beats")
            lines.append(f"@{ctl:x}")
            lines.extend(f"{(data is not None) << 2 | valid << 1 | gate:x}" for gate, valid, data in cycles)
            lines.append(f"@{data:x}")
            lines.extend(f"{word:0{WORD_DIGITS}x}" for _, _, word in cycles if word is not None)
            lines.append(f"@{exp:x}")
            pointers = {index: table + 2 * k for k, index in enumerate(sorted(tables))}
            for index, beat in enumerate(expected):
                value = (beat.data | beat.first << 64 | beat.position << 65
                         | beat.last_beat_cycle << 68 | beat.cycle << 88)
                if index in pointers:
                    value |= VARIANT_FLAG | pointers[index] << VARIANT_SHIFT
                lines.append(f"{value:0{EXPECT_DIGITS}x}")
            if tables:
                lines.append(f"// segment {number}: sums of the four variants, two words per beat")
                lines.append(f"@{table:x}")
                for index in sorted(tables):
                    lines.extend(f"{word:0{WORD_DIGITS}x}" for word in tables[index])
        Path(path).write_text("\n".join(lines) + "\n")
        return position


def fields(values):
    word = 0
    for number, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * number)
    return f"{word:0{WORD_DIGITS}x}"


# Configurations

def steer_word(rate, phase, rng=None, garbage=False):
    word = (rate & 0x7FF) << 16 | (phase & 0xFFFF)
    if garbage:
        word |= rng.getrandbits(5) << 27
    return word


def random_config(rng, beams, delays=range(32), garbage=False):
    delay_words = []
    for _ in range(ELEMENTS):
        word = rng.choice(list(delays))
        if garbage:
            word |= rng.getrandbits(27) << 5
        delay_words.append(word)
    steer_words = [[steer_word(rng.randrange(-1024, 1024), rng.getrandbits(16), rng, garbage)
                    for _ in range(ELEMENTS)] for _ in range(beams)]
    return delay_words, steer_words


# AFE data

def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def echo_beats(rng, frames, peak=1500.0, noise=12.0):
    """Quarter-rate carrier from a few scatterers with speckle, depth decay and noise."""
    angle = rng.uniform(-0.6, 0.6)
    tilt = rng.uniform(-0.6, 0.6)
    beats = []
    speckle = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(frames + 4)]
    for frame in range(frames):
        envelope = peak * math.exp(-frame / (2.5 * frames)) * (0.35 + 0.65 * abs(
            0.5 * speckle[frame] + 0.3 * speckle[frame + 1] + 0.2 * speckle[frame + 2]))
        for beat in range(BEATS_PER_FRAME):
            lanes = []
            for lane in range(4):
                element = 4 * beat + lane
                row = 4 * ((element // 16) // 2) + (element % 16) // 4
                col = 4 * ((element // 16) % 2) + element % 4
                phase = math.pi * (row * angle + col * tilt) + 0.2 * frame
                base = envelope * complex(math.cos(phase), math.sin(phase))
                rotation = [1, 1j, -1, -1j]
                lanes.append([clip12((base * rotation[m]).real + rng.gauss(0, noise)) for m in range(4)])
            beats.append(pack_beat(lanes))
    return beats


def uniform_beats(rng, count):
    return [rng.getrandbits(192) for _ in range(count)]


def demod_beat(values):
    """Beat data whose demodulated (I, Q) per lane are the given values."""
    lanes = []
    for i_value, q_value in values:
        x0 = i_value // 2
        x2 = x0 - i_value
        x3 = q_value // 2
        x1 = x3 - q_value
        lanes.append([x0, x1, x2, x3])
    return pack_beat(lanes)


def frame_from_elements(values):
    return [demod_beat(values[4 * k:4 * k + 4]) for k in range(BEATS_PER_FRAME)]


def spread(total, count, rng):
    """count values in -4095..4095 adding up to total."""
    values = [0] * count
    remaining = total
    for index in range(count - 1):
        share = remaining // (count - index)
        values[index] = max(-FULL_SCALE, min(FULL_SCALE, share + rng.randrange(-60, 61)))
        remaining -= values[index]
    values[-1] = remaining
    assert -FULL_SCALE <= values[-1] <= FULL_SCALE
    return values


# Runs

def run_workload(beams):
    rng = random.Random(101)
    case = CaseFile("workload", beams)
    first = case.config(*random_config(rng, beams), "random delays, phases and rates")
    second = case.config(*random_config(rng, beams), "random delays, phases and rates")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(echo_beats(rng, 40))
    stimulus.idle(3, rng)
    stimulus.beats(echo_beats(rng, 16))
    case.segment(stimulus, first, "firings of 40 and 16 frames, gate low for 3 cycles between")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(echo_beats(rng, 34))
    stimulus.idle(1, rng)
    stimulus.beats(echo_beats(rng, 12))
    case.segment(stimulus, second, "firings of 34 and 12 frames, gate low for 1 cycle between")
    return case


def run_latency(beams):
    rng = random.Random(202)
    case = CaseFile("latency", beams)
    delays, steer = random_config(rng, beams, delays=[0])
    config = case.config(delays, steer, "zero delay, random phases and rates")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(echo_beats(rng, 4))
    stimulus.idle(30)
    stimulus.beats(uniform_beats(rng, 3 * BEATS_PER_FRAME))
    stimulus.idle(1)
    stimulus.beats(echo_beats(rng, 3))
    stimulus.idle(2, rng)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME + 6))
    stimulus.idle(3, rng)
    stimulus.beats(echo_beats(rng, 2))
    case.segment(stimulus, config, "five firings: after a full drain, then with the gate low for 1, 2 and 3 cycles")
    return case


def run_datapath(beams):
    rng = random.Random(303)
    case = CaseFile("datapath", beams)

    delay_words = []
    steer_words = [[0] * ELEMENTS for _ in range(beams)]
    for element in range(ELEMENTS):
        kind = element % 4
        delay_words.append([0, 31, rng.randrange(1, 31), 31 if element % 8 == 3 else 0][kind])
        for beam in range(beams):
            choice = (element + beam) % 4
            if choice == 0:
                steer_words[beam][element] = steer_word(-1024, rng.randrange(0, 0x400))
            elif choice == 1:
                steer_words[beam][element] = steer_word(1023, rng.randrange(0xFC00, 0x10000))
            elif choice == 2:
                steer_words[beam][element] = steer_word(-1024, rng.getrandbits(16))
            else:
                steer_words[beam][element] = steer_word(rng.randrange(-1024, 1024), rng.getrandbits(16))
    delays = case.config(delay_words, steer_words,
                         "delays 0 and 31 in every subarray, phases near the wrap, rates -1024 and 1023")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 16 * BEATS_PER_FRAME))
    stimulus.idle(2, rng)
    stimulus.beats(echo_beats(rng, 33, peak=2000.0))
    case.segment(stimulus, delays, "16 frames of full-range data in the memories, then 33 frames with zero fill")

    indices = [0, 64, 128, 192, 32, 160][:beams] + [0] * max(0, beams - 6)
    steer_words = [[steer_word(0, (indices[beam] << 8) | rng.getrandbits(8)) for _ in range(ELEMENTS)]
                   for beam in range(beams)]
    corners = case.config([0] * ELEMENTS, steer_words,
                          "zero delay, rate 0, table indices 0, 64, 128, 192, 32 and 160")

    stimulus = Stimulus()
    stimulus.idle(4)
    patterns = [(FULL_SCALE, FULL_SCALE), (-FULL_SCALE, -FULL_SCALE),
                (FULL_SCALE, -FULL_SCALE), (-FULL_SCALE, FULL_SCALE)]
    for frame in range(2):
        values = []
        for subarray in range(4):
            values.extend([patterns[(subarray + frame) % 4]] * 16)
        stimulus.beats(frame_from_elements(values))
    stimulus.idle(1)
    # 127 * X is a tie exactly when X = 128 mod 256; 1 and 255 land one either side of it
    targets = [128, 384, -128, -384, 640, -640, 1, 255, -1, -255, 0, 896, -896, 129, 383, 1152]
    for frame in range(3):
        values = []
        for subarray in range(4):
            total_i = targets[(4 * frame + subarray) % len(targets)]
            total_q = targets[(4 * frame + subarray + 7) % len(targets)]
            values.extend(zip(spread(total_i, 16, rng), spread(total_q, 16, rng)))
        stimulus.beats(frame_from_elements(values))
    case.segment(stimulus, corners, "full-scale inputs that saturate, then sums that are exact rounding ties")
    return case


def run_gate(beams):
    rng = random.Random(404)
    case = CaseFile("gate", beams)
    delays, steer = random_config(rng, beams, delays=[0, 0, 1, 2, 3, 31])
    config = case.config(delays, steer, "delays mostly 0 to 3, random phases and rates")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME))
    for last_beat in range(BEATS_PER_FRAME):
        stimulus.idle([1, 2, 3, 20][last_beat % 4], rng)
        stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME + last_beat + 1))
    case.segment(stimulus, config,
                 "the gate falls after beat 0 to 15 of frame 1, low for 1, 2, 3 or 20 cycles between firings")

    # STATUS bit 0 changes in cycles of both parities, for the bench's reads
    stimulus = Stimulus()
    stimulus.idle(4)
    for index in range(12):
        stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME + index % 2))
        stimulus.idle(20 + index % 3, rng)
    case.segment(stimulus, config, "firings of 16 and 17 beats with the gate low for 20 to 22 cycles between them")
    return case


def run_hold(beams):
    rng = random.Random(505)
    case = CaseFile("hold", beams)
    config = case.config(*random_config(rng, beams, delays=[0, 1, 2, 5, 31]),
                         "random delays, phases and rates")

    stimulus = Stimulus()
    stimulus.idle(6, rng)
    stimulus.hold(2)
    data = uniform_beats(rng, 3 * BEATS_PER_FRAME)
    pattern = {1: 1, 4: 1, 7: 2, 10: 1, 13: 3, 16: 1, 19: 1, 22: 1, 25: 2, 28: 1,
               31: 1, 34: 5, 37: 1, 40: 1, 43: 1, 46: 1, 47: 1}
    for index, word in enumerate(data):
        stimulus.hold(pattern.get(index, 0), rng)
        stimulus.beats([word])
    for spacing in range(BEATS_PER_FRAME):
        # one hold after each beat position of frame 3
        stimulus.beats(uniform_beats(rng, 1))
        if spacing % 2 == 0:
            stimulus.hold(1)
    stimulus.beats(uniform_beats(rng, 4))
    stimulus.hold(3)
    stimulus.idle(1)
    stimulus.beats(uniform_beats(rng, 15))
    stimulus.hold(1)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME - 15))
    case.segment(stimulus, config,
                 "holds before beat 0, after every beat position and before the fall, then a firing"
                 " that enters during the drain, with a hold after it")

    stimulus = Stimulus()
    stimulus.idle(8, rng)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME))
    stimulus.idle(6, rng)
    case.segment(stimulus, config, "a firing without holds, valid toggling while the gate is low")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 20))
    stimulus.hold(60, rng)
    stimulus.beats(uniform_beats(rng, 12))
    case.segment(stimulus, config, "60 holds in a row after beat 3 of frame 1")

    # The new gate stops the drain, so its holds stall the previous firing's last beats.
    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME + 8))
    stimulus.hold(2)
    stimulus.idle(1)
    stimulus.hold(2)
    stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME))
    case.segment(stimulus, config, "a firing that starts with two holds while the previous one drains")

    # Subarray 0 ends in cycle t = 7. Holds in t + 1 and t + 13 fall in its
    # window, which they extend to t + 14, and the one in t + 15 does not.
    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 4))
    stimulus.hold(1)
    stimulus.beats(uniform_beats(rng, 11))
    stimulus.hold(1)
    stimulus.beats(uniform_beats(rng, 1))
    stimulus.hold(1)
    stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME))
    case.segment(stimulus, config, "holds at both ends of a window that holds have extended")

    # A hold on the port in cycle u holds the advance register in u + 2, and
    # a group whose subarray ends in cycle t leaves in t + 19 to t + 21, so a
    # hold in t + 17 + k is under the group's beat k. Subarrays 1, 9, 17 and
    # 25 of the firing get holds under beat 0, beat 1, beat 2 and all three.
    under = {1: (0, 1), 9: (1, 1), 17: (2, 1), 25: (0, 3)}
    holds_after = {4 * subarray + 3 + 16 + first: count for subarray, (first, count) in under.items()}
    stimulus = Stimulus()
    stimulus.idle(4)
    for index, word in enumerate(uniform_beats(rng, 8 * BEATS_PER_FRAME)):
        stimulus.beats([word])
        stimulus.hold(holds_after.get(index, 0))
    number = case.segment(stimulus, config, "holds while beat 0, beat 1, beat 2 and then all three beats"
                          " of a group are on ser_data")
    expected = case.segments[number][2]
    advance = advance_cycles([g for g, _, _ in stimulus.cycles], [v for _, v, _ in stimulus.cycles])
    for subarray, (first, count) in under.items():
        group = [b for b in expected if 4 * b.frame + b.subarray == subarray]
        assert len(group) == (beams + 1) // 2
        for beat in group:
            assert beat.cycle - beat.last_beat_cycle == LATENCY + beat.position
            assert advance[beat.cycle - 2] == (beat.position not in range(first, first + count))

    # A new firing starts while the previous one drains, after the gate has
    # been low for 1 to 12 cycles, and delivers nothing in the cycle of its
    # beat 0, 1, 2 or 3. The hold stalls the last group of the previous
    # firing too, unless the drain has ended.
    for gap in (1, 2, 4, 8, 12):
        stimulus = Stimulus()
        for position in range(4):
            stimulus.idle(4 if position == 0 else 30)
            stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME + 4))
            stimulus.idle(gap, rng)
            data = uniform_beats(rng, BEATS_PER_FRAME)
            stimulus.beats(data[:position])
            stimulus.hold(1)
            stimulus.beats(data[position:])
        case.segment(stimulus, config, f"gate low for {gap} cycles between firings, then a hold at beat 0, 1, 2"
                     " or 3 of the new firing")

    # Single holds 30 to 36 beats apart, around which the bench places STATUS
    # clears and reads
    stimulus = Stimulus()
    stimulus.idle(4)
    for index in range(48):
        stimulus.beats(uniform_beats(rng, 30 + index % 7))
        stimulus.hold(1)
    stimulus.beats(uniform_beats(rng, BEATS_PER_FRAME))
    case.segment(stimulus, config, "single holds 30 to 36 beats apart, for STATUS clears and reads around them")
    return case


def run_reset_core(beams):
    rng = random.Random(606)
    case = CaseFile("reset_core", beams)
    first = case.config(*random_config(rng, beams), "random delays, phases and rates")
    second = case.config(*random_config(rng, beams, delays=[0, 1, 2]), "random delays, phases and rates")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 190))
    stimulus.hold(3)
    stimulus.beats(uniform_beats(rng, 20))
    stimulus.hold(2)
    stimulus.beats(uniform_beats(rng, 14))
    case.segment(stimulus, first,
                 "a firing of 14 frames that the core reset cuts, the gate high across the reset,"
                 " with holds after it")

    stimulus = Stimulus()
    stimulus.idle(6)
    stimulus.beats(uniform_beats(rng, 3 * BEATS_PER_FRAME))
    case.segment(stimulus, 0, "a firing after the reset, with the cleared configuration")

    stimulus = Stimulus()
    stimulus.idle(6)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME + 4))
    case.segment(stimulus, second, "a firing with the reset synchronizers bypassed")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 3 * BEATS_PER_FRAME))
    case.segment(stimulus, 0, "a firing with the cleared configuration that a core reset cuts in an output beat")

    stimulus = Stimulus()
    stimulus.idle(2)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME))
    case.segment(stimulus, 0, "a firing whose gate rises two cycles after a core reset ends in scan mode")

    # The bench releases the core reset so that cycle 3 is the first cycle.
    for low_cycles, note in ((3, "low in the last cycle of the reset and high from the first, which starts nothing"),
                             (4, "low in the first cycle and high from the second, which starts a firing")):
        stimulus = Stimulus()
        stimulus.idle(low_cycles)
        stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME))
        case.segment(stimulus, 0, f"the gate {note}", first_sampled=3)
    return case


def run_reset_axi(beams):
    rng = random.Random(707)
    case = CaseFile("reset_axi", beams)
    config = case.config(*random_config(rng, beams), "random delays, phases and rates")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(echo_beats(rng, 12))
    case.segment(stimulus, config, "a firing of 12 frames across an AXI reset")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 2 * BEATS_PER_FRAME))
    case.segment(stimulus, config, "a firing after the AXI resets")
    return case


def run_registers(beams):
    rng = random.Random(808)
    case = CaseFile("registers", beams)
    config = case.config(*random_config(rng, beams, garbage=True),
                         "random values with the unused upper bits set at random")

    stimulus = Stimulus()
    stimulus.idle(4)
    stimulus.beats(uniform_beats(rng, 8 * BEATS_PER_FRAME))
    case.segment(stimulus, config, "a firing of 8 frames during which writes are refused")
    return case


def run_refusal(beams):
    rng = random.Random(909)
    case = CaseFile("refusal", beams)
    delays, steer = random_config(rng, beams, delays=[0, 1, 2, 3])
    delays[ELEMENTS - 1] = 0
    first = case.config(delays, steer, "random delays, phases and rates")
    second_delays = list(delays)
    second_steer = [list(words) for words in steer]
    second_delays[ELEMENTS - 1] = 1
    for beam in range(beams):
        second_steer[beam][ELEMENTS - 1] = steer_word(rng.randrange(-1024, 1024), rng.getrandbits(16))
    second = case.config(second_delays, second_steer,
                         "the same, with the other DELAY and STEER values of element 63 that the run writes")

    # Variant v takes the second DELAY value when bit 0 is set, the second STEER values when bit 1 is.
    variants = []
    for v in range(4):
        variant_steer = second_steer if v & 2 else steer
        variant_delays = second_delays if v & 1 else delays
        variants.append(Config(beams, list(variant_delays), [list(words) for words in variant_steer]))
    assert variants[0].delay_words == delays and variants[3].delay_words == second_delays

    for shift in range(20):
        frames = 2 + shift % 2
        stimulus = Stimulus()
        stimulus.idle(4 + shift)
        stimulus.beats(uniform_beats(rng, frames * BEATS_PER_FRAME))
        number = case.segment(stimulus, first,
                              f"a firing of {frames} frames starting {4 + shift} cycles in", variants)
        tables = case.segments[number][4]
        # Every beam must tell all four variants apart in some beat of the firing.
        for beam in range(beams):
            half = beam % 2
            distinct = [len({(words[half] >> (32 * v)) & 0xFFFFFFFF for v in range(4)}) == 4
                        for index, words in tables.items()
                        if case.segments[number][2][index].position == beam // 2]
            assert any(distinct), f"segment {number}: beam {beam} does not tell the variants apart"
    return case


def run_reads(beams):
    rng = random.Random(1010)
    case = CaseFile("reads", beams)
    config = case.config(*random_config(rng, beams), "random delays, phases and rates")

    # Every hold moves the later sums one cycle against aclk, so the bench's
    # STEER reads can meet sums of both parities.
    stimulus = Stimulus()
    stimulus.idle(4)
    beats = 64 * BEATS_PER_FRAME
    while beats > 0:
        length = min(beats, rng.randrange(3, 10))
        stimulus.beats(uniform_beats(rng, length))
        beats -= length
        if beats > 0:
            stimulus.hold(1, rng)
    stimulus.idle(1, rng)
    stimulus.beats(uniform_beats(rng, 6 * BEATS_PER_FRAME))
    stimulus.idle(20, rng)
    stimulus.beats(uniform_beats(rng, 4 * BEATS_PER_FRAME))
    case.segment(stimulus, config, "a firing of 64 frames with single holds 3 to 9 beats apart, then firings"
                 " of 6 and 4 frames after the gate was low for 1 and 20 cycles")
    return case


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "datapath": run_datapath,
    "gate": run_gate,
    "hold": run_hold,
    "reset_core": run_reset_core,
    "reset_axi": run_reset_axi,
    "registers": run_registers,
    "refusal": run_refusal,
    "reads": run_reads,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--beams", type=int, default=DEFAULT_BEAMS)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    total = 0
    for name in args.runs:
        case = RUNS[name](args.beams)
        path = Path(args.out) / f"{name}.hex"
        words = case.write(path, "model/mbf_cases.py")
        size = path.stat().st_size
        total += size
        print(f"{path}: {words} words, {size} bytes")
        for line in case.summary():
            print(f"  {line}")
    print(f"total {total} bytes")


if __name__ == "__main__":
    main()
