"""Self-tests of the reference model."""

import time
import unittest

import numpy as np

from model import network, tables
from model.block import simulate
from model.scenario import Reset, Scenario, ScenarioError
from model.weights import _calibration_patches, generate_weights

WEIGHTS = generate_weights(seed=1)
LINE_START = 3000
LINE_PERIOD = 256


def plain_requantize(value, multiplier, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return max(0, min(127, (value * multiplier + rounding) >> shift))


def plain_wrap(value):
    return (value + 2**31) % 2**32 - 2**31


def plain_classify(front_pixels, rear_pixels, front, rear, head, revision):
    """The network written out loop by loop from the specification, to check the array version."""
    features = []
    for pixels, stack in ((front_pixels, front), (rear_pixels, rear)):
        pixels = [[int(p) for p in row] for row in pixels]
        if revision == "base":
            operand = [[p - 128 for p in row] for row in pixels]
        else:
            total = sum(sum(row) for row in pixels)
            squares = sum(p * p for row in pixels for p in row)
            mean = (total + 128) >> 8
            variance = max(0, (squares >> 8) - mean * mean)
            scale = tables.RSQRT[min(255, variance >> 8)]
            operand = [[max(-128, min(127, (p * scale - mean * scale + 32) >> 6)) for p in row] for row in pixels]
        m1, r1, m2, r2, m3, r3 = stack.requantization

        def at(image, y, x, size):
            return image[y][x] if 0 <= y < size and 0 <= x < size else None

        out1 = [[[0] * 8 for _ in range(8)] for _ in range(8)]
        for y in range(8):
            for x in range(8):
                for o in range(8):
                    total = int(stack.b1[o])
                    for ky in range(3):
                        for kx in range(3):
                            value = at(operand, 2 * y + ky, 2 * x + kx, 16)
                            total += int(stack.w1[ky][kx][o]) * (value or 0)
                    out1[y][x][o] = plain_requantize(plain_wrap(total), m1, r1)

        def layer(source, weights, biases, outputs, multiplier, shift):
            result = [[[0] * outputs for _ in range(8)] for _ in range(8)]
            for y in range(8):
                for x in range(8):
                    for o in range(outputs):
                        total = int(biases[o])
                        for ky in range(3):
                            for kx in range(3):
                                pixel = at(source, y + ky - 1, x + kx - 1, 8)
                                if pixel is None:
                                    continue
                                for c in range(8):
                                    total += int(weights[ky][kx][c][o]) * pixel[c]
                        result[y][x][o] = plain_requantize(plain_wrap(total), multiplier, shift)
            return result

        out2 = layer(out1, stack.w2, stack.b2, 8, m2, r2)
        out3 = layer(out2, stack.w3, stack.b3, 16, m3, r3)
        view_features = [0] * 64
        for py in range(2):
            for px in range(2):
                for o in range(16):
                    total = sum(out3[4 * py + dy][4 * px + dx][o] for dy in range(4) for dx in range(4))
                    view_features[16 * (2 * py + px) + o] = (total + 8) >> 4
        features += view_features
    hidden = [plain_requantize(plain_wrap(int(head.bh[u]) + sum(int(head.wh[u][f]) * features[f]
                                                                  for f in range(128))), head.multiplier, head.shift)
              for u in range(24)]
    scores = [plain_wrap(int(head.bc[k]) + sum(int(head.wc[k][u]) * hidden[u] for u in range(24))) for k in range(4)]
    best = 0
    for k in range(1, 4):
        if scores[k] > scores[best]:
            best = k
    second = max(scores[k] for k in range(4) if k != best)
    return best, min(255, (scores[best] - second) >> head.confidence_shift)


def decoded(revision):
    return (network.StackParameters.decode(WEIGHTS.image("front", revision)),
            network.StackParameters.decode(WEIGHTS.image("rear", revision)),
            network.HeadParameters.decode(WEIGHTS.image("fc", revision)))


def traffic(name, lines=60, revision="base", lanes=16, rear_delay=100, rear_spacing=1, weights=True, strict=True):
    """A scenario with a reset, optionally the weights, and lines on both views every 256 cycles."""
    scenario = Scenario(name=name, revision=revision, lanes=lanes, strict=strict)
    scenario.reset(0, 4)
    if weights:
        scenario.load_weights(10, WEIGHTS)
    for number in range(lines):
        scenario.line(0, LINE_START + LINE_PERIOD * number, 100 + number, seed=3)
        scenario.line(1, LINE_START + LINE_PERIOD * number + rear_delay, 100 + number, spacing=rear_spacing, seed=4)
    return scenario


def line_start(view, timestamp, rear_delay=100):
    return LINE_START + LINE_PERIOD * (timestamp - 100) + (rear_delay if view else 0)


def line_end(view, timestamp, rear_delay=100, rear_spacing=1):
    return line_start(view, timestamp, rear_delay) + 31 * (rear_spacing if view else 1)


def reject_words(words):
    return [word for word in words if word.tuser == 0]


class TablesTest(unittest.TestCase):
    def test_angle_zero_example(self):
        columns, rows = tables.PATCH_OFFSETS[0]
        self.assertEqual((columns[0], rows[0]), (-7, -7))
        self.assertEqual((columns[255], rows[255]), (8, 8))

    def test_rotation_and_rsqrt_tables(self):
        self.assertEqual((tables.COS[0], tables.SIN[0], tables.COS[64], tables.SIN[64]), (1024, 0, 0, 1024))
        self.assertEqual((tables.COS[32], tables.SIN[32]), (724, 724))
        for n in range(256):
            self.assertEqual(tables.RSQRT[n], min(255, int(2048 / (256 * n + 128) ** 0.5 + 0.5)))

    def test_pixel_generators_agree(self):
        pixels = tables.line_pixels(0xFFFF_FFF0, 1, 77)
        self.assertEqual([tables.pixel(0xFFFF_FFF0, x, 1, 77) for x in range(256)], list(pixels))

    def test_conv_time(self):
        self.assertEqual([tables.t_conv(lanes, "base") for lanes in (12, 16, 24)], [9699, 7224, 4902])
        self.assertEqual(tables.t_conv(12, "final"), 9711)


class NetworkTest(unittest.TestCase):
    def test_array_network_matches_loops(self):
        patches = _calibration_patches(np.random.default_rng(5), 3)
        for revision in ("base", "final"):
            parameters = decoded(revision)
            for index in range(3):
                result = network.classify(patches[0, index], patches[1, index], *parameters, revision)
                expected = plain_classify(patches[0, index], patches[1, index], *parameters, revision)
                self.assertEqual((result.label, result.confidence), expected)

    def test_images_hold_parameters(self):
        front, rear, head = WEIGHTS.parameters["final"]
        parameters = decoded("final")
        for name in ("w1", "w2", "w3", "b1", "b2", "b3"):
            self.assertTrue(np.array_equal(getattr(front, name), getattr(parameters[0], name)), name)
            self.assertTrue(np.array_equal(getattr(rear, name), getattr(parameters[1], name)), name)
        for name in ("wh", "wc", "bh", "bc"):
            self.assertTrue(np.array_equal(getattr(head, name), getattr(parameters[2], name)), name)
        self.assertEqual(parameters[0].requantization, front.requantization)

    def test_weights_keep_network_alive(self):
        patches = _calibration_patches(np.random.default_rng(11), 64)
        for revision in ("base", "final"):
            parameters = decoded(revision)
            results = [network.classify(patches[0, i], patches[1, i], *parameters, revision) for i in range(64)]
            labels = {result.label for result in results}
            confidences = {result.confidence for result in results}
            self.assertEqual(labels, {0, 1, 2, 3}, revision)
            self.assertGreater(len(confidences), 20, revision)
            features = np.array([result.features for result in results])
            self.assertLess((features == 0).mean(), 0.5, revision)
            self.assertLess((features == 127).mean(), 0.1, revision)


class PairingTest(unittest.TestCase):
    def test_one_pair_classified_at_deadline(self):
        scenario = traffic("pair")
        scenario.descriptor(0, line_end(0, 130) + 20, 7, 100, 10, 8, 130)
        scenario.descriptor(1, line_end(1, 131) + 30, 900, 103, 10, 8, 131)
        scenario.end(40000)
        words = simulate(scenario)
        self.assertEqual(len(words), 1)
        word = words[0]
        reference = line_start(1, 131) + 103 // 8
        self.assertEqual((word.cycle, word.reference_cycle), (reference + 12288, reference))
        self.assertTrue(word.classified)
        self.assertEqual(word.data >> 16, 7)
        self.assertEqual(word.data & 0x1F, 0)

    def test_class_from_reference_network(self):
        scenario = traffic("data", revision="final")
        scenario.descriptor(0, line_end(0, 130) + 20, 7, 3, 200, 12, 130)
        scenario.descriptor(1, line_end(1, 130) + 30, 8, 5, 40, 4, 130)
        scenario.end(40000)
        word = simulate(scenario)[0]

        def patch(view, x, angle, offset, closing, seed):
            columns, rows = tables.PATCH_OFFSETS[angle]
            pixels = np.zeros(256, dtype=np.int64)
            for k in range(256):
                line = rows[k] - offset
                if 0 <= x + columns[k] <= 255 and -22 <= line <= 0:
                    pixels[k] = tables.pixel(closing + line, x + columns[k], view, seed)
            return pixels.reshape(16, 16)

        label, confidence = plain_classify(patch(0, 3, 200, 12, 130, 3), patch(1, 5, 40, 4, 130, 4),
                                           *decoded("final"), "final")
        self.assertEqual((word.data >> 14 & 3, word.data >> 6 & 0xFF), (label, confidence))

    def test_oldest_candidate_and_front_first(self):
        scenario = traffic("oldest", strict=False)
        scenario.descriptor(0, line_end(0, 130) + 10, 1, 50, 0, 8, 130)
        scenario.descriptor(0, line_end(0, 130) + 12, 2, 52, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 12, 3, 51, 0, 8, 130)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        paired = [word for word in words if word.data & 7 != 2]
        unpaired = [word for word in words if word.data & 7 == 2]
        self.assertEqual([word.data >> 16 for word in paired], [1])
        self.assertEqual([(word.data >> 16, word.data >> 3 & 1) for word in unpaired], [(2, 0)])


    def test_same_cycle_front_first(self):
        # Both pairs form in one cycle, and the one whose later descriptor is the front one goes first
        scenario = traffic("same_cycle")
        scenario.descriptor(0, line_end(0, 130) + 10, 1, 50, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 10, 2, 200, 0, 8, 130)
        scenario.descriptor(0, line_end(1, 130) + 20, 3, 200, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 20, 4, 50, 0, 8, 130)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual(sorted((word.data >> 16, word.data & 7) for word in words), [(1, 1), (3, 0)])


class TimeoutTest(unittest.TestCase):
    def run_limit(self, delay, rear_spacing):
        scenario = traffic(f"timeout{delay}", lines=90, rear_spacing=rear_spacing, strict=delay <= 256)
        scenario.descriptor(0, line_end(0, 130) + 5, 1, 80, 0, 8, 130)
        rear_line = 130 + 24
        scenario.descriptor(1, line_end(1, rear_line, rear_spacing=rear_spacing) + delay - 1, 2, 80, 0, 8, rear_line)
        scenario.end(line_end(1, rear_line) + 20000)
        return reject_words(simulate(scenario)), line_end(1, rear_line, rear_spacing=rear_spacing)

    def test_partner_at_limit_pairs(self):
        for spacing in (1, 7):
            words, _ = self.run_limit(256, spacing)
            self.assertEqual(len(words), 1)
            self.assertEqual(words[0].data & 7, 0)

    def test_partner_after_limit_is_unpaired(self):
        words, trigger = self.run_limit(257, 1)
        self.assertEqual([word.data for word in words], [1 << 16 | 2, 2 << 16 | 1 << 3 | 2])
        self.assertEqual(words[0].cycle, trigger + 264)

    def test_skew_rewrite_keeps_timeout_line(self):
        scenario = traffic("skew_rewrite", lines=90)
        scenario.descriptor(0, line_end(0, 130) + 5, 1, 80, 0, 8, 130)
        scenario.config_write(line_end(0, 131), tables.MATCH, 0x0A08)
        scenario.descriptor(1, line_end(1, 150) + 100, 2, 80, 0, 8, 150)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual([(word.data >> 16, word.data & 7) for word in words], [(1, 2), (2, 2)])
        self.assertGreaterEqual(words[0].cycle, line_end(1, 154) + 264)
        self.assertLess(words[0].cycle, line_end(1, 155) + 264)
        self.assertGreaterEqual(words[1].cycle, line_end(0, 160) + 264)
        self.assertLess(words[1].cycle, line_end(0, 161) + 264)


class ExtractionTest(unittest.TestCase):
    def completion(self, log, object_id):
        for _, text in log:
            if text.startswith(f"extraction of entry {object_id} "):
                return int(text.split("complete in cycle ")[1].split(",")[0])
        return None

    def test_read_waits_for_ring_writes_on_its_bank(self):
        # Angle 0 and offset 0 read lines 123 to 130 in steps 0 to 127; lines 123 and 127 share bank 3 with
        # line 131, whose 32 writes start one cycle after its first beat
        first_beat = line_start(0, 131)
        descriptor_end = first_beat - 63
        scenario = traffic("stall", weights=False)
        scenario.descriptor(0, descriptor_end - 1, 1, 100, 0, 0, 130)
        scenario.end(first_beat + 2000)
        log = []
        simulate(scenario, log)
        start = descriptor_end + 4
        self.assertEqual(start + 1 + 64, first_beat + 6)
        self.assertEqual(self.completion(log, 1), start + 256 + (first_beat + 33 - (first_beat + 6)) + 4)

    def test_zero_steps_never_wait(self):
        first_beat = line_start(0, 131)
        scenario = traffic("no_stall", weights=False)
        scenario.descriptor(0, first_beat - 63 - 128 - 1, 1, 100, 0, 0, 130)
        scenario.end(first_beat + 2000)
        log = []
        simulate(scenario, log)
        self.assertEqual(self.completion(log, 1), first_beat - 63 - 128 + 4 + 256 + 4)

    def test_timestamp_gap_invalidates_older_lines(self):
        scenario = traffic("gap", lines=40, strict=False)
        for number in range(40, 80):
            scenario.line(0, LINE_START + LINE_PERIOD * number, 1124 + number, seed=3)
            scenario.line(1, LINE_START + LINE_PERIOD * number + 100, 100 + number, seed=4)
        scenario.descriptor(0, line_end(0, 140) + 4, 1, 100, 0, 0, 1164)
        scenario.descriptor(1, line_end(1, 140) + 4, 2, 100, 0, 0, 140)
        scenario.descriptor(0, line_end(0, 170) + 4, 3, 100, 0, 0, 1194)
        scenario.descriptor(1, line_end(1, 170) + 4, 4, 100, 0, 0, 170)
        scenario.end(50000)
        words = reject_words(simulate(scenario))
        self.assertEqual([(word.data >> 16, word.data & 7) for word in words], [(1, 1), (3, 0)])


    def test_paired_entries_extracted_first(self):
        # Four waiting entries hold the front slots until they time out together; then the paired entry
        # must be extracted before the older waiting one to be complete at its dispatch
        scenario = traffic("paired_first")
        for number in range(4):
            scenario.descriptor(0, line_end(0, 130) + 5 + 2 * number, number + 1, 10 + 20 * number, 0, 8, 130)
        scenario.descriptor(0, line_end(0, 131) + 5, 5, 90, 0, 8, 131)
        scenario.descriptor(0, line_end(0, 153) + 5, 6, 200, 0, 8, 153)
        scenario.descriptor(1, line_end(1, 153) + 5, 7, 200, 0, 8, 153)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual([word.data & 7 for word in words if word.data >> 16 == 6], [0])

    def test_refused_pair_frees_its_slots(self):
        # Three waiting entries hold front slots for 24 lines; the fourth slot only comes back from the refused pair
        scenario = traffic("refused_slots")
        scenario.descriptor(0, line_end(0, 105) + 5, 1, 60, 0, 5, 105)
        scenario.descriptor(1, line_end(1, 105) + 5, 2, 60, 0, 5, 105)
        for number in range(3):
            scenario.descriptor(0, line_end(0, 106) + 5 + 2 * number, 3 + number, 120 + 20 * number, 0, 8, 106)
        scenario.descriptor(0, line_end(0, 120) + 5, 6, 220, 0, 8, 120)
        scenario.descriptor(1, line_end(1, 120) + 5, 7, 220, 0, 8, 120)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual([(word.data >> 16, word.data & 7) for word in words if word.data & 7 != 2], [(1, 1), (6, 0)])


class OutputOrderTest(unittest.TestCase):
    def test_side_by_side_objects_both_exact(self):
        scenario = traffic("side_by_side", lines=80)
        scenario.descriptor(0, line_end(0, 130) + 5, 1, 60, 0, 8, 130)
        scenario.descriptor(0, line_end(0, 130) + 7, 2, 190, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 5, 3, 60, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 7, 4, 190, 0, 8, 130)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual([word.cycle - word.reference_cycle for word in words], [12288, 12288])
        self.assertEqual([word.data & 0x1F for word in words], [0, 1])

    def test_same_beat_classified_keeps_cycle(self):
        scenario = traffic("same_beat", lines=80)
        scenario.descriptor(0, line_end(0, 130) + 5, 1, 60, 0, 8, 130)
        scenario.descriptor(0, line_end(0, 130) + 7, 2, 61, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 5, 3, 60, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 7, 4, 61, 0, 8, 130)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual(words[0].data >> 16, 1)
        self.assertEqual(words[0].data & 0x1F, 0)
        self.assertEqual(words[1].cycle, words[0].cycle + 1)
        self.assertEqual(words[1].data & 0x1F, 0x10 | 1)


    def test_classified_keeps_cycle_from_earlier_pair(self):
        # The first pair reads lines 95 to 99, which never arrived, so it is refused and the second is admitted
        scenario = traffic("classified_first")
        scenario.descriptor(0, line_end(0, 107) + 5, 1, 60, 0, 5, 107)
        scenario.descriptor(1, line_end(1, 107) + 5, 2, 60, 0, 5, 107)
        scenario.descriptor(0, line_end(0, 107) + 7, 3, 61, 0, 0, 107)
        scenario.descriptor(1, line_end(1, 107) + 7, 4, 61, 0, 0, 107)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual([(word.data >> 16, word.data & 0x1F) for word in words], [(3, 0), (1, 0x11)])
        self.assertEqual(words[1].cycle, words[0].cycle + 1)


    def test_equal_deadlines_refused_at_24_lanes(self):
        scenario = traffic("same_beat_24", lines=80, lanes=24)
        scenario.descriptor(0, line_end(0, 130) + 5, 1, 60, 0, 8, 130)
        scenario.descriptor(0, line_end(0, 130) + 7, 2, 61, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 5, 3, 60, 0, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 7, 4, 61, 0, 8, 130)
        scenario.descriptor(0, line_end(0, 140) + 5, 5, 60, 0, 8, 140)
        scenario.descriptor(1, line_end(1, 140) + 5, 6, 61, 0, 8, 140)
        scenario.end(40000)
        words = reject_words(simulate(scenario))
        self.assertEqual([(word.data >> 16, word.data & 0x1F) for word in words], [(1, 0), (2, 0x11), (5, 0)])

    def test_reject_threshold(self):
        outcomes = []
        for threshold in (None, 0, 1):
            scenario = traffic("threshold")
            scenario.descriptor(0, line_end(0, 130) + 20, 7, 100, 10, 8, 130)
            scenario.descriptor(1, line_end(1, 130) + 30, 8, 100, 10, 8, 130)
            if threshold is not None:
                label, confidence = outcomes[0]
                value = (confidence - threshold) << (8 * label) | 0xFF << (8 * ((label + 1) % 4))
                scenario.config_write(line_end(0, 131), tables.THRESHOLD, value)
            scenario.end(40000)
            word = simulate(scenario)[0]
            outcomes.append((word.data >> 14 & 3, word.data >> 6 & 0xFF) if threshold is None else word.data >> 5 & 1)
        self.assertGreater(outcomes[0][1], 0)
        self.assertEqual(outcomes[1:], [0, 1])


class QueueTest(unittest.TestCase):
    def test_full_queue_drops_and_counts(self):
        scenario = traffic("full", lines=80, weights=False)
        for number in range(33):
            scenario.descriptor(0, line_end(0, 130) + 2 + 2 * number, number, number, 0, 8, 130)
        read = line_end(0, 130) + 80
        scenario.config_read(read, tables.DROP_COUNT)
        scenario.config_read(read + 2, tables.STATUS)
        scenario.end(read + 40)
        words = simulate(scenario)
        self.assertEqual([(word.tuser, word.data) for word in words], [(1, 1), (1, 32 << 8)])

    def test_stamps_of_four_latest_lines(self):
        kept, lost = [], []
        for late, result in ((3, kept), (4, lost)):
            scenario = traffic("stamps", strict=False)
            scenario.descriptor(0, line_end(0, 130 + late) + 5, 1, 100, 0, 8, 130)
            scenario.descriptor(1, line_end(1, 130) + 5, 2, 100, 0, 8, 130)
            scenario.end(40000)
            result.extend((word.data >> 16, word.data & 7) for word in reject_words(simulate(scenario)))
        self.assertEqual(kept, [(1, 0)])
        self.assertEqual(lost, [(2, 2)])

    def test_unwritten_weights_are_refused(self):
        scenario = traffic("no_weights", weights=False)
        scenario.descriptor(0, line_end(0, 130) + 20, 7, 100, 10, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 30, 8, 100, 10, 8, 130)
        scenario.end(40000)
        with self.assertRaises(ScenarioError):
            simulate(scenario)


class ConfigTest(unittest.TestCase):
    def test_capability_match_and_threshold(self):
        scenario = Scenario("config", revision="final", lanes=20)
        scenario.reset(0, 2)
        scenario.config_read(10, tables.CAPABILITY, capability=True)
        scenario.config_write(12, tables.MATCH, 0x1F10)
        scenario.config_read(14, tables.MATCH)
        scenario.config_read(16, tables.THRESHOLD, upper=True)
        scenario.config_read(18, tables.THRESHOLD)
        scenario.config_read(20, 0x0FF)
        scenario.end(100)
        words = simulate(scenario)
        self.assertEqual([word.data for word in words], [0x5043_0114, 0x1810, 0, 0xFFFF_FFFF, 0])
        self.assertEqual([word.cycle for word in words], [19, 23, 25, 27, 29])
        self.assertTrue(words[0].capability)

    def test_weight_readback_and_update(self):
        scenario = Scenario("weights", lanes=16)
        scenario.reset(0, 2)
        scenario.config_write(10, 0x600 + 2 * 205, 0x1234_5678_9ABC_DEF0)
        scenario.config_write(12, 0x600 + 2 * 205 + 1, 0x0FED_CBA9_8765_4321)
        scenario.config_read(14, tables.STATUS)
        scenario.config_read(16, 0x600 + 2 * 205 + 1, upper=True)
        scenario.config_read(18, 0x600 + 2 * 205)
        scenario.config_write(20, tables.WEIGHT_COMMIT, 0)
        scenario.config_read(22, tables.STATUS)
        scenario.end(100)
        words = simulate(scenario)
        self.assertEqual([word.data for word in words], [1, 0x0FED_CBA9, 0x9ABC_DEF0, 0])

    def test_readback_waits_for_reject_word(self):
        scenario = traffic("readback", lines=80)
        scenario.descriptor(0, line_end(0, 130) + 20, 7, 100, 10, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 30, 8, 100, 10, 8, 130)
        deadline = line_start(1, 130) + 100 // 8 + 12288
        scenario.config_read(deadline - 11, tables.MATCH)
        scenario.config_read(deadline - 9, tables.MATCH)
        scenario.end(40000)
        words = simulate(scenario)
        self.assertEqual([(word.cycle - deadline, word.tuser) for word in words], [(-2, 1), (0, 0), (1, 1)])


class ResetTest(unittest.TestCase):
    def test_line_ending_in_reset_is_dropped_and_gap_overruns(self):
        scenario = traffic("reset", lines=80, strict=True)
        reset = line_end(0, 140) - 1
        scenario.reset(reset, 2)
        scenario.descriptor(0, reset + 3, 1, 100, 0, 0, 140)
        scenario.descriptor(0, line_end(0, 150) + 4, 3, 100, 0, 5, 150)
        scenario.descriptor(1, line_end(1, 150) + 4, 4, 100, 0, 5, 150)
        scenario.descriptor(0, line_end(0, 165) + 4, 5, 100, 0, 5, 165)
        scenario.descriptor(1, line_end(1, 165) + 4, 6, 100, 0, 5, 165)
        scenario.config_read(reset + 12, tables.DROP_COUNT)
        scenario.end(45000)
        log = []
        words = simulate(scenario, log)
        self.assertEqual(words[0].tuser, 1)
        self.assertEqual(words[0].data & 0xFFFF, 1)
        rejects = reject_words(words)
        self.assertEqual([(word.data >> 16, word.data & 7) for word in rejects], [(3, 1), (5, 0)])

    def test_reset_length_is_checked(self):
        scenario = traffic("short_reset", lines=2, weights=False)
        scenario.reset(1000, 1)
        scenario.end(2000)
        with self.assertRaises(ScenarioError):
            simulate(scenario)


class GuardTest(unittest.TestCase):
    def test_weight_access_while_pair_in_head_is_refused(self):
        scenario = traffic("guard", lines=80)
        scenario.descriptor(0, line_end(0, 130) + 20, 7, 100, 10, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 30, 8, 100, 10, 8, 130)
        dispatch = line_end(1, 130) + 31 + 1024
        scenario.config_write(dispatch + tables.t_conv(16, "base") + 100, 0x200, 0)
        scenario.end(40000)
        with self.assertRaises(ScenarioError):
            simulate(scenario)

    def test_counter_read_next_to_a_drop_is_refused(self):
        scenario = traffic("counter_guard", weights=False, strict=False)
        scenario.config_read(line_end(0, 130) + 2, tables.DROP_COUNT)
        scenario.descriptor(1, line_end(0, 130) + 4, 1, 10, 0, 8, 150)
        scenario.end(20000)
        with self.assertRaises(ScenarioError):
            simulate(scenario)

    def test_word_in_third_cycle_of_reset_is_refused(self):
        scenario = Scenario("reset_guard")
        scenario.reset(0, 2)
        scenario.config_read(10, tables.CAPABILITY)
        scenario.reset(17, 2)
        scenario.end(100)
        with self.assertRaises(ScenarioError):
            simulate(scenario)
        scenario.resets[-1] = Reset(18, 2)
        self.assertEqual([word.cycle for word in simulate(scenario)], [19])

    def test_weight_access_abandons_pair_in_stacks(self):
        scenario = traffic("abandon", lines=80)
        scenario.descriptor(0, line_end(0, 130) + 20, 7, 100, 10, 8, 130)
        scenario.descriptor(1, line_end(1, 130) + 30, 8, 100, 10, 8, 130)
        dispatch = line_end(1, 130) + 30 + 1024
        scenario.config_write(dispatch + 2000, tables.THRESHOLD, 0)
        scenario.config_write(dispatch + 2002, 0x200, 0)
        scenario.config_write(dispatch + 2004, 0x201, WEIGHTS.image("front")[0] >> 64)
        scenario.config_write(dispatch + 2006, tables.WEIGHT_COMMIT, 0)
        scenario.end(40000)
        words = simulate(scenario)
        self.assertEqual(words[0].data & 0x1F, 1)


class CaseFileTest(unittest.TestCase):
    def test_record_layout(self):
        scenario = Scenario("layout", strict=False)
        scenario.reset(0, 3)
        scenario.line(1, 5, 0x1234_5678, spacing=2, beats=31, seed=0xABCD)
        scenario.descriptor(0, 300, 0xBEEF, 17, 33, 4, 0x1234_5678)
        scenario.config_read(400, tables.CAPABILITY, capability=True)
        scenario.end(500)
        words = simulate(scenario)
        records = scenario.records(words, workload=True)
        self.assertEqual(records[0], 0x03 << 88 | 3)
        self.assertEqual(records[1], 5 << 96 | 0x01 << 88 | 1 << 80 | 0x1234_5678 << 48 | 2 << 40 | 31 << 32 | 0xABCD)
        self.assertEqual(records[2], 300 << 96 | 0x02 << 88 | 0xBEEF | 17 << 16 | 33 << 24 | 4 << 32)
        self.assertEqual(records[3], 301 << 96 | 0x02 << 88 | 1 << 64 | 0x1234_5678)
        self.assertEqual(records[-2], 409 << 96 | 0x04 << 88 | 1 << 81 | 1 << 64 | 0x5043_0010)
        self.assertEqual(records[-1], 500 << 96 | 0x05 << 88)


class SpeedTest(unittest.TestCase):
    def test_long_workload_is_quick(self):
        scenario = traffic("speed", lines=270)
        period = int(0.8 * tables.t_conv(16, "base"))
        number = 0
        for cycle in range(line_start(0, 130), line_start(0, 330), period):
            timestamp = 100 + (cycle - LINE_START) // LINE_PERIOD
            scenario.descriptor(0, line_end(0, timestamp) + 3, number, 100, number, 8, timestamp)
            scenario.descriptor(1, line_end(1, timestamp) + 3, number, 101, number, 8, timestamp)
            number += 1
        scenario.end(line_start(0, 370) + 12000)
        start = time.process_time()
        words = simulate(scenario)
        self.assertLess(time.process_time() - start, 5.0)
        self.assertGreaterEqual(sum(word.classified for word in words), 5)
        self.assertEqual({word.cycle - word.reference_cycle for word in words if word.classified}, {12288})


if __name__ == "__main__":
    unittest.main()
