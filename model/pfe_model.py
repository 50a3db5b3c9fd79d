# ===========================================================================
# pfe_model.py  Bit-exact reference model of the pfe block
# ===========================================================================

from dataclasses import dataclass, field

import numpy as np

MASK_CODE = 0xFFFF
MARGIN = 4
EXCLUSION = 9
RECORD_POSITION_BITS = 19
RECORD_COLUMN_SHIFT = 45


@dataclass(frozen=True)
class Geometry:
    """Frame size; row and column share the 19 record bits above the net sum."""

    rows: int
    columns: int

    def __post_init__(self):
        if self.rows < 2 * MARGIN + 1 or self.columns < 2 * MARGIN + 1 or self.columns % 2:
            raise ValueError(f"frame of {self.rows} x {self.columns} pixels")
        if self.row_bits + self.column_bits > RECORD_POSITION_BITS:
            raise ValueError(f"rows {self.rows} and columns {self.columns} do not fit the record")

    @property
    def beats(self):
        return self.columns // 2

    @property
    def last_beat(self):
        return self.beats - 1

    @property
    def center_rows(self):
        return self.rows - 2 * MARGIN

    @property
    def center_columns(self):
        return self.columns - 2 * MARGIN

    @property
    def row_bits(self):
        return (self.rows - 1).bit_length()

    @property
    def column_bits(self):
        return (self.columns - 1).bit_length()

    @property
    def row_shift(self):
        return RECORD_COLUMN_SHIFT + RECORD_POSITION_BITS - self.row_bits


# revision geometries
GEOMETRY_C0 = Geometry(512, 1024)
GEOMETRY_D0 = Geometry(256, 2048)
GEOMETRIES = {"c0": GEOMETRY_C0, "d0": GEOMETRY_D0}

# C0 frame geometry, the default throughout
ROWS = GEOMETRY_C0.rows
COLUMNS = GEOMETRY_C0.columns
BEATS = GEOMETRY_C0.beats
LAST_BEAT = GEOMETRY_C0.last_beat
CENTER_ROWS = GEOMETRY_C0.center_rows
CENTER_COLUMNS = GEOMETRY_C0.center_columns

# register map
REGISTER_ID = 0x00
REGISTER_THRESHOLD = 0x04
REGISTER_FACTOR = 0x08
REGISTER_PEAK_COUNT = 0x0C
REGISTER_OVERFLOW_COUNT = 0x10
REGISTER_FRAME_ERROR_COUNT = 0x14
REGISTER_CONFIG = 0x18

ID_VALUE = 0x50464501
THRESHOLD_RESET = 0x00000100
FACTOR_RESET = 0x00000050
THRESHOLD_BITS = 0x0000FFFF
FACTOR_BITS = 0x000000FF
WORD = 0xFFFFFFFF

SEED_ENTRIES_MIN = 8
SEED_ENTRIES_MAX = 32

# neighbourhood offsets
DISC = [(dr, dc) for dr in range(-2, 3) for dc in range(-2, 3) if dr * dr + dc * dc <= 4]
RING = [(dr, dc) for dr in range(-4, 5) for dc in range(-4, 5) if 9 < dr * dr + dc * dc <= 16]
PRECEDING = [(-1, -1), (-1, 0), (-1, 1), (0, -1)]
FOLLOWING = [(0, 1), (1, -1), (1, 0), (1, 1)]


@dataclass
class Candidate:
    row: int
    column: int
    disc: int
    disc_count: int
    ring: int
    ring_count: int
    net: int
    background: int


@dataclass
class Record:
    frame: int
    row: int
    column: int
    net: int
    background: int
    geometry: Geometry = GEOMETRY_C0

    @property
    def word(self):
        return (self.row << self.geometry.row_shift) | (self.column << RECORD_COLUMN_SHIFT) | (self.net << 21) \
            | self.background


@dataclass
class Decision:
    frame: int
    row: int
    column: int
    net: int
    action: str
    pending: int
    waiting: int
    victims: list = field(default_factory=list)
    blockers: list = field(default_factory=list)
    slot: int = -1


