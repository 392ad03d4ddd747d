#!/usr/bin/env python3
"""Truss-LSE reference model: front end, walk engine, fitter and output words."""

import argparse
import collections
import os
import re
import sys

import numpy as np

WIDTH = 640
BANKS = 16
HALF_ROWS = 16
QUEUE_DEPTH = 512
DATA_LATENCY = 3
RESERVED_STEP = 5

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "truss_pkg.sv")

EAST, WEST, SOUTH, NORTH = "east", "west", "south", "north"

# Forward neighbours in order of preference
FORWARD = {
    EAST: ((1, 0), (1, -1), (1, 1)),
    WEST: ((-1, 0), (-1, -1), (-1, 1)),
    SOUTH: ((0, 1), (-1, 1), (1, 1)),
    NORTH: ((0, -1), (-1, -1), (1, -1)),
}

# Walk directions d1 and d2 by anchor dir
WALK_DIRECTIONS = {0: (EAST, WEST), 1: (SOUTH, NORTH)}

SCAN_NEIGHBOURS = ((0, -1), (0, 1), (-1, 0), (1, 0))


def read_lanes(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no LANES parameter in {path}")
    return int(found.group(1))


def bank_of(x, r):
    # Python's modulo is the mathematical one, which is what a 4-bit sum gives
    # for positions outside the half (x = -1 or r = -1)
    return (x + 3 * r) % BANKS


def reserved_bank(cycle):
    return (RESERVED_STEP * cycle) % BANKS


def forward_of(position, direction):
    x, r = position
    return [(x + dx, r + dr) for dx, dr in FORWARD[direction]]


# Configuration and stream


class Config:
    FIELDS = ("grad_threshold", "anchor_threshold", "scan_interval", "fit_error", "min_length", "frame_height")

    def __init__(self, grad_threshold, anchor_threshold, scan_interval, fit_error, min_length, frame_height):
        self.grad_threshold = grad_threshold
        self.anchor_threshold = anchor_threshold
        self.scan_interval = scan_interval
        self.fit_error = fit_error
        self.min_length = min_length
        self.frame_height = frame_height

    @property
    def grid_step(self):
        return self.scan_interval if self.scan_interval else 1

    def packet(self):
        return [
            self.grad_threshold & 0xFF,
            self.anchor_threshold & 0xFF,
            self.scan_interval & 0x0F,
            self.fit_error & 0xFF,
            self.min_length & 0xFF,
            (self.min_length >> 8) & 0x03,
            self.frame_height & 0xFF,
            (self.frame_height >> 8) & 0x03,
        ]

    @classmethod
    def from_packet(cls, data):
        return cls(
            grad_threshold=data[0],
            anchor_threshold=data[1],
            scan_interval=data[2] & 0x0F,
            fit_error=data[3],
            min_length=data[4] | (data[5] & 0x03) << 8,
            frame_height=data[6] | (data[7] & 0x03) << 8,
        )

    def __repr__(self):
        return "Config(" + ", ".join(f"{name}={getattr(self, name)}" for name in self.FIELDS) + ")"


def beat(data, tuser=0, tlast=0):
    return (tuser << 9) | (tlast << 8) | (data & 0xFF)


def packet_beats(config):
    data = config.packet()
    return [beat(value, 1, int(index == len(data) - 1)) for index, value in enumerate(data)]


def pixel_beats(pixels):
    beats = []
    for line in pixels:
        beats.extend(beat(int(value)) for value in line[:-1])
        beats.append(beat(int(line[-1]), 0, 1))
    return beats


def parse_stream(beats):
    """Split a beat list into (config, pixels) frames as frame_control does."""
    frames = []
    run = []
    index = 0
    while index < len(beats):
        value = beats[index]
        index += 1
        tuser = (value >> 9) & 1
        tlast = (value >> 8) & 1
        if not tuser:
            # Between frames a beat with tuser low is dropped and cuts a run
            run = []
            continue
        run.append(value & 0xFF)
        if not tlast:
            continue
        data = run
        run = []
        if len(data) != 8:
            continue
        config = Config.from_packet(data)
        if config.frame_height == 0:
            continue
        count = config.frame_height * WIDTH
        body = beats[index:index + count]
        if len(body) < count:
            raise ValueError("stream ends inside a frame")
        index += count
        pixels = np.array([value & 0xFF for value in body], dtype=np.int64).reshape(config.frame_height, WIDTH)
        frames.append((config, pixels))
    return frames


# Front end


def front_end(pixels, grad_threshold):
    """Return (mag, dir) arrays of a frame, bit-exact to the Processing rules."""
    height, width = pixels.shape
    weights = (1, 4, 6, 4, 1)
    padded = np.pad(pixels.astype(np.int64), 2, mode="edge")

    # Separable Gaussian on clamped pixels
    column = sum(weight * padded[j:j + height, :] for j, weight in enumerate(weights))
    total = sum(weight * column[:, i:i + width] for i, weight in enumerate(weights))
    smooth = (total + 128) >> 8

    # Sobel on clamped smoothed pixels
    s = np.pad(smooth, 1, mode="edge")
    above, middle, below = s[0:height], s[1:height + 1], s[2:height + 2]
    gx = (above[:, 2:] + 2 * middle[:, 2:] + below[:, 2:]
          - above[:, :width] - 2 * middle[:, :width] - below[:, :width])
    gy = (below[:, :width] + 2 * below[:, 1:width + 1] + below[:, 2:]
          - above[:, :width] - 2 * above[:, 1:width + 1] - above[:, 2:])

    raw = (np.abs(gx) + np.abs(gy)) >> 3
    mag = np.where(raw >= grad_threshold, raw, 0)
    direction = (np.abs(gx) >= np.abs(gy)).astype(np.int64)
    return mag, direction


# Fitter


class Segment:
    def __init__(self, origin, vertical, is_anchor=False):
        self.origin = origin
        self.vertical = vertical
        self.is_anchor = is_anchor
        self.n = 0
        self.su = self.sv = self.suu = self.suv = 0
        self.first = None
        self.last = None
        self.last_d1 = None
        self.last_d2 = None

    def coordinates(self, position):
        du = position[0] - self.origin[0]
        dv = position[1] - self.origin[1]
        return (dv, du) if self.vertical else (du, dv)

    def fits(self, position, fit_error):
        if self.n < 2:
            return True
        u, v = self.coordinates(position)
        d = self.n * self.suu - self.su * self.su
        e_term = self.sv * self.suu - self.su * self.suv
        b = self.n * self.suv - self.su * self.sv
        e = d * v - e_term - b * u
        return 4 * abs(e) <= fit_error * d

    def add(self, position, phase):
        u, v = self.coordinates(position)
        self.n += 1
        self.su += u
        self.sv += v
        self.suu += u * u
        self.suv += u * v
        if self.first is None:
            self.first = position
        self.last = position
        if phase == 1:
            self.last_d1 = position
        elif phase == 2:
            self.last_d2 = position

    def endpoints(self):
        if self.is_anchor:
            start = self.last_d2 or self.origin
            end = self.last_d1 or self.origin
            return start, end
        return self.first, self.last


class WalkFitter:
    """Segments of one walk, with the anchor segment kept open through d1."""

    def __init__(self, anchor, anchor_dir, fit_error):
        self.fit_error = fit_error
        self.vertical = anchor_dir == 1
        self.anchor_segment = Segment(anchor, self.vertical, is_anchor=True)
        self.anchor_segment.add(anchor, 0)
        self.anchor_open = True
        self.current = self.anchor_segment
        self.closed = []

    def take(self, position, phase):
        if self.current.fits(position, self.fit_error):
            self.current.add(position, phase)
            return
        if self.current is self.anchor_segment and phase == 1:
            # The anchor segment stays open for the pixels of d2
            pass
        else:
            self.close(self.current)
        self.current = Segment(position, self.vertical)
        self.current.add(position, phase)

    def end_d1(self):
        if self.current is not self.anchor_segment:
            self.close(self.current)
        self.current = self.anchor_segment

    def end_walk(self):
        if self.current is not self.anchor_segment:
            self.close(self.current)
        if self.anchor_open:
            self.close(self.anchor_segment)

    def close(self, segment):
        if segment is self.anchor_segment:
            self.anchor_open = False
        self.closed.append(segment)


# Walk engine


class Request:
    __slots__ = ("kind", "direction", "centre", "mark", "reads", "banks")

    def __init__(self, kind, direction, centre, mark, reads):
        self.kind = kind
        self.direction = direction
        self.centre = centre
        self.mark = mark
        self.reads = reads
        positions = ([mark] if mark is not None else []) + reads
        self.banks = tuple(bank_of(x, r) for x, r in positions)


class Lane:
    def __init__(self, index):
        self.index = index
        self.idle_from = 0
        self.walking = False
        self.request = None
        self.present_from = 0
        self.granted = None
        self.pick_cycle = None
        self.read_used = None
        self.entries = []
        self.anchor = None
        self.anchor_dir = None
        self.phase = 0
        self.fitter = None
        self.busy_from = None

    def idle_at(self, cycle):
        return not self.walking and self.idle_from <= cycle


class Entry:
    __slots__ = ("position", "entered", "expiry")

    def __init__(self, position, entered):
        self.position = position
        self.entered = entered
        self.expiry = None


class HalfWalk:
    """One half walked cycle by cycle; run() returns the segments and counts."""

    def __init__(self, mag, direction, config, lanes, trace=None, record=False):
        self.rows = mag.shape[0]
        self.mag = [list(map(int, row)) for row in mag]
        self.dir = [list(map(int, row)) for row in direction]
        self.used = [bytearray(WIDTH) for _ in range(self.rows)]
        self.config = config
        self.lane_count = lanes
        self.lanes = [Lane(index) for index in range(lanes)]
        self.trace = trace
        self.record = record
        self.events = collections.defaultdict(list) if record else None

        step = config.grid_step
        self.grid = [(x, r) for r in range(0, self.rows, step) for x in range(0, WIDTH, step)]
        self.scan_index = 0
        self.scan_present_from = 0
        self.scan_grants = collections.deque()
        self.scan_last_grant = None
        self.scan_pending = collections.deque()
        self.queue = collections.deque()

        self.walked = 0
        self.segments = []
        self.anchors_pushed = 0
        self.anchors_dropped = 0
        self.all_busy_cycles = 0
        self.busy_lane_cycles = 0
        self.steps_granted = 0
        self.bank_accesses = 0
        self.listed_reads = []

    # Entry access

    def inside(self, position):
        x, r = position
        return 0 <= x < WIDTH and 0 <= r < self.rows

    def mag_at(self, position):
        return self.mag[position[1]][position[0]] if self.inside(position) else 0

    def used_at(self, position):
        return self.used[position[1]][position[0]] if self.inside(position) else 0

    def log(self, cycle, text):
        if self.trace:
            self.trace.write(f"{cycle} {text}\n")

    # Cycle loop

    def run(self):
        cycle = 0
        while True:
            queued = len(self.queue)
            if self.finished(cycle, queued):
                self.log(cycle, f"END walk_cycles {cycle} walked {self.walked}")
                self.cycles = cycle
                return self
            order = [(cycle + offset) % self.lane_count for offset in range(self.lane_count)]
            if self.trace:
                first = "first" if queued < self.lane_count else "last"
                self.log(cycle, f"CYCLE reserved {reserved_bank(cycle)} order {' '.join(map(str, order))} scanner {first} queue {queued}")
            self.pick(cycle, order)
            self.scan_data(cycle)
            self.take_anchor(cycle)
            self.arbitrate(cycle, order, queued)
            self.count_busy(cycle)
            if self.trace:
                self.log_lists(cycle)
            cycle += 1

    def finished(self, cycle, queued):
        if self.scan_index < len(self.grid):
            return False
        if self.scan_last_grant > cycle - 4:
            return False
        if queued:
            return False
        return all(lane.idle_at(cycle) for lane in self.lanes)

    def count_busy(self, cycle):
        # A lane is busy from the cycle it takes an anchor through its last pick
        busy = sum(1 for lane in self.lanes if lane.walking or lane.idle_from == cycle + 1)
        self.busy_lane_cycles += busy
        if busy == self.lane_count:
            self.all_busy_cycles += 1

    # Pick lists

    def listed_positions(self, cycle):
        listed = {}
        for lane in self.lanes:
            kept = []
            for entry in lane.entries:
                if entry.expiry is not None and entry.expiry < cycle:
                    continue
                kept.append(entry)
                if entry.entered < cycle:
                    listed[entry.position] = lane.index
            lane.entries = kept
        return listed

    def log_lists(self, cycle):
        for lane in self.lanes:
            shown = [entry for entry in lane.entries if entry.expiry is None or entry.expiry >= cycle]
            if shown:
                text = " ".join(f"{e.position[0]},{e.position[1]}" + (f"@{e.expiry}" if e.expiry is not None else "") for e in shown)
                self.log(cycle, f"LIST lane {lane.index} {text}")

    # Picks and claim settlement

    def pick(self, cycle, order):
        picking = [self.lanes[index] for index in order if self.lanes[index].pick_cycle == cycle]
        if not picking:
            return
        listed = self.listed_positions(cycle)

        decisions = []
        for lane in picking:
            request = lane.granted
            anchor_claim = None
            anchor_ok = True
            if request.kind == "anchor":
                anchor = request.centre
                anchor_ok = not lane.read_used[anchor] and anchor not in listed
                if self.record and anchor in listed:
                    self.listed_reads.append((cycle, lane.index, anchor, listed[anchor]))
                if anchor_ok:
                    anchor_claim = anchor
            choice = None
            if anchor_ok:
                best = 0
                for position in forward_of(request.centre, request.direction):
                    value = self.mag_at(position)
                    if value == 0 or lane.read_used[position]:
                        continue
                    if position in listed:
                        if self.record:
                            self.listed_reads.append((cycle, lane.index, position, listed[position]))
                        continue
                    if value > best:
                        best = value
                        choice = position
            decisions.append((lane, anchor_ok, anchor_claim, choice))
            if self.trace:
                claims = []
                if request.kind == "anchor":
                    claims.append(f"anchor {anchor[0]},{anchor[1]}" if anchor_ok else "anchor refused")
                if anchor_ok:
                    claims.append(f"choice {choice[0]},{choice[1]}" if choice else "choice none")
                self.log(cycle, f"CLAIM lane {lane.index} " + " ".join(claims))
            if self.record:
                self.events["pick"].append((cycle, lane.index, request.kind, request.centre, anchor_claim, choice, request.direction))

        # Steps granted in one cycle share no bank, so their claims never meet
        claimed = set()
        for lane, anchor_ok, anchor_claim, choice in decisions:
            for position in (anchor_claim, choice):
                if position is not None:
                    if position in claimed:
                        raise AssertionError(f"two claims on {position} in cycle {cycle}")
                    claimed.add(position)
            self.settle(cycle, lane, anchor_ok, choice)

    def settle(self, cycle, lane, anchor_holds, choice):
        request = lane.granted
        lane.granted = None
        lane.pick_cycle = None
        text = f"PICK lane {lane.index} {request.kind} {request.direction} centre {request.centre[0]},{request.centre[1]}"

        if request.kind == "anchor":
            if not anchor_holds:
                self.anchors_dropped += 1
                self.log(cycle, text + " anchor dropped")
                self.finish_lane(lane, cycle)
                return
            self.take(cycle, lane, request.centre, 0, None)
            lane.phase = 1
            text += " anchor taken"

        if choice is not None:
            self.log(cycle, text + f" take {choice[0]},{choice[1]} mag {self.mag_at(choice)}")
            self.take(cycle, lane, choice, lane.phase, request.direction)
            self.next_request(lane, cycle, Request("follow", request.direction, choice, choice, forward_of(choice, request.direction)))
            return

        self.log(cycle, text + " none")
        if lane.phase == 1:
            lane.fitter.end_d1()
            lane.phase = 2
            d2 = WALK_DIRECTIONS[lane.anchor_dir][1]
            self.next_request(lane, cycle, Request("turn", d2, lane.anchor, lane.anchor, forward_of(lane.anchor, d2)))
        else:
            lane.fitter.end_walk()
            self.segments.extend(lane.fitter.closed)
            self.finish_lane(lane, cycle)

    def take(self, cycle, lane, position, phase, direction):
        self.walked += 1
        lane.entries.append(Entry(position, cycle))
        if phase == 0:
            lane.fitter = WalkFitter(position, lane.anchor_dir, self.config.fit_error)
        else:
            lane.fitter.take(position, phase)
        if self.record:
            self.events["take"].append((cycle, lane.index, position, direction))

    def next_request(self, lane, cycle, request):
        lane.request = request
        lane.present_from = cycle + 1

    def finish_lane(self, lane, cycle):
        lane.walking = False
        lane.idle_from = cycle + 1
        lane.request = None
        lane.fitter = None
        lane.phase = 0
        if self.record:
            self.events["walk"].append((lane.busy_from, cycle, lane.index))

    # Scanner and anchor queue

    def scan_data(self, cycle):
        if not self.scan_pending or self.scan_pending[0][0] != cycle:
            return
        _, position, mag, used, direction, neighbours = self.scan_pending.popleft()
        if not used and self.anchor_test(mag, direction, neighbours):
            self.queue.append((position, direction, cycle))
            self.anchors_pushed += 1
            self.log(cycle, f"PUSH {position[0]},{position[1]} dir {direction}")
            if self.record:
                self.events["push"].append((cycle, position))

    def anchor_test(self, mag, direction, neighbours):
        north, south, west, east = neighbours
        cross = (west, east) if direction else (north, south)
        return mag and all(mag - value >= self.config.anchor_threshold for value in cross)

    def fresh_anchors(self):
        """Grid positions that pass the anchor test before any walk marks a pixel."""
        count = 0
        for x, r in self.grid:
            neighbours = tuple(self.mag_at((x + dx, r + dr)) for dx, dr in SCAN_NEIGHBOURS)
            count += bool(self.anchor_test(self.mag[r][x], self.dir[r][x], neighbours))
        return count

    def take_anchor(self, cycle):
        if not self.queue or self.queue[0][2] + DATA_LATENCY > cycle:
            return
        for lane in self.lanes:
            if lane.idle_at(cycle):
                break
        else:
            return
        position, direction, _ = self.queue.popleft()
        lane.walking = True
        lane.busy_from = cycle
        lane.anchor = position
        lane.anchor_dir = direction
        lane.phase = 0
        d1 = WALK_DIRECTIONS[direction][0]
        self.next_request(lane, cycle, Request("anchor", d1, position, None, [position] + forward_of(position, d1)))
        self.log(cycle, f"POP lane {lane.index} {position[0]},{position[1]} dir {direction}")

    # Arbitration

    def arbitrate(self, cycle, order, queued):
        while self.scan_grants and self.scan_grants[0] < cycle - 3:
            self.scan_grants.popleft()
        reserved = reserved_bank(cycle)
        taken = {reserved}

        clients = [self.lanes[index] for index in order]
        scanner_wants = (self.scan_index < len(self.grid)
                         and self.scan_present_from <= cycle
                         and queued + len(self.scan_grants) < QUEUE_DEPTH)
        if queued < self.lane_count:
            clients.insert(0, None)
        else:
            clients.append(None)

        for client in clients:
            if client is None:
                if not scanner_wants:
                    continue
                position = self.grid[self.scan_index]
                x, r = position
                banks = (bank_of(x, r),) + tuple(bank_of(x + dx, r + dr) for dx, dr in SCAN_NEIGHBOURS)
                granted = not taken.intersection(banks)
                self.log(cycle, f"REQ scanner {x},{r} banks {' '.join(map(str, banks))} {'GRANT' if granted else 'WAIT'}")
                if granted:
                    taken.update(banks)
                    self.grant_scanner(cycle, position)
                if self.record:
                    self.events["grant"].append((cycle, "scanner", banks, granted))
                continue

            lane = client
            request = lane.request
            if request is None or lane.present_from > cycle:
                continue
            granted = not taken.intersection(request.banks)
            if self.trace:
                mark = f" mark {request.mark[0]},{request.mark[1]}" if request.mark is not None else ""
                self.log(cycle, f"REQ lane {lane.index} {request.kind} {request.direction} centre {request.centre[0]},{request.centre[1]}{mark} banks {' '.join(map(str, request.banks))} {'GRANT' if granted else 'WAIT'}")
            if self.record:
                self.events["grant"].append((cycle, lane.index, request.banks, granted))
            if granted:
                taken.update(request.banks)
                self.grant_lane(cycle, lane)

    def grant_scanner(self, cycle, position):
        x, r = position
        neighbours = tuple(self.mag_at((x + dx, r + dr)) for dx, dr in SCAN_NEIGHBOURS)
        self.scan_pending.append((cycle + DATA_LATENCY, position, self.mag[r][x], self.used[r][x], self.dir[r][x], neighbours))
        self.scan_grants.append(cycle)
        self.scan_last_grant = cycle
        self.bank_accesses += 1 + len(SCAN_NEIGHBOURS)
        self.scan_index += 1
        self.scan_present_from = cycle + 1

    def grant_lane(self, cycle, lane):
        request = lane.request
        lane.request = None
        lane.granted = request
        lane.pick_cycle = cycle + DATA_LATENCY
        lane.read_used = {position: self.used_at(position) for position in request.reads}
        self.steps_granted += 1
        self.bank_accesses += len(request.banks)
        if request.mark is not None:
            x, r = request.mark
            self.used[r][x] = 1
            for entry in lane.entries:
                if entry.position == request.mark and entry.expiry is None:
                    entry.expiry = cycle + DATA_LATENCY
            if self.record:
                self.events["mark"].append((cycle, lane.index, request.mark))
        if self.record:
            for position in request.reads:
                self.events["read"].append((cycle, lane.index, position, lane.read_used[position]))


# Frames and words


def segment_word(segment, half_index):
    (sx, sr), (ex, er) = segment.endpoints()
    base = HALF_ROWS * half_index
    return (sx | (base + sr) << 10 | ex << 20 | (base + er) << 30
            | segment.n << 40 | int(segment.vertical) << 50 | 1 << 62)


def trailer_word(walked, cycles, cut_short=0):
    return walked | cycles << 20 | cut_short << 48 | 2 << 62


class FrameResult:
    def __init__(self, config):
        self.config = config
        self.words = []
        self.walked = 0
        self.cycles = 0
        self.halves = []


def run_frame(config, pixels, lanes, trace_half=None, trace=None, record=False):
    mag, direction = front_end(pixels, config.grad_threshold)
    result = FrameResult(config)
    for half_index, top in enumerate(range(0, config.frame_height, HALF_ROWS)):
        rows = slice(top, min(top + HALF_ROWS, config.frame_height))
        walk = HalfWalk(mag[rows], direction[rows], config, lanes,
                        trace=trace if half_index == trace_half else None, record=record)
        walk.run()
        result.halves.append(walk)
        result.walked += walk.walked
        result.cycles += walk.cycles
        for segment in walk.segments:
            if segment.n >= config.min_length:
                result.words.append(segment_word(segment, half_index))
    result.words.sort()
    result.trailer = trailer_word(result.walked, result.cycles)
    return result


def run_stream(beats, lanes, trace_frame=None, trace_half=None, trace=None, record=False):
    results = []
    for index, (config, pixels) in enumerate(parse_stream(beats)):
        traced = index == trace_frame
        results.append(run_frame(config, pixels, lanes, trace_half if traced else None, trace if traced else None, record))
    return results


# Case files

HEADER = "// generated by model/make_cases.py; do not edit"
BEAT_END = 0xFFF
WORD_END = (1 << 64) - 1


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_beats(path):
    values = read_hex(path)
    if not values or values[-1] != BEAT_END:
        raise ValueError(f"{path} has no end marker")
    return values[:-1]


def stream_words(results):
    words = []
    for result in results:
        words.extend(result.words)
        words.append(result.trailer)
    return words


def main():
    parser = argparse.ArgumentParser(description="Run the Truss-LSE reference model on a beat file.")
    parser.add_argument("beats", help="input beats (tests/cases/NAME.beats)")
    parser.add_argument("--lanes", type=int, help="walk lanes (default: LANES of rtl/truss_pkg.sv)")
    parser.add_argument("--words", help="expected words to compare against")
    parser.add_argument("--trace", metavar="FRAME:HALF", help="write the cycle trace of one half")
    parser.add_argument("--trace-file", help="trace output (default build/model/NAME_fF_hH.trace)")
    args = parser.parse_args()

    lanes = args.lanes or read_lanes()
    beats = read_beats(args.beats)
    name = os.path.splitext(os.path.basename(args.beats))[0]

    trace = None
    trace_frame = trace_half = None
    if args.trace:
        trace_frame, trace_half = (int(part) for part in args.trace.split(":"))
        path = args.trace_file or os.path.join("build", "model", f"{name}_f{trace_frame}_h{trace_half}.trace")
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        trace = open(path, "w")
        trace.write(f"// {name} frame {trace_frame} half {trace_half} lanes {lanes}\n")

    results = run_stream(beats, lanes, trace_frame, trace_half, trace)
    if trace:
        trace.close()
        print(f"trace written to {trace.name}")

    print(f"lanes {lanes}")
    print("frame height words walked cycles rate grid anchors dropped all_busy fresh_share anchor_share lane_busy bank_busy")
    for index, result in enumerate(results):
        rate = result.walked / result.cycles
        grid = sum(len(half.grid) for half in result.halves)
        pushed = sum(half.anchors_pushed for half in result.halves)
        dropped = sum(half.anchors_dropped for half in result.halves)
        all_busy = sum(half.all_busy_cycles for half in result.halves) / result.cycles
        lane_busy = sum(half.busy_lane_cycles for half in result.halves) / (lanes * result.cycles)
        bank_busy = sum(half.bank_accesses for half in result.halves) / (BANKS * result.cycles)
        fresh = sum(half.fresh_anchors() for half in result.halves)
        print(f"{index} {result.config.frame_height} {len(result.words)} {result.walked} {result.cycles} "
              f"{rate:.3f} {grid} {pushed} {dropped} {all_busy:.3f} {fresh / grid:.3f} {pushed / grid:.3f} "
              f"{lane_busy:.3f} {bank_busy:.3f}")

    if args.words:
        expected = read_hex(args.words)
        actual = stream_words(results) + [WORD_END]
        if expected != actual:
            mismatch = next((i for i, (a, b) in enumerate(zip(expected, actual)) if a != b), min(len(expected), len(actual)))
            print(f"MISMATCH at word {mismatch}: {len(expected)} expected, {len(actual)} computed")
            return 1
        print(f"match: {len(actual) - 1} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
