# ===========================================================================
# scene.py  Scene files and the pixel streams they define
# ===========================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import pfe_model as pfe

MAGIC = 0x5343454E
FRAMES_MAX = 16
WORD = 0xFFFFFFFF
MASK_CODE = 0xFFFF
SATURATION = 0xFFFE

# frame endings
END_NORMAL = 0
END_START = 1
END_SHORT = 2
END_LONG = 3
END_FIRST_BEAT = 4

SHORT_ROW_LAST_BEAT = 100
LONG_ROW_EXTRA_BEATS = 8

# peak fields of the place word
PEAK_ROW_LIMIT = 1 << 9
PEAK_COLUMN_LIMIT = 1 << 12
PLACE_RESERVED = 0x00E00000


@dataclass
class FrameSpec:
    threshold: int
    factor: int
    rows: int = pfe.ROWS
    error: int = END_NORMAL
    gap: int = 0
    mask_level: int = 0


@dataclass
class Peak:
    frame: int
    row: int
    column: int
    amplitude: int


@dataclass
class Scene:
    seed: int
    frames: list
    base: int = 0
    noise_mask: int = 0
    mask_level: int = 0
    peaks: list = field(default_factory=list)


class SceneError(ValueError):
    pass


# ---------------------------------------------------------------------------
# File format
# ---------------------------------------------------------------------------

def check(scene, geometry=pfe.GEOMETRY_C0):
    rows = geometry.rows
    count = len(scene.frames)
    if not 1 <= count <= FRAMES_MAX:
        raise SceneError(f"frame count {count} outside 1 to {FRAMES_MAX}")
    for name in ("seed", "base", "noise_mask", "mask_level"):
        value = getattr(scene, name)
        if not 0 <= value <= WORD:
            raise SceneError(f"{name} {value:#x} is not a 32-bit word")
    for index, frame in enumerate(scene.frames):
        if not 0 <= frame.threshold <= 0xFFFF or not 0 <= frame.factor <= 0xFF or not 0 <= frame.mask_level <= 0xFF:
            raise SceneError(f"frame {index}: settings out of range")
        if not 0 <= frame.gap <= 0xFFFF:
            raise SceneError(f"frame {index}: gap {frame.gap} out of range")
        if frame.error == END_NORMAL and frame.rows != rows:
            raise SceneError(f"frame {index}: a normal frame sends {rows} rows, not {frame.rows}")
        if frame.error == END_START and not 1 <= frame.rows < rows:
            raise SceneError(f"frame {index}: start-of-frame error after {frame.rows} rows")
        if frame.error in (END_SHORT, END_LONG) and not 0 <= frame.rows < rows:
            raise SceneError(f"frame {index}: broken row {frame.rows} outside the frame")
        if frame.error == END_FIRST_BEAT and frame.rows != 0:
            raise SceneError(f"frame {index}: a frame that ends at its first beat has no rows, not {frame.rows}")
        if frame.error not in (END_NORMAL, END_START, END_SHORT, END_LONG, END_FIRST_BEAT):
            raise SceneError(f"frame {index}: unknown error code {frame.error}")
    for peak in scene.peaks:
        if not (0 <= peak.frame < count and 0 <= peak.row < min(rows, PEAK_ROW_LIMIT)
                and 0 <= peak.column < min(geometry.columns, PEAK_COLUMN_LIMIT) and 0 <= peak.amplitude <= 0xFFFF):
            raise SceneError(f"peak {peak} outside the scene")


def to_words(scene, geometry=pfe.GEOMETRY_C0):
    check(scene, geometry)
    words = [MAGIC, scene.seed, len(scene.frames), scene.base, scene.noise_mask, scene.mask_level,
             len(scene.peaks)]
    words += [(frame.factor << 24) | (frame.mask_level << 16) | frame.threshold for frame in scene.frames]
    words += [(frame.rows << 22) | (frame.error << 18) | frame.gap for frame in scene.frames]
    for peak in scene.peaks:
        words.append((peak.frame << 24) | (peak.row << 12) | peak.column)
        words.append(peak.amplitude)
    return words


def from_words(words, geometry=pfe.GEOMETRY_C0):
    if len(words) < 7 or words[0] != MAGIC:
        raise SceneError("not a scene: magic word missing")
    count = words[2]
    peak_count = words[6]
    if not 1 <= count <= FRAMES_MAX:
        raise SceneError(f"frame count {count} outside 1 to {FRAMES_MAX}")
    expected = 7 + 2 * count + 2 * peak_count
    if len(words) != expected:
        raise SceneError(f"scene holds {len(words)} words, header asks for {expected}")
    frames = []
    for index in range(count):
        settings = words[7 + index]
        shape = words[7 + count + index]
        if shape & 0x00030000:
            raise SceneError(f"frame {index}: reserved bits set")
        frames.append(FrameSpec(settings & 0xFFFF, settings >> 24, shape >> 22, (shape >> 18) & 0xF, shape & 0xFFFF,
                                (settings >> 16) & 0xFF))
    peaks = []
    for index in range(peak_count):
        place = words[7 + 2 * count + 2 * index]
        amplitude = words[8 + 2 * count + 2 * index]
        if place & PLACE_RESERVED or amplitude >> 16:
            raise SceneError(f"peak {index}: reserved bits set")
        peaks.append(Peak(place >> 24, (place >> 12) & 0x1FF, place & 0xFFF, amplitude))
    scene = Scene(words[1], frames, words[3], words[4], words[5], peaks)
    check(scene, geometry)
    return scene


