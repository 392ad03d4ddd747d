#!/usr/bin/env python3
"""Write the testbench's input beats and expected words into tests/cases/."""

import argparse
import collections
import math
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import truss_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SUPERSAMPLE = 4
PIXEL_CLOCK_RATIO = 130 / 100

# A frame of a case, with the beats sent before its packet and an optional
# packet of its own in place of the plain one
Frame = collections.namedtuple("Frame", "config pixels before packet", defaults=((), None))


# Drawing


class Canvas:
    """Grey-scale picture drawn with anti-aliased shapes."""

    def __init__(self, height, background):
        self.height = height
        self.image = np.array(background, dtype=np.float64)

    def blend(self, left, top, right, bottom, inside, level):
        left = max(int(math.floor(left)), 0)
        top = max(int(math.floor(top)), 0)
        right = min(int(math.ceil(right)), model.WIDTH)
        bottom = min(int(math.ceil(bottom)), self.height)
        if left >= right or top >= bottom:
            return
        offsets = (np.arange(SUPERSAMPLE) + 0.5) / SUPERSAMPLE
        xs = (np.arange(left, right)[:, None] + offsets[None, :]).ravel()
        ys = (np.arange(top, bottom)[:, None] + offsets[None, :]).ravel()
        grid_x, grid_y = np.meshgrid(xs, ys)
        mask = inside(grid_x, grid_y).astype(np.float64)
        cover = mask.reshape(bottom - top, SUPERSAMPLE, right - left, SUPERSAMPLE).mean(axis=(1, 3))
        region = self.image[top:bottom, left:right]
        region += cover * (level - region)

    def polygon(self, points, level):
        points = np.array(points, dtype=np.float64)
        if self.signed_area(points) < 0:
            points = points[::-1]
        edges = list(zip(points, np.roll(points, -1, axis=0)))

        def inside(x, y):
            result = np.ones(x.shape, dtype=bool)
            for (x0, y0), (x1, y1) in edges:
                result &= (x1 - x0) * (y - y0) - (y1 - y0) * (x - x0) >= 0
            return result

        self.blend(points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max(), inside, level)

    @staticmethod
    def signed_area(points):
        x, y = points[:, 0], points[:, 1]
        return 0.5 * np.sum(x * np.roll(y, -1) - np.roll(x, -1) * y)

    def bar(self, x0, y0, x1, y1, width, level):
        length = math.hypot(x1 - x0, y1 - y0) or 1.0
        nx, ny = -(y1 - y0) / length * width / 2, (x1 - x0) / length * width / 2
        self.polygon([(x0 + nx, y0 + ny), (x1 + nx, y1 + ny), (x1 - nx, y1 - ny), (x0 - nx, y0 - ny)], level)

    def box(self, cx, cy, width, height, angle, level):
        c, s = math.cos(angle), math.sin(angle)
        corners = [(-width / 2, -height / 2), (width / 2, -height / 2), (width / 2, height / 2), (-width / 2, height / 2)]
        self.polygon([(cx + c * u - s * v, cy + s * u + c * v) for u, v in corners], level)

    def ring(self, cx, cy, outer, inner, level):
        def inside(x, y):
            distance = (x - cx) ** 2 + (y - cy) ** 2
            return (distance <= outer * outer) & (distance >= inner * inner)

        self.blend(cx - outer, cy - outer, cx + outer, cy + outer, inside, level)

    def pixels(self, noise=0.0, rng=None):
        image = self.image
        if noise:
            image = image + rng.normal(0.0, noise, image.shape)
        return np.clip(np.rint(image), 0, 255).astype(np.int64)


def dense_texture(height, seed, objects_per_line=6.0, noise=1.5):
    """Parts, plates, bars, wires and holes of varied contrast on a lit bench."""
    rng = np.random.default_rng(seed)
    x = np.arange(model.WIDTH)[None, :]
    y = np.arange(height)[:, None]
    light = 90 + 40 * np.sin(x / 173.0 + seed) + 0.6 * y + 0 * x
    canvas = Canvas(height, light)

    # Plates first, so that smaller parts lie on top of them
    for _ in range(int(height * 0.6)):
        canvas.box(rng.uniform(0, model.WIDTH), rng.uniform(-8, height + 8),
                   rng.uniform(40, 200), rng.uniform(12, 60), 0.0, rng.integers(0, 256))

    for _ in range(int(objects_per_line * height)):
        kind = rng.choice(["box", "bar", "wire", "hole"], p=[0.3, 0.3, 0.25, 0.15])
        level = rng.integers(0, 256)
        cx = rng.uniform(-20, model.WIDTH + 20)
        cy = rng.uniform(-8, height + 8)
        if kind == "box":
            canvas.box(cx, cy, rng.uniform(6, 50), rng.uniform(4, 30), rng.uniform(0, math.pi), level)
        elif kind in ("bar", "wire"):
            angle = rng.uniform(0, math.pi)
            length = rng.uniform(20, 300) if kind == "bar" else rng.uniform(30, 400)
            width = rng.uniform(3, 10) if kind == "bar" else rng.uniform(1, 2.5)
            dx, dy = math.cos(angle) * length / 2, math.sin(angle) * length / 2
            canvas.bar(cx - dx, cy - dy, cx + dx, cy + dy, width, level)
        else:
            outer = rng.uniform(2, 12)
            canvas.ring(cx, cy, outer, rng.uniform(0, outer * 0.7), level)
    return canvas.pixels(noise, rng)


