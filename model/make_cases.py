# ===========================================================================
# make_cases.py  Scene and expectation files of the testbench runs
# ===========================================================================

import argparse
import random
import re
import sys
import textwrap
from contextlib import contextmanager
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import pfe_model as pfe
import scene as sc

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_RTL = ROOT / "rtl" / "pfe.sv"
DEFAULT_OUT = ROOT / "tests" / "cases"

DEFAULT_SETTINGS = (pfe.THRESHOLD_RESET, pfe.FACTOR_RESET)

# frame size of the cases, set by use_geometry
geometry = pfe.GEOMETRY_C0
RETIRE_MARGIN = 16
FIFO_RECORDS = 260


class CaseError(Exception):
    pass


def use_geometry(new):
    global geometry
    geometry = new


def peak_columns():
    return geometry.columns


def wide_frame():
    return geometry.columns > pfe.COLUMNS


def right_half():
    # first column of the right half of the row
    return geometry.columns // 2


def require(condition, message):
    if not condition:
        raise CaseError(message)


# ---------------------------------------------------------------------------
# Scene building
# ---------------------------------------------------------------------------

class Builder:
    def __init__(self, seed, base, noise_mask, mask_level=0):
        self.scene = sc.Scene(seed, [], base, noise_mask, mask_level, [])

    def frame(self, threshold=pfe.THRESHOLD_RESET, factor=pfe.FACTOR_RESET, rows=None, error=sc.END_NORMAL,
              gap=16, mask_level=0):
        rows = geometry.rows if rows is None else rows
        self.scene.frames.append(sc.FrameSpec(threshold, factor, rows, error, gap, mask_level))
        return len(self.scene.frames) - 1

    def peak(self, frame, row, column, amplitude):
        self.scene.peaks.append(sc.Peak(frame, row, column, amplitude))
        return (row, column)


def last_center_row(spec):
    # last center row whose row-end marker is sent
    complete = geometry.rows if spec.error == sc.END_NORMAL else spec.rows
    return min(complete - 1 - pfe.MARGIN, geometry.rows - 1 - pfe.MARGIN)


def fill_band(builder, frame, top, count, avoid, last_row_limit, amplitude=1500, shift=0):
    """Non-conflicting peaks in rows top to top+3 from column shift on, last row left of a limit."""
    slots = {offset: [] for offset in range(4)}
    for offset in range(4):
        column = shift + 24 + 14 * offset
        while column <= shift + 1000:
            clear = all(abs(column - other) > 10 for other in avoid)
            if clear and (offset < 3 or column < last_row_limit):
                slots[offset].append(column)
            column += 56
    placed = []
    offset = 0
    while len(placed) < count:
        if not any(slots.values()):
            raise CaseError(f"band at row {top} has no room for {count} peaks")
        if slots[offset]:
            placed.append(builder.peak(frame, top + offset, slots[offset].pop(0), amplitude))
        offset = (offset + 1) % 4
    return placed


def spread_peaks(builder, frame, rng, count, first_row, last_row, low=400, high=4000):
    for _ in range(count):
        builder.peak(frame, rng.randint(first_row, last_row), rng.randint(pfe.MARGIN, peak_columns() - 1 - pfe.MARGIN),
                     rng.randint(low, high))


def cluster_rows(builder, frame, rng, rows, per_row, low=600, high=3000):
    # bursts of records: one crowded row in every band of four
    spacing = (peak_columns() - 2 * pfe.MARGIN - 16) // per_row
    for row in rows:
        start = pfe.MARGIN + 8 + rng.randint(0, spacing - 16)
        for index in range(per_row):
            builder.peak(frame, row, start + index * spacing, rng.randint(low, high))


# ---------------------------------------------------------------------------
# Facts about a model run
# ---------------------------------------------------------------------------

def seed_under(scene, frame, row, column, threshold, factor):
    pixels = sc.frame_pixels(scene, frame, row + pfe.MARGIN + 1, geometry)
    formed = np.ones((geometry.center_rows, geometry.center_columns), dtype=bool)
    return any(s.row == row and s.column == column for s in pfe.find_seeds(pixels, threshold, factor, formed))


def waiting_hazards(expectation, entries):
    # A candidate that needs a free slot soon after a row-end marker can find
    # final entries still waiting to retire (one a cycle) in the block, where
    # the model has freed them at once. It comes at least beat + 1 cycles
    # after that marker, so only the first beats of a row are at risk.
    hazards = []
    for result in expectation.frames:
        for decision in result.decisions:
            beat = (decision.column + pfe.MARGIN) // 2
            if decision.action in ("insert", "overflow") and decision.pending < entries \
                    and decision.pending + decision.waiting >= entries and beat < decision.waiting + RETIRE_MARGIN:
                hazards.append(decision)
    return hazards


def decisions_of(expectation, frame=None):
    return [d for r in expectation.frames if frame is None or r.index == frame for d in r.decisions]


def find_decision(expectation, frame, row, column):
    found = [d for d in decisions_of(expectation, frame) if (d.row, d.column) == (row, column)]
    require(len(found) == 1, f"frame {frame}: no candidate at ({row}, {column})")
    return found[0]


def positions(expectation, frame):
    return {(r.row, r.column): r for r in expectation.records if r.frame == frame}


def census(scene, frame, threshold, factor):
    """Seeds, and centers that pass every condition but significance."""
    pixels = sc.frame_pixels(scene, frame, geometry=geometry)
    formed = np.ones((geometry.center_rows, geometry.center_columns), dtype=bool)
    seeds = pfe.find_seeds(pixels, threshold, factor, formed)
    loose = pfe.find_seeds(pixels, threshold, factor, formed, significance=False)
    return pixels, seeds, len(loose) - len(seeds)


@dataclass
class Half:
    name: str
    first: int
    end: int
    peaks: int = 0
    records: int = 0
    overflows: int = 0
    drops: int = 0
    replaces: int = 0

    def holds(self, column):
        return self.first <= column < self.end


def halves(scene, expectation):
    """Placed peaks, records and table outcomes of the scene in each half of the row."""
    split = [Half("left", 0, right_half()), Half("right", right_half(), geometry.columns)]
    for half in split:
        half.peaks = sum(half.holds(p.column) for p in scene.peaks)
        half.records = sum(half.holds(r.column) for r in expectation.records)
        decisions = [d for d in decisions_of(expectation) if half.holds(d.column)]
        half.overflows = sum(d.action == "overflow" for d in decisions)
        half.drops = sum(d.action == "drop" for d in decisions)
        half.replaces = sum(d.action == "replace" for d in decisions)
    require(sum(h.overflows for h in split) == expectation.overflow_count, "overflows outside the row")
    return split


def common_checks(expectation, entries):
    hazards = waiting_hazards(expectation, entries)
    require(not hazards, f"candidates near waiting final entries: {hazards[:3]}")
    return []


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

class Crowding:
    """Keeps the peaks of any four consecutive rows under a limit."""

    def __init__(self, limit, rows=pfe.ROWS):
        self.limit = limit
        self.rows = rows
        self.count = [0] * rows

    def take(self, rows):
        if self.limit is None:
            return True
        trial = self.count[:]
        for row in rows:
            trial[row] += 1
        for row in rows:
            for top in range(max(0, row - 3), min(row, self.rows - 4) + 1):
                if sum(trial[top:top + 4]) > self.limit:
                    return False
        self.count = trial
        return True


# first draw of the case whose frame meets check_workload, by frame width
WORKLOAD_CASE_DRAW = {False: 0, True: 8}

# ring count of the wide frame's seed with five masked ring pixels
WORKLOAD_RING_COUNT = 15
WORKLOAD_RING_AMPLITUDE = 2000
WORKLOAD_RING_CLEARANCE = 8

# placed peaks by which the halves of a wide workload frame may differ
WORKLOAD_HALF_SLACK = 2

# peak mix of C0's workload frame
WORKLOAD_SINGLES = 260
WORKLOAD_PAIRS = 40
WORKLOAD_RINGS = 16
WORKLOAD_SATURATED = [(0, 0)] * 5 + [(0, 1)] * 3 + [(1, 0)] * 2