def read_hex(path):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        try:
            value = int(text, 16)
        except ValueError:
            raise SceneError(f"{path}:{number}: not a hex word: {line!r}") from None
        if not 0 <= value <= WORD:
            raise SceneError(f"{path}:{number}: wider than 32 bits")
        words.append(value)
    return words


def write_hex(path, words):
    Path(path).write_text("".join(f"{word:08x}\n" for word in words))


def read(path, geometry=pfe.GEOMETRY_C0):
    return from_words(read_hex(path), geometry)


# ---------------------------------------------------------------------------
# Pixels
# ---------------------------------------------------------------------------

# The row enters the hash above the column's bits, so no two pixels of a
# frame share a hash input.
def row_shift(geometry):
    return geometry.column_bits


def mask_level(scene, frame):
    # a frame's own level can only add masked pixels to the scene's
    return max(scene.mask_level, scene.frames[frame].mask_level) if frame < len(scene.frames) else scene.mask_level


def hash32(seed, frame, row, column, geometry=pfe.GEOMETRY_C0):
    x = ((seed * 0x9E3779B1) ^ (frame << 20) ^ (row << row_shift(geometry)) ^ column) & WORD
    x ^= x >> 16
    x = (x * 0x7FEB352D) & WORD
    x ^= x >> 15
    x = (x * 0x846CA68B) & WORD
    x ^= x >> 16
    return x


def hash_array(seed, frame, rows, columns, geometry=pfe.GEOMETRY_C0):
    word = np.uint64(WORD)
    x = np.uint64(((seed * 0x9E3779B1) ^ (frame << 20)) & WORD)
    x = x ^ (rows.astype(np.uint64)[:, None] << np.uint64(row_shift(geometry))) ^ columns.astype(np.uint64)[None, :]
    x &= word
    x ^= x >> np.uint64(16)
    x = (x * np.uint64(0x7FEB352D)) & word
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(0x846CA68B)) & word
    x ^= x >> np.uint64(16)
    return x


PEAK_SHAPE = [(0, 0, 0)] + [(dr, dc, 1) for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1))] \
    + [(dr, dc, 2) for dr, dc in ((-1, -1), (-1, 1), (1, -1), (1, 1))]


def pixel(scene, frame, row, column, geometry=pfe.GEOMETRY_C0):
    """One pixel straight from the formula, for cross-checks."""
    hashed = hash32(scene.seed, frame, row, column, geometry)
    value = scene.base + (hashed & scene.noise_mask)
    for peak in scene.peaks:
        if peak.frame != frame:
            continue
        for dr, dc, shift in PEAK_SHAPE:
            if peak.row + dr == row and peak.column + dc == column:
                value += peak.amplitude >> shift
    value = min(value, SATURATION)
    if hashed >> 24 < mask_level(scene, frame):
        value = MASK_CODE
    return value


def frame_pixels(scene, frame, rows=None, geometry=pfe.GEOMETRY_C0):
    """Rows 0 to rows-1 of a frame as a (rows, columns) uint16 array."""
    rows = geometry.rows if rows is None else rows
    columns = geometry.columns
    h = hash_array(scene.seed, frame, np.arange(rows), np.arange(columns), geometry)
    value = np.int64(scene.base) + (h & np.uint64(scene.noise_mask)).astype(np.int64)
    for peak in scene.peaks:
        if peak.frame != frame:
            continue
        for dr, dc, shift in PEAK_SHAPE:
            row = peak.row + dr
            column = peak.column + dc
            if 0 <= row < rows and 0 <= column < columns:
                value[row, column] += peak.amplitude >> shift
    value = np.minimum(value, SATURATION)
    value[(h >> np.uint64(24)) < np.uint64(mask_level(scene, frame))] = MASK_CODE
    return value.astype(np.uint16)


# ---------------------------------------------------------------------------
# Beat stream
# ---------------------------------------------------------------------------

def pack(pixels):
    return pixels[..., 0::2].astype(np.uint32) | (pixels[..., 1::2].astype(np.uint32) << 16)


