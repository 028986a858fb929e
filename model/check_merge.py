#!/usr/bin/env python3
# ============================================================================
# check_merge.py : region merger against a flood-fill labeller
# ============================================================================

import argparse
import math
import random
import statistics
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rpe_model import (CLASS_BAR, CLASS_CLUTTER, CLASS_MATRIX, CLASS_NONE, CODE_CLASSES,
                       RegionMerger, score_decode)
import numpy as np

# Tile map of the region split in the design review (finding DR-1). Labels 0
# to 8 are taken by the bar tiles of rows 0 and 1 and freed, so the matrix
# region that opens in row 1 gets label 9 and the three regions inside and
# left of it reuse labels 0, 1 and 2. Row 5 joins all of them.
DR1_MAP = (
    "B.B.B.....BMBMBM",
    "..MMMMMMMMBMBMBM",
    "..M......M......",
    "..M.M..M.M......",
    "M.M.M..M.M......",
    "MMMMM..MMM......",
    ".M......M.......",
    "................",
)

MAP_CLASSES = {".": CLASS_NONE, "B": CLASS_BAR, "M": CLASS_MATRIX, "C": CLASS_CLUTTER}

# Sector steps, (s1 - s2) mod 16, across which two bar tiles join
JOIN_STEPS = {"b": (0, 1, 15), "b1": (0, 1, 2, 14, 15)}


def parse_map(rows):
    return np.array([[MAP_CLASSES[ch] for ch in row] for row in rows], dtype=np.int32)


# ============================================================================
# Flood-fill labeller
# ============================================================================

def flood_fill(classes, sectors=None, steps=JOIN_STEPS["b"]):
    """4-connected regions of joining code tiles, as (class, tiles) pairs.

    Without sectors two neighbours join when their classes are equal. With
    sectors, two bar neighbours also need a sector step in steps.
    """
    rows, columns = classes.shape
    grid = classes.tolist()
    angle = sectors.tolist() if sectors is not None else None
    seen = [[False] * columns for _ in range(rows)]
    regions = []
    for r in range(rows):
        for c in range(columns):
            if seen[r][c] or grid[r][c] not in CODE_CLASSES:
                continue
            region_class = grid[r][c]
            stack = [(r, c)]
            seen[r][c] = True
            tiles = set()
            while stack:
                y, x = stack.pop()
                tiles.add((y, x))
                for ny, nx in ((y - 1, x), (y + 1, x), (y, x - 1), (y, x + 1)):
                    if not (0 <= ny < rows and 0 <= nx < columns) or seen[ny][nx]:
                        continue
                    if grid[ny][nx] != region_class:
                        continue
                    if (angle is not None and region_class == CLASS_BAR
                            and (angle[ny][nx] - angle[y][x]) % 16 not in steps):
                        continue
                    seen[ny][nx] = True
                    stack.append((ny, nx))
            regions.append((region_class, frozenset(tiles)))
    return regions


# ============================================================================
# One map
# ============================================================================

def record_problems(closed, scores, sectors):
    """Fields of a closed record that disagree with its own tile set."""
    region = closed.region
    tiles = region.tiles
    first = min(tiles)
    first_sector = sectors[first[0]][first[1]]
    columns = [c for _, c in tiles]
    total = sum(scores[r][c] for r, c in tiles)
    checks = (
        ("count", region.count, min(1023, len(tiles))),
        ("first tile", (region.first_row, region.first_column), first),
        ("left column", region.left, min(columns)),
        ("right column", region.right, max(columns)),
        ("last row", closed.last_row, max(r for r, _ in tiles)),
        ("sector", region.sector, first_sector),
    )
    problems = [f"{name} {got} (tiles say {want})" for name, got, want in checks if got != want]
    decoded = score_decode(region.score)
    if decoded > total or (total < 2048 and decoded != total):
        problems.append(f"score {decoded} (tile sum {total})")
    return problems


def check_map(classes, scores, label_bits, union_by_label=False, trace=None, sectors=None,
              revision="a", root_sector_left=False):
    """Merger against flood fill on one tile map.

    In revision A the sectors are given to the merger, which records them
    but ignores them in its joins, so the flood fill runs without them.
    """
    merger = RegionMerger(label_bits, union_by_label, keep_tiles=True, trace=trace,
                          revision=revision, root_sector_left=root_sector_left)
    closed, _ = merger.run_frame(classes, scores, sectors)

    kept = classes.copy()
    for r, c in merger.dropped_tiles:
        kept[r, c] = CLASS_NONE
    gate = sectors if revision != "a" else None
    steps = JOIN_STEPS.get(revision)
    want = Counter(flood_fill(kept, gate, steps))
    got = Counter((entry.region.region_class, frozenset(entry.region.tiles)) for entry in closed)

    problems = [text for _, text in merger.faults]
    score_rows = scores.tolist()
    sector_rows = sectors.tolist() if sectors is not None else np.zeros_like(classes).tolist()
    for entry in closed:
        problems += [f"region at {min(entry.region.tiles)}: {text}"
                     for text in record_problems(entry, score_rows, sector_rows)]
    if got != want:
        problems.append(f"{sum(got.values())} regions from the merger, "
                        f"{sum(want.values())} from the flood fill, "
                        f"{sum((got - want).values())} of them differ")
    stats = {
        "reused": sum(max(0, n - 1) for n in merger.allocations),
        "dropped": len(merger.dropped_tiles),
        "regions": sum(want.values()),
        "read_faults": sum(kind == "read" for kind, _ in merger.faults),
        "flatten_faults": sum(kind == "flatten" for kind, _ in merger.faults),
        "kept_apart": kept_apart(kept, gate, steps),
    }
    return problems, stats, closed