@dataclass
class FrameResult:
    index: int
    threshold: int
    factor: int
    end: str = ""
    complete_rows: int = 0
    partial_beats: int = 0
    records: list = field(default_factory=list)
    overflows: int = 0
    errors: int = 0
    decisions: list = field(default_factory=list)


# ---------------------------------------------------------------------------
# Record fields and seed test
# ---------------------------------------------------------------------------

def record_fields(disc, disc_count, ring, ring_count):
    background = (32 * ring) // ring_count
    net = disc - (disc_count * background) // 32
    return max(net, 0), background


def formed_centers(complete_rows, partial_beats, geometry=GEOMETRY_C0):
    # Beat b of input row r completes the centers of row r - 4 at columns
    # 2b - 4 and 2b - 3, so a center (cr, cc) is formed once beat
    # (cc + 4) // 2 of row cr + 4 has been used.
    formed = np.zeros((geometry.center_rows, geometry.center_columns), dtype=bool)
    full = min(max(complete_rows - 2 * MARGIN, 0), geometry.center_rows)
    formed[:full, :] = True
    if complete_rows < geometry.rows and complete_rows - 2 * MARGIN >= 0 and full < geometry.center_rows:
        columns = np.arange(MARGIN, geometry.columns - MARGIN)
        formed[full, :] = (columns + MARGIN) // 2 < partial_beats
    return formed


def find_seeds(pixels, threshold, factor, formed, significance=True):
    """Seeds of one frame in raster order; pixels is (rows, columns) uint16."""
    rows, columns = pixels.shape
    center_columns = columns - 2 * MARGIN
    height = min(rows - 2 * MARGIN, formed.shape[0])
    if height <= 0:
        return []
    formed = formed[:height]
    if not formed.any():
        return []
    last = height + 2 * MARGIN
    image = pixels[:last].astype(np.int64)
    masked = pixels[:last] == MASK_CODE
    values = np.where(masked, 0, image)
    kept = (~masked).astype(np.int64)

    def view(array, dr, dc):
        return array[MARGIN + dr:MARGIN + dr + height, MARGIN + dc:MARGIN + dc + center_columns]

    # center conditions
    center = view(image, 0, 0)
    center_masked = view(masked, 0, 0)
    seed = formed & ~center_masked & (center > threshold)
    for dr, dc in PRECEDING:
        seed &= view(masked, dr, dc) | (center > view(image, dr, dc))
    for dr, dc in FOLLOWING:
        seed &= view(masked, dr, dc) | (center >= view(image, dr, dc))
    if not seed.any():
        return []

    # disc and ring sums
    disc = sum(view(values, dr, dc) for dr, dc in DISC)
    disc_count = sum(view(kept, dr, dc) for dr, dc in DISC)
    ring = sum(view(values, dr, dc) for dr, dc in RING)
    ring_count = sum(view(kept, dr, dc) for dr, dc in RING)

    # significance, below 2^57 on both sides so int64 is exact
    if significance:
        signal = ring_count * disc - disc_count * ring
        seed &= (ring_count > 0) & (signal > 0)
        seed &= signal * signal * 256 > factor * factor * disc_count * ring_count * ring

    seeds = []
    for row, column in zip(*np.nonzero(seed)):
        d = int(disc[row, column])
        nd = int(disc_count[row, column])
        r = int(ring[row, column])
        nr = int(ring_count[row, column])
        net, background = record_fields(d, nd, r, nr) if nr > 0 else (0, 0)
        seeds.append(Candidate(int(row) + MARGIN, int(column) + MARGIN, d, nd, r, nr, net, background))
    return seeds


# ---------------------------------------------------------------------------
# Seed table
# ---------------------------------------------------------------------------