def build_workload(entries, frame_geometry=None, draw=None, crowded=False, columns=None, masked_ring=None):
    """One full frame with C0's peaks per pixel over the first `columns` columns, by default all.

    Any four consecutive rows hold at most max(6, entries // 2) peaks unless crowded is set. Without
    `columns` a wide frame is the workload case: its groups of peaks go to the two halves of the row
    in turn, the limit holds in each half, and it also holds a seed whose ring has exactly five
    masked pixels, unless masked_ring is False.
    """
    frame_geometry = geometry if frame_geometry is None else frame_geometry
    rows = frame_geometry.rows
    balanced = columns is None and frame_geometry.columns > pfe.COLUMNS
    columns = frame_geometry.columns if columns is None else columns
    scale = rows * columns / (pfe.ROWS * pfe.COLUMNS)
    spans = [(0, columns // 2), (columns // 2, columns)] if balanced else [(0, columns)]

    def span(index):
        # first column and width of the span that takes group `index`
        first, end = spans[index % len(spans)]
        return first, end - first

    def scaled(count):
        return int(count * scale + 0.5)

    draw = WORKLOAD_CASE_DRAW[frame_geometry.columns > pfe.COLUMNS] if draw is None else draw
    rng = random.Random(0x5701 + draw)
    builder = Builder(seed=0x0000A5E1 + draw, base=40, noise_mask=0x1F, mask_level=2)
    builder.frame(rows=rows, gap=32)
    frame = 0
    crowding = [Crowding(None if crowded else max(6, entries // 2), rows) for _ in spans]
    attempts = [0]

    def place(group, index=0):
        attempts[0] += 1
        require(attempts[0] < 10000, "workload peaks do not fit the crowding limit")
        if crowding[index % len(spans)].take([row for row, _, _ in group]):
            for row, column, amplitude in group:
                builder.peak(frame, row, column, amplitude)
            return True
        return False

    # single peaks, some too faint or off the centers
    placed = 0
    while placed < scaled(WORKLOAD_SINGLES):
        pick = rng.random()
        if pick < 0.60:
            amplitude = rng.randint(300, 4000)
        elif pick < 0.75:
            amplitude = rng.randint(20, 150)
        elif pick < 0.90:
            amplitude = rng.randint(4000, 20000)
        else:
            amplitude = rng.randint(20000, 0xFFFF)
        first, width = span(placed)
        placed += place([(rng.randint(0, rows - 1), first + rng.randint(0, width - 1), amplitude)], placed)

    # close pairs that conflict
    offsets = [(0, 2), (0, 3), (1, 1), (1, 2), (1, -2), (2, 0), (2, 1), (2, 2), (3, 0), (1, 3), (2, -2)]
    placed = 0
    while placed < scaled(WORKLOAD_PAIRS):
        first, width = span(placed)
        row = rng.randint(pfe.MARGIN, rows - 1 - 2 * pfe.MARGIN)
        column = first + rng.randint(pfe.MARGIN, width - 1 - 2 * pfe.MARGIN)
        dr, dc = rng.choice(offsets)
        group = [(row, column, rng.randint(500, 5000)), (row + dr, column + dc, rng.randint(500, 5000))]
        placed += place(group, placed)

    # local maxima in a bright ring, mostly not significant
    placed = 0
    while placed < scaled(WORKLOAD_RINGS):
        first, width = span(placed)
        row = rng.randint(2 * pfe.MARGIN, rows - 1 - 2 * pfe.MARGIN)
        column = first + rng.randint(2 * pfe.MARGIN, width - 1 - 2 * pfe.MARGIN)
        group = [(row, column, rng.randint(250, 900))]
        group += [(row + dr, column + dc, rng.randint(800, 3000)) for dr, dc in ((-4, 0), (0, -4), (0, 4), (4, 0))]
        placed += place(group, placed)

    # saturated centers, alone and in equal pairs
    saturated = []
    for offset in dict.fromkeys(WORKLOAD_SATURATED):
        saturated += [offset] * scaled(WORKLOAD_SATURATED.count(offset))
    for index, (dr, dc) in enumerate(saturated):
        first, width = span(index)
        while True:
            row = rng.randint(pfe.MARGIN, rows - 2 - pfe.MARGIN)
            column = first + rng.randint(pfe.MARGIN, width - 2 - pfe.MARGIN)
            group = [(row, column, 0xFFFF)] + ([(row + dr, column + dc, 0xFFFF)] if (dr, dc) != (0, 0) else [])
            if place(group, index):
                break

    # seed on a ring with five masked pixels
    if wide_frame() if masked_ring is None else masked_ring:
        row, column = masked_ring_center(builder.scene, frame, frame_geometry, columns)
        half = sum(column >= first for first, _ in spans) - 1
        require(place([(row, column, WORKLOAD_RING_AMPLITUDE)], half), f"no room for a seed at ({row}, {column})")
    return builder.scene


def masked_ring_center(scene, frame, frame_geometry, columns):
    """First center, clear of placed peaks, whose ring keeps WORKLOAD_RING_COUNT pixels.

    Masked pixels come from the hash alone, so the center and its 3 x 3 neighbours must be unmasked
    for a peak there to make a seed.
    """
    rows = frame_geometry.rows
    hashes = sc.hash_array(scene.seed, frame, np.arange(rows), np.arange(frame_geometry.columns), frame_geometry)
    masked = (hashes >> np.uint64(24)) < np.uint64(scene.mask_level)
    height = rows - 2 * pfe.MARGIN
    width = columns - 2 * pfe.MARGIN

    def view(dr, dc):
        return masked[pfe.MARGIN + dr:pfe.MARGIN + dr + height, pfe.MARGIN + dc:pfe.MARGIN + dc + width]

    ring_count = sum((~view(dr, dc)).astype(int) for dr, dc in pfe.RING)
    clear = ~view(0, 0)
    for dr, dc in pfe.PRECEDING + pfe.FOLLOWING:
        clear &= ~view(dr, dc)
    peaks = [(p.row, p.column) for p in scene.peaks if p.frame == frame]
    reach = WORKLOAD_RING_CLEARANCE
    for row, column in zip(*np.nonzero(clear & (ring_count == WORKLOAD_RING_COUNT))):
        row = int(row) + pfe.MARGIN
        column = int(column) + pfe.MARGIN
        if all(abs(row - peak_row) > reach or abs(column - peak_column) > reach for peak_row, peak_column in peaks):
            return row, column
    raise CaseError(f"no center clear of peaks whose ring keeps {WORKLOAD_RING_COUNT} pixels")


def check_workload(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    require(len(scene.frames) == 1 and scene.frames[0].error == sc.END_NORMAL, "one normal frame")
    least = 150 * geometry.rows * peak_columns() // (pfe.ROWS * pfe.COLUMNS)
    require(len(expectation.records) >= least, f"only {len(expectation.records)} records")
    require(expectation.overflow_count == 0 and expectation.frame_error_count == 0, "counters not clean")
    actions = [d.action for d in decisions_of(expectation)]
    require(actions.count("drop") >= 5 and actions.count("replace") >= 5, "too few suppressions")
    pixels, seeds, rejected = census(scene, 0, *DEFAULT_SETTINGS)
    masked = sum(s.disc_count < 13 or s.ring_count < 20 for s in seeds)
    saturated = sum(pixels[s.row, s.column] == sc.SATURATION for s in seeds)
    require(masked >= 3, "too few seeds with masked pixels")
    require(saturated >= 3, "too few seeds on saturated pixels")
    require(rejected >= 5, "too few centers rejected by significance alone")
    facts.append(f"{actions.count('drop')} candidates dropped and {actions.count('replace')} replacing weaker entries")
    facts.append(f"{masked} seeds with masked pixels in disc or ring, {saturated} on saturated pixels")
    facts.append(f"{rejected} local maxima over threshold rejected by significance")

    # C0's frame is fixed, and its noise alone gives a ring of 15 only to a center that is no candidate
    if wide_frame():
        found = positions(expectation, 0)
        kept = [s for s in seeds if s.ring_count == WORKLOAD_RING_COUNT and (s.row, s.column) in found]
        require(kept, f"no record of a seed whose ring keeps {WORKLOAD_RING_COUNT} pixels")
        seed = kept[0]
        facts.append(f"the record of ({seed.row}, {seed.column}) comes from a ring of {seed.ring_count} unmasked "
                     f"pixels, background {found[(seed.row, seed.column)].background}")
        facts += check_workload_halves(scene, expectation, seeds, pixels, least)
    return facts


def check_workload_halves(scene, expectation, seeds, pixels, least):
    """Both halves of a wide row at the same peak density, each with its own share of every outcome."""
    split = halves(scene, expectation)
    left, right = split
    require(abs(left.peaks - right.peaks) <= WORKLOAD_HALF_SLACK,
            f"placed peaks per half {left.peaks} and {right.peaks}, not the same density")
    for half in split:
        masked = sum(half.holds(s.column) and (s.disc_count < 13 or s.ring_count < 20) for s in seeds)
        saturated = sum(half.holds(s.column) and pixels[s.row, s.column] == sc.SATURATION for s in seeds)
        require(half.records >= least // 2, f"{half.name} half: only {half.records} records")
        require(half.drops >= 2 and half.replaces >= 2, f"{half.name} half: too few suppressions")
        require(masked >= 1 and saturated >= 1, f"{half.name} half: no seed with masked pixels or on saturation")
    return [f"placed peaks per half {left.peaks} and {right.peaks}, records {left.records} and {right.records}, "
            f"overflows {left.overflows} and {right.overflows}, drops {left.drops} and {right.drops}, replacements "
            f"{left.replaces} and {right.replaces}"]


def build_ready(entries):
    rng = random.Random(0x5702)
    builder = Builder(seed=0x0000A5E2, base=60, noise_mask=0x1F, mask_level=1)
    per_row = min(6, entries // 2)
    for index in range(4):
        frame = builder.frame(rows=64, error=sc.END_START, gap=64)
        cluster_rows(builder, frame, rng, range(8, 57, 4), per_row)
        spread_peaks(builder, frame, rng, 6, 6, 58)
    return builder.scene


def check_ready(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    require(expectation.overflow_count == 0, "overflow")
    require(min(expectation.frame_records) >= 40, f"a frame has few records: {expectation.frame_records}")
    facts.append(f"records per frame {expectation.frame_records}, in bursts of up to {min(6, entries // 2)} a row")
    return facts


SETTINGS_SEQUENCE = [(0x0300, 0x50), (0x0500, 0x50), (0x0300, 0x90), (0x0300, 0x40), (0x0500, 0x90), (0x0300, 0x50)]
SENSITIVE = [(-1, 1015, 130), (-1, 1003, 400), (-1, 991, 220), (-2, 1009, 300), (-2, 997, 170)]


def at_row_end(column):
    # a column given near the end of C0's row, moved to the same place in this frame's row
    return column + geometry.columns - pfe.COLUMNS


# first draw of the settings case that meets check_settings, by frame width
SETTINGS_CASE_DRAW = {False: 0, True: 30}


def build_settings(entries):
    return settings_scene(entries)[0]


def settings_scene(entries, draw=None):
    """Back-to-back frames with new settings each, and on a wide row the boundary frames after them."""
    draw = SETTINGS_CASE_DRAW[wide_frame()] if draw is None else draw
    builder = Builder(seed=0x0000A5E3 + draw, base=900, noise_mask=0x1F)
    for index, (threshold, factor) in enumerate(SETTINGS_SEQUENCE):
        frame = builder.frame(threshold, factor, rows=40, error=sc.END_START, gap=32 if index == 0 else 0)
        last = last_center_row(builder.scene.frames[frame])

        # peaks at the last centers before the next start of frame
        for offset, column, amplitude in SENSITIVE:
            builder.peak(frame, last + 1 + offset, at_row_end(column), amplitude)

        # conflicting pairs across row ends
        builder.peak(frame, 10, at_row_end(1013), 900)
        builder.peak(frame, 13, at_row_end(1013), 1500)
        builder.peak(frame, 16, 6, 1500)
        builder.peak(frame, 19, 6, 700)
        builder.peak(frame, 26, at_row_end(1015), 1000)
        builder.peak(frame, 27, at_row_end(1017), 1200)
    layout = boundary_frames(builder) if wide_frame() else None
    return builder.scene, layout


def check_settings(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    frames = scene.frames
    require(all(f.gap == 0 for f in frames[1:]), "frames not back to back")
    changes = [(a.threshold != b.threshold, a.factor != b.factor) for a, b in zip(frames, frames[1:])]
    require(all(t or k for t, k in changes), "settings unchanged between two frames")
    require(any(t and not k for t, k in changes) and any(k and not t for t, k in changes)
            and any(t and k for t, k in changes), "threshold alone, factor alone and both not all changed")
    differing = 0
    for index, spec in enumerate(frames[:len(SETTINGS_SEQUENCE)]):
        last = last_center_row(spec)
        peaks = [(last + 1 + offset, at_row_end(column)) for offset, column, _ in SENSITIVE]
        found = positions(expectation, index)
        require(any(row == last for row, _ in found), f"frame {index}: no record in its last center row")
        for other in (index - 1, index + 1):
            if not 0 <= other < len(frames):
                continue
            alternative = (frames[other].threshold, frames[other].factor)
            flips = [p for p in peaks if (p in found) != seed_under(scene, index, *p, *alternative)]
            require(flips, f"frame {index}: no late peak changes outcome under frame {other}'s settings")
            differing += len(flips)
        replace = find_decision(expectation, index, 13, at_row_end(1013))
        drop = find_decision(expectation, index, 19, 6)
        require(replace.action == "replace" and replace.victims[0][:2] == (10, at_row_end(1013)),
                f"frame {index}: no replace")
        require(drop.action == "drop" and drop.blockers[0][:2] == (16, 6), f"frame {index}: no drop")
        pair = find_decision(expectation, index, 27, at_row_end(1017))
        require(pair.action in ("replace", "drop"), f"frame {index}: overlapping pair not in conflict")
    facts.append(f"{differing} late-row outcomes differ from a neighbouring frame's settings")
    every = f"frames 0 to {len(SETTINGS_SEQUENCE) - 1}" if wide_frame() else "every frame"
    facts.append(f"{every}: a seed of row 13 replaces one of row 10, one of row 19 is dropped by row 16")
    if wide_frame():
        _, layout = settings_scene(entries, scene.seed - 0x0000A5E3)
        facts += check_boundary(scene, expectation, layout)
        facts += check_last_row_words(scene, expectation, layout)
    return facts


# broken frames of the framing case: rows sent, ending, and the frame whose seeds lie under their flushed entries
FRAMING_BROKEN = [(24, sc.END_START, 1), (36, sc.END_SHORT, 2), (48, sc.END_LONG, 3), (56, sc.END_START, 5)]
FRAMING_ENDS = ["start", "short", "long", "start", "short", "normal"]

# first draw of the framing case that meets check_framing, by frame width
FRAMING_CASE_DRAW = {False: 0, True: 959}

# settings of a wide frame's clean frame: only the top noise value passes the threshold
NOISE_LEVEL = 30
NOISE_FACTOR = 0x2C
ROW_END_COLUMNS = 16


def flushed_rows(spec):
    last = spec.rows - 1 - pfe.MARGIN if spec.error == sc.END_START else spec.rows - pfe.MARGIN
    return last - 3, last


def build_framing(entries):
    """Each framing error in turn, the last a beat with pix_sof and pix_eor, then a clean full frame.

    Every broken frame ends with entries pending in its last four center rows, and the next frame
    with centers holds weaker seeds at the same places.
    """
    rng = random.Random(0x5704)
    draw = FRAMING_CASE_DRAW[wide_frame()]
    builder = Builder(seed=0x0000A5E4 + draw, base=80, noise_mask=0x1F)
    flush_count = max(4, min(12, entries - 3))
    frames = [builder.frame(rows=rows, error=error, gap=64) for rows, error, _ in FRAMING_BROKEN]
    builder.frame(rows=0, error=sc.END_FIRST_BEAT, gap=16)

    # Peaks cannot be placed past the scene file's column limit, so the clean
    # frame of a wide frame takes a threshold that noise alone exceeds.
    if wide_frame():
        clean = builder.frame(builder.scene.base + NOISE_LEVEL, NOISE_FACTOR, gap=64)
    else:
        clean = builder.frame(gap=64)

    # random seeds stay clear of the rows of the previous frame's flushed entries
    clear_until = geometry.rows
    for frame, (rows, error, after) in zip(frames, FRAMING_BROKEN):
        top, last = flushed_rows(builder.scene.frames[frame])
        for index in range(flush_count):
            offset = index % 4
            row = top + offset
            column = 40 + 40 * (index // 4) + 10 * offset
            builder.peak(frame, row, column, 3000)
            builder.peak(after, row, column, 800)
        spread_peaks(builder, frame, rng, 10, 6, min(last - 8, clear_until - 6))
        clear_until = top
        if error == sc.END_SHORT:
            builder.peak(frame, last, 195, 1200)
            builder.peak(frame, last, 198, 3000)
        if error == sc.END_LONG:
            builder.peak(frame, last, geometry.columns - 9, 1200)
            builder.peak(frame, last, geometry.columns - 6, 3000)
    spread_peaks(builder, clean, rng, 40, 0, geometry.rows - 1)
    return builder.scene


def check_framing(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    flush_count = max(4, min(12, entries - 3))
    ends = [r.end for r in expectation.frames]
    require(ends == FRAMING_ENDS, f"frame ends {ends}")
    require(expectation.frame_error_count == 5, "five framing errors")
    partial = [(r.complete_rows, r.partial_beats) for r in expectation.frames[:5]]
    stops = [rows for rows, _, _ in FRAMING_BROKEN]
    wanted = list(zip(stops, [0, sc.SHORT_ROW_LAST_BEAT, geometry.last_beat, 0])) + [(0, 0)]
    require(partial == wanted, f"broken frames stop at {partial}")
    for broken, (_, _, after) in enumerate(FRAMING_BROKEN):
        top, _ = flushed_rows(scene.frames[broken])
        flushed = {p: r for p, r in positions(expectation, broken).items() if p[0] >= top}
        require(len(flushed) >= flush_count, f"frame {broken}: {len(flushed)} entries flushed at frame end")
        following = positions(expectation, after)
        for place, record in flushed.items():
            if place in following:
                require(following[place].net < record.net, f"frame {after}: seed at {place} not weaker")
        shared = sum(place in following for place in flushed)
        require(shared >= flush_count, f"frame {after}: only {shared} seeds under the flushed entries")
        facts.append(f"frame {broken} ends '{expectation.frames[broken].end}' with {len(flushed)} entries "
                     f"pending, {shared} weaker seeds at the same places in frame {after}")

    # the beat with pix_sof and pix_eor ends frame 3 and is itself a short row
    first_beat = scene.frames[4]
    require(first_beat.error == sc.END_FIRST_BEAT and scene.frames[3].error == sc.END_START,
            "no beat with pix_sof and pix_eor inside a frame")
    require([r.errors for r in expectation.frames[3:5]] == [1, 1] and not expectation.frames[4].records,
            "the beat with pix_sof and pix_eor does not give two errors and an empty frame")
    facts.append("frame 4 is one beat with pix_sof and pix_eor inside frame 3: a start of frame, then a short row "
                 "with no center")

    short_row = flushed_rows(scene.frames[1])[1]
    long_row = flushed_rows(scene.frames[2])[1]
    short = positions(expectation, 1)
    long = positions(expectation, 2)
    require((short_row, 195) in short and (short_row, 198) not in short,
            "short row: center formed by beat 99 missing")
    facts.append(f"short row: center ({short_row}, 195) of beat 99 kept, stronger ({short_row}, 198) never formed")
    kept = geometry.columns - 9
    lost = geometry.columns - 6
    last = geometry.last_beat
    require((long_row, kept) in long and (long_row, lost) not in long, f"long row: center of beat {last} formed")
    facts.append(f"long row: center ({long_row}, {kept}) kept, stronger ({long_row}, {lost}) of the discarded beat "
                 f"{last} never formed")
    if wide_frame():
        facts += check_noise_frame(expectation, len(scene.frames) - 1)
    return facts


def check_noise_frame(expectation, frame):
    """Records that noise alone makes past the peak columns, up to the last center row and column."""
    last_row = geometry.rows - 1 - pfe.MARGIN
    last_column = geometry.columns - 1 - pfe.MARGIN
    row_end = last_column - ROW_END_COLUMNS
    records = [r for r in expectation.records if r.frame == frame]
    wide = [r for r in records if r.column >= right_half()]
    require(len(wide) >= 100, f"frame {frame}: only {len(wide)} records past column {right_half() - 1}")
    require(any(r.column == last_column for r in records), f"frame {frame}: no record in column {last_column}")
    require(any(r.row == last_row for r in records), f"frame {frame}: no record in row {last_row}")

    # conflicts between rows, so a row-end marker passes between entry and candidate
    across = []
    for decision in decisions_of(expectation, frame):
        if decision.action in ("drop", "replace") and decision.column >= right_half():
            others = [o for o in decision.blockers + decision.victims if o[0] != decision.row]
            if others:
                across.append((decision, others))
    ends = [(d, o) for d, others in across for o in others if d.column > row_end and o[1] > row_end]
    require(ends, f"frame {frame}: no conflict between rows in the last {ROW_END_COLUMNS} columns")
    decision, other = ends[0]
    in_column = sum(r.column == last_column for r in records)
    in_row = sum(r.row == last_row for r in records)
    facts = [f"frame {frame}: {len(wide)} of its {len(records)} records in columns {right_half()} to "
             f"{max(r.column for r in records)}, largest row {max(r.row for r in records)}",
             f"{in_column} record{'' if in_column == 1 else 's'} in column {last_column} and {in_row} in row {last_row}",
             f"{len(across)} candidates past column {right_half() - 1} meet an entry of an earlier row, "
             f"{len(ends)} in the last {ROW_END_COLUMNS} columns (({decision.row}, {decision.column}) "
             f"{'dropped by' if decision.action == 'drop' else 'replaces'} ({other[0]}, {other[1]}))"]
    return facts


TABLE_TOP = 12
TABLE_SECOND = 28
TABLE_BASE = 100
TABLE_ROW_SPACING = 8

# candidate offsets (dr, dc) from an earlier entry, in and just outside radius 3
GEOMETRY = [(0, 2), (0, 3), (0, 4), (1, -3), (1, -2), (1, 2), (1, 3)] \
    + [(2, dc) for dc in range(-3, 4)] + [(3, -2), (3, -1), (3, 0), (3, 1), (3, 2)]

# neighbours of a center, (dr, dc), and whether the center must be strictly greater
NEIGHBOURS = [(dr, dc, (dr, dc) in pfe.PRECEDING) for dr, dc in pfe.PRECEDING + pfe.FOLLOWING]

# significance sweep: factor of each frame and the ring levels of its centers
SWEEP_FACTORS = [0x01, 0x10, 0x50, 0xFF]
SWEEP_RING_LEVELS = [0, 300, 1000, 3000, 10000, 30000, 50000]
SWEEP_SPACING = 64
SWEEP_ROW_SPACING = 8


def build_table(entries):
    return table_scene(entries)[0]


def table_scene(entries):
    layout = {}
    builder = Builder(seed=0x0000A5E5, base=TABLE_BASE, noise_mask=0)
    frame = builder.frame(rows=64, error=sc.END_START, gap=32)

    # band one: full table meets stronger, equal and weaker conflicts
    top = TABLE_TOP
    for column in (700, 760, 820):
        builder.peak(frame, top, column, 2000)
    fill_band(builder, frame, top, entries - 3, [640, 700, 760, 820, 940], 600)
    builder.peak(frame, top + 3, 640, 1500)
    builder.peak(frame, top + 3, 700, 6000)
    builder.peak(frame, top + 3, 760, 2000)
    builder.peak(frame, top + 3, 820, 500)
    builder.peak(frame, top + 3, 940, 1500)

    # band two: one candidate frees two slots
    top = TABLE_SECOND
    builder.peak(frame, top, 500, 1500)
    builder.peak(frame, top + 3, 497, 1500)
    fill_band(builder, frame, top, entries - 2, [497, 500, 800, 900], 480)
    builder.peak(frame, top + 3, 500, 8000)
    builder.peak(frame, top + 3, 800, 1500)
    builder.peak(frame, top + 3, 900, 1500)

    frame, row, layout["geometry"] = conflict_geometry(builder, frame, TABLE_SECOND + 12, entries)
    frame, row = room(builder, frame, row, 3 + TABLE_ROW_SPACING + 4)
    row, slots = slot_replacements(builder, frame, row, entries)
    layout["slots"] = (frame, slots)
    frame, row = room(builder, frame, row, TABLE_ROW_SPACING * -(-len(neighbour_clusters()) // neighbour_row(entries)))
    row, neighbours = close_neighbours(builder, frame, row, entries)
    layout["neighbours"] = [(frame, *place) for place in neighbours]
    builder.scene.frames[frame].rows = row + pfe.MARGIN + 2

    layout["sweep"] = []
    for factor in SWEEP_FACTORS:
        frame = builder.frame(threshold=TABLE_BASE, factor=factor, rows=64, error=sc.END_START, gap=32)
        row, points = significance_sweep(builder, frame, factor, entries)
        layout["sweep"] += points
        builder.scene.frames[frame].rows = row + pfe.MARGIN + 2

    # the halves of a wide row: conflicts across them, pairs apart by column bit 10 or by 1024 and a few
    # columns, a full table in the right half, and every offset of the window around the halves' groups
    if wide_frame():
        frame = builder.frame(rows=geometry.rows, error=sc.END_START, gap=32)
        row, layout["across"] = across_halves(builder, frame, TABLE_TOP)
        row, layout["bit_ten"] = bit_ten_pairs(builder, frame, row)
        row, layout["group_wrap"] = group_wrap_pairs(builder, frame, row)
        builder.scene.frames[frame].rows = row + pfe.MARGIN + 2
        frame = builder.frame(rows=RIGHT_TABLE_ROWS, error=sc.END_START, gap=32)
        layout["right"] = right_table(builder, frame, entries)
        layout["group_sweep"] = group_sweep(builder)
        layout["slot_order"] = slot_order(builder, entries)
        layout["slot_halves"] = slot_halves(builder, entries)
    return builder.scene, layout


# pairs across the halves, (dr, dc) of the second from the first, with the first's column
ACROSS = [(0, 3, 1022), (2, -1, 1024), (2, 1, 1023), (2, -2, 1025), (2, 2, 1022), (1, -2, 1024), (1, -2, 1025),
          (2, -2, 1024)]
STRONG = 2000
WEAK = 1600

# pairs of columns that differ in bit 10 alone
BIT_TEN = [(300, 1324), (1019, 2043)]

RIGHT_TABLE_ROWS = 64
RIGHT_FLUSH = [(-2, 100), (-2, 300), (-1, 500), (-1, 700), (0, 900), (0, 975)]


def across_halves(builder, frame, top):
    """Conflicting pairs on both sides of the first column of the right half, each side the stronger once."""
    placed = []
    row = top
    for dr, dc, column in ACROSS:
        for first_strong in (True, False):
            first = builder.peak(frame, row, column, STRONG if first_strong else WEAK)
            second = builder.peak(frame, row + dr, column + dc, WEAK if first_strong else STRONG)
            placed.append((frame, first, second, first_strong))
            row += TABLE_ROW_SPACING
    return row, placed


def bit_ten_pairs(builder, frame, top):
    """Pairs within three rows whose columns differ in bit 10 alone, the earlier weaker or stronger."""
    placed = []
    row = top
    for dr in range(4):
        for first_strong in (False, True):
            for low, high in BIT_TEN:
                # in one row the left peak comes first, otherwise the upper one is taken from either half
                upper, lower = (high, low) if dr and first_strong else (low, high)
                first = builder.peak(frame, row, upper, STRONG if first_strong else WEAK)
                second = builder.peak(frame, row + dr, lower, WEAK if first_strong else STRONG)
                placed.append((frame, first, second))
            row += TABLE_ROW_SPACING
    return row, placed


# Pairs whose columns differ by 1024 and 1 to 3. The group of one is the
# group just before or after the other's in column bits 9:2 alone.
GROUP_WRAP_DIFFERENCES = [1021, 1022, 1023, 1025, 1026, 1027]
GROUP_WRAP_FIRST = 100
GROUP_WRAP_SPACING = 60


def wrapped_groups(older, newer):
    """Neighbour-group terms that a compare of column bits 9:2 alone would find true."""
    group = newer >> 2
    entry = (older >> 2) & 0xFF
    return entry == (group + 1) & 0xFF, entry == (group - 1) & 0xFF


def group_wrap_pairs(builder, frame, top):
    """Pairs 1024 +/- 1 to 3 columns apart, 0 to 2 rows apart, with low bits that make a wrapped group term true."""
    placed = []
    row = top
    for dr, older_right in ((0, False), (1, False), (2, False), (1, True), (2, True)):
        for index, difference in enumerate(GROUP_WRAP_DIFFERENCES):
            base = GROUP_WRAP_FIRST + GROUP_WRAP_SPACING * index
            for left in range(base, base + 4):
                older, newer = (left + difference, left) if older_right else (left, left + difference)
                if any(wrapped_groups(older, newer)):
                    break
            else:
                raise CaseError(f"no low bits for columns {difference} apart")
            first = builder.peak(frame, row, older, STRONG)
            second = builder.peak(frame, row + dr, newer, WEAK)
            placed.append((frame, first, second))
        row += TABLE_ROW_SPACING
    return row, placed


# every offset of the window from each column of the halves' groups 255 and 256
GROUP_SWEEP_COLUMNS = range(-4, 4)
GROUP_SWEEP_GAP = 4


def group_sweep(builder):
    """Each offset of the window from every column of the two groups beside the half, one pair at a time."""
    half = right_half()
    pairs = [(column, offset) for offset in GEOMETRY for column in GROUP_SWEEP_COLUMNS]
    placed = []
    frame = None
    row = geometry.rows
    for column, (dr, dc) in pairs:
        if row + dr + pfe.MARGIN + 2 >= geometry.rows:
            if frame is not None:
                builder.scene.frames[frame].rows = row + pfe.MARGIN + 2 - GROUP_SWEEP_GAP
            frame = builder.frame(rows=geometry.rows - 1, error=sc.END_START, gap=32)
            row = pfe.MARGIN + 1
        amplitude = 1501 if (dr, dc) in ((0, 2), (2, 0)) else 1201
        first = builder.peak(frame, row, half + column, 1501)
        second = builder.peak(frame, row + dr, half + column + dc, amplitude)
        placed.append((frame, first, second))
        row += dr + GROUP_SWEEP_GAP
    builder.scene.frames[frame].rows = row + pfe.MARGIN + 2 - GROUP_SWEEP_GAP
    return placed


SLOT_ORDER_ROWS = 24
SLOT_ORDER_SPACING = 120


def slot_order(builder, entries):
    """Slot 0 taken again by the youngest entry while every other slot holds an older one, all flushed together.

    Every entry but the last is placed two rows above the last center row, a stronger candidate then
    replaces the entry of slot 0, and one more candidate fills the last slot, so the frame's end makes
    entries of every slot final at once and they must leave in the order they came.
    """
    frame = builder.frame(rows=SLOT_ORDER_ROWS, error=sc.END_START, gap=32)
    last = last_center_row(builder.scene.frames[frame])
    older = [builder.peak(frame, last - 2, 100 + SLOT_ORDER_SPACING * index, 1500) for index in range(entries - 1)]
    replacing = builder.peak(frame, last, older[0][1] + 2, 2500)
    after = builder.peak(frame, last, older[-1][1] + SLOT_ORDER_SPACING, 1500)
    return frame, older, replacing, after


def slot_halves(builder, entries):
    """The upper half of the slots older than the lower half, all made final together at the frame's end.

    Entries of the first row take the lower slots and those three rows below take the upper ones. The
    first row's entries leave at the next row end, so the last row but one refills the lower slots with
    younger entries, and a weaker candidate beside the last of them is dropped after it.
    """
    frame = builder.frame(rows=SLOT_ORDER_ROWS, error=sc.END_START, gap=32)
    last = last_center_row(builder.scene.frames[frame])
    half = entries // 2
    first = [builder.peak(frame, last - 5, 100 + SLOT_ORDER_SPACING * index, 1500) for index in range(half)]
    older = [builder.peak(frame, last - 2, 160 + SLOT_ORDER_SPACING * index, 1500) for index in range(entries - half)]
    younger = [builder.peak(frame, last - 1, 220 + SLOT_ORDER_SPACING * index, 1500) for index in range(half)]
    dropped = builder.peak(frame, last, younger[-1][1] + 2, 1200)
    return frame, first, older, younger, dropped


def check_slot_halves(expectation, entries, frame, first, older, younger, dropped):
    half = entries // 2
    slots = lambda places: [find_decision(expectation, frame, *place).slot for place in places]
    require(slots(first) == list(range(half)) and slots(older) == list(range(half, entries))
            and slots(younger) == list(range(half)), "slot halves frame: entries not in the slots planned")
    require(find_decision(expectation, frame, *dropped).action == "drop", "slot halves frame: no candidate after the last")
    records = [(r.row, r.column) for r in expectation.records if r.frame == frame]
    require(records == first + older + younger and expectation.frames[frame].end == "start",
            "slot halves frame: records not in the order they came")
    return [f"frame {frame}: slots {half} to {entries - 1} older than slots 0 to {half - 1}, which the last row but one "
            f"refills, all made final together at the frame's end and leaving in the order they came"]


def check_slot_order(expectation, entries, frame, older, replacing, after):
    slots = [find_decision(expectation, frame, *place) for place in older]
    require([d.action for d in slots] == ["insert"] * len(older) and [d.slot for d in slots] == list(range(len(older))),
            "slot order frame: older entries not in slots 0 upward")
    replace = find_decision(expectation, frame, *replacing)
    require(replace.action == "replace" and [v[:2] for v in replace.victims] == [older[0]] and replace.slot == 0,
            "slot order frame: slot 0 not taken again by a stronger candidate")
    last = find_decision(expectation, frame, *after)
    require(last.action == "insert" and last.slot == entries - 1, "slot order frame: the last slot not filled")
    records = [(r.row, r.column) for r in expectation.records if r.frame == frame]
    require(records == older[1:] + [replacing, after] and expectation.frames[frame].end == "start",
            "slot order frame: records not flushed in the order they came")
    return [f"frame {frame}: the youngest entry in slot 0 and older ones in slots 1 to {entries - 1} made final "
            f"together at the frame's end, {len(records)} records in the order they came"]


def right_table(builder, frame, entries):
    """Band one moved into the right half, then entries pending in the last center rows at the frame's end."""
    shift = right_half()
    top = TABLE_TOP
    for column in (700, 760, 820):
        builder.peak(frame, top, shift + column, 2000)
    avoid = [shift + column for column in (640, 700, 760, 820, 940)]
    fill_band(builder, frame, top, entries - 3, avoid, shift + 600, shift=shift)
    builder.peak(frame, top + 3, shift + 640, 1500)
    builder.peak(frame, top + 3, shift + 700, 6000)
    builder.peak(frame, top + 3, shift + 760, 2000)
    builder.peak(frame, top + 3, shift + 820, 500)
    builder.peak(frame, top + 3, shift + 940, 1500)
    last = last_center_row(builder.scene.frames[frame])
    flush = [builder.peak(frame, last + dr, shift + column, 1500) for dr, column in RIGHT_FLUSH]
    return frame, top, last, flush


def room(builder, frame, row, height):
    """The frame and row for peaks in `height` rows, in a new table frame if this one is too short."""
    if row + height + pfe.MARGIN + 2 < geometry.rows:
        return frame, row
    builder.scene.frames[frame].rows = row + pfe.MARGIN + 2
    return builder.frame(rows=64, error=sc.END_START, gap=32), TABLE_TOP


def conflict_geometry(builder, frame, top, entries):
    """A full table in one row, each entry met by one weaker candidate at an offset of the window.

    Over the groups every slot meets every offset from every column residue. The candidates are
    dropped or overflow, so the table keeps its entries until their row-end marker, and the next
    group starts late enough in its row that the entries of the group before have retired.
    """
    combos = [(offset, residue) for offset in GEOMETRY if offset != (0, 4) for residue in range(4)]
    first_column = 2 * (entries + RETIRE_MARGIN) + 8
    spacing = 3 * (peak_columns() - 1 - pfe.MARGIN - 7 - first_column) // (3 * entries - 1)
    groups = len(combos) + 4
    placed = []
    row = top
    for group in range(groups):
        frame, row = room(builder, frame, row, 4)
        for slot in range(entries):
            (dr, dc), residue = combos[(slot + group) % len(combos)]

            # a candidate that fits beside its entry takes a slot, so only the last one has it
            if group >= len(combos) and slot == entries - 1:
                (dr, dc), residue = (0, 4), group - len(combos)

            # three column grids, so no peak reaches the ring of a center in the next two groups
            column = first_column + spacing * slot + spacing * (group % 3) // 3
            column += (residue - column) % 4
            amplitude = 1501 if (dr, dc) in ((0, 2), (2, 0)) else 1201
            builder.peak(frame, row, column, 1501)
            builder.peak(frame, row + dr, column + dc, amplitude)
            placed.append((frame, (row, column), (row + dr, column + dc)))
        row += 4
    return frame, row + 4, placed


def slot_replacements(builder, frame, top, entries):
    """A full row of entries, then a stronger candidate three rows below each."""
    spacing = (peak_columns() - 2 * pfe.MARGIN - 16) // entries
    for index in range(entries):
        builder.peak(frame, top, pfe.MARGIN + 8 + index * spacing, 1500)
    for index in range(entries):
        builder.peak(frame, top + 3, pfe.MARGIN + 8 + index * spacing, 2500)
    return top + 3 + TABLE_ROW_SPACING + 4, top + 3


def neighbour_pair(dr, dc, relation):
    """Amplitudes of a center and a neighbour peak for a given value relation."""
    shift = 1 if dr == 0 or dc == 0 else 2
    for second in range(1000, 1400):
        for first in range(second - 40, second + 40):
            center = TABLE_BASE + first + (second >> shift)
            other = TABLE_BASE + second + (first >> shift)
            if relation == "below" and center == other + 8 and not other & 8:
                return first, second
            if relation == "above" and other == center + 8 and not center & 8:
                return first, second
            if relation == "equal" and center == other:
                return first, second
    raise CaseError(f"no amplitudes for a neighbour at ({dr}, {dc}) {relation}")


NEIGHBOUR_RELATIONS = ["below", "above", "equal"]


def neighbour_clusters():
    return [(dr, dc, strict, parity, relation) for dr, dc, strict in NEIGHBOURS for parity in range(2)
            for relation in NEIGHBOUR_RELATIONS]


def neighbour_row(entries):
    return max(1, min(12, entries - 4))


def close_neighbours(builder, frame, top, entries):
    """Centers whose neighbour differs from them in bit 3 alone, or equals them."""
    per_row = neighbour_row(entries)
    clusters = neighbour_clusters()
    placed = []
    row = top
    for start in range(0, len(clusters), per_row):
        for index, (dr, dc, strict, parity, relation) in enumerate(clusters[start:start + per_row]):
            column = 24 + 20 * index + parity
            first, second = neighbour_pair(dr, dc, relation)
            builder.peak(frame, row, column, first)
            builder.peak(frame, row + dr, column + dc, second)
            seed = relation == "below" or (relation == "equal" and not strict)
            placed.append((row, column, (dr, dc), parity, relation, seed))
        row += TABLE_ROW_SPACING
    return row, placed


def sweep_fields(amplitude, ring_level):
    # center peak alone in its disc, four peaks on the ring axes
    disc = 13 * TABLE_BASE + amplitude + 4 * (amplitude >> 1) + 4 * (amplitude >> 2)
    ring = 20 * TABLE_BASE + 4 * (ring_level + 2 * (ring_level >> 2))
    return disc, ring


def significant(amplitude, ring_level, factor):
    disc, ring = sweep_fields(amplitude, ring_level)
    signal = 20 * disc - 13 * ring
    return signal > 0 and signal * signal * 256 > factor * factor * 13 * 20 * ring


def sweep_points(factor):
    """Smallest significant center amplitude of each ring level, and the noise term."""
    points = []
    for level in SWEEP_RING_LEVELS:
        low = 1
        high = sc.SATURATION - TABLE_BASE
        if not significant(high, level, factor):
            continue
        while low < high:
            middle = (low + high) // 2
            if significant(middle, level, factor):
                high = middle
            else:
                low = middle + 1
        if low < 2:
            continue
        _, ring = sweep_fields(low, level)
        points.append((level, low, factor * factor * 13 * 20 * ring // 256))
    return points


def significance_sweep(builder, frame, factor, entries):
    """Centers just above and just below significance, at rising ring levels."""
    per_row = max(1, (entries - 4) // 3)
    clusters = [(level, amplitude, noise, amplitude == lowest) for level, lowest, noise in sweep_points(factor)
                for amplitude in (lowest, lowest - 1)]
    placed = []
    row = pfe.MARGIN + 5
    for start in range(0, len(clusters), per_row):
        # Rows of clusters are eight apart, so the ring peaks of two rows meet in one row. Every other row is
        # shifted by half the spacing to keep those peaks out of each other's rings.
        shift = SWEEP_SPACING // 2 * ((start // per_row) % 2)
        for index, (level, amplitude, noise, seed) in enumerate(clusters[start:start + per_row]):
            column = 24 + SWEEP_SPACING * index + shift
            builder.peak(frame, row, column, amplitude)
            if level:
                for dr, dc in ((-4, 0), (0, -4), (0, 4), (4, 0)):
                    builder.peak(frame, row + dr, column + dc, level)
            placed.append((frame, row, column, factor, noise, seed))
        row += SWEEP_ROW_SPACING
    return row - SWEEP_ROW_SPACING, placed


def check_table(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    top = TABLE_TOP
    band = [d for d in decisions_of(expectation, 0) if top <= d.row <= top + 3]
    inserted = [d for d in band if d.action == "insert"]
    require(len(inserted) == entries, f"band one holds {len(inserted)} entries, not {entries}")
    require(all(d.pending == entries for d in band if d.column >= 640 and d.row == top + 3), "table not full")
    overflow = find_decision(expectation, 0, top + 3, 640)
    stronger = find_decision(expectation, 0, top + 3, 700)
    equal = find_decision(expectation, 0, top + 3, 760)
    weaker = find_decision(expectation, 0, top + 3, 820)
    late = find_decision(expectation, 0, top + 3, 940)
    require(overflow.action == "overflow" and late.action == "overflow", "band one overflows missing")
    require(stronger.action == "replace" and [v[:2] for v in stronger.victims] == [(top, 700)], "no replacement")
    require(equal.action == "drop" and equal.blockers[0][2] == equal.net, "equal net not dropped")
    require(weaker.action == "drop" and weaker.blockers[0][2] > weaker.net, "weaker not dropped")
    facts.append(f"band one: {entries} entries in rows {top} to {top + 3}; then an overflow, a stronger "
                 "candidate replaces (row 12, 700), an equal one and a weaker one are dropped, an overflow")

    top = TABLE_SECOND
    double = find_decision(expectation, 0, top + 3, 500)
    refill = find_decision(expectation, 0, top + 3, 800)
    third = find_decision(expectation, 0, top + 3, 900)
    require(double.pending == entries and double.action == "replace" and len(double.victims) == 2, "no double")
    require(refill.action == "insert" and refill.pending == entries - 1, "freed slot not reused")
    require(third.action == "overflow" and third.pending == entries, "table not full again")
    bands = [d for d in decisions_of(expectation, 0) if d.row <= TABLE_SECOND + 3 and d.action == "overflow"]
    require(len(bands) == 3, f"{len(bands)} overflows in bands one and two")
    facts.append(f"band two: a full table, one candidate invalidates two entries, the next fits, the one after "
                 "overflows")

    _, layout = table_scene(entries)
    outcomes = {"conflict": 0, "clear": 0}
    met = set()
    for frame, first, second in layout["geometry"]:
        entry = find_decision(expectation, frame, *first)
        require(entry.action == "insert", f"entry {first} not inserted")
        decision = find_decision(expectation, frame, *second)
        offset = (second[0] - first[0], second[1] - first[1])
        if offset[0] ** 2 + offset[1] ** 2 <= pfe.EXCLUSION:
            require(decision.action == "drop" and [o[:2] for o in decision.blockers] == [first],
                    f"candidate {second} not dropped by {first} alone")
            outcomes["conflict"] += 1
        else:
            require(decision.action == "overflow" and decision.pending == entries,
                    f"candidate {second} beside {first} does not meet a full table")
            outcomes["clear"] += 1
        met.add((entry.slot, offset, first[1] % 4))
    wanted = {(slot, offset, residue) for slot in range(entries) for offset in GEOMETRY for residue in range(4)
              if offset != (0, 4) or slot == entries - 1}
    require(wanted <= met, f"{len(wanted - met)} slot, offset and residue cases not met")
    right = expectation.frames[layout["right"][0]].overflows if "right" in layout else 0
    require(expectation.overflow_count == 3 + outcomes["clear"] + right,
            f"overflow count {expectation.overflow_count}")
    facts.append(f"every slot meets each of {len(GEOMETRY) - 1} offsets of the exclusion window from each column "
                 f"residue ((0, 4) in the last slot only): {outcomes['conflict']} candidates dropped, "
                 f"{outcomes['clear']} just outside overflow")

    frame, row = layout["slots"]
    replaced = [d for d in decisions_of(expectation, frame) if d.row == row]
    require(all(d.action == "replace" for d in replaced) and sorted(d.slot for d in replaced) == list(range(entries)),
            f"replacements in row {row} miss a slot")
    facts.append(f"a stronger candidate replaces the entry of every slot, 0 to {entries - 1}")

    for frame, row, column, offset, parity, relation, seed in layout["neighbours"]:
        found = positions(expectation, frame)
        require(((row, column) in found) == seed, f"center ({row}, {column}) with neighbour {offset} {relation} is "
                                                  f"{'not ' if seed else ''}a seed")
    facts.append(f"{len(layout['neighbours'])} centers whose neighbour is 8 below or 8 above them, differing in bit 3 "
                 "alone, or equal, at each neighbour and column parity")

    noise_bits = []
    for frame, row, column, factor, noise, seed in layout["sweep"]:
        require(((row, column) in positions(expectation, frame)) == seed,
                f"frame {frame}: sweep center ({row}, {column}) is {'not ' if seed else ''}a seed")
        noise_bits.append(noise.bit_length())
    facts.append(f"{len(layout['sweep'])} centers just above and just below significance, factors "
                 f"{', '.join(f'0x{f:02X}' for f in SWEEP_FACTORS)}, noise terms of {min(noise_bits)} to "
                 f"{max(noise_bits)} bits")
    if wide_frame():
        facts += check_across_halves(expectation, layout["across"])
        facts += check_bit_ten(expectation, layout["bit_ten"])
        facts += check_group_wrap(scene, expectation, entries, layout["group_wrap"])
        facts += check_right_table(expectation, entries, *layout["right"])
        facts += check_group_sweep(scene, expectation, entries, layout["group_sweep"])
        facts += check_slot_order(expectation, entries, *layout["slot_order"])
        facts += check_slot_halves(expectation, entries, *layout["slot_halves"])
    return facts


def check_across_halves(expectation, placed):
    sides = set()
    for frame, first, second, first_strong in placed:
        entry = find_decision(expectation, frame, *first)
        candidate = find_decision(expectation, frame, *second)
        found = positions(expectation, frame)
        require(entry.action == "insert", f"entry {first} not inserted")
        require((entry.net > candidate.net) == first_strong, f"pair {first}, {second}: net not as placed")
        stronger, weaker = (first, second) if first_strong else (second, first)
        require(stronger in found and weaker not in found, f"pair {first}, {second}: weaker {weaker} not suppressed")
        if first_strong:
            require(candidate.action == "drop" and [b[:2] for b in candidate.blockers] == [first],
                    f"candidate {second} not dropped by {first}")
        else:
            require(candidate.action == "replace" and [v[:2] for v in candidate.victims] == [first],
                    f"candidate {second} does not replace {first}")
        sides.add((stronger[1] >= right_half(), first_strong))
    require(len(sides) == 4, f"stronger side and arrival order not all met: {sorted(sides)}")
    half = right_half()
    return [f"{len(placed)} conflicting pairs across columns {half - 1} and {half}, the weaker suppressed with the "
            "stronger in either half, arriving first (the later one dropped) or second (replacing the entry)"]


def check_bit_ten(expectation, placed):
    for frame, first, second in placed:
        found = positions(expectation, frame)
        require(first in found and second in found, f"pair {first}, {second} apart by column bit 10 not both kept")
        entry = find_decision(expectation, frame, *first)
        candidate = find_decision(expectation, frame, *second)
        require(entry.action == "insert" and candidate.action == "insert" and second[0] - first[0] < 4,
                f"candidate {second} did not meet its pair {first} pending in the table")
    rows = sorted({second[0] - first[0] for _, first, second in placed})
    return [f"{len(placed)} pairs in one four-row band ({rows[0]} to {rows[-1]} rows apart) whose columns differ in "
            f"bit 10 alone ({', '.join(f'{low} and {high}' for low, high in BIT_TEN)}), both kept"]


# ---------------------------------------------------------------------------
# Column compare of the seed table by groups of four
# ---------------------------------------------------------------------------

def group_meets(entry, candidate, group_after=None, group_bits=None):
    """The table's compare by row offset, column group and low column bits, for entries of the pending band.

    group_after gives the candidate's next group from its column, and group_bits narrows the
    neighbour-group compares to that many bits, to follow a faulty table.
    """
    group = candidate.column >> 2
    after = group + 1 if group_after is None else group_after(candidate.column)
    before = group - 1
    entry_group = entry.column >> 2
    entry_low = entry.column & 3
    low = candidate.column & 3
    mask = (1 << group_bits) - 1 if group_bits else -1
    same = entry_group == group
    following = entry_group & mask == after & mask
    preceding = entry_group & mask == before & mask
    within_three = same or (following and entry_low < low) or (preceding and entry_low > low)
    within_two = (same and {entry_low, low} != {0, 3}) or (following and entry_low + 2 <= low) \
        or (preceding and entry_low >= low + 2)
    offset = (candidate.row - entry.row) & 3
    return [within_three, within_two, within_two, same and entry_low == low][offset]


def group_after_in_half(column):
    # next group counted in column bits 9:2 alone, bit 10 kept
    group = column >> 2
    return (group & 0x100) | ((group + 1) & 0xFF)


@contextmanager
def table_compare(meets):
    original = pfe.SeedTable.__dict__["meets"]
    pfe.SeedTable.meets = staticmethod(meets)
    try:
        yield
    finally:
        pfe.SeedTable.meets = original


def frames_only(scene, frames):
    """The given frames of a scene as a scene of their own, the first one after a gap."""
    index = {frame: number for number, frame in enumerate(frames)}
    specs = [sc.FrameSpec(**vars(scene.frames[frame])) for frame in frames]
    peaks = [sc.Peak(index[p.frame], p.row, p.column, p.amplitude) for p in scene.peaks if p.frame in index]
    return sc.Scene(scene.seed, specs, scene.base, scene.noise_mask, scene.mask_level, peaks), index


def pairs_changed(scene, entries, placed, meets):
    """Pairs of the placed list whose records differ when the table compares with `meets`."""
    frames = sorted({frame for frame, _, _ in placed})
    part, index = frames_only(scene, frames)
    normal = sc.run(part, entries, geometry=geometry)
    with table_compare(meets):
        faulty = sc.run(part, entries, geometry=geometry)
    changed = []
    for frame, first, second in placed:
        here = positions(normal, index[frame])
        there = positions(faulty, index[frame])
        if any((place in here) != (place in there) for place in (first, second)):
            changed.append((frame, first, second))
    return changed


def check_group_wrap(scene, expectation, entries, placed):
    """Pairs 1024 +/- 1 to 3 columns apart both kept; a compare of bits 9:2 alone loses some of them."""
    kinds = set()
    for frame, first, second in placed:
        found = positions(expectation, frame)
        entry = find_decision(expectation, frame, *first)
        candidate = find_decision(expectation, frame, *second)
        require(first in found and second in found and entry.action == "insert" and candidate.action == "insert",
                f"pair {first}, {second} 1024 and a few columns apart not both kept")
        following, preceding = wrapped_groups(first[1], second[1])
        require(following or preceding, f"pair {first}, {second}: no wrapped group term")
        kinds.add((second[0] - first[0], abs(second[1] - first[1]), following))
    differences = sorted({difference for _, difference, _ in kinds})
    require(differences == GROUP_WRAP_DIFFERENCES and {dr for dr, _, _ in kinds} == {0, 1, 2}
            and {following for _, _, following in kinds} == {True, False}, f"wrapped pairs miss a kind: {kinds}")
    narrow = lambda entry, candidate: group_meets(entry, candidate, group_bits=8)
    lost = pairs_changed(scene, entries, placed, narrow)
    require(len(lost) >= len(placed) // 2, f"only {len(lost)} wrapped pairs change with 8-bit group compares")
    return [f"{len(placed)} pairs in one four-row band (0 to 2 rows apart) whose columns differ by "
            f"{', '.join(str(d) for d in GROUP_WRAP_DIFFERENCES)}, the older on either side, with the next or "
            f"previous group equal in column bits 9:2, both kept; {len(lost)} of them lose a record when the table "
            "compares neighbour groups in bits 9:2 alone"]


def check_group_sweep(scene, expectation, entries, placed):
    """Every offset of the window from each column of groups 255 and 256, each pair as the radius says."""
    half = right_half()
    met = set()
    across = 0
    for frame, first, second in placed:
        entry = find_decision(expectation, frame, *first)
        decision = find_decision(expectation, frame, *second)
        found = positions(expectation, frame)
        offset = (second[0] - first[0], second[1] - first[1])
        require(entry.action == "insert", f"sweep entry {first} not inserted")
        if offset[0] ** 2 + offset[1] ** 2 <= pfe.EXCLUSION:
            # the neighbouring pairs' peaks in a ring can make either one the stronger
            others = decision.blockers if decision.action == "drop" else decision.victims
            require(decision.action in ("drop", "replace") and [o[:2] for o in others] == [first],
                    f"sweep pair {first}, {second} in the radius not in conflict alone")
            across += first[1] >= half > second[1]
        else:
            require(decision.action == "insert" and first in found and second in found,
                    f"sweep pair {first}, {second} outside the radius not both kept")
        met.add((first[1] - half, offset))
    wanted = {(column, offset) for column in GROUP_SWEEP_COLUMNS for offset in GEOMETRY}
    require(wanted <= met, f"{len(wanted - met)} column and offset cases of the group sweep not met")
    lost = pairs_changed(scene, entries, placed,
                         lambda entry, candidate: group_meets(entry, candidate, group_after_in_half))
    require(lost, "no sweep pair changes when the next group is counted in column bits 9:2 alone")
    frames = sorted({frame for frame, _, _ in placed})
    return [f"frames {frames[0]} to {frames[-1]}: every offset of the window from each of columns {half - 4} to "
            f"{half + 3}, {len(placed)} pairs; {across} candidates left of column {half} in conflict with an older "
            f"entry right of it; {len(lost)} pairs change when the next group is counted in column bits 9:2 alone"]


def check_right_table(expectation, entries, frame, top, last, flush):
    half = right_half()
    decisions = decisions_of(expectation, frame)
    require(all(d.column >= half for d in decisions), "a candidate of the right-half table frame in the left half")
    band = [d for d in decisions if top <= d.row <= top + 3]
    inserted = [d for d in band if d.action == "insert"]
    require(len(inserted) == entries, f"right band holds {len(inserted)} entries, not {entries}")
    overflows = [d for d in decisions if d.action == "overflow"]
    require(len(overflows) == 2 and all(d.pending == entries for d in overflows), "right band overflows missing")
    require(expectation.frames[frame].overflows == len(overflows), "right band overflows not counted")
    replace = find_decision(expectation, frame, top + 3, half + 700)
    equal = find_decision(expectation, frame, top + 3, half + 760)
    weaker = find_decision(expectation, frame, top + 3, half + 820)
    require(replace.action == "replace" and [v[:2] for v in replace.victims] == [(top, half + 700)],
            "right band: no replacement")
    require(equal.action == "drop" and weaker.action == "drop", "right band: no suppression on arrival")

    # band entries become final at row ends; entries of the last three center rows only at the frame's end
    found = positions(expectation, frame)
    kept = [(d.row, d.column) for d in band if d.action in ("insert", "replace")
            and (d.row, d.column) != (top, half + 700)]
    require(all(place in found for place in kept), "right band: an entry not retired")
    require(all(place in found and place[0] > last - 3 for place in flush), "right flush: an entry not flushed")
    require(expectation.frames[frame].end == "start", "right-half frame not ended by a start of frame")
    return [f"right half: {entries} entries in rows {top} to {top + 3}, columns {min(d.column for d in inserted)} to "
            f"{max(d.column for d in inserted)}; {len(overflows)} overflows counted, a replacement of "
            f"({top}, {half + 700}), an equal and a weaker candidate dropped on arrival, {len(kept)} entries "
            f"retired after row ends and {len(flush)} flushed at the frame's end from rows {last - 2} to {last}"]


def build_fifo_full(entries):
    rng = random.Random(0x5706)
    builder = Builder(seed=0x0000A5E6, base=50, noise_mask=0x1F, mask_level=1)
    per_row = max(1, (entries - 2) // 4)
    target = FIFO_RECORDS + 1 + entries + 32
    center_rows = -(-target // per_row)
    frame = builder.frame(rows=center_rows + 2 * pfe.MARGIN + 2, error=sc.END_START, gap=64)

    # a wide frame fills the FIFO from the right half of its rows
    first = right_half() if wide_frame() else 0
    spacing = (peak_columns() - first - 2 * pfe.MARGIN) // per_row
    for row in range(pfe.MARGIN, pfe.MARGIN + center_rows):
        for index in range(per_row):
            column = first + pfe.MARGIN + 4 + (37 * row) % (spacing - 8) + index * spacing
            builder.peak(frame, row, column, rng.randint(400, 3000))
    frame = builder.frame(rows=48, error=sc.END_START, gap=64)
    spread_peaks(builder, frame, rng, 15, 6, 42)
    return builder.scene


def check_fifo_full(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    written = expectation.frame_records[0]
    require(written >= FIFO_RECORDS + 1 + entries + 32, f"frame 0 has only {written} records")
    require(expectation.overflow_count == 0, "the model overflows without a stall")
    facts.append(f"frame 0 writes {expectation.frame_records[0]} records, more than the FIFO ({FIFO_RECORDS}), the "
                 f"retire register and the table ({entries}) hold; exact only while the readout keeps up")
    if wide_frame():
        columns = [r.column for r in expectation.records if r.frame == 0]
        require(min(columns) >= right_half(), f"frame 0 has a record in column {min(columns)}, left of the half")
        facts.append(f"every record of frame 0 lies in columns {min(columns)} to {max(columns)}, so the FIFO fills "
                     "and stalls with records of the right half")
    return facts


def build_reset_core(entries):
    rng = random.Random(0x5707)
    builder = Builder(seed=0x0000A5E7, base=60, noise_mask=0x1F, mask_level=2)
    for _ in range(4):
        frame = builder.frame(rows=48, error=sc.END_START, gap=64)
        spread_peaks(builder, frame, rng, 12, 6, 42)
    return builder.scene


def check_many_frames(scene, expectation, entries, least):
    facts = common_checks(expectation, entries)
    require(expectation.overflow_count == 0, "overflow")
    require(min(expectation.frame_records) >= least, f"a frame has few records: {expectation.frame_records}")
    facts.append(f"records per frame {expectation.frame_records}")
    return facts


def build_reset_axi(entries):
    builder = Builder(seed=0x0000A5E8, base=900, noise_mask=0x1F)

    # a wide row repeats its peaks in the right half
    shifts = (0, right_half()) if wide_frame() else (0,)
    for threshold, factor in ((0x0500, 0x50), (0x0300, 0x90), (0x0500, 0x90)):
        frame = builder.frame(threshold, factor, rows=64, error=sc.END_START, gap=64)
        for shift in shifts:
            for index, row in enumerate(range(10, 58, 8)):
                builder.peak(frame, row, shift + 100 + 40 * index, 300)
                builder.peak(frame, row, shift + 400 + 40 * index, 200)
                builder.peak(frame, row + 2, shift + 700 + 40 * index, 2000)
    return builder.scene


def check_reset_axi(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    for index, spec in enumerate(scene.frames):
        found = positions(expectation, index)
        candidates = [(p.row, p.column) for p in scene.peaks if p.frame == index]
        flips = [p for p in candidates if (p in found) != seed_under(scene, index, *p, *DEFAULT_SETTINGS)]
        require(len(flips) >= 6, f"frame {index}: reset settings would change only {len(flips)} outcomes")
        rows = sorted({row for row, _ in flips})
        require(len(rows) >= 5, f"frame {index}: differing seeds in too few rows")
        facts.append(f"frame {index}: {len(flips)} outcomes in rows {rows[0]} to {rows[-1]} differ under the "
                     "reset values of THRESHOLD and FACTOR")
        if wide_frame():
            right = sum(column >= right_half() for _, column in flips)
            require(right >= 3, f"frame {index}: only {right} outcomes that differ lie in the right half")
            facts[-1] += f", {right} of them in the right half"
    return facts


def build_reset_read(entries):
    rng = random.Random(0x5709)
    builder = Builder(seed=0x0000A5E9, base=60, noise_mask=0x1F, mask_level=1)
    per_row = min(6, entries // 2)
    for _ in range(4):
        frame = builder.frame(rows=64, error=sc.END_START, gap=64)
        cluster_rows(builder, frame, rng, range(8, 57, 4), per_row)
    return builder.scene


RESET_ALL_SWEEP = 3


def build_reset_all(entries):
    """Frames around the resets together, then a small frame for the reset sweep, then clean frames.

    The sweep frame is sent once for each cycle of the sweep, so it holds only the first center row,
    whose records cross to the readout as the frame ends.
    """
    rng = random.Random(0x570A)
    builder = Builder(seed=0x0000A5EA, base=60, noise_mask=0x1F, mask_level=2)
    for index in range(RESET_ALL_SWEEP + 3):
        if index == RESET_ALL_SWEEP:
            frame = builder.frame(rows=2 * pfe.MARGIN + 1, error=sc.END_START, gap=32)
            spread_peaks(builder, frame, rng, 3, pfe.MARGIN, pfe.MARGIN)
        else:
            frame = builder.frame(rows=24, error=sc.END_START, gap=32)
            spread_peaks(builder, frame, rng, 5, 5, 18)
    return builder.scene


# boundary frames of a wide row's settings case: half of their pixels are masked, by the hash
BOUNDARY_MASK_LEVEL = 128
BOUNDARY_AMPLITUDE = 3000
BOUNDARY_SPACING = 8
BOUNDARY_REACH = 5
BOUNDARY_FIRST_ROW = 10
BOUNDARY_SETTINGS = [(0x0500, 0x50), (0x0500, 0x40)]

# rows and columns of the edge peaks, as offsets from the first and last center
BOUNDARY_EDGE_SPOTS = [0, 508, 1532, -1]
BOUNDARY_SIDE_ROWS = [124]

# Centers of the last row whose neighbourhood holds line-buffer word 256
# (columns 1024 to 1027), one left and one right of the half, tried in turn.
# The first center row gets the same pair.
WORD_LEFT = [-2, -3, -1, -4]
WORD_RIGHT = [3, 2, 4, 5, 6, 7]
WORD_SEPARATION = 5


def boundary_columns():
    # centers whose neighbourhood the first column of the right half cuts, and one more on each side
    half = right_half()
    return range(half - BOUNDARY_REACH, half + BOUNDARY_REACH)


def half_masked_columns():
    # centers whose ring the boundary cuts into two parts of 7 or 9 pixels
    half = right_half()
    return range(half - 2, half + 2)


def boundary_sides(column):
    """Disc and ring offsets of a center on each side of the first column of the right half."""
    half = right_half()
    near = lambda dc: (column + dc >= half) == (column >= half)
    return {
        "disc_near": [(dr, dc) for dr, dc in pfe.DISC if near(dc)],
        "disc_far": [(dr, dc) for dr, dc in pfe.DISC if not near(dc)],
        "ring_near": [(dr, dc) for dr, dc in pfe.RING if near(dc)],
        "ring_far": [(dr, dc) for dr, dc in pfe.RING if not near(dc)],
    }


def boundary_center(masked, column, used, half_masked):
    """First free row whose center at `column` is unmasked, with masked pixels as the case asks.

    With half_masked the ring pixels across the boundary are all masked and those on the center's
    side are not. Otherwise the disc and ring hold masked pixels on each side that they reach.
    """
    sides = boundary_sides(column)
    last_row = geometry.rows - 1 - pfe.MARGIN - BOUNDARY_SPACING
    for row in range(BOUNDARY_FIRST_ROW, last_row + 1):
        if masked[row, column] or any(abs(row - other) < BOUNDARY_SPACING for other in used):
            continue
        count = {name: sum(bool(masked[row + dr, column + dc]) for dr, dc in offsets)
                 for name, offsets in sides.items()}
        if half_masked:
            if count["ring_far"] == len(sides["ring_far"]) and count["ring_near"] < len(sides["ring_near"]):
                return row
        elif count["disc_near"] + count["ring_near"] and (count["disc_far"] + count["ring_far"]
                                                          or not sides["ring_far"]):
            return row
    return None


def word_pair(masked, row):
    """Two unmasked centers of a row, left and right of the half."""
    half = right_half()
    for left in WORD_LEFT:
        for right in WORD_RIGHT:
            if right - left >= WORD_SEPARATION and not masked[row, half + left] and not masked[row, half + right]:
                return [half + left, half + right]
    return []


def boundary_frames(builder):
    """Two full frames back to back: centers on both sides of the halves' boundary and at the frame's edges."""
    layout = {"frames": [], "boundary": [], "edges": [], "words": []}
    last_row = geometry.rows - 1 - pfe.MARGIN
    last_column = geometry.columns - 1 - pfe.MARGIN
    for threshold, factor in BOUNDARY_SETTINGS:
        frame = builder.frame(threshold, factor, gap=0, mask_level=BOUNDARY_MASK_LEVEL)
        layout["frames"].append(frame)
        scene = builder.scene
        hashes = sc.hash_array(scene.seed, frame, np.arange(geometry.rows), np.arange(geometry.columns), geometry)
        masked = (hashes >> np.uint64(24)) < np.uint64(sc.mask_level(scene, frame))

        # the rarer half-masked rings take their rows first
        used = []
        for half_masked, columns in ((True, half_masked_columns()), (False, boundary_columns())):
            for column in columns:
                if any(place[2] == column for place in layout["boundary"] if place[0] == frame):
                    continue
                row = boundary_center(masked, column, used, half_masked)
                if row is None:
                    continue
                used.append(row)
                builder.peak(frame, row, column, BOUNDARY_AMPLITUDE)
                layout["boundary"].append((frame, row, column, half_masked))

        # first and last center rows and columns
        spots = [(row, pfe.MARGIN + offset if offset >= 0 else last_column + 1 + offset)
                 for row in (pfe.MARGIN, last_row) for offset in BOUNDARY_EDGE_SPOTS]
        spots += [(pfe.MARGIN + offset, column) for offset in BOUNDARY_SIDE_ROWS
                  for column in (pfe.MARGIN, last_column)]
        for row, column in spots:
            if not masked[row, column]:
                builder.peak(frame, row, column, BOUNDARY_AMPLITUDE)
                layout["edges"].append((frame, row, column))

        # the first and last center rows across line-buffer word 256
        for row in (pfe.MARGIN, last_row):
            for column in word_pair(masked, row):
                builder.peak(frame, row, column, BOUNDARY_AMPLITUDE)
                layout["words"].append((frame, row, column))
    return layout


def check_boundary(scene, expectation, layout):
    facts = []
    frames = layout["frames"]
    last_row = geometry.rows - 1 - pfe.MARGIN
    last_column = geometry.columns - 1 - pfe.MARGIN
    half = right_half()
    require([scene.frames[f].error for f in frames] == [sc.END_NORMAL] * 2 and scene.frames[frames[1]].gap == 0,
            "boundary frames: not two normal frames back to back")
    require([expectation.frames[f].end for f in frames] == ["normal"] * 2, "boundary frames do not end normally")
    require(all(expectation.frames[f].overflows == 0 for f in frames), "boundary frames overflow")

    # every center of the boundary columns in each frame, with masked pixels counted from the pixels
    seeds = {}
    for frame in frames:
        spec = scene.frames[frame]
        pixels = sc.frame_pixels(scene, frame, geometry=geometry)
        formed = np.ones((geometry.center_rows, geometry.center_columns), dtype=bool)
        seeds[frame] = {(s.row, s.column): s for s in pfe.find_seeds(pixels, spec.threshold, spec.factor, formed)}
        seeds[frame]["pixels"] = pixels
    half_masked = set()
    both_sides = 0
    for frame, row, column, half_ring in layout["boundary"]:
        record = positions(expectation, frame).get((row, column))
        require(record is not None, f"frame {frame}: no record of the boundary center ({row}, {column})")
        pixels = seeds[frame]["pixels"]
        sides = boundary_sides(column)
        count = {name: sum(pixels[row + dr, column + dc] == sc.MASK_CODE for dr, dc in offsets)
                 for name, offsets in sides.items()}
        seed = seeds[frame][(row, column)]
        require(seed.disc_count == 13 - count["disc_near"] - count["disc_far"]
                and seed.ring_count == 20 - count["ring_near"] - count["ring_far"],
                f"frame {frame}: counts of ({row}, {column}) do not follow its masked pixels")
        if sides["ring_far"] and count["disc_near"] + count["ring_near"] and count["disc_far"] + count["ring_far"]:
            both_sides += 1
        if half_ring and count["ring_far"] == len(sides["ring_far"]):
            half_masked.add(column)
    for frame in frames:
        columns = {column for f, _, column, _ in layout["boundary"] if f == frame}
        require(columns == set(boundary_columns()), f"frame {frame}: boundary columns {sorted(columns)}")
    require(half_masked == set(half_masked_columns()), f"half-masked rings only at {sorted(half_masked)}")

    # edges of the frame, and the second frame started in the beat after the first one's last
    corners = {(r, c) for r in (pfe.MARGIN, last_row) for c in (pfe.MARGIN, last_column)}
    found = {(r.frame, r.row, r.column) for r in expectation.records}
    require(all(any((f, *corner) in found for f in frames) for corner in corners), "a corner has no record")
    for frame in frames:
        rows = {r.row for r in expectation.records if r.frame == frame}
        columns = {r.column for r in expectation.records if r.frame == frame}
        require({pfe.MARGIN, last_row} <= rows and {pfe.MARGIN, last_column} <= columns,
                f"frame {frame}: no record in a first or last center row or column")
    edges = len(layout["edges"])
    facts.append(f"frames {frames[0]} and {frames[1]}: {len(layout['boundary'])} centers at columns "
                 f"{half - BOUNDARY_REACH} to {half + BOUNDARY_REACH - 1}, each a record; {both_sides} with masked "
                 f"disc or ring pixels on both sides of columns {half - 1} and {half}")
    facts.append(f"rings with every pixel across the boundary masked and the center's side not, at columns "
                 f"{', '.join(str(c) for c in sorted(half_masked))}")
    facts.append(f"{edges} peaks in center rows {pfe.MARGIN} and {last_row} and columns {pfe.MARGIN} and "
                 f"{last_column}, a record at each corner; frame {frames[1]} starts in the beat after row "
                 f"{geometry.rows - 1}'s last beat of frame {frames[0]} and has records in row {pfe.MARGIN}")
    return facts


def word_fault_pixels(pixels):
    """The last center row's window with line-buffer word 255 read again in place of word 256."""
    half = right_half()
    last_row = geometry.rows - 1 - pfe.MARGIN
    faulted = pixels.copy()
    rows = slice(last_row - pfe.MARGIN, last_row + pfe.MARGIN)
    faulted[rows, half:half + 4] = pixels[rows, half - 4:half]
    return faulted


def check_last_row_words(scene, expectation, layout):
    """Records of the first and last center rows across word 256, each changed when word 255 is read again."""
    half = right_half()
    last_row = geometry.rows - 1 - pfe.MARGIN
    formed = np.ones((geometry.center_rows, geometry.center_columns), dtype=bool)
    changed = []
    for frame in layout["frames"]:
        spec = scene.frames[frame]
        placed = [(row, column) for f, row, column in layout["words"] if f == frame]
        found = positions(expectation, frame)
        for row in (pfe.MARGIN, last_row):
            columns = [column for r, column in placed if r == row]
            require(any(c < half for c in columns) and any(c >= half for c in columns),
                    f"frame {frame}: no center pair across word 256 in row {row}")
            require(all((row, c) in found for c in columns), f"frame {frame}: row {row} pair {columns} not recorded")
        pixels = sc.frame_pixels(scene, frame, geometry=geometry)
        faulted = {(s.row, s.column): s for s in pfe.find_seeds(word_fault_pixels(pixels), spec.threshold,
                                                               spec.factor, formed) if s.row == last_row}
        for row, column in placed:
            if row != last_row:
                continue
            record = found[(row, column)]
            other = faulted.get((row, column))
            require(other is None or (other.net, other.background) != (record.net, record.background),
                    f"frame {frame}: record ({row}, {column}) unchanged with word 255 read in place of word 256")
            changed.append((row, column))
    columns = sorted({c for _, c in changed})
    return [f"center rows {pfe.MARGIN} and {last_row} of the boundary frames hold records at columns "
            f"{', '.join(str(c) for c in columns)}; every one of row {last_row} changes when its window reads line-buffer word 255 "
            f"(columns {half - 4} to {half - 1}) in place of word 256"]


def build_axi(entries):
    builder = Builder(seed=0x0000A5EB, base=100, noise_mask=0)
    frame = builder.frame(rows=40, error=sc.END_START, gap=32)

    # a wide row fills the table and overflows in the right half, with a peak in each half after it
    shift = right_half() if wide_frame() else 0
    fill_band(builder, frame, 12, entries, [shift + 900], shift + 800, shift=shift)
    builder.peak(frame, 15, shift + 900, 1500)
    builder.peak(frame, 30, 500, 2500)
    if wide_frame():
        builder.peak(frame, 30, shift + 500, 2500)
    frame = builder.frame(rows=20, error=sc.END_SHORT, gap=32)
    builder.peak(frame, 10, 300, 1200)
    if wide_frame():
        builder.peak(frame, 10, shift + 300, 1200)
    return builder.scene


def check_axi(scene, expectation, entries):
    facts = common_checks(expectation, entries)
    counters = (expectation.peak_count, expectation.overflow_count, expectation.frame_error_count)
    require(all(counters) and len(set(counters)) == 3, f"counters {counters} not all distinct and nonzero")
    facts.append("all three counters nonzero and distinct")
    if wide_frame():
        split = halves(scene, expectation)
        require(split[1].overflows == expectation.overflow_count and all(h.records for h in split),
                "the overflow not in the right half, or a half without records")
        facts.append(f"the overflow in the right half; records per half {split[0].records} and {split[1].records}")
    return facts


CASES = [
    ("workload", build_workload, check_workload, False,
     "one full frame, {peaks} peaks"),
    ("ready", build_ready, check_ready, False,
     "short frames, bursts of records"),
    ("settings", build_settings, check_settings, False,
     "back-to-back frames, new settings each"),
    ("framing", build_framing, check_framing, False,
     "framing errors in turn, then a full frame"),
    ("table", build_table, check_table, False,
     "full table, conflicts, slots, seed limits"),
    ("fifo_full", build_fifo_full, check_fifo_full, False,
     "more records than FIFO and table hold"),
    ("reset_core", build_reset_core, lambda s, e, n: check_many_frames(s, e, n, 6), True,
     "short frames, fromK files"),
    ("reset_axi", build_reset_axi, check_reset_axi, False,
     "seeds that reset settings change"),
    ("reset_read", build_reset_read, lambda s, e, n: check_many_frames(s, e, n, 40), False,
     "short frames, bursts of records"),
    ("reset_all", build_reset_all, lambda s, e, n: check_many_frames(s, e, n, 2), True,
     "small frames, fromK files"),
    ("axi", build_axi, check_axi, False,
     "every counter nonzero"),
]


# contents of a case on the wide row, where they differ
WIDE_CONTENTS = {"settings": "new settings each, then two boundary frames"}


def part_cases():
    if not wide_frame():
        return CASES
    return [case[:4] + (WIDE_CONTENTS.get(case[0], case[4]),) for case in CASES]


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def read_seed_entries(path):
    path = Path(path)
    if not path.is_file():
        raise CaseError(f"{path} not found: give --seed-entries or write the RTL top first")
    found = re.findall(r"(?:local)?param(?:eter)?\s+int\s+(?:unsigned\s+)?SEED_ENTRIES\s*=\s*(\d+)", path.read_text())
    if len(found) != 1:
        raise CaseError(f"{path}: expected one default of SEED_ENTRIES, found {len(found)}")
    return int(found[0])


def owned_files(out):
    # files of the generator's own cases; anything else in the folder is left alone
    names = {case[0] for case in part_cases()}
    pattern = re.compile(r"(?P<name>\w+?)(_from\d+)?\.(scene|expect)\.hex")
    owned = []
    for path in sorted(out.glob("*.hex")):
        match = pattern.fullmatch(path.name)
        if match and match["name"] in names:
            owned.append(path)
    return owned


def case_files(name, scene, entries, from_frames):
    expectation = sc.run(scene, entries, geometry=geometry)
    files = {f"{name}.scene.hex": sc.to_words(scene, geometry), f"{name}.expect.hex": expectation.words()}
    if from_frames:
        for first in range(1, len(scene.frames)):
            partial = sc.run(scene, entries, first, geometry)
            sliced = [r.word for r in expectation.records if r.frame >= first]
            require([r.word for r in partial.records] == sliced, f"{name}: frames after {first} not independent")
            files[f"{name}_from{first}.expect.hex"] = partial.words()
    return expectation, files


def rst_table(table):
    widths = [max(len(str(row[i])) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def fill(text):
    paragraphs = [" ".join(block.split()) for block in text.strip().split("\n\n")]
    return "\n\n".join(textwrap.fill(block, width=118) for block in paragraphs)


CASE_PART = "d0"


def readme(entries, source, rows, facts, split=None):
    table = [("Case", "Frames", "Records", "PEAK", "OVERFLOW", "FRAME_ERROR", "Contents")]
    table += rows
    listing = []
    for name, lines_of_case in facts:
        listing.append(textwrap.fill(f"- {name}: " + "; ".join(lines_of_case) + ".", width=118,
                                     subsequent_indent="  "))
    from_cases = " and ".join(case[0] for case in part_cases() if case[3])
    wide = ""
    halves_text = ""
    place = "{{frame[7:0], 3'b0, row[8:0], 2'b0, column[9:0]}}"
    settings = "{{factor[7:0], 8'h00, threshold[15:0]}}"
    if wide_frame():
        half = right_half()
        columns = list(boundary_columns())
        wide = "\n" + fill(WIDE_NOTE.format(
            rows=geometry.rows, columns=geometry.columns, half=half, half_last=half - 1,
            last_column=geometry.columns - 1, first_boundary=columns[0], last_boundary=columns[-1],
            first_half_masked=half_masked_columns()[0], last_half_masked=half_masked_columns()[-1],
            mask_level=BOUNDARY_MASK_LEVEL, settings_draw=SETTINGS_CASE_DRAW[True], noise_level=NOISE_LEVEL,
            noise_factor=NOISE_FACTOR, row_end=ROW_END_COLUMNS, ring_count=WORKLOAD_RING_COUNT,
            ring_masked=len(pfe.RING) - WORKLOAD_RING_COUNT, clearance=WORKLOAD_RING_CLEARANCE + 1,
            ring_amplitude=WORKLOAD_RING_AMPLITUDE, workload_draw=WORKLOAD_CASE_DRAW[True],
            settings_frames=len(SETTINGS_SEQUENCE), last_row=geometry.rows - 1 - pfe.MARGIN,
            row_shift=sc.row_shift(geometry), framing_draw=FRAMING_CASE_DRAW[True],
            sweep_first=half + GROUP_SWEEP_COLUMNS[0], sweep_last=half + GROUP_SWEEP_COLUMNS[-1],
            word_first=half - 4, word_last=half + 7)) + "\n"
        halves_table = [("Case", "Peaks left", "Peaks right", "Records left", "Records right", "OVERFLOW left",
                         "OVERFLOW right")]
        halves_table += [(name, left.peaks, right.peaks, left.records, right.records, left.overflows,
                          right.overflows) for name, (left, right) in split]
        halves_text = "\n" + HALVES_NOTE.format(half=half, half_last=half - 1, last_column=geometry.columns - 1,
                                                 table=rst_table(halves_table)) + "\n"
        place = "{{frame[7:0], 3'b0, row[8:0], column[11:0]}}"
        settings = "{{factor[7:0], mask[7:0], threshold[15:0]}}"
    last = geometry.last_beat
    text = README_TEMPLATE.format(entries=entries, source=source, table=rst_table(table), margin=RETIRE_MARGIN,
                                  facts="\n".join(listing), from_cases=from_cases, rows=geometry.rows, last_beat=last,
                                  extra_first=2 * (last + 1), extra_last=2 * (last + 1 + sc.LONG_ROW_EXTRA_BEATS) - 1,
                                  wide=wide, make=f"``make cases PART={CASE_PART}``" if wide else "``make cases``",
                                  halves=halves_text, place=place.format(), place_note=PLACE_NOTE if wide else "",
                                  settings=settings.format(), row_shift=sc.row_shift(geometry),
                                  mask_note=MASK_NOTE if wide else "")
    return text


README_BANNER = """\
.. ===========================================================================
.. README.rst  Generated scenes and expected results of the testbench
.. ===========================================================================
"""

README_TEMPLATE = README_BANNER + """\

==========
Test cases
==========

The scene and expectation files of the testbench runs (``*.scene.hex`` and ``*.expect.hex``) and this document are
generated by ``model/make_cases.py`` ({make}) from the reference model, and are rewritten by it. They must not
be edited by hand. Other files in this folder do not come from the generator. The hex files hold one 32-bit word a
line with no header or comment, so that ``$readmemh`` reads them unchanged. The current set was made with
SEED_ENTRIES = {entries}, {source}.
{wide}
1. Cases
========

The following table gives each case, with the model's record count and counters for the whole scene without reset.

{table}

The generator checks each case for what it is meant to exercise, and fails when a scene no longer does so. It also
checks that no candidate that needs a free slot arrives within {margin} beats of a row end while the entries made final
there could still be waiting to retire, so the block and the model agree on every record wherever the readout keeps up
with the records. The following list gives what was found in this set.

{facts}
{halves}
2. Scene file
=============

``NAME.scene.hex`` defines every pixel of every frame by formula. Its words are given in the following table, with F
frames and P peaks.

==============  ============================================================================================
Word            Content
==============  ============================================================================================
0               magic 0x5343_454E
1               seed
2               frame count F, 1 to 16
3               background base level
4               noise mask
5               masking level, 0 for no masked pixel
6               peak count P
7 to 6+F        per frame, {settings}, written before the frame's first beat
7+F to 6+2F     per frame, {{rows[9:0], error[3:0], 2'b00, gap[15:0]}}
7+2F onwards    per peak, {place} then {{16'h0, amplitude[15:0]}}
==============  ============================================================================================
{place_note}
The hash of a pixel is h = H(seed, frame, row, column) in 32-bit unsigned arithmetic, with x = seed * 0x9E3779B1 ^
(frame << 20) ^ (row << {row_shift}) ^ column, then x ^= x >> 16, x *= 0x7FEB352D, x ^= x >> 15, x *= 0x846CA68B, x ^= x >> 16.
The pixel is base + (h & noise mask) plus the terms of the frame's peaks (the amplitude at the peak, half of it at the
four edge neighbours and a quarter at the four diagonal neighbours, each rounded down). The sum is taken without
overflow and saturated at 0xFFFE. A pixel with (h >> 24) below the masking level is 0xFFFF. Beat b of a row carries
columns 2b (bits 15:0) and 2b+1.
{mask_note}
The error field gives the way the frame ends, as in the following table. The gap is the number of idle cycles before
the frame's first beat.

=====  ====================  ==================================================================================
Error  Ending                Beats sent
=====  ====================  ==================================================================================
0      normal                {rows} rows, each with pix_eor on beat {last_beat} (rows is {rows})
1      start of frame        ``rows`` complete rows, then the next frame's first beat; after the last frame, one
                             extra beat with pix_sof (frame F, row 0 of the formula)
2      short row             ``rows`` complete rows, then row ``rows`` with pix_eor on beat 100
3      long row              ``rows`` complete rows, then row ``rows`` with no pix_eor on beat {last_beat} and 8 more
                             beats (columns {extra_first} to {extra_last} of the formula, without peaks)
4      first beat            one beat with pix_sof and pix_eor (rows is 0, row 0 of the formula), a short row at
                             beat 0; after a frame with code 1 it also ends that frame, so it counts two errors
=====  ====================  ==================================================================================

The block discards the extra beats of codes 1 and 3 and the beat of code 4, so their data does not change the
expected results.

3. Expectation file
===================

``NAME.expect.hex`` holds the model's results for the whole scene with no reset, as in the following table, with N
records.

==================  ==========================================================================================
Word                Content
==================  ==========================================================================================
0                   record count N
1 to 2N             records in output order, bits 63:32 then bits 31:0 of each
2N+1 to 2N+3        PEAK_COUNT, OVERFLOW_COUNT, FRAME_ERROR_COUNT
2N+4 onwards        F words, the number of records of each frame, in frame order
==================  ==========================================================================================

Every frame starts with an empty seed table, because the frame-end marker of the frame before makes every entry
final, so the records of a frame do not depend on the frames before it. For the cases with a core reset
({from_cases}), ``NAME_fromK.expect.hex`` holds the results of the same scene sent from frame K on to a
block just out of reset, in the same format with F - K frame words. Its records equal the records of frames K onwards
in ``NAME.expect.hex``, and its counters count only those frames. A start of frame inside frame K-1 is counted in
frame K-1.
"""


WIDE_NOTE = """
The frame is {columns} x {rows} pixels, and a peak may be placed in any of its columns. The hash takes the row shifted
by {row_shift}, above the column's bits, so every pixel of a frame has a hash input of its own and the right half of a
frame does not repeat the left half. The workload frame holds C0's peak mix at C0's peaks per pixel. Its groups of
peaks go to the two halves of the row (columns 0 to {half_last} and {half} to {last_column}) in turn, and the band
limit holds in each half, so both halves carry the same density. The fifo_full case fills the peak FIFO with records
of the right half alone, and the settings case places its late peaks and its pairs across row ends at the end of the
row, as on C0. The long row of the framing case places its pair at the row end, so the centers of the discarded beat
are tested.

The table case adds eight frames to its own. The first holds conflicting pairs across columns {half_last} and {half},
among them pairs whose older candidate lies right of the boundary in an earlier row, pairs whose columns differ in bit
10 alone, and pairs whose columns differ by 1024 and 1 to 3 with low bits that make the next or previous column group
equal in bits 9:2. Both of each such pair are kept. The second moves its first band of entries into the right half
and leaves more right-half entries pending when the frame ends. The last four meet an entry at each of columns
{sweep_first} to {sweep_last} (groups 255 and 256) with a candidate at every offset in and just outside the exclusion
radius, one pair at a time. The last two leave every slot pending at the frame's end, in one with slot 0 holding the
youngest entry and in the other with the lower half of the slots younger than the upper half, so the entries must
leave in the order they came and not in slot order.

The settings case of D0 ends with two full frames back to back at full rate, the second starting in the beat after
the last beat of the first, with centers at every column from {first_boundary} to {last_boundary} and peaks in the
first and last center rows and columns. Their masked pixels follow from the hash alone, at a masking level of
{mask_level} given in each frame's settings word, so half of their pixels are masked while the first {settings_frames}
frames have none. Each boundary center takes the first row, clear of the other centers, whose masks give the case its
shape. At columns {first_half_masked} to {last_half_masked} that is a ring whose pixels across the boundary are all
masked while those on the center's side are not. At the other columns it is masked disc or ring pixels on each side
of the boundary that the neighbourhood reaches. A peak at a first or last center row or column is placed only where
its center is unmasked. Center rows 4 and {last_row} also hold two peaks each, one on each side of column {half}
within columns {word_first} to {word_last}, whose windows hold line-buffer word 256. The generator checks that every
such record of row {last_row} changes when word 255 is read again in its place. The seed is the first draw
({settings_draw}) whose frames meet every check of the settings case.

The clean frame of the framing case sets THRESHOLD to the base level plus {noise_level} and FACTOR to
0x{noise_factor:02X}, so noise alone makes seeds over the whole row, up to the last center row and column. Its seed is
the first draw ({framing_draw}) that meets every check of the framing case, which include a record in both and a
conflict between rows in the last {row_end} columns, as listed in section 1.

The workload frame takes the first draw ({workload_draw}) that meets the checks of section 1, which on this frame
include a record of a seed whose ring keeps {ring_count} of its 20 pixels, so that its background is formed with the
reciprocal of {ring_count}. The generator takes the first center, at least {clearance} rows or columns from every
other peak, whose ring holds exactly {ring_masked} masked pixels and whose 3 x 3 neighbourhood holds none, and places
a peak of {ring_amplitude} there.
"""

MASK_NOTE = """
Bits 23:16 of a frame's settings word give the frame a masking level of its own. The frame takes the larger of that
level and word 5, so a scene with zero in those bits reads as it did before the field was defined.
"""

HALVES_NOTE = """\
1.1 Halves of the row
---------------------

The following table gives the placed peaks, the model's records and its overflows of each case in the left half
(columns 0 to {half_last}) and the right half (columns {half} to {last_column}) of the row, for the whole scene without
reset. FRAME_ERROR_COUNT belongs to no half.

{table}"""

PLACE_NOTE = """
Bits 23:21 of a place word are zero, and a reader refuses a scene in which any of them is set. C0's columns lie below
1024, so its scene files hold zero in bits 11:10 and read the same as with the 10-bit column field of its own set.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench scenes and expectations.")
    parser.add_argument("--seed-entries", type=int, help="seed-table size instead of the RTL default")
    parser.add_argument("--rtl", default=str(DEFAULT_RTL), help="RTL top that holds SEED_ENTRIES")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="case folder")
    parser.add_argument("--check", action="store_true", help="compare the folder with the model, write nothing")
    parser.add_argument("--cases", help="comma-separated subset of the cases")
    parser.add_argument("--geometry", choices=sorted(pfe.GEOMETRIES), default="c0", help="frame size of the revision")
    parser.add_argument("--part", help="part whose make target the README names (a wide-row revision)")
    arguments = parser.parse_args(argv)
    use_geometry(pfe.GEOMETRIES[arguments.geometry])
    global CASE_PART
    CASE_PART = arguments.part or arguments.geometry
    cases = part_cases()
    selected = cases
    if arguments.cases:
        names = arguments.cases.split(",")
        unknown = set(names) - {case[0] for case in cases}
        if unknown:
            parser.error(f"unknown cases {sorted(unknown)}")
        selected = [case for case in cases if case[0] in names]
    subset = selected is not cases

    try:
        if arguments.seed_entries is not None:
            entries = arguments.seed_entries
            source = "given on the command line"
        else:
            entries = read_seed_entries(arguments.rtl)
            source = f"the part constant in rtl/{Path(arguments.rtl).name}"
        require(pfe.SEED_ENTRIES_MIN <= entries <= pfe.SEED_ENTRIES_MAX, f"SEED_ENTRIES {entries} out of range")
        out = Path(arguments.out)

        files = {}
        rows = []
        found = []
        split = []
        for name, build, check, from_frames, contents in selected:
            scene = build(entries)
            expectation, outputs = case_files(name, scene, entries, from_frames)
            try:
                facts = check(scene, expectation, entries)
            except CaseError as error:
                raise CaseError(f"{name}: {error}") from None
            files.update(outputs)
            rows.append((name, len(scene.frames), len(expectation.records), expectation.peak_count,
                         expectation.overflow_count, expectation.frame_error_count,
                         contents.format(peaks=len(scene.peaks))))
            found.append((name, facts))
            if wide_frame():
                split.append((name, halves(scene, expectation)))
            print(f"{name:<11} frames {len(scene.frames):>2}  records {len(expectation.records):>4}  counters "
                  f"{expectation.peak_count} {expectation.overflow_count} {expectation.frame_error_count}  "
                  f"per frame {expectation.frame_records}")
            for fact in facts:
                print(f"            {fact}")
        text = readme(entries, source, rows, found, split)

        if arguments.check:
            stale = []
            for name, words in files.items():
                path = out / name
                if not path.is_file() or sc.read_hex(path) != words:
                    stale.append(name)
            readme_path = out / "README.rst"
            if not subset and (not readme_path.is_file() or readme_path.read_text() != text):
                stale.append("README.rst")
            extra = [] if subset else sorted(p.name for p in owned_files(out) if p.name not in files)
            require(not stale and not extra, f"case files differ from the model: {stale + extra}")
            print(f"cases-check: {len(files) + (0 if subset else 1)} files match the model")
            return 0

        # a subset leaves the other cases and the README alone
        out.mkdir(parents=True, exist_ok=True)
        if not subset:
            readme_path = out / "README.rst"
            require(not readme_path.is_file() or readme_path.read_text().startswith(README_BANNER),
                    f"{readme_path} was not written by this generator, not overwritten")
            for old in owned_files(out):
                if old.name not in files:
                    old.unlink()
            readme_path.write_text(text)
        for name, words in files.items():
            sc.write_hex(out / name, words)
        print(f"wrote {len(files) + (0 if subset else 1)} files to {out}")
        return 0
    except (CaseError, sc.SceneError) as error:
        print(f"make_cases: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
