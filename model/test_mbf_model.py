"""Self-test of the reference model against hand-worked values."""

import unittest

from mbf_model import (COSINE, SINE, Config, demodulate, firing_active, lane_samples,
                       pack_beat, phase_index, round_shift, simulate, subarray_sums)


def frame_of(value, frames=1):
    """Beats in which every element has the same four samples."""
    return [pack_beat([value] * 4) for _ in range(16 * frames)]


class Rounding(unittest.TestCase):
    def test_below_and_above_half(self):
        self.assertEqual(round_shift(127), 0)
        self.assertEqual(round_shift(129), 1)
        self.assertEqual(round_shift(256 + 127), 1)
        self.assertEqual(round_shift(256 + 129), 2)
        self.assertEqual(round_shift(-129), -1)
        self.assertEqual(round_shift(-127), 0)

    def test_ties_go_to_even(self):
        self.assertEqual(round_shift(63 * 256 + 128), 64)
        self.assertEqual(round_shift(190 * 256 + 128), 190)
        self.assertEqual(round_shift(-64 * 256 + 128), -64)
        self.assertEqual(round_shift(-191 * 256 + 128), -190)
        self.assertEqual(round_shift(128), 0)
        self.assertEqual(round_shift(-128), 0)

    def test_saturation(self):
        self.assertEqual(round_shift(32767 * 256 + 127), 32767)
        self.assertEqual(round_shift(32767 * 256 + 129), 32767)
        self.assertEqual(round_shift(46068 * 256), 32767)
        self.assertEqual(round_shift(-32768 * 256), -32768)
        self.assertEqual(round_shift(-32768 * 256 - 129), -32768)


class Tables(unittest.TestCase):
    def test_values(self):
        self.assertEqual((COSINE[0], SINE[0]), (127, 0))
        self.assertEqual((COSINE[64], SINE[64]), (0, 127))
        self.assertEqual((COSINE[128], SINE[128]), (-127, 0))
        self.assertEqual((COSINE[32], SINE[32]), (90, 90))
        self.assertEqual((COSINE[16], SINE[16]), (117, 49))
        self.assertEqual(COSINE[1], 127)


class Demodulation(unittest.TestCase):
    def test_lane(self):
        data = pack_beat([[100, -3, -50, 7], [0, 0, 0, 0], [-2048, 2047, 2047, -2048], [1, 2, 3, 4]])
        self.assertEqual(demodulate(lane_samples(data, 0)), (150, 10))
        self.assertEqual(demodulate(lane_samples(data, 2)), (-4095, -4095))
        self.assertEqual(demodulate(lane_samples(data, 3)), (-2, 2))


class Phase(unittest.TestCase):
    def test_wrap_and_negative_rate(self):
        self.assertEqual(phase_index(0xFFF0, 16, 1), 0)
        self.assertEqual(phase_index(0x0100, -1024, 1), 0xFD)
        self.assertEqual(phase_index(0x0100, -1024, 64), 0x01)

    def test_frame_not_sample(self):
        # delay 4, rate 1000, output frame 10: index 39
        self.assertEqual(phase_index(0, 1000, 10), 39)


class Sums(unittest.TestCase):
    def test_hand_worked(self):
        config = Config(2)
        samples = [[(100, 0)] for _ in range(64)]
        self.assertEqual(subarray_sums(samples, config, 0, 0), [(794, 0), (794, 0)])
        config.steer_words[1] = [0x2000] * 64
        samples = [[(1, 0)] for _ in range(64)]
        self.assertEqual(subarray_sums(samples, config, 1, 0)[1], (6, 6))

    def test_zero_fill(self):
        config = Config(1)
        config.delay_words[16] = 1
        samples = [[(256, 0), (256, 0)] for _ in range(64)]
        self.assertEqual(subarray_sums(samples, config, 1, 0)[0], (15 * 127, 0))
        self.assertEqual(subarray_sums(samples, config, 1, 1)[0], (16 * 127, 0))


class Timing(unittest.TestCase):
    def cycles(self, pattern, data):
        words = iter(data)
        return [(g, v, next(words) if g and v else None) for g, v in pattern]

    def test_latency(self):
        pattern = [(0, 0)] * 2 + [(1, 1)] * 16 + [(0, 0)] * 40
        beats = simulate(self.cycles(pattern, frame_of([10, 0, 0, 0])), Config())
        self.assertEqual(len(beats), 12)
        self.assertEqual([b.cycle for b in beats[:3]], [2 + 3 + 19, 2 + 3 + 20, 2 + 3 + 21])
        self.assertEqual([b.first for b in beats], [1, 0, 0] + [0] * 9)
        self.assertEqual(beats[0].data & 0xFFFF, round_shift(16 * 10 * 127))

    def test_hold_delays_group(self):
        pattern = [(0, 0)] * 2 + [(1, 1)] * 4 + [(1, 0)] + [(1, 1)] * 12 + [(0, 0)] * 40
        beats = simulate(self.cycles(pattern, frame_of([10, 0, 0, 0])), Config())
        self.assertEqual(beats[0].cycle, 2 + 3 + 19 + 1)

    def test_holds_extend_window(self):
        # last beat in t = 5: holds in t + 1 and t + 13 count, the one in t + 15 does not
        pattern = ([(0, 0)] * 2 + [(1, 1)] * 4 + [(1, 0)] + [(1, 1)] * 11 + [(1, 0)] + [(1, 1)]
                   + [(1, 0)] + [(0, 0)] * 40)
        beats = simulate(self.cycles(pattern, frame_of([10, 0, 0, 0])), Config())
        self.assertEqual(beats[0].cycle, 5 + 19 + 2)

    def test_hold_during_drain(self):
        pattern = ([(0, 0)] * 2 + [(1, 1)] * 16 + [(0, 0)] + [(1, 0)] * 2 + [(1, 1)] * 16
                   + [(0, 0)] * 40)
        beats = simulate(self.cycles(pattern, frame_of([10, 0, 0, 0], 2)), Config())
        last = [b for b in beats if b.firing == 0 and b.subarray == 3][0]
        self.assertEqual(last.cycle, 17 + 19 + 2)

    def test_cut_short(self):
        pattern = [(0, 0)] * 2 + [(1, 1)] * 6 + [(0, 0)] * 40
        beats = simulate(self.cycles(pattern, frame_of([10, 0, 0, 0])), Config())
        self.assertEqual([b.subarray for b in beats], [0, 0, 0])

    def test_active(self):
        gates = [0, 1, 1, 0] + [0] * 20
        self.assertEqual([firing_active(gates, c) for c in range(18)],
                         [False, False] + [True] * 14 + [False, False])


if __name__ == "__main__":
    unittest.main()