class SeedTable:
    """Pending entries; final entries leave at once, oldest first."""

    def __init__(self, capacity):
        self.capacity = capacity
        self.slots = [None] * capacity
        self.final_through = -1
        self.waiting = 0

    def pending(self):
        return sum(entry is not None for entry in self.slots)

    def retire_through(self, row):
        # row-end markers: entries of this row and above become final
        if row <= self.final_through:
            return []
        retired = [entry for entry in self.slots if entry is not None and entry.row <= row]
        self.waiting = sum(entry.row == row for entry in retired)
        self.final_through = row
        self.slots = [entry if entry is None or entry.row > row else None for entry in self.slots]
        return sorted(retired, key=lambda entry: (entry.row, entry.column))

    def flush(self):
        retired = [entry for entry in self.slots if entry is not None]
        self.slots = [None] * self.capacity
        self.final_through = -1
        self.waiting = 0
        return sorted(retired, key=lambda entry: (entry.row, entry.column))

    @staticmethod
    def meets(entry, candidate):
        return (entry.row - candidate.row) ** 2 + (entry.column - candidate.column) ** 2 <= EXCLUSION

    def _describe(self, slot):
        entry = self.slots[slot]
        return (entry.row, entry.column, entry.net)

    def offer(self, candidate, frame):
        decision = Decision(frame, candidate.row, candidate.column, candidate.net, "", self.pending(), self.waiting)
        conflicts = [slot for slot, entry in enumerate(self.slots)
                     if entry is not None and self.meets(entry, candidate)]

        # drop, replace, insert or overflow
        stronger = [slot for slot in conflicts if self.slots[slot].net >= candidate.net]
        if stronger:
            decision.action = "drop"
            decision.blockers = [self._describe(slot) for slot in stronger]
            return decision
        if conflicts:
            decision.victims = [self._describe(slot) for slot in conflicts]
            for slot in conflicts:
                self.slots[slot] = None
            decision.action = "replace"
            decision.slot = conflicts[0]
            self.slots[conflicts[0]] = candidate
            return decision
        free = [slot for slot, entry in enumerate(self.slots) if entry is None]
        if not free:
            decision.action = "overflow"
            return decision
        decision.action = "insert"
        decision.slot = free[0]
        self.slots[free[0]] = candidate
        return decision


def evaluate_frame(pixels, complete_rows, partial_beats, threshold, factor, capacity, frame=0,
                   geometry=GEOMETRY_C0):
    """Records, overflow count and table decisions of one ended frame."""
    formed = formed_centers(complete_rows, partial_beats, geometry)
    output, overflows, decisions = run_table(find_seeds(pixels, threshold, factor, formed), capacity, frame)
    records = [Record(frame, entry.row, entry.column, entry.net, entry.background, geometry) for entry in output]
    return records, overflows, decisions


def run_table(candidates, capacity, frame=0):
    """Entries in output order, overflow count and decisions for a frame's candidates."""
    table = SeedTable(capacity)
    output = []
    decisions = []
    overflows = 0
    for candidate in candidates:
        # every center row above has seen its row-end marker
        output.extend(table.retire_through(candidate.row - 4))
        decision = table.offer(candidate, frame)
        decisions.append(decision)
        if decision.action == "overflow":
            overflows += 1
    output.extend(table.flush())
    return output, overflows, decisions


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class _Frame:
    def __init__(self, index, threshold, factor, geometry):
        self.index = index
        self.threshold = threshold
        self.factor = factor
        self.row = 0
        self.beat = 0
        self.words = np.zeros(geometry.rows * geometry.beats, dtype=np.uint32)


