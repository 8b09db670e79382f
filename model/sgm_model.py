#!/usr/bin/env python3
"""Pterosaur-SGM reference model"""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

MASK32 = (1 << 32) - 1
IDENTITY_TRACK = (0, 65536, 0, 0, 0, 0)

POPCOUNT8 = np.array([bin(value).count("1") for value in range(256)], dtype=np.int32)


@dataclass
class Config:
    width: int = 640
    height: int = 480
    p1: int = 10
    p2: int = 60
    track_left: tuple = IDENTITY_TRACK
    track_right: tuple = IDENTITY_TRACK


@dataclass
class FrameResult:
    words: np.ndarray
    rect_left: np.ndarray = field(default=None)
    rect_right: np.ndarray = field(default=None)


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def to_signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & (1 << 15) else value


def run_track(coefficients, width):
    """Run one source track by forward differences with 32-bit wrap."""
    x0, x1, x2, y0, y1, y2 = (to_signed32(c) for c in coefficients)
    ax = np.zeros(width, dtype=np.int64)
    ay = np.zeros(width, dtype=np.int64)
    pos_x, step_x = x0, x1
    pos_y, step_y = y0, y1
    for x in range(width):
        ax[x] = pos_x
        ay[x] = pos_y
        pos_x = to_signed32(pos_x + step_x)
        step_x = to_signed32(step_x + x2)
        pos_y = to_signed32(pos_y + step_y)
        step_y = to_signed32(step_y + y2)
    return ax, ay


def rectify(image, coefficients, offsets, width, height):
    """Rectify one camera frame; offsets holds one signed 16-bit value a row."""
    image = np.asarray(image, dtype=np.int64)
    ax, ay = run_track(coefficients, width)

    # source position in 1/16 pixel
    sx = ax >> 12
    xi = sx >> 4
    fx = sx & 15
    low_x = xi < 0
    high_x = xi >= width - 1
    xi = np.where(low_x, 0, np.where(high_x, width - 1, xi))
    fx = np.where(low_x | high_x, 0, fx)
    xi_next = np.minimum(xi + 1, width - 1)

    rect = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        offset = to_signed16(int(offsets[y]))
        sy = 16 * y + (ay >> 12) + offset
        yi = sy >> 4
        fy = sy & 15

        # clamp to the row window and the frame
        low = max(0, y - 7)
        high = min(height - 1, y + 8)
        low_y = yi < low
        high_y = yi >= high
        yi = np.where(low_y, low, np.where(high_y, high, yi))
        fy = np.where(low_y | high_y, 0, fy)
        yi_next = np.minimum(yi + 1, height - 1)

        # bilinear interpolation with rounding
        p00 = image[yi, xi]
        p01 = image[yi, xi_next]
        p10 = image[yi_next, xi]
        p11 = image[yi_next, xi_next]
        h0 = p00 * (16 - fx) + p01 * fx
        h1 = p10 * (16 - fx) + p11 * fx
        v = h0 * (16 - fy) + h1 * fy
        rect[y] = (v + 128) >> 8
    return rect


def census(rect):
    """7 x 7 census descriptors with the frame mask, (-3, -3) in bit 47."""
    height, width = rect.shape
    padded = np.full((height + 6, width + 6), -1, dtype=np.int64)
    padded[3:3 + height, 3:3 + width] = rect
    descriptor = np.zeros((height, width), dtype=np.uint64)
    bit = 47
    for j in range(-3, 4):
        for i in range(-3, 4):
            if i == 0 and j == 0:
                continue
            neighbour = padded[3 + j:3 + j + height, 3 + i:3 + i + width]
            # padding is -1, so a neighbour outside the frame never sets its bit
            less = (neighbour >= 0) & (neighbour < rect)
            descriptor |= less.astype(np.uint64) << np.uint64(bit)
            bit -= 1
    return descriptor


def popcount64(values):
    as_bytes = values.astype(np.uint64).view(np.uint8).reshape(values.shape + (8,))
    return POPCOUNT8[as_bytes].sum(axis=-1)


def matching_costs(left_descriptor, right_descriptor, disparities):
    height, width = left_descriptor.shape
    costs = np.zeros((height, width, disparities), dtype=np.int64)
    for d in range(disparities):
        shifted = np.zeros_like(right_descriptor)
        shifted[:, d:] = right_descriptor[:, :width - d] if d < width else 0
        costs[:, :, d] = popcount64(left_descriptor ^ shifted)
    return costs


