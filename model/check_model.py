#!/usr/bin/env python3
"""Self-checks of the reference model against the interface specification."""

import argparse
import collections
import itertools
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import truss_model as model  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# Geometry


def check_banks():
    for x in range(-1, model.WIDTH + 1):
        for r in range(-1, model.HALF_ROWS + 1):
            for direction in model.FORWARD:
                positions = [(x, r)] + model.forward_of((x, r), direction)
                banks = {model.bank_of(*position) for position in positions}
                check(len(banks) == 4, f"step banks not distinct at {x},{r} {direction}")
            scan = [(x, r)] + [(x + dx, r + dr) for dx, dr in model.SCAN_NEIGHBOURS]
            check(len({model.bank_of(*position) for position in scan}) == 5, f"scanner banks not distinct at {x},{r}")
    return "bank distinctness: every step (4 banks) and scanner request (5 banks), x -1..640, r -1..16"


# Front end against the formulas written out per pixel


def direct_front_end(pixels, grad_threshold):
    height = pixels.shape[0]
    weights = (1, 4, 6, 4, 1)

    def cx(x):
        return min(max(x, 0), model.WIDTH - 1)

    def cy(y):
        return min(max(y, 0), height - 1)

    smooth = np.zeros(pixels.shape, dtype=np.int64)
    for y in range(height):
        for x in range(model.WIDTH):
            total = 0
            for i in range(5):
                for j in range(5):
                    total += weights[i] * weights[j] * int(pixels[cy(y + j - 2), cx(x + i - 2)])
            smooth[y, x] = (total + 128) >> 8

    def s(x, y):
        return int(smooth[cy(y), cx(x)])

    mag = np.zeros(pixels.shape, dtype=np.int64)
    direction = np.zeros(pixels.shape, dtype=np.int64)
    for y in range(height):
        for x in range(model.WIDTH):
            gx = s(x + 1, y - 1) + 2 * s(x + 1, y) + s(x + 1, y + 1) - s(x - 1, y - 1) - 2 * s(x - 1, y) - s(x - 1, y + 1)
            gy = s(x - 1, y + 1) + 2 * s(x, y + 1) + s(x + 1, y + 1) - s(x - 1, y - 1) - 2 * s(x, y - 1) - s(x + 1, y - 1)
            raw = (abs(gx) + abs(gy)) >> 3
            mag[y, x] = raw if raw >= grad_threshold else 0
            direction[y, x] = int(abs(gx) >= abs(gy))
    return mag, direction


def check_front_end():
    rng = np.random.default_rng(5)
    for height in (1, 2, 3, 6):
        pixels = rng.integers(0, 256, size=(height, model.WIDTH))
        pixels[:, 100:300] = rng.integers(0, 2, size=(height, 200)) * 255
        for threshold in (0, 7):
            mag, direction = model.front_end(pixels, threshold)
            expected_mag, expected_dir = direct_front_end(pixels, threshold)
            check(np.array_equal(mag, expected_mag), f"front end mag differs, height {height}")
            check(np.array_equal(direction, expected_dir), f"front end dir differs, height {height}")
    return "front end: vectorised against per-pixel formulas, heights 1, 2, 3 and 6, thresholds 0 and 7"


# Fitter against floating-point least squares


def check_fitter():
    rng = np.random.default_rng(7)
    tested = 0
    for _ in range(3000):
        count = int(rng.integers(2, 12))
        fit_error = int(rng.integers(0, 12))
        vertical = bool(rng.integers(0, 2))
        us = np.cumsum(rng.integers(1, 3, size=count + 1)) * rng.choice([-1, 1])
        vs = np.cumsum(rng.integers(-1, 2, size=count + 1))
        positions = [(int(v), int(u)) if vertical else (int(u), int(v)) for u, v in zip(us, vs)]
        segment = model.Segment(positions[0], vertical)
        for position in positions[:-1]:
            segment.add(position, 1)
        pu = np.array([segment.coordinates(p)[0] for p in positions[:-1]], dtype=float)
        pv = np.array([segment.coordinates(p)[1] for p in positions[:-1]], dtype=float)
        slope, offset = np.polyfit(pu, pv, 1)
        u, v = segment.coordinates(positions[-1])
        distance = abs(v - (offset + slope * u))
        limit = fit_error / 4
        if abs(distance - limit) < 1e-6:
            continue
        tested += 1
        check(segment.fits(positions[-1], fit_error) == (distance <= limit),
              f"fit test differs from least squares: {positions} fit_error {fit_error}")
    return f"fitter: integer test against floating-point least squares on {tested} random tests"