class PeakFinder:
    """The pfe block at the level of accepted beats and register accesses."""

    def __init__(self, seed_entries=16, geometry=GEOMETRY_C0):
        if not SEED_ENTRIES_MIN <= seed_entries <= SEED_ENTRIES_MAX:
            raise ValueError(f"SEED_ENTRIES {seed_entries} outside {SEED_ENTRIES_MIN} to {SEED_ENTRIES_MAX}")
        self.seed_entries = seed_entries
        self.geometry = geometry
        self.threshold = THRESHOLD_RESET
        self.factor = FACTOR_RESET
        self.records = []
        self.frames = []
        self.frame_count = 0
        self._frame = None
        self._clear_counters()

    def _clear_counters(self):
        self.peak_count = 0
        self.overflow_count = 0
        self.frame_error_count = 0

    # resets
    def reset_core(self):
        # the frame in progress and everything pending are lost
        if self._frame is not None:
            result = FrameResult(self._frame.index, self._frame.threshold, self._frame.factor, "reset",
                                 self._frame.row, self._frame.beat)
            self.frames.append(result)
        self._frame = None
        self._clear_counters()

    def reset_axi(self):
        self.threshold = THRESHOLD_RESET
        self.factor = FACTOR_RESET

    # AXI4-Lite registers
    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        offset = address & 0xFC
        if offset == REGISTER_THRESHOLD:
            self.threshold = ((self.threshold & ~mask) | (data & mask)) & THRESHOLD_BITS
        elif offset == REGISTER_FACTOR:
            self.factor = ((self.factor & ~mask) | (data & mask)) & FACTOR_BITS

    def read(self, address):
        offset = address & 0xFC
        values = {
            REGISTER_ID: ID_VALUE,
            REGISTER_THRESHOLD: self.threshold,
            REGISTER_FACTOR: self.factor,
            REGISTER_PEAK_COUNT: self.peak_count & WORD,
            REGISTER_OVERFLOW_COUNT: self.overflow_count & WORD,
            REGISTER_FRAME_ERROR_COUNT: self.frame_error_count & WORD,
            REGISTER_CONFIG: self.seed_entries,
        }
        return values.get(offset, 0)

    # pixel input
    def beat(self, data, sof, eor):
        self.beats([data], [sof], [eor])

    def beats(self, data, sof, eor):
        data = np.asarray(data, dtype=np.uint64).astype(np.uint32).ravel()
        sof = np.asarray(sof, dtype=bool).ravel()
        eor = np.asarray(eor, dtype=bool).ravel()
        if not len(data) == len(sof) == len(eor):
            raise ValueError("beat arrays differ in length")
        starts = np.flatnonzero(sof).tolist()
        sof_list = sof.tolist()
        eor_list = eor.tolist()
        count = len(data)
        next_start = 0
        index = 0
        starting = False
        last_beat = self.geometry.last_beat
        while index < count:
            frame = self._frame

            # waiting for a start of frame
            if frame is None:
                while next_start < len(starts) and starts[next_start] < index:
                    next_start += 1
                if next_start == len(starts):
                    return
                index = starts[next_start]
                frame = self._start_frame()
                starting = True

            # framing checks
            if sof_list[index] and not starting:
                self._end_frame("start")
                self._start_frame()
                starting = True
                continue
            starting = False
            beat = frame.beat
            if eor_list[index] and beat < last_beat:
                self._end_frame("short")
                index += 1
                continue
            if not eor_list[index] and beat == last_beat:
                self._end_frame("long")
                index += 1
                continue

            # used beat
            frame.words[frame.row * self.geometry.beats + beat] = data[index]
            if beat == last_beat:
                frame.row += 1
                frame.beat = 0
                if frame.row == self.geometry.rows:
                    self._end_frame("normal")
            else:
                frame.beat = beat + 1
            index += 1

    def _start_frame(self):
        self._frame = _Frame(self.frame_count, self.threshold, self.factor, self.geometry)
        self.frame_count += 1
        return self._frame

    def _end_frame(self, end):
        frame = self._frame
        self._frame = None
        result = FrameResult(frame.index, frame.threshold, frame.factor, end, frame.row, frame.beat)
        if end != "normal":
            result.errors = 1
            self.frame_error_count += 1
        geometry = self.geometry
        rows = min(frame.row + (1 if frame.beat > 0 else 0), geometry.rows)
        words = frame.words[:rows * geometry.beats].reshape(rows, geometry.beats)
        pixels = np.empty((rows, geometry.columns), dtype=np.uint16)
        pixels[:, 0::2] = words & 0xFFFF
        pixels[:, 1::2] = words >> 16
        records, overflows, decisions = evaluate_frame(pixels, frame.row, frame.beat, frame.threshold,
                                                       frame.factor, self.seed_entries, frame.index, geometry)
        result.records = records
        result.overflows = overflows
        result.decisions = decisions
        self.records.extend(records)
        self.peak_count += len(records)
        self.overflow_count += overflows
        self.frames.append(result)

    @property
    def in_frame(self):
        return self._frame is not None