def kept_apart(classes, sectors, steps):
    """Neighbouring bar tiles that the sector test keeps apart."""
    if sectors is None:
        return 0
    bar = classes == CLASS_BAR
    count = 0
    for shift in ((1, 0), (0, 1)):
        rows = classes.shape[0] - shift[0]
        columns = classes.shape[1] - shift[1]
        both = bar[:rows, :columns] & bar[shift[0]:, shift[1]:]
        step = (sectors[:rows, :columns] - sectors[shift[0]:, shift[1]:]) % 16
        count += int(np.sum(both & ~np.isin(step, steps)))
    return count


def random_map(rng, label_bits=None, bar_heavy=False):
    rows = rng.randint(2, 40)
    columns = rng.randint(2, 40)
    density = rng.uniform(0.3, 0.9)
    if bar_heavy:
        bar_share = rng.choice((0.5, 1.0, 1.0, rng.random()))
    else:
        bar_share = rng.choice((0.0, 0.5, 1.0, rng.random()))
    grid = np.zeros((rows, columns), dtype=np.int32)
    scores = np.zeros((rows, columns), dtype=np.int32)
    for r in range(rows):
        for c in range(columns):
            draw = rng.random()
            if draw < density:
                grid[r, c] = CLASS_BAR if rng.random() < bar_share else CLASS_MATRIX
                scores[r, c] = rng.randint(1, 3)
            elif draw < density + 0.05:
                grid[r, c] = CLASS_CLUTTER
    # Drawn even when the width is fixed, so that every width sees the same maps
    choice = rng.choice((3, 4, 4, 5, 5, 8))
    return grid, scores, label_bits or choice


def random_sectors(rng, rows, columns):
    """Sectors drawn uniformly, or a smooth field with some noise.

    In the smooth field most neighbours differ by 0 or 1, so regions grow
    large and end where the field steps by 2 or more.
    """
    if rng.random() < 0.4:
        return np.array([[rng.randrange(16) for _ in range(columns)] for _ in range(rows)],
                        dtype=np.int32)
    base = rng.uniform(0, 16)
    slope_row = rng.uniform(-0.6, 0.6)
    slope_column = rng.uniform(-0.6, 0.6)
    wavelength = rng.uniform(4, 24)
    amplitude = rng.uniform(0, 0.8) * wavelength / (2 * math.pi)
    direction = rng.uniform(0, math.pi)
    noise = rng.choice((0.0, 0.2, 0.4))
    field = np.zeros((rows, columns), dtype=np.int32)
    for r in range(rows):
        for c in range(columns):
            along = r * math.cos(direction) + c * math.sin(direction)
            value = (base + slope_row * r + slope_column * c
                     + amplitude * math.sin(2 * math.pi * along / wavelength)
                     + rng.gauss(0, noise))
            field[r, c] = math.floor(value) % 16
    return field


# ============================================================================
# Label exhaustion by sector texture
# ============================================================================

def first_drop(sectors, start, revision):
    """Least band width from start up at which a tile is dropped.

    The band is the map's first columns, every tile of class bar.
    """
    rows, columns = sectors.shape
    for width in range(start, columns + 1):
        band = sectors[:, :width]
        classes = np.full(band.shape, CLASS_BAR, dtype=np.int32)
        merger = RegionMerger(revision=revision)
        merger.run_frame(classes, np.ones_like(classes), band)
        if merger.dropped_tiles:
            return width, merger.dropped_tiles[0]
    return None, None


def run_exhaustion(seeds, heights, revision):
    # The scan starts at 120 columns. A band of W columns holds at most W
    # labels for the row above and W for its own row, so no band narrower
    # than 129 columns can drop a tile.
    start = 120
    print(f"revision {revision}, bar bands, every tile bar, 256 labels")
    print(f"  {'sectors':<22} {'rows':>4}  {'seed':>4}  {'first drop':>10}  tile")
    for step in (2, 3):
        for height in heights:
            checker = step * (np.add.outer(np.arange(height), np.arange(256)) % 2)
            width, tile = first_drop(checker.astype(np.int32), start, revision)
            print(f"  {f'0/{step} checkerboard':<22} {height:>4}  {'-':>4}  {width!s:>10}  {tile}")

    # One map 256 columns wide per seed and height, the band being its first
    # W columns
    widths = {}
    for height in heights:
        for seed in seeds:
            rng = np.random.default_rng(seed)
            sectors = rng.integers(0, 16, (height, 256)).astype(np.int32)
            width, tile = first_drop(sectors, start, revision)
            widths.setdefault(height, []).append(width)
            print(f"  {'uniform':<22} {height:>4}  {seed:>4}  {width!s:>10}  {tile}")
    print("uniform sectors, first drop by height (least, median, most):")
    for height, found in widths.items():
        known = [w for w in found if w is not None]
        if len(known) != len(found):
            print(f"  {height:>4} rows: no drop within 256 columns for some seeds")
            continue
        print(f"  {height:>4} rows: {min(known)}, {statistics.median(known):g}, {max(known)}")


