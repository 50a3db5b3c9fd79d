# ===========================================================================
# seed_overflow.py  Seed-table overflow against table size
# ===========================================================================

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

import make_cases
import pfe_model as pfe
import scene as sc

REFERENCE_ENTRIES = 10
ERRORS = 2
RULE = (f"the smallest count whose mean overflows per frame and per candidate, each plus {ERRORS} standard errors of "
        f"its difference from C0's, stay at or below C0's at {REFERENCE_ENTRIES} entries")
SETTINGS = (pfe.THRESHOLD_RESET, pfe.FACTOR_RESET)


# ---------------------------------------------------------------------------
# One frame
# ---------------------------------------------------------------------------

def frame_candidates(scene, geometry):
    pixels = sc.frame_pixels(scene, 0, geometry=geometry)
    formed = np.ones((geometry.center_rows, geometry.center_columns), dtype=bool)
    return pfe.find_seeds(pixels, *SETTINGS, formed)


def band_peak(candidates):
    # most candidates in any four consecutive center rows
    rows = np.bincount([c.row for c in candidates], minlength=4) if candidates else np.zeros(4, dtype=int)
    return int(np.convolve(rows, np.ones(4, dtype=int), mode="valid").max())


def measure(job):
    """Candidates, densest band and overflow at each size, for one workload draw."""
    name, draw, sizes = job
    geometry = pfe.GEOMETRIES[name]

    # every column takes peaks here, which the scene file cannot express for D0
    scene = make_cases.build_workload(REFERENCE_ENTRIES, geometry, draw, crowded=True,
                                      columns=geometry.columns)
    candidates = frame_candidates(scene, geometry)
    overflows = {size: pfe.run_table(candidates, size)[1] for size in sizes}
    return name, draw, len(candidates), band_peak(candidates), overflows


# ---------------------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------------------

class Series:
    def __init__(self, results, size):
        self.frames = len(results)
        counts = np.array([result[4][size] for result in results], dtype=float)
        candidates = np.array([result[2] for result in results], dtype=float)
        self.candidates = int(candidates.sum())
        self.mean = counts.mean()
        self.worst = int(counts.max())
        self.rate = counts.sum() / candidates.sum()
        self.hit = int((counts > 0).sum())

        # standard errors of the mean and of the ratio estimate of the rate
        self.mean_error = counts.std(ddof=1) / np.sqrt(self.frames)
        residuals = counts - self.rate * candidates
        self.rate_error = residuals.std(ddof=1) / np.sqrt(self.frames) / candidates.mean()

    def bounds(self, other):
        """Own mean and rate, each plus ERRORS standard errors of its difference from the other's."""
        frame = self.mean + ERRORS * np.hypot(self.mean_error, other.mean_error)
        rate = self.rate + ERRORS * np.hypot(self.rate_error, other.rate_error)
        return frame, rate

    def no_worse_than(self, other, worst=False):
        frame, rate = self.bounds(other)
        return frame <= other.mean and rate <= other.rate and (not worst or self.worst <= other.worst)

    def plainly_no_worse_than(self, other):
        return self.mean <= other.mean and self.rate <= other.rate

    def row(self, label, other=None):
        text = (f"{label:<22}{self.frames:>7}{self.candidates / self.frames:>12.1f}{self.mean:>11.3f}"
                f"{self.mean_error:>8.3f}{self.worst:>7}{self.rate * 1e3:>12.3f}{self.rate_error * 1e3:>8.3f}"
                f"{self.hit:>10}")
        if other is not None:
            frame, rate = self.bounds(other)
            text += f"{frame:>10.3f}{rate * 1e3:>12.3f}"
        return text


# Overflows per frame, mean and its standard error, per 1000 candidates,
# rate and its standard error, then D0's bounds against C0.
HEADER = (f"{'Geometry, entries':<22}{'Frames':>7}{'Candidates':>12}{'Overflows':>11}{'Error':>8}{'Worst':>7}"
          f"{'Overflows':>12}{'Error':>8}{'Frames':>10}{'Bound':>10}{'Bound':>12}\n"
          f"{'':<22}{'':>7}{'per frame':>12}{'per frame':>11}{'':>8}{'frame':>7}"
          f"{'per 1000':>12}{'':>8}{'with any':>10}{'per frame':>10}{'per 1000':>12}")


