"""Bit-exact arithmetic of the extractor, the twin convolution stacks and the FC head.

Every function takes numpy integer arrays and accepts leading batch dimensions, so the
weight generator can run many patches at once and the block model one pair at a time.
"""

from dataclasses import dataclass

import numpy as np

from model.tables import RSQRT


def wrap32(value):
    return ((np.asarray(value, dtype=np.int64) + (1 << 31)) & 0xFFFF_FFFF) - (1 << 31)


def requantize(accumulator, multiplier, shift):
    accumulator = np.asarray(accumulator, dtype=np.int64)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((accumulator * multiplier + rounding) >> shift, 0, 127)


# First layer operands

def normalization(pixels):
    """Scale and offset of a 16x16 patch (final revision)."""
    pixels = np.asarray(pixels, dtype=np.int64)
    total = pixels.sum(axis=(-2, -1))
    squares = (pixels * pixels).sum(axis=(-2, -1))
    mean = (total + 128) >> 8
    variance = np.maximum(0, (squares >> 8) - mean * mean)
    scale = np.asarray(RSQRT, dtype=np.int64)[np.minimum(255, variance >> 8)]
    return scale, mean * scale


def operands(pixels, revision):
    pixels = np.asarray(pixels, dtype=np.int64)
    if revision == "base":
        return pixels - 128
    scale, offset = normalization(pixels)
    scale = np.asarray(scale)[..., None, None]
    offset = np.asarray(offset)[..., None, None]
    return np.clip((pixels * scale - offset + 32) >> 6, -128, 127)


# Convolution layers, accumulators before bias and wrap

def layer1_sums(activations, weights):
    """3x3 stride 2, 16x16x1 to 8x8x8, padded on the bottom and right only."""
    padded = np.zeros(activations.shape[:-2] + (17, 17), dtype=np.int64)
    padded[..., :16, :16] = activations
    total = 0
    for ky in range(3):
        for kx in range(3):
            window = padded[..., ky:ky + 16:2, kx:kx + 16:2]
            total = total + window[..., None] * weights[ky, kx]
    return total


def layer3x3_sums(activations, weights):
    """3x3 stride 1 with zero padding on all sides, 8x8xC to 8x8xO."""
    shape = activations.shape
    padded = np.zeros(shape[:-3] + (10, 10, shape[-1]), dtype=np.int64)
    padded[..., 1:9, 1:9, :] = activations
    total = 0
    for ky in range(3):
        for kx in range(3):
            total = total + padded[..., ky:ky + 8, kx:kx + 8, :] @ weights[ky, kx]
    return total


def pool(activations):
    """4x4 mean pool of 8x8x16 to features in the order 16 (2 py + px) + o."""
    shape = activations.shape[:-3]
    blocks = activations.reshape(shape + (2, 4, 2, 4, 16)).sum(axis=(-4, -2))
    return ((blocks + 8) >> 4).reshape(shape + (64,))


# Parameters decoded from the memory images

def _byte(word, index):
    value = (word >> (8 * index)) & 0xFF
    return value - 256 if value >= 128 else value


def _lane(word, index):
    value = (word >> (32 * index)) & 0xFFFF_FFFF
    return value - (1 << 32) if value >= (1 << 31) else value


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class StackParameters:
    w1: np.ndarray
    w2: np.ndarray
    w3: np.ndarray
    b1: np.ndarray
    b2: np.ndarray
    b3: np.ndarray
    requantization: tuple

    @classmethod
    def decode(cls, image):
        w1 = np.array([[[_byte(image[3 * ky + kx], o) for o in range(8)] for kx in range(3)] for ky in range(3)])
        w2 = np.array([[[[_byte(image[16 + 8 * (3 * ky + kx) + c], o) for o in range(8)]
                         for c in range(8)] for kx in range(3)] for ky in range(3)])
        w3 = np.array([[[[_byte(image[88 + 8 * (3 * ky + kx) + c], o) for o in range(16)]
                         for c in range(8)] for kx in range(3)] for ky in range(3)])
        b1 = np.array([_lane(image[160 + o // 4], o % 4) for o in range(8)])
        b2 = np.array([_lane(image[162 + o // 4], o % 4) for o in range(8)])
        b3 = np.array([_lane(image[164 + o // 4], o % 4) for o in range(16)])
        word = image[168]
        requantization = tuple(_field(word, low, width) for low, width in
                               ((0, 8), (8, 5), (16, 8), (24, 5), (32, 8), (40, 5)))
        return cls(w1, w2, w3, b1, b2, b3, requantization)


@dataclass
class HeadParameters:
    wh: np.ndarray
    wc: np.ndarray
    bh: np.ndarray
    bc: np.ndarray
    multiplier: int
    shift: int
    confidence_shift: int

    @classmethod
    def decode(cls, image):
        wh = np.array([[_byte(image[64 * (u // 8) + f // 2], 8 * (f % 2) + u % 8) for f in range(128)]
                       for u in range(24)])
        wc = np.array([[_byte(image[192 + u // 4], 4 * (u % 4) + k) for u in range(24)] for k in range(4)])
        bh = np.array([_lane(image[198 + u // 4], u % 4) for u in range(24)])
        bc = np.array([_lane(image[204], k) for k in range(4)])
        word = image[205]
        return cls(wh, wc, bh, bc, _field(word, 0, 8), _field(word, 8, 5), _field(word, 16, 5))


STACK_WORDS = tuple(range(0, 9)) + tuple(range(16, 169))
HEAD_WORDS = tuple(range(0, 206))


# Forward pass

def stack_features(activations, parameters):
    """64 pooled features of one view from its first-layer operands."""
    m1, r1, m2, r2, m3, r3 = parameters.requantization
    out1 = requantize(wrap32(parameters.b1 + layer1_sums(activations, parameters.w1)), m1, r1)
    out2 = requantize(wrap32(parameters.b2 + layer3x3_sums(out1, parameters.w2)), m2, r2)
    out3 = requantize(wrap32(parameters.b3 + layer3x3_sums(out2, parameters.w3)), m3, r3)
    return pool(out3)


def head_scores(features, parameters):
    hidden = requantize(wrap32(parameters.bh + features @ parameters.wh.T), parameters.multiplier, parameters.shift)
    return wrap32(parameters.bc + hidden @ parameters.wc.T)


def decide(scores, confidence_shift):
    """Class, lowest on a tie, and confidence of one score vector."""
    scores = [int(s) for s in scores]
    best = max(range(4), key=lambda k: (scores[k], -k))
    runner_up = max(scores[k] for k in range(4) if k != best)
    return best, min(255, (scores[best] - runner_up) >> confidence_shift)


@dataclass
class Result:
    label: int
    confidence: int
    scores: tuple
    features: np.ndarray


def classify(front_pixels, rear_pixels, front, rear, head, revision):
    """Class and confidence of one pair from its two 16x16 pixel patches and decoded parameters."""
    features = np.concatenate([
        stack_features(operands(front_pixels, revision), front),
        stack_features(operands(rear_pixels, revision), rear),
    ])
    scores = head_scores(features, head)
    label, confidence = decide(scores, head.confidence_shift)
    return Result(label, confidence, tuple(int(s) for s in scores), features)