def path_step(previous, cost, p1, p2):
    """One step of the path recurrence; the last axis is the disparity."""
    minimum = previous.min(axis=-1, keepdims=True)
    best = np.minimum(previous, minimum + p2)
    best[..., 1:] = np.minimum(best[..., 1:], previous[..., :-1] + p1)
    best[..., :-1] = np.minimum(best[..., :-1], previous[..., 1:] + p1)
    return np.minimum(255, cost + best - minimum)


def aggregate(costs, p1, p2):
    height, width, _ = costs.shape

    # left to right, all rows at once
    left_right = np.zeros_like(costs)
    left_right[:, 0] = costs[:, 0]
    for x in range(1, width):
        left_right[:, x] = path_step(left_right[:, x - 1], costs[:, x], p1, p2)

    # top down, all columns at once
    top_down = np.zeros_like(costs)
    top_down[0] = costs[0]
    for y in range(1, height):
        top_down[y] = path_step(top_down[y - 1], costs[y], p1, p2)
    return left_right, top_down


def output_words(left_right, top_down, disparities):
    height, width, _ = left_right.shape
    total = left_right + top_down
    disparity = total.argmin(axis=-1)
    cost = np.minimum(255, total.min(axis=-1))

    # valid where both census windows lie inside the frame for every disparity
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    valid = (rows >= 3) & (rows <= height - 4) & (columns >= disparities + 2) & (columns <= width - 4)
    return (disparity | (valid.astype(np.int64) << 6) | (cost << 7)).astype(np.uint16)


def engine_frame(config, offsets, left, right, disparities=32, keep_rectified=False):
    """Output words (height x width) of one whole frame.

    offsets holds the 32-bit table entries of rows 0 to height - 1, left offset
    in bits 15:0 and right offset in bits 31:16.
    """
    width, height = config.width, config.height
    entries = np.asarray(offsets, dtype=np.int64)[:height]
    rect_left = rectify(left, config.track_left, entries & 0xFFFF, width, height)
    rect_right = rectify(right, config.track_right, (entries >> 16) & 0xFFFF, width, height)
    costs = matching_costs(census(rect_left), census(rect_right), disparities)
    left_right, top_down = aggregate(costs, config.p1 & 0xFF, config.p2 & 0xFF)
    words = output_words(left_right, top_down, disparities)
    if keep_rectified:
        return FrameResult(words, rect_left, rect_right)
    return FrameResult(words)


def abandoned_rows(step):
    """Output rows of a frame abandoned during row step `step`."""
    return max(0, step - 2)


def abandoned_frame(words, step):
    """An abandoned frame is the prefix of rows that its last step completed."""
    return words[:abandoned_rows(step)]


def beats(image):
    """Camera beats of a frame: two pixels a beat, even column in the low byte."""
    image = np.asarray(image, dtype=np.uint16)
    return (image[:, 0::2] | (image[:, 1::2] << 8)).reshape(-1)


# self-test

def textured_image(rng, height, width):
    return rng.integers(0, 256, size=(height, width), dtype=np.int64)


def check(name, condition):
    print(f"  {'ok  ' if condition else 'FAIL'} {name}")
    return bool(condition)