def capped_workload(size):
    """D0 frame from the case generator with its band cap at this size, or None if the peaks do not fit."""
    geometry = pfe.GEOMETRY_D0
    try:
        scene = make_cases.build_workload(size, geometry, 0, columns=geometry.columns)
    except make_cases.CaseError:
        return None
    return pfe.run_table(frame_candidates(scene, geometry), size)[1]


def committed_workload(path, entries):
    scene = sc.read(path)
    candidates = frame_candidates(scene, pfe.GEOMETRY_C0)
    return len(candidates), band_peak(candidates), pfe.run_table(candidates, entries)[1]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Overflow of the seed table on workload frames of C0 and D0.")
    parser.add_argument("--draws", type=int, default=100, help="workload frames of each geometry")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", default=str(make_cases.DEFAULT_OUT), help="folder of C0's workload case")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--rtl", help="D0 part file whose SEED_ENTRIES the verdict must equal")
    parser.add_argument("--seed-entries", type=int, help="D0 count the verdict must equal, instead of --rtl")
    arguments = parser.parse_args(argv)
    if arguments.draws < 2:
        parser.error("standard errors need two draws or more")
    sizes = list(range(pfe.SEED_ENTRIES_MIN, pfe.SEED_ENTRIES_MAX + 1))
    if arguments.seed_entries is not None:
        expected, source = arguments.seed_entries, "--seed-entries"
    elif arguments.rtl:
        expected, source = make_cases.read_seed_entries(Path(arguments.rtl)), Path(arguments.rtl).name
    else:
        expected, source = None, None

    jobs = [(name, draw, sizes) for name in ("c0", "d0") for draw in range(arguments.draws)]
    with Pool(arguments.threads) as pool:
        results = pool.map(measure, jobs, chunksize=1)
    by_name = {name: [r for r in results if r[0] == name] for name in ("c0", "d0")}

    # smallest D0 size no worse than C0 at its own size, with the sampling error counted
    reference = Series(by_name["c0"], REFERENCE_ENTRIES)
    series = {size: Series(by_name["d0"], size) for size in sizes}
    chosen = next((size for size in sizes if series[size].no_worse_than(reference)), None)
    plain = next((size for size in sizes if series[size].plainly_no_worse_than(reference)), None)
    strict = next((size for size in sizes if series[size].no_worse_than(reference, worst=True)), None)
    with Pool(arguments.threads) as pool:
        capped = dict(zip(sizes, pool.map(capped_workload, sizes)))

    lines = []
    count, band, overflow = committed_workload(Path(arguments.cases) / "workload.scene.hex", REFERENCE_ENTRIES)
    lines.append(f"C0 workload case file at {REFERENCE_ENTRIES} entries: {count} candidates, densest four-row band "
                 f"{band}, {overflow} overflows")
    for name in ("c0", "d0"):
        bands = [r[3] for r in by_name[name]]
        geometry = pfe.GEOMETRIES[name]
        lines.append(f"{name.upper()} {geometry.rows} x {geometry.columns}, {len(bands)} draws: densest four-row band "
                     f"mean {sum(bands) / len(bands):.2f}, worst {max(bands)}")
    lines.append("")
    lines.append(HEADER)
    lines.append(reference.row(f"C0, {REFERENCE_ENTRIES}"))
    marks = {strict: "worst frame too", plain: "means alone", chosen: "chosen"}
    for size in sizes:
        mark = f"  <- {marks[size]}" if size in marks else ""
        lines.append(series[size].row(f"D0, {size}", reference) + mark)
    lines.append("")
    fitted = [size for size in sizes if capped[size] is not None]
    lines.append("Case generator with its band cap of max(6, entries / 2) peaks, D0 draw 0: "
                 + (f"peaks fit from {fitted[0]} entries on, overflows {[capped[size] for size in fitted]}"
                    if fitted else "peaks never fit"))
    lines.append("")
    none = "none from 8 to 32"
    lines.append(f"Rule: D0 takes {RULE}. The bound columns give D0's side of each comparison.")
    lines.append(f"D0 SEED_ENTRIES by the rule: {chosen if chosen is not None else none}")
    lines.append(f"By the means alone: {plain if plain is not None else none}")
    lines.append(f"With the worst frame no worse as well: {strict if strict is not None else none}")
    if expected is not None:
        verdict = "agrees" if expected == chosen else "DIFFERS"
        lines.append(f"SEED_ENTRIES in {source}: {expected}, {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)
    if chosen is None:
        return 1
    return 0 if expected is None or expected == chosen else 1


if __name__ == "__main__":
    sys.exit(main())
