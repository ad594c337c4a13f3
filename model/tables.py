"""Fixed numbers, tables and the case pixel generator of the patch classifier."""

import math

import numpy as np

# Port timing
LATENCY = 12288
READY_DELAY = 1024
ADMISSION_MARGIN = 424
FC_TIME = 420
READBACK_DELAY = 8
READBACK_DEPTH = 4
QUEUE_ENTRIES = 32
SLOTS = 4

# Queue and extraction cycle rules, counted from the port cycle of the event
ENTRY_VISIBLE = 4
EOL_PULSE = 2
TIMEOUT_DELAY = 258
UNPAIRED_DELAY = 4
CONFIG_EFFECT = 2
SLOT_COMPLETE = {"base": 4, "final": 10}
MAX_SKEW = 24

# Register addresses
CAPABILITY = 0x000
MATCH = 0x001
THRESHOLD = 0x002
WEIGHT_COMMIT = 0x003
STATUS = 0x004
DROP_COUNT = 0x005
CLASSIFIED_COUNT = 0x006
OVERRUN_COUNT = 0x007
UNPAIRED_COUNT = 0x008
FRONT_WEIGHTS = 0x200
REAR_WEIGHTS = 0x400
FC_WEIGHTS = 0x600
CAPABILITY_CODE = 0x5043
MATCH_RESET = 0x0000_1808
THRESHOLD_RESET = 0xFFFF_FFFF

# Reject word outcome codes
CLASSIFIED = 0
OVERRUN = 1
UNPAIRED = 2

REVISIONS = ("base", "final")


def revision_code(revision):
    return REVISIONS.index(revision)


def t_conv(lanes, revision):
    """Cycles the stacks are busy after a dispatch."""
    fill = 24 if revision == "base" else 36
    return 81 * math.ceil(512 / lanes) + 72 * math.ceil(1024 / lanes) + fill


def release_delay(lanes):
    """Cycles from dispatch to the release of the pair's patch slots."""
    return 9 * math.ceil(512 / lanes) + 16


def _rounded(value):
    return math.floor(value + 0.5)


# Rotation, 1024 times cos and sin of the angle in steps of 360/256 degrees
COS = tuple(_rounded(1024 * math.cos(2 * math.pi * a / 256)) for a in range(256))
SIN = tuple(_rounded(1024 * math.sin(2 * math.pi * a / 256)) for a in range(256))


def _rsqrt(n):
    # Integer form of floor(2048 / sqrt(d) + 0.5), so that no entry depends on float rounding
    d = 256 * n + 128
    q = 0
    while (2 * (q + 1) - 1) ** 2 * d <= 4 * 2048 * 2048:
        q += 1
    return min(255, q)


RSQRT = tuple(_rsqrt(n) for n in range(256))


def _patch_offsets(angle):
    c = COS[angle]
    s = SIN[angle]
    column = []
    row = []
    for i in range(16):
        dv = 2 * i - 15
        for j in range(16):
            du = 2 * j - 15
            column.append((du * c - dv * s + 1024) >> 11)
            row.append((du * s + dv * c + 1024) >> 11)
    return tuple(column), tuple(row)


# Per angle, the column offset from x and the line offset from the centre row of every patch pixel, raster order
PATCH_OFFSETS = tuple(_patch_offsets(a) for a in range(256))

MASK32 = 0xFFFF_FFFF


def pixel(timestamp, x, view, seed):
    """Pixel x of a case-file line."""
    h = (timestamp * 0x9E3779B1 + x * 0x85EBCA77 + view * 0xC2B2AE3D + seed * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h >> 24


def line_pixels(timestamp, view, seed):
    """All 256 pixels of a case-file line as a numpy array."""
    x = np.arange(256, dtype=np.uint64)
    base = (timestamp * 0x9E3779B1 + view * 0xC2B2AE3D + seed * 0x27D4EB2F) & MASK32
    h = np.uint64(base) + x * np.uint64(0x85EBCA77)
    h &= np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    h ^= h >> np.uint64(12)
    h = (h * np.uint64(0x297A2D39)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    return (h >> np.uint64(24)).astype(np.int64)