def self_test():
    rng = np.random.default_rng(7)
    results = []
    print("model self-test")

    # check the track by forward differences against the closed form
    coefficients = (0x7FFF0000, 0x7FFFFFFF, 0x40000000, -5, 3, -1 & MASK32)
    ax, ay = run_track(coefficients, 5)
    closed_x = [to_signed32(0x7FFF0000 + x * 0x7FFFFFFF + 0x40000000 * x * (x - 1) // 2) for x in range(5)]
    closed_y = [to_signed32(-5 + 3 * x - x * (x - 1) // 2) for x in range(5)]
    results.append(check("track wraps at 32 bits", list(ax) == closed_x and list(ay) == closed_y))

    # check that the identity track returns the source image
    width, height = 64, 16
    image = textured_image(rng, height, width)
    rect = rectify(image, IDENTITY_TRACK, np.zeros(height), width, height)
    results.append(check("identity track gives the source", np.array_equal(rect, image)))

    # check a half-pixel shift in both axes against the rounded mean
    track = (8 << 12, 65536, 0, 8 << 12, 0, 0)
    rect = rectify(image, track, np.zeros(height), width, height)
    mean = (image[:-1, :-1] + image[:-1, 1:] + image[1:, :-1] + image[1:, 1:] + 2) >> 2
    results.append(check("half-pixel shift rounds the mean", np.array_equal(rect[:-1, :-1], mean)))

    # check a quarter-pixel weight by hand
    flat = np.zeros((height, width), dtype=np.int64)
    flat[:, 1::2] = 200
    track = (4 << 12, 65536, 0, 0, 0, 0)
    rect = rectify(flat, track, np.zeros(height), width, height)
    results.append(check("quarter-pixel weight", rect[5, 0] == (200 * 4 * 16 + 128) >> 8 and rect[5, 1] == (200 * 12 * 16 + 128) >> 8))

    # check the clamps at the left edge, the right edge and the row window
    track = (-(40 << 16), 65536, 0, 0, 0, 0)
    rect = rectify(image, track, np.zeros(height), width, height)
    results.append(check("track left of the frame clamps to column 0", np.array_equal(rect[:, :40], np.repeat(image[:, :1], 40, axis=1))))
    track = (width << 16, 0, 0, 0, 0, 0)
    rect = rectify(image, track, np.zeros(height), width, height)
    results.append(check("track right of the frame clamps to the last column", np.array_equal(rect, np.repeat(image[:, -1:], width, axis=1))))
    offsets = np.full(height, 20 * 16)
    rect = rectify(image, IDENTITY_TRACK, offsets, width, height)
    expected_rows = [min(height - 1, y + 8) for y in range(height)]
    results.append(check("offset below the window clamps to row y + 8", np.array_equal(rect, image[expected_rows])))
    offsets = np.full(height, (-9 * 16) & 0xFFFF)
    rect = rectify(image, IDENTITY_TRACK, offsets, width, height)
    expected_rows = [max(0, y - 7) for y in range(height)]
    results.append(check("offset above the window clamps to row y - 7", np.array_equal(rect, image[expected_rows])))

    # check census bits at the corner and in a flat image
    rect = np.zeros((8, 8), dtype=np.int64)
    rect[0, 0] = 9
    descriptor = census(rect)
    results.append(check("corner census counts 15 inside neighbours", popcount64(descriptor)[0, 0] == 15))
    results.append(check("flat image has empty descriptors", not census(np.full((8, 8), 5)).any()))
    rect = np.zeros((7, 7), dtype=np.int64)
    rect[3, 3] = 1
    rect[0, 0] = 1
    results.append(check("window corner (-3, -3) is bit 47", int(census(rect)[3, 3]) == ((1 << 48) - 1) & ~(1 << 47)))

    # check the path recurrence against a hand-worked vector
    previous = np.array([0, 10, 20, 30])
    cost = np.array([5, 5, 5, 5])
    results.append(check("path step by hand", list(path_step(previous, cost, 3, 8)) == [5, 8, 13, 13]))
    previous = np.array([0, 255, 255, 255])
    cost = np.array([48, 48, 48, 48])
    results.append(check("path step saturates at 255", list(path_step(previous, cost, 250, 255)) == [48, 255, 255, 255]))
    previous = np.array([0, 100, 100])
    results.append(check("path step limited by P2", list(path_step(previous, np.zeros(3, dtype=np.int64), 50, 60)) == [0, 50, 60]))

    # check the winner, the tie rule and the word layout
    left_right = np.array([[[9, 3, 3, 7]]])
    top_down = np.array([[[0, 1, 1, 0]]])
    word = output_words(left_right, top_down, 4)[0, 0]
    results.append(check("tie goes to the smaller disparity", word == (1 | (4 << 7))))
    left_right = np.array([[[200, 255]]])
    top_down = np.array([[[100, 255]]])
    word = output_words(left_right, top_down, 2)[0, 0]
    results.append(check("cost saturates at 255", word == (255 << 7)))

    # check a constant shift on a textured pair
    width, height, shift = 96, 16, 11
    scene = textured_image(rng, height, width + shift)
    left = scene[:, :width]
    right = scene[:, shift:shift + width]
    config = Config(width=width, height=height)
    words = engine_frame(config, np.zeros(height, dtype=np.int64), left, right).words
    valid = (words >> 6) & 1
    disparity = words & 63
    results.append(check("valid flag region", valid.sum() == (height - 6) * (width - 4 - 34 + 1)))
    results.append(check(f"constant shift gives disparity {shift}", np.all(disparity[valid == 1] == shift)))
    results.append(check("bit 15 is zero", not (words & 0x8000).any()))

    # check the right offset is taken from bits 31:16
    left = textured_image(rng, height, width)
    right = np.roll(left, 2, axis=0)
    right[:2] = textured_image(rng, 2, width)
    offsets = np.full(height, (2 * 16) << 16)
    words = engine_frame(config, offsets, left, right).words
    inner = words[3:height - 5, 34:width - 3]
    results.append(check("right offset of two rows aligns the pair", np.all(inner & 63 == 0)))

    failed = results.count(False)
    print(f"model self-test: {len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
