"""Weights that keep the network alive on the pseudo-random case pixels, and their memory images."""

from dataclasses import dataclass, field

import numpy as np

from model import network
from model.network import HEAD_WORDS, STACK_WORDS
from model.tables import FC_WEIGHTS, FRONT_WEIGHTS, REAR_WEIGHTS, line_pixels

# Calibration targets
OUTPUT_SPREAD = 24
ACTIVE_SHARE = 0.6
MEDIAN_CONFIDENCE = 48
CALIBRATION_PATCHES = 96


@dataclass
class Weights:
    """Parameters and memory images for each revision that was calibrated."""
    seed: int
    parameters: dict = field(default_factory=dict)
    images: dict = field(default_factory=dict)

    def image(self, memory, revision="base"):
        """Memory image ("front", "rear" or "fc") as a list of 256 words of 128 bits."""
        return self.images[revision][memory]

    def packets(self, revision="base"):
        """(address, data) of every configuration write that loads the three memories, low half first."""
        if revision not in self.images:
            raise ValueError(f"weights of seed {self.seed} were not calibrated for the {revision} revision")
        writes = []
        for memory, base, words in (("front", FRONT_WEIGHTS, STACK_WORDS), ("rear", REAR_WEIGHTS, STACK_WORDS),
                                    ("fc", FC_WEIGHTS, HEAD_WORDS)):
            for word in words:
                value = self.images[revision][memory][word]
                writes.append((base + 2 * word, value & (2**64 - 1)))
                writes.append((base + 2 * word + 1, value >> 64))
        return writes


# Memory images

def _pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def _pack_lanes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFFFF_FFFF) << (32 * index)
    return word


def stack_image(parameters):
    image = [0] * 256
    for ky in range(3):
        for kx in range(3):
            tap = 3 * ky + kx
            image[tap] = _pack_bytes(parameters.w1[ky, kx])
            for c in range(8):
                image[16 + 8 * tap + c] = _pack_bytes(parameters.w2[ky, kx, c])
                image[88 + 8 * tap + c] = _pack_bytes(parameters.w3[ky, kx, c])
    for word in range(2):
        image[160 + word] = _pack_lanes(parameters.b1[4 * word:4 * word + 4])
        image[162 + word] = _pack_lanes(parameters.b2[4 * word:4 * word + 4])
    for word in range(4):
        image[164 + word] = _pack_lanes(parameters.b3[4 * word:4 * word + 4])
    m1, r1, m2, r2, m3, r3 = parameters.requantization
    image[168] = m1 | r1 << 8 | m2 << 16 | r2 << 24 | m3 << 32 | r3 << 40
    return image