def noise_frame(height, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, size=(height, model.WIDTH), dtype=np.int64) * 255


# Directed head-on picture


def headon_picture():
    """Plate, two faint ridges with two strong spots each, and a vertical bar.

    Every edge is a single row or column at mid level between a dark and a
    bright side, so its gradient ridge is one pixel wide. The plate's top and
    bottom edges lie on grid rows and put an anchor on every grid pixel. A
    faint ridge passes the anchor test only at its two strong spots, and it
    ends soon after the second, so the second walk turns west early and meets
    the first walk head-on.
    """
    dark, bright = 20, 220
    image = np.full((16, model.WIDTH), dark, dtype=np.int64)

    # Plate from row 4 to row 12
    image[4, 40:241] = 120
    image[5:12, 40:241] = bright
    image[12, 40:241] = 120
    image[4:13, 40] = 120
    image[4:13, 240] = 120

    # Faint steps on rows 8 and 12, strong only near two spots each
    x = np.arange(model.WIDTH)
    for row, first, last, spots in ((8, 280, 360, (304, 344)), (12, 500, 588, (540, 576))):
        contrast = 40 + sum(160 * np.exp(-((x - centre) / 6.0) ** 2) for centre in spots)
        span = slice(first, last + 1)
        image[row, span] = dark + np.rint(contrast[span] / 2).astype(np.int64)
        image[row + 1:16, span] = dark + np.rint(contrast[span]).astype(np.int64)

    # Vertical bar from x = 400 to x = 480
    image[:, 400] = 120
    image[:, 401:481] = bright
    image[:, 480] = 120
    return image


def bends_picture():
    """Sloped faint edges with one strong spot each, bent 23 to 31 pixels east of it.

    The spot is the only anchor of its edge, on a grid pixel. The walk east
    fits the straight part, misfits after the bend and parks the anchor
    segment with a sum of u from 300 to 496, and the walk west then brings
    it back for the pixels beyond the spot, which continue the edge at a
    slightly different slope.
    """
    dark = 20
    image = np.full((16, model.WIDTH), dark, dtype=np.int64)
    shapes = (
        (15, -0.049, -0.159, 23, 0.692),
        (10, 0.107, 0.100, 25, -0.828),
        (8, -0.111, -0.098, 31, 0.839),
        (14, -0.031, -0.096, 28, 0.520),
        (15, -0.179, -0.187, 24, 0.729),
        (10, 0.138, 0.083, 28, -0.725),
        (7, -0.029, -0.128, 30, 0.556),
        (11, 0.152, 0.198, 31, -0.917),
    )
    spot_row = 8
    for index, (west, slope_west, slope, bend, slope_bent) in enumerate(shapes):
        spot = 24 + 76 * index
        columns = np.arange(spot - west, spot + bend + 11)
        offset = columns - spot
        rows = np.where(offset <= 0, slope_west * offset,
                        np.where(offset <= bend, slope * offset, slope * bend + slope_bent * (offset - bend)))
        rows = np.clip(np.rint(spot_row + rows).astype(np.int64), 0, 14)
        contrast = 40 + 160 * np.exp(-(offset / 6.0) ** 2)
        for column, row, level in zip(columns, rows, contrast):
            image[row, column] = dark + int(round(level / 2))
            image[row + 1:16, column] = dark + int(round(level))
    return image


# Case files


def write_case(name, frames, lanes, directory):
    beats = []
    for frame in frames:
        beats.extend(frame.before)
        beats.extend(frame.packet or model.packet_beats(frame.config))
        beats.extend(model.pixel_beats(frame.pixels))
    results = model.run_stream(beats, lanes)
    if len(results) != len(frames):
        raise RuntimeError(f"{name}: {len(results)} frames parsed, {len(frames)} written")

    with open(os.path.join(directory, name + ".beats"), "w") as handle:
        handle.write(model.HEADER + "\n")
        handle.writelines(f"{value:03x}\n" for value in beats)
        handle.write(f"{model.BEAT_END:03x}\n")
    words = model.stream_words(results)
    with open(os.path.join(directory, name + ".words"), "w") as handle:
        handle.write(model.HEADER + "\n")
        handle.writelines(f"{value:016x}\n" for value in words)
        handle.write(f"{model.WORD_END:016x}\n")
    return beats, words, results