def discarded_beats(scene, frame, row, first_beat, count, geometry=pfe.GEOMETRY_C0):
    # data of beats that the block throws away: formula without peaks
    columns = np.arange(2 * first_beat, 2 * (first_beat + count))
    h = hash_array(scene.seed, frame, np.array([row]), columns, geometry)[0]
    value = np.minimum(np.int64(scene.base) + (h & np.uint64(scene.noise_mask)).astype(np.int64), SATURATION)
    value[(h >> np.uint64(24)) < np.uint64(mask_level(scene, frame))] = MASK_CODE
    return pack(value.astype(np.uint16))


def frame_stream(scene, index, geometry=pfe.GEOMETRY_C0):
    """Beats of one scene frame as (data, sof, eor) arrays."""
    beats = geometry.beats
    last_beat = geometry.last_beat
    spec = scene.frames[index]
    if spec.error == END_FIRST_BEAT:
        # one beat with pix_sof and pix_eor, a short row at beat 0
        return discarded_beats(scene, index, 0, 0, 1, geometry), np.ones(1, dtype=bool), np.ones(1, dtype=bool)
    complete = spec.rows if spec.error != END_NORMAL else geometry.rows
    broken = spec.error in (END_SHORT, END_LONG)
    pixels = frame_pixels(scene, index, complete + (1 if broken else 0), geometry)
    words = pack(pixels)
    data = [words[:complete].ravel()]
    eor = np.zeros((complete, beats), dtype=bool)
    eor[:, last_beat] = True
    eor = [eor.ravel()]
    if spec.error == END_SHORT:
        data.append(words[complete, :SHORT_ROW_LAST_BEAT + 1])
        row_end = np.zeros(SHORT_ROW_LAST_BEAT + 1, dtype=bool)
        row_end[-1] = True
        eor.append(row_end)
    elif spec.error == END_LONG:
        data.append(words[complete])
        data.append(discarded_beats(scene, index, complete, beats, LONG_ROW_EXTRA_BEATS, geometry))
        eor.append(np.zeros(beats + LONG_ROW_EXTRA_BEATS, dtype=bool))
    elif spec.error == END_START and index == len(scene.frames) - 1:
        # closing start of frame after the last frame
        data.append(discarded_beats(scene, index + 1, 0, 0, 1, geometry))
        eor.append(np.zeros(1, dtype=bool))
    data = np.concatenate(data)
    eor = np.concatenate(eor)
    sof = np.zeros(len(data), dtype=bool)
    sof[0] = True
    if spec.error == END_START and index == len(scene.frames) - 1:
        sof[-1] = True
    return data, sof, eor


# ---------------------------------------------------------------------------
# Model runs
# ---------------------------------------------------------------------------

@dataclass
class Expectation:
    records: list
    peak_count: int
    overflow_count: int
    frame_error_count: int
    frame_records: list
    frames: list

    def words(self):
        words = [len(self.records)]
        for record in self.records:
            words += [record.word >> 32, record.word & WORD]
        words += [self.peak_count & WORD, self.overflow_count & WORD, self.frame_error_count & WORD]
        words += self.frame_records
        return words


def run(scene, seed_entries, first=0, geometry=pfe.GEOMETRY_C0):
    """Model results of the scene from frame `first` on, with no reset."""
    check(scene, geometry)
    block = pfe.PeakFinder(seed_entries, geometry)
    for index in range(first, len(scene.frames)):
        spec = scene.frames[index]
        block.write(pfe.REGISTER_THRESHOLD, spec.threshold)
        block.write(pfe.REGISTER_FACTOR, spec.factor)
        block.beats(*frame_stream(scene, index, geometry))
    count = len(scene.frames) - first
    if len(block.frames) != count:
        raise SceneError(f"{len(block.frames)} frames ended, scene has {count}")
    for result, spec in zip(block.frames, scene.frames[first:]):
        result.index += first
        for record in result.records:
            record.frame += first
        for decision in result.decisions:
            decision.frame += first
    return Expectation(block.records, block.peak_count, block.overflow_count, block.frame_error_count,
                       [len(result.records) for result in block.frames], block.frames)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the model's records and counters for a scene file.")
    parser.add_argument("scene", help="NAME.scene.hex")
    parser.add_argument("--seed-entries", type=int, default=16)
    parser.add_argument("--first", type=int, default=0, help="first frame sent")
    parser.add_argument("--geometry", choices=sorted(pfe.GEOMETRIES), default="c0", help="frame size of the revision")
    arguments = parser.parse_args(argv)
    geometry = pfe.GEOMETRIES[arguments.geometry]
    expectation = run(read(arguments.scene, geometry), arguments.seed_entries, arguments.first, geometry)
    for number, record in enumerate(expectation.records):
        print(f"{number:5d}  frame {record.frame:2d}  row {record.row:3d}  column {record.column:4d}  "
              f"net {record.net:8d}  background {record.background:7d}  {record.word:016x}")
    print(f"PEAK_COUNT {expectation.peak_count}  OVERFLOW_COUNT {expectation.overflow_count}  "
          f"FRAME_ERROR_COUNT {expectation.frame_error_count}  per frame {expectation.frame_records}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
