#!/usr/bin/env python3
"""Bit-exact reference model of the Kafue-CORR warped local correlation unit."""

import sys

import numpy as np

STRIP = 58
FILL_ROW = 112
FLOW_ROW = 33
CHANNELS = 16
REACH = 3
NONE = 0xFFFFFFFF
STEPPINGS = ("A", "B")


class Level:
    """One pyramid level: its inputs, settings and everything derived from them.

    first and second are (H, W, 16) signed INT8 arrays, flow is (Hc, Wc, 2)
    with x in [..., 0] and y in [..., 1], or None on the coarsest level.
    The B stepping rounds the displacement and has the clamp flag.
    """

    def __init__(self, first, second, flow, scale, shift, stepping="A"):
        self.first = np.asarray(first, dtype=np.int64)
        self.second = np.asarray(second, dtype=np.int64)
        self.height, self.width = self.first.shape[:2]
        self.coarsest = flow is None
        self.flow = None if flow is None else np.asarray(flow, dtype=np.int64)
        self.scale = scale
        self.shift = shift
        self.stepping = stepping
        self.round_enable = int(stepping == "B")
        check_level(self)

    @property
    def coarse_width(self):
        return (self.width + 1) // 2

    @property
    def coarse_height(self):
        return (self.height + 1) // 2

    @property
    def strips(self):
        return (self.width + STRIP - 1) // STRIP

    def strip_width(self, s):
        return min(STRIP, self.width - STRIP * s)


def check_level(level):
    assert 8 <= level.width <= 2048 and 8 <= level.height <= 2048
    assert level.second.shape == level.first.shape
    assert level.first.shape[2] == CHANNELS
    assert 0 <= level.scale <= 255 and 0 <= level.shift <= 31
    assert level.stepping in STEPPINGS
    for plane in (level.first, level.second):
        assert plane.min() >= -128 and plane.max() <= 127
    if not level.coarsest:
        assert level.flow.shape == (level.coarse_height, level.coarse_width, 2)
        assert level.flow.min() >= -32768 and level.flow.max() <= 32767


# arithmetic

def upsample_taps(fine, coarse):
    """Coarse taps and weights for fine positions 0 to fine - 1 along one axis."""
    pos = np.arange(fine)
    half = pos >> 1
    odd = (pos & 1) == 1
    tap0 = np.where(odd, half, half - 1)
    tap1 = np.where(odd, half + 1, half)
    weight0 = np.where(odd, 3, 1)
    weight1 = np.where(odd, 1, 3)
    tap0 = np.clip(tap0, 0, coarse - 1)
    tap1 = np.clip(tap1, 0, coarse - 1)
    return (tap0, weight0), (tap1, weight1)


def round_flow(total):
    """Weighted tap sum to the doubled fine flow with five fractional bits."""
    return (total + 4) >> 3


def upsample(level):
    """Fine flow f (H, W, 2) for every in-frame warped pixel."""
    if level.coarsest:
        return np.zeros((level.height, level.width, 2), dtype=np.int64)
    x_taps = upsample_taps(level.width, level.coarse_width)
    y_taps = upsample_taps(level.height, level.coarse_height)
    total = np.zeros((level.height, level.width, 2), dtype=np.int64)
    for y_tap, y_weight in y_taps:
        for x_tap, x_weight in x_taps:
            weight = np.outer(y_weight, x_weight)[:, :, None]
            total += weight * level.flow[y_tap[:, None], x_tap[None, :]]
    return round_flow(total)


def unclamped_displacement(f, round_enable=0):
    return (f >> 1) + ((f & 1) & round_enable)


def displacement(f, round_enable=0):
    """Fine flow to the clamped displacement in sixteenths, (dx, dy)."""
    d = unclamped_displacement(f, round_enable)
    dx = np.clip(d[..., 0], -384, 383)
    dy = np.clip(d[..., 1], -128, 127)
    return dx, dy