def head_image(parameters):
    image = [0] * 256
    for u in range(24):
        for f in range(128):
            word = 64 * (u // 8) + f // 2
            image[word] |= (int(parameters.wh[u, f]) & 0xFF) << (8 * (8 * (f % 2) + u % 8))
    for k in range(4):
        for u in range(24):
            image[192 + u // 4] |= (int(parameters.wc[k, u]) & 0xFF) << (8 * (4 * (u % 4) + k))
    for word in range(6):
        image[198 + word] = _pack_lanes(parameters.bh[4 * word:4 * word + 4])
    image[204] = _pack_lanes(parameters.bc)
    image[205] = parameters.multiplier | parameters.shift << 8 | parameters.confidence_shift << 16
    return image


# Calibration

def _multiplier_and_shift(gain):
    """8-bit multiplier and 5-bit shift whose ratio is closest to gain."""
    best = (1, 0)
    for shift in range(32):
        multiplier = int(round(gain * (1 << shift)))
        if multiplier > 255:
            break
        if multiplier >= 1:
            best = (multiplier, shift)
    return best


def _calibrate_layer(sums):
    """Biases, multiplier and shift that put about ACTIVE_SHARE of the outputs above zero with a useful spread."""
    channels = sums.reshape(-1, sums.shape[-1])
    spread = max(1.0, float(np.mean(channels.std(axis=0))))
    multiplier, shift = _multiplier_and_shift(OUTPUT_SPREAD / spread)
    bias = -np.quantile(channels, 1.0 - ACTIVE_SHARE, axis=0)
    return np.round(bias).astype(np.int64), multiplier, shift


def _calibration_patches(rng, count):
    """Patches of case-file pixels, some clipped by the segment edge or the line window as real objects are."""
    patches = np.zeros((2, count, 16, 16), dtype=np.int64)
    for view in range(2):
        for index in range(count):
            timestamp = int(rng.integers(0, 1 << 20))
            seed = int(rng.integers(0, 1 << 16))
            left = int(rng.integers(-6, 247))
            first_row = int(rng.integers(-4, 1)) if index % 4 == 0 else 0
            for row in range(16):
                if row < -first_row:
                    continue
                pixels = line_pixels(timestamp + row, view, seed)
                for column in range(16):
                    if 0 <= left + column <= 255:
                        patches[view, index, row, column] = pixels[left + column]
    return patches


def _random_int8(rng, shape, limit=127):
    return rng.integers(-limit, limit + 1, size=shape).astype(np.int64)


def _draw(rng):
    stack_shapes = ((3, 3, 8), (3, 3, 8, 8), (3, 3, 8, 16))
    front = [_random_int8(rng, shape) for shape in stack_shapes]
    rear = [_random_int8(rng, shape) for shape in stack_shapes]
    return front, rear, _random_int8(rng, (24, 128)), _random_int8(rng, (4, 24))


def _stack(activations, weights):
    w1, w2, w3 = weights
    sums = network.layer1_sums(activations, w1)
    b1, m1, r1 = _calibrate_layer(sums)
    out1 = network.requantize(network.wrap32(b1 + sums), m1, r1)

    sums = network.layer3x3_sums(out1, w2)
    b2, m2, r2 = _calibrate_layer(sums)
    out2 = network.requantize(network.wrap32(b2 + sums), m2, r2)

    sums = network.layer3x3_sums(out2, w3)
    b3, m3, r3 = _calibrate_layer(sums)
    return network.StackParameters(w1, w2, w3, b1, b2, b3, (m1, r1, m2, r2, m3, r3))


def _balanced_class_biases(scores):
    """Class biases that let each class win about a quarter of the calibration pairs."""
    biases = -np.median(scores, axis=0)
    spread = float(np.mean(scores.std(axis=0))) + 1.0
    for _ in range(400):
        winners = np.argmax(scores + biases, axis=1)
        share = np.bincount(winners, minlength=4) / len(winners)
        if share.min() >= 0.2:
            break
        biases = biases + 0.02 * spread * (0.25 - share) / 0.25
    return np.round(biases).astype(np.int64)


def _calibrate(patches, revision, drawn):
    front_weights, rear_weights, wh, wc = drawn
    views = [network.operands(patches[view], revision) for view in range(2)]
    front = _stack(views[0], front_weights)
    rear = _stack(views[1], rear_weights)
    features = np.concatenate([network.stack_features(views[0], front), network.stack_features(views[1], rear)],
                              axis=-1)

    sums = features @ wh.T
    bh, mh, rh = _calibrate_layer(sums)
    hidden = network.requantize(network.wrap32(bh + sums), mh, rh)

    scores = hidden @ wc.T
    bc = _balanced_class_biases(scores)
    ordered = np.sort(scores + bc, axis=1)
    margin = float(np.median(ordered[:, 3] - ordered[:, 2]))
    confidence_shift = int(np.clip(np.round(np.log2(max(1.0, margin / MEDIAN_CONFIDENCE))), 0, 31))
    head = network.HeadParameters(wh, wc, bh, bc, mh, rh, confidence_shift)
    return front, rear, head


def generate_weights(seed=1, revision=None):
    """Weights, biases and requantization values for both stacks and the head, chosen from the seed.

    The weights are drawn once. Biases, multipliers and shifts are then set from a batch of
    case-file patches for each revision (both when revision is None), because the final
    revision's normalized operands have about half the spread of the base revision's.
    """
    rng = np.random.default_rng(seed)
    patches = _calibration_patches(rng, CALIBRATION_PATCHES)
    drawn = _draw(rng)
    weights = Weights(seed)
    for name in (("base", "final") if revision is None else (revision,)):
        front, rear, head = _calibrate(patches, name, drawn)
        weights.parameters[name] = (front, rear, head)
        weights.images[name] = {"front": stack_image(front), "rear": stack_image(rear), "fc": head_image(head)}
    return weights