def core_cycles(frames, results):
    """Rough core-cycle length of a case with a beat in every clk_pix cycle.

    A half is walked once its rows and three rows below it are in, after the
    walk of the half before it. The fill of a half waits for the walk of the
    half two before it, because the band holds two halves.
    """
    line = model.WIDTH * PIXEL_CLOCK_RATIO
    time = 0.0
    walks = []
    for frame, result in zip(frames, results):
        config = frame.config
        time += (len(frame.before) + 8) * PIXEL_CLOCK_RATIO
        for index, half in enumerate(result.halves):
            if len(walks) >= 2:
                time = max(time, walks[-2])
            time += min(model.HALF_ROWS, config.frame_height - index * model.HALF_ROWS) * line
            start = max(time + 3 * line, walks[-1] if walks else 0.0)
            walks.append(start + half.cycles)
    return int(max(time, walks[-1]))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("--lanes", type=int, help="walk lanes (default: LANES of rtl/truss_pkg.sv)")
    parser.add_argument("--directory", default=CASES)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    lanes = args.lanes or model.read_lanes()
    os.makedirs(args.directory, exist_ok=True)
    selected = args.names or list(CASE_LIST)

    print(f"lanes {lanes}")
    print(f"{'case':10} {'beats':>7} {'words':>6} {'walked':>7} {'cycles':>7} {'core':>7}")
    for name in selected:
        frames = CASE_LIST[name]()
        beats, words, results = write_case(name, frames, lanes, args.directory)
        walked = sum(result.walked for result in results)
        cycles = sum(result.cycles for result in results)
        print(f"{name:10} {len(beats):7} {len(words):6} {walked:7} {cycles:7} {core_cycles(frames, results):7}")


# Cases


def stray_beats():
    """Beats the core must drop between frames: pixels and three bad packets."""
    short = model.packet_beats(model.Config(1, 1, 1, 1, 1, 5))
    cut = model.packet_beats(model.Config(2, 2, 2, 2, 2, 5))
    zero = model.packet_beats(model.Config(3, 3, 3, 3, 3, 0))
    return ([model.beat(0x55), model.beat(0xAA, 0, 1)] + short[:6] + short[7:]
            + cut[:5] + [model.beat(0x33)] + cut[5:] + zero)


def unused_bits(config):
    """A packet with every unused bit set, which the core must ignore."""
    data = config.packet()
    for index, mask in ((2, 0xF0), (5, 0xFC), (7, 0xFC)):
        data[index] |= mask
    return [model.beat(value, 1, int(index == 7)) for index, value in enumerate(data)]


def case_dense():
    return [Frame(model.Config(6, 2, 4, 4, 10, 48), dense_texture(48, 11))]


def case_virus():
    # Scan interval 1 makes every pixel a grid pixel, so the scanner reads five banks for each of them and the walk
    # engine stays busy through about two thirds of the frame. It gives more power than any grid that raises the
    # anchor share.
    return [Frame(model.Config(1, 0, 1, 2, 3, 48), noise_frame(48, 3))]


def case_headon():
    return [Frame(model.Config(6, 12, 4, 4, 4, 16), headon_picture())]


def case_configs():
    last = model.Config(12, 6, 0, 2, 266, 9)
    return [
        Frame(model.Config(8, 3, 3, 4, 12, 20), dense_texture(20, 21)),
        Frame(model.Config(4, 1, 2, 8, 6, 16), dense_texture(16, 22, 3.0), stray_beats()),
        Frame(last, dense_texture(9, 23), packet=unused_bits(last)),
    ]


def line_picture():
    """One line of plates with a mid-level pixel on every edge, each on a grid column."""
    levels = np.where((np.arange(model.WIDTH) // 40) % 2, 200, 60)
    edges = np.arange(40, model.WIDTH, 40)
    levels[edges] = 130
    return levels[None, :].astype(np.int64)


def case_heights():
    # A one-line frame has no vertical gradient, so every walk is its anchor
    # alone and min_length 1 lets those segments out
    return [
        Frame(model.Config(8, 2, 4, 4, 8, 40), dense_texture(40, 31, 4.0)),
        Frame(model.Config(8, 2, 4, 4, 1, 1), line_picture()),
        Frame(model.Config(8, 2, 4, 4, 8, 17), dense_texture(17, 33, 4.0)),
    ]


def case_small():
    return [Frame(model.Config(8, 3, 4, 4, 8, 16), dense_texture(16, 41, 2.0))]


def case_pressure():
    return [Frame(model.Config(6, 1, 3, 0, 1, 16), dense_texture(16, 51))]


def case_packet():
    # The second packet is the one cut by the resets, and its one line is dropped
    return [
        Frame(model.Config(8, 3, 4, 4, 8, 8), dense_texture(8, 61, 2.0)),
        Frame(model.Config(10, 5, 2, 6, 20, 1), line_picture()),
        Frame(model.Config(6, 12, 4, 4, 4, 16), bends_picture()),
    ]


def case_full():
    # The one-line frame gives a segment for every anchor, which fills the output while m_seg_tready is low
    return [
        Frame(model.Config(8, 2, 4, 4, 1, 1), line_picture()),
        Frame(model.Config(6, 2, 3, 4, 4, 8), dense_texture(8, 73, 4.0)),
    ]


CASE_LIST = {
    "dense": case_dense,
    "virus": case_virus,
    "configs": case_configs,
    "heights": case_heights,
    "headon": case_headon,
    "small": case_small,
    "pressure": case_pressure,
    "packet": case_packet,
    "full": case_full,
}


if __name__ == "__main__":
    main()