# Stream parsing


def check_stream():
    config = model.Config(5, 2, 3, 4, 7, 2)
    frame = np.arange(2 * model.WIDTH).reshape(2, model.WIDTH) % 256
    good = model.packet_beats(config)
    short = good[:6] + [good[7]]
    long = good[:7] + [model.beat(0, 1, 0)] + [good[7]]
    cut = good[:4] + [model.beat(9)] + good[4:]
    early_last = good[:3] + [good[3] | 0x100] + good[4:]
    zero = model.packet_beats(model.Config(5, 2, 3, 4, 7, 0))
    beats = (short + long + cut + early_last + zero + [model.beat(1), model.beat(2, 0, 1)]
             + good + model.pixel_beats(frame))
    frames = model.parse_stream(beats)
    check(len(frames) == 1, f"stream: {len(frames)} frames parsed from one good packet among bad ones")
    if frames:
        check(np.array_equal(frames[0][1], frame), "stream: frame pixels differ")
        check(frames[0][0].frame_height == 2, "stream: wrong configuration applied")

    # tuser and tlast inside an open frame are pixel data
    pixels = model.pixel_beats(frame)
    pixels[5] |= 0x300
    frames = model.parse_stream(good + pixels)
    check(len(frames) == 1 and frames[0][1][0, 5] == frame[0, 5], "stream: tuser inside a frame not ignored")
    return "stream: short, long, cut, early-tlast and zero-height packets discarded, stray beats dropped"


# Walk engine invariants


def check_walk(name, walk, lanes):
    events = walk.events
    taken = {}
    for cycle, lane, position, _ in events["take"]:
        check(position not in taken, f"{name}: {position} taken twice")
        taken[position] = (cycle, lane)
        check(walk.inside(position) and walk.mag_at(position) > 0, f"{name}: {position} taken but not an edge pixel")

    # Every taken pixel ends up marked, exactly once, by the lane that took it
    marks = collections.Counter()
    for cycle, lane, position in events["mark"]:
        marks[position] += 1
        check(position in taken and taken[position][1] == lane and taken[position][0] < cycle,
              f"{name}: mark of {position} in cycle {cycle} without a take")
    for position in taken:
        check(marks[position] == 1, f"{name}: {position} marked {marks[position]} times")
        check(walk.used_at(position) == 1, f"{name}: {position} taken but not marked at the end")

    # Grants: four or five distinct banks, never the reserved one, never shared
    by_cycle = collections.defaultdict(list)
    last_grant = {}
    for cycle, client, banks, granted in events["grant"]:
        check(len(set(banks)) == len(banks) == (5 if client == "scanner" else 4), f"{name}: bad bank set {banks}")
        if not granted:
            continue
        by_cycle[cycle].extend(banks)
        check(model.reserved_bank(cycle) not in banks, f"{name}: reserved bank granted in cycle {cycle}")
        if client != "scanner":
            check(client not in last_grant or cycle - last_grant[client] >= 4,
                  f"{name}: lane {client} granted twice within 4 cycles at {cycle}")
            last_grant[client] = cycle
    for cycle, banks in by_cycle.items():
        check(len(banks) == len(set(banks)), f"{name}: a bank granted twice in cycle {cycle}")

    # Oracle: no claim on a pixel taken before the pick
    for cycle, lane, kind, centre, anchor_claim, choice, _ in events["pick"]:
        for position in (anchor_claim, choice):
            if position is not None and position in taken:
                check(taken[position][0] >= cycle, f"{name}: lane {lane} claims {position} in {cycle}, taken in {taken[position][0]}")

    # A listed pixel is one taken earlier and not yet seen as marked
    for cycle, lane, position, owner in walk.listed_reads:
        check(position in taken and taken[position][0] < cycle and taken[position][1] == owner,
              f"{name}: {position} listed in {cycle} but not taken before")

    # Windows: reads of a taken pixel granted before its mark
    windows = 0
    covered = 0
    listed = {(cycle, lane, position) for cycle, lane, position, _ in walk.listed_reads}
    failed_anchor = {(cycle, lane) for cycle, lane, kind, centre, anchor_claim, choice, _ in events["pick"]
                     if kind == "anchor" and anchor_claim is None}
    for grant, lane, position, used in events["read"]:
        pick = grant + model.DATA_LATENCY
        if used or position not in taken or taken[position][0] >= pick:
            continue
        windows += 1
        if (pick, lane, position) in listed:
            covered += 1
        else:
            check((pick, lane) in failed_anchor, f"{name}: read of {position} granted {grant} by lane {lane} not covered")

    # At most three listed positions a lane
    for lane in walk.lanes:
        check(len(lane.entries) <= 3, f"{name}: lane {lane.index} lists {len(lane.entries)} positions at the end")

    return windows, covered, len(taken)