# ============================================================================
# Main
# ============================================================================

def run_trace(union_by_label):
    classes = parse_map(DR1_MAP)
    scores = np.ones_like(classes)
    trace = []
    problems, _, closed = check_map(classes, scores, 8, union_by_label, trace)
    rows, columns = classes.shape
    print(f"DR-1 map ({columns} x {rows} tiles), row 5:")
    for line in trace:
        if line.startswith("row 5 ") or line.startswith("FAULT row 5 "):
            print(f"  {line}")
    sizes = sorted(len(entry.region.tiles) for entry in closed if len(entry.region.tiles) > 2)
    flood = sorted(len(tiles) for _, tiles in flood_fill(classes) if len(tiles) > 2)
    print(f"  regions of more than 2 tiles: {sizes} (flood fill: {flood})")
    for problem in problems:
        print(f"  FAIL {problem}")
    return len(problems)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the region merger against flood fill.")
    parser.add_argument("--maps", type=int, default=6000, help="random maps to check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--label-bits", type=int, choices=range(1, 9),
                        help="label width of every map (mixed 3 to 5 and 8 bits if not given)")
    parser.add_argument("--union-by-label", action="store_true",
                        help="pick the union survivor by label value alone")
    parser.add_argument("--revision", choices=("a", "b", "b1"), default="a",
                        help="revisions b and b1 give the maps sectors and gate bar joins "
                             "by them")
    parser.add_argument("--root-sector-left", action="store_true",
                        help="gate left joins by the sector of the run's first tile")
    parser.add_argument("--exhaustion", action="store_true",
                        help="measure the bar band width at which labels run out, on "
                             "revision b1's join rule with --revision b1 and on b's otherwise")
    args = parser.parse_args(argv)

    start = time.time()
    if args.exhaustion:
        revision = "b1" if args.revision == "b1" else "b"
        run_exhaustion(range(args.seed, args.seed + 8), (2, 8, 24, 64, 192), revision)
        print(f"run time {time.time() - start:.1f} s")
        return 0

    ordering = "label value" if args.union_by_label else "older root"
    print(f"revision {args.revision}, unions by {ordering}")
    if args.root_sector_left:
        print("left joins gated by the sector of the run's first tile")
    trace_failures = run_trace(args.union_by_label)

    rng = random.Random(args.seed)
    gated = args.revision != "a"
    totals = Counter()
    first_failure = None
    for index in range(args.maps):
        classes, scores, label_bits = random_map(rng, args.label_bits, bar_heavy=gated)
        sectors = random_sectors(rng, *classes.shape) if gated else None
        problems, stats, _ = check_map(classes, scores, label_bits, args.union_by_label,
                                       sectors=sectors, revision=args.revision,
                                       root_sector_left=args.root_sector_left)
        totals["maps"] += 1
        totals["kept_apart"] += stats["kept_apart"]
        totals["reuse_maps"] += stats["reused"] > 0
        totals["reuses"] += stats["reused"]
        totals["exhaust_maps"] += stats["dropped"] > 0
        totals["dropped"] += stats["dropped"]
        totals["regions"] += stats["regions"]
        totals["read_faults"] += stats["read_faults"]
        totals["flatten_faults"] += stats["flatten_faults"]
        if problems:
            totals["failed"] += 1
            if first_failure is None:
                first_failure = (index, classes.shape, label_bits, problems)

    widths = f"{1 << args.label_bits}" if args.label_bits else "8 to 256"
    print(f"random maps (seed {args.seed}, 2 to 40 tiles a side, {widths} labels):")
    print(f"  maps checked                       {totals['maps']}")
    print(f"  maps with a reused label           {totals['reuse_maps']} "
          f"({totals['reuses']} reuses)")
    print(f"  maps with label exhaustion         {totals['exhaust_maps']} "
          f"({totals['dropped']} tiles dropped)")
    print(f"  regions compared                   {totals['regions']}")
    if gated:
        print(f"  bar neighbours split by sector     {totals['kept_apart']}")
    print(f"  parent reads that were not a root  {totals['read_faults']}")
    print(f"  LABEL entries left not a root      {totals['flatten_faults']}")
    print(f"  maps that differ                   {totals['failed']}")
    if first_failure is not None:
        index, shape, label_bits, problems = first_failure
        print(f"  first failing map: {index}, {shape[1]} x {shape[0]} tiles, "
              f"{1 << label_bits} labels")
        for problem in problems[:4]:
            print(f"    {problem}")
    print(f"  run time                           {time.time() - start:.1f} s")

    failed = trace_failures > 0 or totals["failed"] > 0 or totals["maps"] == 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