def clamped(f, round_enable=0):
    """Whether the clamp changes the displacement, on either axis."""
    d = unclamped_displacement(f, round_enable)
    return (d[..., 0] < -384) | (d[..., 0] > 383) | (d[..., 1] < -128) | (d[..., 1] > 127)


def sample_taps(level, dx, dy):
    """Tap coordinates and fractions of every in-frame warped pixel."""
    u = np.arange(level.width)[None, :]
    w = np.arange(level.height)[:, None]
    px = 16 * u + dx
    py = 16 * w + dy
    x0 = px >> 4
    y0 = py >> 4
    ax = px & 15
    ay = py & 15
    xa = np.clip(x0, 0, level.width - 1)
    xb = np.clip(x0 + 1, 0, level.width - 1)
    ya = np.clip(y0, 0, level.height - 1)
    yb = np.clip(y0 + 1, 0, level.height - 1)
    return xa, xb, ya, yb, ax, ay


def interpolate(p00, p10, p01, p11, ax, ay):
    v = ((16 - ax) * p00 + ax * p10) * (16 - ay) + ((16 - ax) * p01 + ax * p11) * ay
    return (v + 128) >> 8


def warp(level):
    """Warped second map (H, W, 16); pixels outside the frame are zero."""
    dx, dy = displacement(upsample(level), level.round_enable)
    xa, xb, ya, yb, ax, ay = sample_taps(level, dx, dy)
    second = level.second
    ax = ax[:, :, None]
    ay = ay[:, :, None]
    return interpolate(second[ya, xa], second[ya, xb], second[yb, xa], second[yb, xb], ax, ay)


def correlate(first, warped):
    """Costs (H, W, 7, 7) indexed [y, x, dy + 3, dx + 3]."""
    height, width = first.shape[:2]
    padded = np.zeros((height + 2 * REACH, width + 2 * REACH, CHANNELS), dtype=np.int64)
    padded[REACH:REACH + height, REACH:REACH + width] = warped
    side = 2 * REACH + 1
    cost = np.zeros((height, width, side, side), dtype=np.int64)
    for i in range(side):
        for j in range(side):
            window = padded[i:i + height, j:j + width]
            cost[:, :, i, j] = np.sum(first * window, axis=2)
    return cost