def list_watch(walk):
    """Wraps listed_positions to check the three-entry limit in every cycle."""
    original = walk.listed_positions

    def watched(cycle):
        result = original(cycle)
        for lane in walk.lanes:
            shown = [entry for entry in lane.entries if entry.expiry is None or entry.expiry >= cycle]
            check(len(shown) <= 3, f"lane {lane.index} lists {len(shown)} positions in cycle {cycle}")
        return result

    walk.listed_positions = watched


def run_walks(name, config, pixels, lanes):
    mag, direction = model.front_end(pixels, config.grad_threshold)
    totals = [0, 0, 0]
    for top in range(0, config.frame_height, model.HALF_ROWS):
        rows = slice(top, min(top + model.HALF_ROWS, config.frame_height))
        walk = model.HalfWalk(mag[rows], direction[rows], config, lanes, record=True)
        list_watch(walk)
        walk.run()
        for index, value in enumerate(check_walk(f"{name} half {top // 16}", walk, lanes)):
            totals[index] += value
        if check(walk.scan_last_grant <= walk.cycles - 4, f"{name}: walk ended before the last scan data"):
            check(all(lane.idle_at(walk.cycles) for lane in walk.lanes) and not walk.queue, f"{name}: walk ended busy")
    windows, covered, walked = totals
    return (f"walk {name}, {lanes} lanes: {walked} pixels taken once and marked once, "
            f"{windows} read-before-mark windows ({covered} excluded by a pick list, the rest at a refused anchor)")


def check_end_rule():
    config = model.Config(0, 0, 8, 4, 1, 16)
    blank = np.zeros((16, model.WIDTH), dtype=np.int64)
    walk = model.run_frame(config, blank, 6).halves[0]
    check(walk.cycles == walk.scan_last_grant + 4, "end rule: blank half does not end 4 cycles after the last grant")
    check(walk.cycles >= len(walk.grid) + 4, "end rule: blank half shorter than its grid")
    return f"end rule: blank half of {len(walk.grid)} grid positions ends at cycle {walk.cycles}, last grant + 4"


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against the specification.")
    parser.add_argument("--lanes", type=int, help="walk lanes (default: LANES of rtl/truss_pkg.sv)")
    args = parser.parse_args()
    lanes = args.lanes or model.read_lanes()

    results = [check_banks(), check_front_end(), check_fitter(), check_stream(), check_end_rule()]
    for name, frames in (("dense", make_cases.case_dense()), ("virus", make_cases.case_virus()),
                         ("headon", make_cases.case_headon())):
        config, pixels = frames[0].config, frames[0].pixels
        for count in sorted({2, lanes}):
            results.append(run_walks(name, config, pixels, count))

    for line in results:
        print(line)
    for message in itertools.islice(failures, 20):
        print("FAIL", message)
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failed checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