def quantize(cost, scale, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((cost * scale + rounding) >> shift, -128, 127)


def quantized_costs(level):
    warped = warp(level)
    assert warped.min() >= -128 and warped.max() <= 127
    cost = correlate(level.first, warped)
    assert np.abs(cost).max() < (1 << 19)
    return quantize(cost, level.scale, level.shift)


# clamp flag of the B stepping

def clamp_events(level):
    """Clamped samples in the frame as the warp issues them, a sample in the
    columns that two strips share counting in each."""
    inside = clamped(upsample(level), level.round_enable)
    count = 0
    for s in range(level.strips):
        low = max(0, STRIP * s - REACH)
        high = min(level.width, STRIP * s + level.strip_width(s) + REACH)
        count += int(np.sum(inside[:, low:high]))
    return count


def clamp_flag(level):
    """IRQ_STATUS.CLAMP after the level, from a clear flag: never set in the A stepping."""
    return int(level.stepping == "B" and clamp_events(level) > 0)


def irq_status(level):
    """IRQ_STATUS once the level is done, from a clear register."""
    return 1 | clamp_flag(level) << 1


# stream order and dependencies

def pixels(level):
    """Output pixels (s, x, y) in stream order."""
    for s in range(level.strips):
        for y in range(level.height):
            for x in range(STRIP * s, STRIP * s + level.strip_width(s)):
                yield s, x, y


def fill_prefix(level, s, j, w):
    """Last fill beat of the strip that sample (j, w) of strip s depends on."""
    reach = FILL_ROW * (w + 8) + 48 + (7 * j + 3) // 4
    return min(FILL_ROW * level.height - 1, reach)


def flow_prefix(level, s, u, w):
    """Last coarse-flow beat of the strip that sample (u, w) depends on."""
    row = min((w + 1) >> 1, level.coarse_height - 1)
    return FLOW_ROW * row + ((u + 1) >> 1) - (29 * s - 2)


def dependencies(level):
    """Level-global completing beats (first map, fill, coarse flow) of every pixel."""
    result = []
    first_base = 0
    for s in range(level.strips):
        strip_width = level.strip_width(s)
        fill_base = s * FILL_ROW * level.height
        flow_base = s * FLOW_ROW * level.coarse_height
        for y in range(level.height):
            for x in range(STRIP * s, STRIP * s + strip_width):
                last_u = min(x + REACH, level.width - 1)
                last_w = min(y + REACH, level.height - 1)
                last_j = last_u - STRIP * s + 3
                first_beat = first_base + y * strip_width + (x - STRIP * s)
                fill_beat = fill_base + fill_prefix(level, s, last_j, last_w)
                if level.coarsest:
                    flow_beat = NONE
                else:
                    flow_beat = flow_base + flow_prefix(level, s, last_u, last_w)
                result.append((first_beat, fill_beat, flow_beat))
        first_base += level.height * strip_width
    return result


def pack_pixel(channels):
    word = 0
    for c, value in enumerate(channels):
        word |= (int(value) & 0xFF) << (8 * c)
    return word


def pack_flow(x, y):
    return (int(x) & 0xFFFF) | ((int(y) & 0xFFFF) << 16)


def random_word(rng, bits):
    word = 0
    for low in range(0, bits, 32):
        word |= int(rng.randint(0, 1 << 32)) << low
    return word


def first_stream(level):
    return [pack_pixel(level.first[y, x]) for _, x, y in pixels(level)]


def fill_stream(level, rng):
    """Fill beats, with random data in the placeholders, which the unit must ignore."""
    beats = []
    for s in range(level.strips):
        for y in range(level.height):
            for k in range(FILL_ROW):
                col = STRIP * s - 27 + k
                if 0 <= col < level.width:
                    beats.append(pack_pixel(level.second[y, col]))
                else:
                    beats.append(random_word(rng, 128))
    return beats


def flow_stream(level, rng):
    if level.coarsest:
        return []
    beats = []
    for s in range(level.strips):
        for row in range(level.coarse_height):
            for k in range(FLOW_ROW):
                col = 29 * s - 2 + k
                if 0 <= col < level.coarse_width:
                    beats.append(pack_flow(*level.flow[row, col]))
                else:
                    beats.append(random_word(rng, 32))
    return beats


def cost_beats(level):
    q = quantized_costs(level)
    beats = []
    total = level.width * level.height
    count = 0
    for s, x, y in pixels(level):
        count += 1
        last_of_strip = y == level.height - 1 and x == STRIP * s + level.strip_width(s) - 1
        last_of_level = count == total
        for j in range(2 * REACH + 1):
            word = 0
            for i in range(2 * REACH + 1):
                word |= (int(q[y, x, i, j]) & 0xFF) << (8 * i)
            word |= j << 56
            word |= int(last_of_strip) << 59
            word |= int(last_of_level) << 60
            beats.append(word)
    return beats


def check_prefixes(level):
    """Check that every sample's prefixes hold the fill and coarse-flow beats
    its taps read, and that each pixel's completing beats are the largest
    prefixes in its window."""
    dx, dy = displacement(upsample(level), level.round_enable)
    xa, xb, ya, yb, _, _ = sample_taps(level, dx, dy)
    if not level.coarsest:
        x_taps = upsample_taps(level.width, level.coarse_width)
        y_taps = upsample_taps(level.height, level.coarse_height)
    for s in range(level.strips):
        strip_width = level.strip_width(s)
        for w in range(level.height):
            for j in range(strip_width + 6):
                u = STRIP * s - 3 + j
                if u < 0 or u >= level.width:
                    continue
                cache_lo = min(xa[w, u], xb[w, u]) - (STRIP * s - 27)
                cache_hi = max(xa[w, u], xb[w, u]) - (STRIP * s - 27)
                assert 0 <= cache_lo and cache_hi < FILL_ROW
                last = FILL_ROW * max(ya[w, u], yb[w, u]) + cache_hi
                assert last <= fill_prefix(level, s, j, w)
                if level.coarsest:
                    continue
                row = max(y_taps[0][0][w], y_taps[1][0][w])
                cols = (x_taps[0][0][u], x_taps[1][0][u])
                for col in cols:
                    k = col - (29 * s - 2)
                    assert 0 <= k < FLOW_ROW
                assert FLOW_ROW * row + max(cols) - (29 * s - 2) <= flow_prefix(level, s, u, w)
    for (s, x, y), deps in zip(pixels(level), dependencies(level)):
        fill_base = s * FILL_ROW * level.height
        flow_base = s * FLOW_ROW * level.coarse_height
        fills = []
        flows = []
        for wy in range(max(0, y - REACH), min(level.height, y + REACH + 1)):
            for u in range(max(0, x - REACH), min(level.width, x + REACH + 1)):
                fills.append(fill_prefix(level, s, u - STRIP * s + 3, wy))
                flows.append(flow_prefix(level, s, u, wy))
        assert deps[1] == fill_base + max(fills)
        if not level.coarsest:
            assert deps[2] == flow_base + max(flows)


# self-test

def expect(label, got, want):
    if np.any(np.asarray(got) != np.asarray(want)):
        raise AssertionError("%s: got %s, want %s" % (label, got, want))


def self_test():
    # upsampling weights around a single coarse vector
    flow = np.zeros((4, 4, 2), dtype=np.int64)
    flow[1, 1] = (32, -32)
    rng = np.random.RandomState(1)
    zeros = np.zeros((8, 8, CHANNELS), dtype=np.int64)
    level = Level(zeros, zeros, flow, 1, 0)
    f = upsample(level)
    expect("weight 9", f[3, 3], (36, -36))
    expect("weight 3 along x", f[3, 4], (12, -12))
    expect("weight 3 along y", f[4, 3], (12, -12))
    expect("weight 1", f[4, 4], (4, -4))
    expect("weight 9 from the left", f[2, 2], (36, -36))
    expect("clamped tap", f[0, 0], (0, 0))

    # rounding of (S + 4) >> 3
    expect("round", round_flow(np.array([-5, -4, 3, 4, 11, 12])), [-1, 0, 0, 1, 1, 2])

    # uniform flow doubles, edge taps clamp onto the same vector
    flow = np.full((4, 4, 2), -7, dtype=np.int64)
    level = Level(zeros, zeros, flow, 1, 0)
    expect("uniform flow", upsample(level), np.full((8, 8, 2), -14))

    # fifth bit truncated, then the clamp on both axes
    f = np.array([[[-1, 1], [-769, 255], [766, -257], [768, 300], [-770, -258]]])
    dx, dy = displacement(f)
    expect("dx", dx[0], [-1, -384, 383, 383, -384])
    expect("dy", dy[0], [0, 127, -128, 127, -128])
    dx, dy = displacement(f, round_enable=1)
    expect("dx rounded", dx[0], [0, -384, 383, 383, -384])

    # rounding carries into the integer part both ways, and the clamp follows the rounded value
    f = np.array([[[31, -1], [-1, 31], [-33, 15], [767, 255], [-769, -257], [766, 254], [-770, -258]]])
    dx, dy = displacement(f, round_enable=1)
    expect("dx carried", dx[0], [16, 0, -16, 383, -384, 383, -384])
    expect("dy carried", dy[0], [0, 16, 8, 127, -128, 127, -128])
    expect("clamped, B", clamped(f, 1)[0], [0, 0, 0, 1, 0, 0, 1])
    expect("clamped, A", clamped(f, 0)[0], [0, 0, 0, 0, 1, 0, 1])

    # interpolation of a constant pixel gives the pixel back at every phase
    for value in (-128, -1, 0, 127):
        for ax in range(16):
            for ay in range(16):
                expect("constant", interpolate(value, value, value, value, ax, ay), value)
    expect("half way", interpolate(-128, 127, -128, 127, 8, 0), 0)
    expect("quarter", interpolate(0, 64, 0, 64, 4, 0), 16)
    expect("half down", interpolate(10, 10, 20, 20, 0, 8), 15)

    # quantizer rounding and saturation
    expect("shift 0", quantize(np.array([-129, -128, 127, 128]), 1, 0), [-128, -128, 127, 127])
    expect("round half up", quantize(np.array([-3, -1, 1, 3]), 1, 1), [-1, 0, 1, 2])
    expect("full scale", quantize(np.array([262144, -262144]), 255, 31), [0, 0])
    expect("saturate", quantize(np.array([262144, -262144]), 255, 10), [127, -128])
    expect("scale 0", quantize(np.array([262144, -262144]), 0, 0), [0, 0])

    # a small level: prefixes, framing bits and the coarsest identity warp
    first = rng.randint(-128, 128, size=(9, 61, CHANNELS))
    second = rng.randint(-128, 128, size=(9, 61, CHANNELS))
    flow = rng.randint(-600, 600, size=(5, 31, 2))
    level = Level(first, second, flow, 3, 9)
    check_prefixes(level)
    beats = cost_beats(level)
    expect("beats", len(beats), 7 * 61 * 9)
    strip_ends = [n // 7 for n, word in enumerate(beats) if word >> 59 & 1 and word >> 56 & 7 == 0]
    expect("strip ends", strip_ends, [58 * 9 - 1, 61 * 9 - 1])
    expect("level end", [n for n, word in enumerate(beats) if word >> 60 & 1], range(len(beats) - 7, len(beats)))
    level = Level(first, second, None, 1, 0)
    check_prefixes(level)
    expect("identity warp", warp(level), second)
    cost = correlate(level.first, warp(level))
    expect("centre cost", cost[4, 30, 3, 3], np.sum(first[4, 30] * second[4, 30]))
    expect("outside", cost[0, 0, 0, 0], 0)
    expect("first pixel", dependencies(level)[0], (0, FILL_ROW * 9 - 1, NONE))

    # the clamp flag: B only, samples of the shared columns counted in each strip
    flow = np.zeros((5, 31, 2), dtype=np.int64)
    level = Level(first, second, flow, 3, 9, stepping="B")
    expect("no clamp", (clamp_events(level), irq_status(level)), (0, 1))
    flow[2, 27, 0] = 700
    level = Level(first, second, flow, 3, 9, stepping="B")
    expect("clamps in both strips", (clamp_events(level), irq_status(level)), (6, 3))
    level = Level(first, second, flow, 3, 9)
    expect("no flag in A", irq_status(level), 1)
    flow = rng.randint(-600, 600, size=(5, 31, 2))
    costs = [quantized_costs(Level(first, second, flow, 3, 9, stepping)) for stepping in STEPPINGS]
    expect("rounding changes costs", np.any(costs[0] != costs[1]), True)
    print("self-test passed")


# bench cases outside model/gen_cases.py

def write_case(name, seed, width, height, scale, shift):
    """Write a random level that is not the coarsest into tests/cases/<name>/
    through model/gen_cases.py, with a header that gives this command."""
    import gen_cases
    gen_cases.HEADER = ("// generated by model/kafue_model.py --case %s %d %d %d %d %d, do not edit\n"
                        % (name, seed, width, height, scale, shift))
    gen_cases.generate(name, dict(seed=seed, width=width, height=height, coarsest=False, scale=scale, shift=shift))


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    elif sys.argv[1:2] == ["--case"] and len(sys.argv) == 8:
        write_case(sys.argv[2], *(int(value) for value in sys.argv[3:]))
    else:
        sys.exit("usage: kafue_model.py --self-test")
