#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case files from the reference model
# ============================================================================

import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rpe_model import (CLASS_BAR, CLASS_CLUTTER, CLASS_MATRIX, CLASS_NAMES, CLASS_NONE,
                       CODE_CLASSES, MARK_INCOMPLETE, RANK_DEPTH, RESET_SET, REVISIONS, FrameSet,
                       LabelEntry, ModelError, RegionMerger, TILE, case_revision, form_list,
                       frame_transfers, front_end, run_stream, scaled_tensor, score_decode,
                       score_encode, sobel, split_stream, tile_sum)
from check_merge import DR1_MAP, check_map, random_sectors
import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

# ============================================================================
# Tile painter
# ============================================================================

BACKGROUND = 128
LOW = 40
HIGH = 216


def framed(inner):
    """8x8 tile with a one-pixel ring of background around a 6x6 pattern.

    The ring keeps the pattern's gradient inside the tile, so a painted tile
    classes the same whatever its neighbours are.
    """
    tile = np.full((TILE, TILE), BACKGROUND, dtype=np.uint8)
    tile[1:7, 1:7] = inner
    return tile


def stripes(levels, rows=6):
    inner = np.full((6, 6), BACKGROUND, dtype=np.int32)
    inner[:rows] = np.array(levels)
    return inner


def checker(module):
    return np.array([[HIGH if ((x // module) + (y // module)) % 2 else LOW for x in range(6)]
                     for y in range(6)])


BAR_LEVELS = [LOW, LOW, HIGH, HIGH, LOW, LOW]

TILE_PATTERNS = {
    "B": framed(stripes(BAR_LEVELS)),
    "H": framed(stripes(BAR_LEVELS).T),
    "D": framed(np.array([[HIGH if ((x + y) // 2) % 2 else LOW for x in range(6)]
                          for y in range(6)])),
    "M": framed(checker(3)),
    "C": framed(np.random.default_rng(1).integers(0, 256, (6, 6))),
}
TILE_CLASSES = {".": CLASS_NONE, "B": CLASS_BAR, "H": CLASS_BAR, "D": CLASS_BAR,
                "M": CLASS_MATRIX, "C": CLASS_CLUTTER}


def paint(rows, width_tiles=None, height_tiles=None, patterns=None):
    """Pixels of a tile map given as strings, padded with flat tiles."""
    width_tiles = width_tiles or max(len(row) for row in rows)
    height_tiles = height_tiles or len(rows)
    pixels = np.full((TILE * height_tiles, TILE * width_tiles), BACKGROUND, dtype=np.uint8)
    tiles = {(r, c): TILE_PATTERNS[symbol] for r, row in enumerate(rows)
             for c, symbol in enumerate(row) if symbol != "."}
    tiles.update(patterns or {})
    for (r, c), tile in tiles.items():
        pixels[TILE * r:TILE * r + TILE, TILE * c:TILE * c + TILE] = tile
    return pixels


def intended_classes(rows, width_tiles, height_tiles):
    classes = np.zeros((height_tiles, width_tiles), dtype=np.int32)
    for r, row in enumerate(rows):
        for c, symbol in enumerate(row):
            classes[r, c] = TILE_CLASSES[symbol]
    return classes


def alternate(width, phase=0, symbols="BM"):
    return "".join(symbols[(c + phase) % len(symbols)] for c in range(width))


# ============================================================================
# Score library
# ============================================================================

class ScoreLibrary:
    """Single-tile patterns by class and score, measured away from the border."""

    def __init__(self):
        candidates = []
        for rows in (6, 4, 2):
            for bits in range(64):
                levels = [HIGH if (bits >> i) & 1 else LOW for i in range(6)]
                candidates.append(framed(stripes(levels, rows)))
                candidates.append(framed(stripes(levels, rows).T))
        for bits in range(512):
            modules = np.array([(bits >> i) & 1 for i in range(9)]).reshape(3, 3)
            candidates.append(framed(np.kron(modules, np.ones((2, 2), dtype=np.int32))
                                     * (HIGH - LOW) + LOW))

        per_row = 32
        rows = (len(candidates) + per_row - 1) // per_row
        height_tiles = 2 * rows + 1
        width_tiles = 2 * per_row + 1
        patterns = {}
        for index, tile in enumerate(candidates):
            patterns[(2 * (index // per_row) + 1, 2 * (index % per_row) + 1)] = tile
        pixels = paint([], width_tiles, height_tiles, patterns)
        front = front_end(pixels, RESET_SET.with_size(TILE * width_tiles, TILE * height_tiles))

        self.tiles = {CLASS_BAR: {}, CLASS_MATRIX: {}}
        for (r, c), tile in patterns.items():
            tile_class = int(front.classes[r, c])
            if tile_class in self.tiles:
                self.tiles[tile_class].setdefault(int(front.scores[r, c]), tile)
        occupied = np.zeros_like(front.classes, dtype=bool)
        for r, c in patterns:
            occupied[r, c] = True
        if np.any(front.classes[~occupied] != CLASS_NONE):
            raise ModelError("score library tiles leak into their neighbours")

    def scores(self, tile_class):
        return sorted(self.tiles[tile_class])

    def tile(self, tile_class, score):
        return self.tiles[tile_class][score]


# ============================================================================
# Scenes
# ============================================================================

def background(rng, width, height):
    base = rng.uniform(90, 170)
    slope_x = rng.uniform(-0.15, 0.15)
    slope_y = rng.uniform(-0.3, 0.3)
    ys, xs = np.mgrid[0:height, 0:width]
    image = base + slope_x * (xs - width / 2) + slope_y * (ys - height / 2)
    return image + rng.normal(0.0, 2.0, (height, width))


def draw_barcode(image, rng, centre, angle, module, length, bar_height):
    """1D code of random bar widths, with a light quiet zone."""
    widths = []
    while sum(widths) < length:
        widths.append(int(rng.integers(1, 4)))
    edges = np.cumsum(widths) * module
    span = edges[-1]
    quiet = 4 * module
    height, width = image.shape
    ys, xs = np.mgrid[0:height, 0:width]
    cosine, sine = np.cos(np.radians(angle)), np.sin(np.radians(angle))
    u = (xs - centre[0]) * cosine + (ys - centre[1]) * sine + span / 2
    v = -(xs - centre[0]) * sine + (ys - centre[1]) * cosine
    inside = (u >= -quiet) & (u < span + quiet) & (np.abs(v) < bar_height / 2 + quiet)
    dark = (np.searchsorted(edges, u, side="right") % 2 == 0) & (u >= 0) & (u < span) \
        & (np.abs(v) < bar_height / 2)
    light = rng.uniform(190, 235)
    image[inside] = light
    image[dark] = rng.uniform(15, 60)


def draw_matrix_code(image, rng, corner, modules, module):
    """2D code: random modules inside an L-shaped finder and a clock track."""
    grid = rng.random((modules, modules)) < 0.5
    grid[:, 0] = True
    grid[-1, :] = True
    grid[0, :] = np.arange(modules) % 2 == 0
    grid[:, -1] = np.arange(modules) % 2 == 1
    quiet = 2 * module
    x0, y0 = corner
    size = modules * module
    image[max(0, y0 - quiet):y0 + size + quiet,
          max(0, x0 - quiet):x0 + size + quiet] = rng.uniform(190, 235)
    block = np.kron(grid, np.ones((module, module), dtype=bool))
    region = image[y0:y0 + size, x0:x0 + size]
    region[block[:region.shape[0], :region.shape[1]]] = rng.uniform(15, 60)


def draw_clutter(image, rng, corner, size):
    x0, y0 = corner
    patch = image[y0:y0 + size[1], x0:x0 + size[0]]
    patch[...] = rng.uniform(0, 255, patch.shape)


def draw_text(image, rng, corner, size):
    """Rows of small dark glyph-like strokes."""
    x0, y0 = corner
    for line in range(0, size[1] - 6, 9):
        x = 0
        while x < size[0] - 6:
            glyph_width = int(rng.integers(3, 6))
            glyph = rng.random((7, glyph_width)) < 0.45
            area = image[y0 + line:y0 + line + 7, x0 + x:x0 + x + glyph_width]
            area[glyph[:area.shape[0], :area.shape[1]]] = rng.uniform(20, 70)
            x += glyph_width + 1 + int(rng.integers(0, 3))


DRAWERS = {"bar": draw_barcode, "matrix": draw_matrix_code, "clutter": draw_clutter,
           "text": draw_text}


def draw_items(image, rng, items):
    for kind, *arguments in items:
        DRAWERS[kind](image, rng, *arguments)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def scene(rng, width, height, items):
    return draw_items(background(rng, width, height), rng, items)


def random_items(rng, width, height, count):
    items = []
    for _ in range(count):
        kind = rng.choice(["bar", "bar", "matrix", "clutter", "text"])
        if kind == "bar":
            items.append(("bar", (rng.uniform(0, width), rng.uniform(0, height)),
                          rng.uniform(0, 180), int(rng.integers(2, 5)),
                          int(rng.integers(20, 50)), rng.uniform(12, 40)))
        elif kind == "matrix":
            module = int(rng.integers(2, 5))
            modules = int(rng.integers(8, 17))
            size = module * modules
            x0 = int(rng.integers(2 * module, max(2 * module + 1, width - size - 2 * module)))
            y0 = int(rng.integers(2 * module, max(2 * module + 1, height - size - 2 * module)))
            items.append(("matrix", (x0, y0), modules, module))
        else:
            size = (int(rng.integers(16, 64)), int(rng.integers(12, 40)))
            x0 = int(rng.integers(0, max(1, width - size[0])))
            y0 = int(rng.integers(0, max(1, height - size[1])))
            items.append((kind, (x0, y0), size))
    return items


def random_tile_image(rng, width_tiles, height_tiles, density):
    """Random tile map painted from the tile patterns, plus random scene items."""
    symbols = "BHDMMC"
    rows = ["".join(symbols[int(rng.integers(0, len(symbols)))] if rng.random() < density
                    else "." for _ in range(width_tiles)) for _ in range(height_tiles)]
    pixels = paint(rows, width_tiles, height_tiles).astype(np.float64)
    items = random_items(rng, TILE * width_tiles, TILE * height_tiles, int(rng.integers(0, 3)))
    return draw_items(pixels, rng, items)


# ============================================================================
# Framing errors
# ============================================================================

def early_tlast(transfers, width, line, x):
    changed = list(transfers)
    index = line * (width // 2) + x
    tuser, _, data = changed[index]
    changed[index] = (tuser, 1, data)
    return changed


def missing_tlast(transfers, width, line):
    changed = list(transfers)
    index = line * (width // 2) + width // 2 - 1
    tuser, _, data = changed[index]
    changed[index] = (tuser, 0, data)
    return changed


def cut(transfers, width, line, x):
    return transfers[:line * (width // 2) + x]


# ============================================================================
# Case writer
# ============================================================================

CASE_PURPOSES = {
    "workload": "Back-to-back scenes for throughput, latency and activity",
    "labels": "Label reuse, U-shapes, combs, stairs, stale roots and the DR-1 map",
    "settings": "Threshold and frame-size changes between back-to-back frames",
    "minwidth": "Minimum-width frames with the most labels a row allows",
    "worstcase": "256 regions open at the end of a 2048-pixel-wide frame",
    "ranker": "Bursts of region closes with falling, rising and equal scores",
    "framing": "Framing errors between good frames, and an empty frame",
    "random": "Random tile maps and scenes of several sizes and thresholds",
    "hist": "Tiles with 64 edge pixels in one orientation bin",
    "b_workload": "The workload scenes, with codes at several angles",
    "b_labels": "The labels frames, run with sector-gated joins",
    "b_random": "The random frames, run with sector-gated joins",
    "b_sectors": "Upper-column sectors, wrap of 15 to 0, steps of 2, matrix sectors, "
                 "first-tile sector after unions",
    "b_boundary": "Isolated bar tiles on the 16 sector boundaries, degenerate tensors, "
                  "pairs across each compare",
    "b_exhaust": "Labels used up by a 128-column 0/2 sector checkerboard, then a normal frame",
    "b_settings": "The settings frames, run with sector-gated joins",
    "b_minwidth": "The minwidth frames, run with sector-gated joins",
    "b_worstcase": "The worstcase frames, run with sector-gated joins",
    "b_ranker": "The ranker frames, run with sector-gated joins",
    "b_framing": "The framing frames, run with sector-gated joins",
    "b_hist": "The hist frames, run with sector-gated joins",
    "b1_workload": "The workload scenes, with bar tiles joined within two sectors",
    "b1_random": "The random frames and three random sector fields, with bar tiles joined "
                 "within two sectors",
    "b1_pairs": "Bar pairs 0 to 4 sectors apart, left and upper, across the wrap, "
                "run and LABEL sectors, matrix sectors",
    "b1_checker": "A 0/2 checkerboard band that joins, 1/15 and 0/14 checkerboards, ramps of 2, "
                  "fields of steps 2 and 3",
    "b1_exhaust": "Labels used up by a 128-column 0/3 sector checkerboard, then a normal frame",
}

NAME_PREFIXES = {"a": "", "b": "b_", "b1": "b1_"}


class Case:
    rank_depth = RANK_DEPTH

    def __init__(self, name, revision="a"):
        self.name = name
        self.purpose = CASE_PURPOSES[name]
        self.revision = revision
        self.transfers = []
        self.frames = []            # (first transfer, count, set, aborted, note)
        self.results = None

    def add(self, transfers, settings, aborted=False, note=""):
        if not settings.legal_size():
            raise ModelError(f"{self.name}: COMMIT refuses a frame of "
                             f"{settings.width}x{settings.height}")
        self.frames.append((len(self.transfers), len(transfers), settings, aborted, note))
        self.transfers.extend(transfers)

    def add_image(self, pixels, settings, note=""):
        height, width = pixels.shape
        if (width, height) != (settings.width, settings.height):
            raise ModelError(f"{self.name}: image {width}x{height} against set "
                             f"{settings.width}x{settings.height}")
        self.add(frame_transfers(pixels), settings, False, note)

    def run(self):
        settings = [frame[2] for frame in self.frames]
        self.results = run_stream(self.transfers, settings, self.rank_depth, self.revision)
        if len(self.results) != len(self.frames):
            raise ModelError(f"{self.name}: {len(self.results)} frames started, "
                             f"{len(self.frames)} planned")
        for frame, result in zip(self.frames, self.results):
            if (frame[0], frame[3]) != (result.first_transfer, result.aborted):
                raise ModelError(f"{self.name} frame {result.number}: framing differs from plan")

        # The expected lists hold only if each list has been taken before the
        # next frame ends, so frame ends must lie well apart. 400 transfers
        # cover the close-out bound of 300 cycles and a list of 33 words.
        for before, after in zip(self.results, self.results[1:]):
            if after.end_transfer - before.end_transfer < 400:
                raise ModelError(f"{self.name}: frames {before.number} and {after.number} end "
                                 f"{after.end_transfer - before.end_transfer} transfers apart")
        return self.results

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        lines = [f"{(tuser << 17) | (tlast << 16) | data:05x}"
                 for tuser, tlast, data in self.transfers]
        write_lines(directory / "frames.hex", lines)
        write_lines(directory / "frame_index.hex",
                    [f"{(first << 40) | (count << 16) | int(aborted):016x}"
                     for first, count, _, aborted, _ in self.frames])
        write_lines(directory / "settings.hex",
                    [f"{settings.pack():016x}" for _, _, settings, _, _ in self.frames])

        expect = []
        index = []
        for result in self.results:
            index.append(f"{(len(expect) << 40) | (len(result.words) << 16):016x}")
            expect += [f"{(tlast << 64) | word:017x}" for tlast, word in result.words]
        write_lines(directory / "expect.hex", expect)
        write_lines(directory / "expect_index.hex", index)
        counts = (len(self.frames) << 40) | (len(self.transfers) << 16) | len(expect)
        write_lines(directory / "counts.hex", [f"{counts:016x}"])

    def summary(self, verbose):
        tiles = Counter()
        regions = descriptors = aborted = incomplete = 0
        sizes = []
        report = []
        for frame, result in zip(self.frames, self.results):
            size = f"{result.settings.width}x{result.settings.height}"
            if size not in sizes:
                sizes.append(size)
            descriptors += len(result.words)
            frame_tiles = Counter()
            if result.aborted:
                aborted += 1
                text = "aborted"
            else:
                frame_tiles.update(result.front.classes.flatten().tolist())
                tiles.update(frame_tiles)
                regions += len(result.closed)
                incomplete += result.tile_dropped
                text = (f"bar {frame_tiles[CLASS_BAR]:4} matrix {frame_tiles[CLASS_MATRIX]:4} "
                        f"clutter {frame_tiles[CLASS_CLUTTER]:4}  regions {len(result.closed):4}")
            report.append(f"  frame {result.number:2}  {size:>9}  {text}  "
                          f"list {len(result.words):3}  {frame[4]}")
        header = (f"{self.name}: {len(self.frames)} frames ({', '.join(sizes)}), "
                  f"{len(self.transfers)} transfers, tiles bar {tiles[CLASS_BAR]} "
                  f"matrix {tiles[CLASS_MATRIX]} clutter {tiles[CLASS_CLUTTER]} "
                  f"none {tiles[CLASS_NONE]}, regions {regions}, descriptors {descriptors}, "
                  f"aborted {aborted}, incomplete {incomplete}")
        self.totals = (len(self.frames), ", ".join(sizes), len(self.transfers), descriptors)
        return [header] + (report if verbose else [])


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def expect_classes(case, result, rows):
    settings = result.settings
    want = intended_classes(rows, settings.width_tiles, settings.height_tiles)
    got = result.front.classes
    if not np.array_equal(got, want):
        r, c = np.argwhere(got != want)[0]
        raise ModelError(f"{case.name} frame {result.number}: tile ({r}, {c}) is "
                         f"{CLASS_NAMES[got[r, c]]}, painted as {CLASS_NAMES[want[r, c]]}")


def sized(width, height, **changes):
    return FrameSet(width_tiles=width // TILE, height_tiles=height // TILE, **changes)


# ============================================================================
# Cases
# ============================================================================

def case_workload(library, revision="a"):
    case = Case(NAME_PREFIXES[revision] + "workload", revision)
    rng = np.random.default_rng(101)
    settings = sized(256, 64)
    layouts = [
        [("bar", (60, 30), 0, 2, 40, 40), ("bar", (190, 24), 90, 2, 18, 60),
         ("matrix", (150, 40), 12, 3), ("clutter", (8, 44), (40, 16))],
        [("bar", (70, 32), 30, 3, 30, 36), ("bar", (180, 32), 45, 2, 36, 30),
         ("text", (120, 2), (60, 20))],
        [("matrix", (20, 10), 14, 3), ("matrix", (110, 18), 10, 4), ("matrix", (200, 8), 16, 2),
         ("bar", (200, 52), 0, 2, 30, 14)],
        [("bar", (128, 32), 120, 3, 36, 44), ("clutter", (10, 4), (50, 30)),
         ("clutter", (190, 34), (60, 26))],
        [("text", (8, 8), (110, 48)), ("bar", (190, 30), 150, 2, 30, 24)],
        [("bar", (40, 16), 60, 2, 24, 16), ("bar", (40, 48), 0, 3, 24, 16),
         ("matrix", (96, 12), 12, 3), ("bar", (190, 20), 90, 2, 24, 20),
         ("matrix", (200, 40), 8, 2), ("text", (120, 50), (56, 12))],
    ]
    for index, items in enumerate(layouts):
        case.add_image(scene(rng, settings.width, settings.height, items), settings,
                       f"scene {index}")
    case.run()
    return case


def case_labels(library, revision="a"):
    case = Case(NAME_PREFIXES[revision] + "labels", revision)
    notes = []

    # DR-1 map
    dr1 = RESET_SET.with_size(128, 64)
    case.add_image(paint(DR1_MAP, 16, 8), dr1, "DR-1 map")
    maps = {0: list(DR1_MAP)}

    # Shapes after label churn
    shapes = [
        "B.M.B.M.B.M.B.M.B.M.B.M.B.M.B.M.",
        ".B.M.B.M.B.M.B.M.B.M.B.M.B.M.B.M",
        "..........................M.....",
        "BBBBBBBBB.MMMMMMMMMM..B...M...BB",
        "B.......B.M........M..BB..M..BB.",
        "B.MMMM..B.M.B.B.B..M...BB.M.BB..",
        "B.M..M..B.M.B.B.B..M....BBMBB...",
        "B.M..M..B.MMBBBBBMMM.....BMB....",
        "B.MMMM..B.........M......BMB....",
        "B.......B...M.M.M.M.M....B.B....",
        "BBBBBBBBB...MMMMMMMMM.BBBB.BBBB.",
        "................................",
    ]
    case.add_image(paint(shapes), RESET_SET.with_size(256, 96), "U-shapes, combs, stairs")
    maps[1] = shapes

    # Random maps that a merger with unions by label value gets wrong
    rng = random.Random(7)
    found = 0
    tried = 0
    while found < 2:
        tried += 1
        rows = ["".join(rng.choice("BM") if rng.random() < 0.62 else "."
                        for _ in range(32)) for _ in range(12)]
        classes = intended_classes(rows, 32, 12)
        correct, _ = RegionMerger().run_frame(classes, classes)
        wrong, _ = RegionMerger(union_by_label=True).run_frame(classes, classes)
        if [entry.descriptor() for entry in correct] != [entry.descriptor() for entry in wrong]:
            maps[len(case.frames)] = rows
            case.add_image(paint(rows), RESET_SET.with_size(256, 96),
                           f"random map {tried} that unions by label split")
            found += 1

    # Roots left stale by an empty row
    stale_frames = []
    for width_tiles, labels in ((16, range(14)),
                                (40, (14, 15, 16, 17, 19, 23, 24, 27, 31, 32, 35, 37))):
        rows, patterns = stale_root_map(library, width_tiles, labels)
        stale_frames.append((len(case.frames), labels))
        maps[len(case.frames)] = rows
        case.add_image(paint(rows, width_tiles, len(rows), patterns),
                       RESET_SET.with_size(TILE * width_tiles, TILE * len(rows)),
                       f"stale roots {labels[0]} to {labels[-1]} after empty rows")

    # The last free label goes to column 119 of row 1. Column 120 is dropped,
    # and column 121 has its class, so it must not join the dropped tile.
    rows = [alternate(136, 0), alternate(120, 1) + "MM" + "." * 14]
    maps[len(case.frames)] = rows
    last_label = len(case.frames)
    case.add_image(paint(rows), RESET_SET.with_size(1088, 16), "a tile dropped ahead of its class")

    # Label exhaustion: 136 regions open in row 0 and 136 more wanted in row 1
    wide = RESET_SET.with_size(1088, 24)
    rows = [alternate(136, 0), alternate(136, 1), alternate(136, 0)]
    maps[len(case.frames)] = rows
    case.add_image(paint(rows), wide, "label exhaustion")

    case.run()
    for number, rows in maps.items():
        result = case.results[number]
        expect_classes(case, result, rows)
        classes = result.front.classes
        sectors = result.front.sectors
        problems, stats, _ = check_map(classes, result.front.scores, 8, sectors=sectors,
                                       revision=revision)
        if problems:
            raise ModelError(f"labels frame {number}: merger and flood fill differ: {problems[0]}")
        wrong, _ = RegionMerger(union_by_label=True, revision=revision).run_frame(
            classes, result.front.scores, sectors)
        differs = [entry.descriptor() for entry in wrong] != \
            [entry.descriptor() for entry in result.closed]
        notes.append(f"frame {number}: {stats['reused']} label reuses, "
                     f"{stats['dropped']} tiles dropped, unions by label "
                     f"{'differ' if differs else 'agree'}")
        if number in (0, 2, 3) and not differs:
            raise ModelError(f"labels frame {number} does not catch unions by label")
    for number, labels in stale_frames:
        check_stale_roots(case.results[number], labels, revision)
    merger = RegionMerger(revision=revision)
    front = case.results[last_label].front
    merger.run_frame(front.classes, front.scores, front.sectors)
    if merger.dropped_tiles != [(1, 120)]:
        raise ModelError(f"labels frame {last_label}: tiles {merger.dropped_tiles} dropped, "
                         f"designed (1, 120)")
    exhausted = case.results[-1]
    if not exhausted.tile_dropped:
        raise ModelError("labels: the exhaustion frame drops no tile")
    case.notes = notes
    return case


STALE_SCORE = 49152


def stale_root_map(library, width_tiles, labels):
    """Rows of L + 1 single-tile regions, each row followed by an empty row.

    A code row starts with a flat tile, which meets the root of the code row
    before after that root has closed. The row's last tile opens label L and
    carries the frame's top score, so a second close of L shows in the list.
    """
    rows = ["." * width_tiles]
    patterns = {}
    for label in labels:
        if label + 3 > width_tiles:
            raise ModelError(f"stale roots: label {label} does not fit {width_tiles} tiles")
        row = ["."] * width_tiles
        for c in range(1, label + 1):
            row[c] = "BM"[(c - 1) % 2]
        last = "M" if label and row[label] == "B" else "B"
        row[label + 1] = last
        patterns[(len(rows), label + 1)] = library.tile(TILE_CLASSES[last], STALE_SCORE)
        rows += ["".join(row), "." * width_tiles]
    rows.append("." * width_tiles)
    return rows, patterns


class StaleRootMerger(RegionMerger):
    """Merger that marks one label in use when it is the root at a non-code tile."""

    def __init__(self, label, revision="a"):
        super().__init__(revision=revision)
        self.stale_label = label

    def tile(self, r, c, tile_class, score, sector=0):
        if tile_class not in CODE_CLASSES and getattr(self, "left_root", None) == self.stale_label:
            self.in_use |= 1 << self.stale_label
        super().tile(r, c, tile_class, score, sector)


def check_stale_roots(result, labels, revision="a"):
    """Each designed label is in the list, and marking it in use changes the list."""
    number = result.number
    listed = {((word >> 28) & 0xFF, (word >> 12) & 0xFF) for _, word in result.words}
    for index, label in enumerate(labels):
        row = 2 * index + 1
        if (row, label + 1) not in listed:
            raise ModelError(f"labels frame {number}: the region of label {label} in row {row} "
                             f"is not in the list")
        merger = StaleRootMerger(label, revision)
        closed, dropped = merger.run_frame(result.front.classes, result.front.scores,
                                           result.front.sectors)
        try:
            words = form_list(number, closed, dropped)
        except ModelError:
            continue
        if words == result.words:
            raise ModelError(f"labels frame {number}: a stale root {label} marked in use "
                             f"gives the same list")


def case_settings(library):
    case = Case("settings")
    rng = np.random.default_rng(303)
    base = sized(256, 32)
    image_a = scene(rng, 256, 32, [("bar", (60, 16), 0, 2, 40, 24),
                                   ("bar", (150, 16), 35, 3, 20, 20),
                                   ("matrix", (200, 6), 8, 2), ("text", (100, 4), (30, 24))])
    image_a = np.clip(image_a.astype(np.int32) // 3 + 85, 0, 255).astype(np.uint8)
    image_b = scene(rng, 128, 16, [("bar", (40, 8), 90, 2, 12, 40), ("matrix", (90, 2), 6, 2)])
    image_c = scene(rng, 384, 24, [("bar", (80, 12), 0, 2, 50, 16), ("matrix", (250, 4), 8, 2),
                                   ("bar", (330, 12), 80, 2, 16, 16),
                                   ("clutter", (150, 2), (40, 20))])
    plan = [
        (image_a, base, "reset thresholds"),
        (image_a, sized(256, 32, edge_thr=150, energy_min=900), "EDGE_THR and TILE_THR change"),
        (image_b, sized(128, 16, edge_thr=150, energy_min=900), "frame size change"),
        (image_c, sized(384, 24, par_min=12, mat_min=8, coh_min=10), "size and SHAPE_THR change"),
        (image_a, base, "back to the first set"),
    ]
    for pixels, settings, note in plan:
        case.add_image(pixels, settings, note)
    case.run()

    # A frame run with the set of the frame before must give another list.
    for number in range(1, len(plan)):
        before = case.results[number - 1].settings
        now = case.results[number]
        if (before.width_tiles, before.height_tiles) != (now.settings.width_tiles,
                                                         now.settings.height_tiles):
            continue
        closed, dropped = RegionMerger().run_frame(*front_classes(plan[number][0], before))
        if form_list(number, closed, dropped) == now.words:
            raise ModelError(f"settings frame {number}: the old set gives the same list")
    return case


def front_classes(pixels, settings):
    front = front_end(pixels, settings)
    return front.classes, front.scores


def case_minwidth(library):
    case = Case("minwidth")
    tall = RESET_SET.with_size(128, 16)
    short = RESET_SET.with_size(128, 8)
    plan = [
        (tall, [alternate(16, 0), alternate(16, 1)], "32 regions open at the frame end"),
        (tall, [alternate(16, 0), alternate(16, 0)], "16 regions of two rows"),
        (tall, [alternate(16, 1), "................"], "16 regions end in row 0"),
        (tall, [alternate(16, 0), "BBBBBBBBBBBBBBBB"], "comb of 8 bar teeth"),
        (short, [alternate(16, 0)], "16 regions"),
        (short, [alternate(16, 1)], "16 regions"),
        (short, ["BMHMDMBMCMBMHMDM"], "15 regions and a clutter tile"),
        (short, [alternate(16, 0, "DM")], "16 regions"),
    ]
    for settings, rows, note in plan:
        case.add_image(paint(rows, 16, settings.height_tiles), settings, note)
    case.run()
    for (settings, rows, _), result in zip(plan, case.results):
        expect_classes(case, result, rows)
    return case


def case_worstcase(library):
    case = Case("worstcase")
    settings = RESET_SET.with_size(2048, 16)
    rng = random.Random(404)
    row = "".join(rng.choice("BHD") if c % 2 == 0 else "M" for c in range(256))
    case.add_image(paint([row, row]), settings, "256 regions at the frame end")
    scene_rng = np.random.default_rng(404)
    items = [("bar", (100 + 230 * k, 8), 0 if k % 2 else 90, 2, 30, 10) for k in range(8)]
    items += [("matrix", (60 + 250 * k, 2), 6, 2) for k in range(8)]
    case.add_image(scene(scene_rng, 2048, 16, items), settings, "scene")
    case.run()
    expect_classes(case, case.results[0], [row, row])
    at_end = [entry for entry in case.results[0].closed if entry.last_row == 1]
    if len(at_end) != 256:
        raise ModelError(f"worstcase: {len(at_end)} regions open at the frame end")
    return case


def case_ranker(library):
    case = Case("ranker")
    bar = library.scores(CLASS_BAR)
    matrix = library.scores(CLASS_MATRIX)
    options = sorted({(score, CLASS_BAR) for score in bar}
                     | {(score, CLASS_MATRIX) for score in matrix})

    def tiles_for(sequence):
        return [library.tile(tile_class, score) for score, tile_class in sequence]

    top = options[::-1]
    falling = top[0:20:2]
    rising = top[1:21:2][::-1]
    equal = [top[10]] * 6
    burst_one = falling + rising + equal + [top[2], top[12], top[18], top[5], top[8]]
    burst_two = [top[0], top[9], top[15], top[3], top[6]] + top[4:20:2][::-1] + top[1:17:2] \
        + [top[7]] * 5 + [top[1], top[11], top[17], top[4], top[7]]
    designs = []

    def single_row_frame(width_tiles, height_tiles, bursts, note):
        patterns = {}
        for row, sequence in bursts:
            for k, tile in enumerate(tiles_for(sequence)):
                patterns[(row, 2 * k + 1)] = tile
        pixels = paint([], width_tiles, height_tiles, patterns)
        case.add_image(pixels, RESET_SET.with_size(TILE * width_tiles, TILE * height_tiles), note)
        designs.append(bursts)

    single_row_frame(64, 5, [(1, burst_one), (3, burst_two)], "two bursts of 31")
    single_row_frame(16, 3, [(1, [top[0], top[20], top[30], top[6], top[12]])],
                     "DR-10 insert order")
    single_row_frame(64, 5, [(1, [options[7]] * 31), (3, [options[7]] * 31)], "62 equal scores")

    # Rising sums of two-tile regions, more than the ranker holds
    pairs = sorted({(score_of(a, b), a, b) for a in options for b in options
                    if a[1] == b[1]})
    chosen = []
    for total, upper, lower in pairs:
        if not chosen or total > chosen[-1][0]:
            chosen.append((total, upper, lower))
    step = len(chosen) / 35
    chosen = [chosen[int(k * step)] for k in range(35)]
    patterns = {}
    for k, (_, upper, lower) in enumerate(chosen):
        patterns[(1, 2 * k + 1)] = library.tile(upper[1], upper[0])
        patterns[(2, 2 * k + 1)] = library.tile(lower[1], lower[0])
    case.add_image(paint([], 72, 4, patterns), RESET_SET.with_size(576, 32),
                   "35 rising two-tile regions")
    designs.append([(1, [(total, None) for total, _, _ in chosen])])

    case.run()
    for number, bursts in enumerate(designs):
        closed = case.results[number].closed
        position = 0
        for _, sequence in bursts:
            burst = closed[position:position + len(sequence)]
            got = [score_decode(entry.region.score) for entry in burst]
            want = [score for score, _ in sequence]
            if got != want:
                raise ModelError(f"ranker frame {number}: close order {got}, designed {want}")
            position += len(sequence)
        if position != len(closed):
            raise ModelError(f"ranker frame {number}: {len(closed)} regions, designed {position}")
    return case


def score_of(upper, lower):
    """Score of a region of two tiles, one above the other."""
    return score_decode(score_encode(score_decode(score_encode(upper[0])) + lower[0]))


def case_framing(library):
    case = Case("framing")
    rng = np.random.default_rng(505)
    settings = RESET_SET.with_size(128, 16)
    width = settings.width

    def good():
        items = [("bar", (rng.uniform(20, 108), 8), rng.choice([0, 90, 45]), 2, 20, 12),
                 ("matrix", (int(rng.integers(4, 90)), 2), 6, 2)]
        return frame_transfers(scene(rng, 128, 16, items))

    empty = frame_transfers(scene(rng, 128, 16, []))
    case.add(good(), settings, False, "good")
    case.add(early_tlast(good(), width, 7, 40), settings, True, "early tlast, line 7")
    case.add(good(), settings, False, "good")
    case.add(missing_tlast(good(), width, 9), settings, True, "missing tlast, line 9")
    case.add(good(), settings, False, "good")
    case.add(cut(good(), width, 11, 17), settings, True, "start of frame in line 11")
    case.add(good(), settings, False, "good")
    case.add(empty, settings, False, "empty")
    case.add(missing_tlast(good(), width, 15), settings, True, "missing tlast on the last transfer")
    case.add(early_tlast(good(), width, 8, 0), settings, True,
             "tlast on the first transfer of line 8")
    case.add(empty, settings, False, "empty")
    case.add(cut(good(), width, 15, 63), settings, True, "start of frame on the last transfer")
    case.add(good(), settings, False, "good")
    case.run()
    return case


def case_random(library, revision="a"):
    case = Case(NAME_PREFIXES[revision] + "random", revision)
    rng = np.random.default_rng(606)
    sizes = [(128, 8), (256, 32), (384, 16), (1024, 8), (512, 24), (128, 64), (128, 8)]
    for width, height in sizes:
        settings = sized(width, height,
                         edge_thr=int(rng.integers(32, 161)),
                         energy_min=int(rng.integers(64, 1025)),
                         edge_min=int(rng.integers(4, 21)),
                         coh_min=int(rng.integers(4, 13)),
                         par_min=int(rng.integers(6, 13)),
                         mat_min=int(rng.integers(8, 13)))
        pixels = random_tile_image(rng, width // TILE, height // TILE, rng.uniform(0.2, 0.8))
        case.add_image(pixels, settings, f"edge_thr {settings.edge_thr} "
                                         f"energy_min {settings.energy_min}")
    case.run()
    return case


def case_hist(library):
    case = Case("hist")

    # Four patches of 2-pixel-module stripes, one per orientation bin
    width, height = 160, 40
    ys, xs = np.mgrid[0:height, 0:width]
    phases = [xs // 2, (xs + ys) // 2, ys // 2, (xs - ys) // 2]
    pixels = np.full((height, width), BACKGROUND, dtype=np.uint8)
    centres = [2, 7, 12, 17]
    for phase, centre in zip(phases, centres):
        area = (slice(8, 32), slice(TILE * (centre - 1), TILE * (centre + 2)))
        pixels[area] = np.where(phase[area] % 2 == 1, HIGH, LOW)
    case.add_image(pixels, RESET_SET.with_size(width, height), "one patch per bin")

    # Stripes over a whole frame: one region of 1024 tiles
    ys, xs = np.mgrid[0:256, 0:256]
    case.add_image(np.where((xs // 2) % 2 == 1, HIGH, LOW).astype(np.uint8),
                   RESET_SET.with_size(256, 256), "1024-tile region")

    # Edge threshold 0 makes every pixel an edge
    rows = ["B.M.H.D.C.BMBM.."]
    case.add_image(paint(rows), sized(128, 8, edge_thr=0), "edge_thr 0")
    case.run()

    hist = case.results[0].front.stats.hist
    for bin_index, centre in enumerate(centres):
        counts = hist[2, centre].tolist()
        if counts[bin_index] != 64 or case.results[0].front.classes[2, centre] != CLASS_BAR:
            raise ModelError(f"hist: tile (2, {centre}) has bins {counts}")
    big = case.results[1].closed
    if len(big) != 1 or big[0].region.count != 1023:
        raise ModelError("hist: the whole-frame region does not saturate its count")
    return case


# ============================================================================
# Revision B tiles
# ============================================================================

def stripe_interior(angle, period, phase, amplitude=None):
    """6x6 stripes whose gradient points at angle degrees.

    Without an amplitude the stripes take the two levels LOW and HIGH.
    """
    ys, xs = np.mgrid[0:6, 0:6]
    radians = math.radians(angle)
    along = ((xs - 2.5) * math.cos(radians) + (ys - 2.5) * math.sin(radians)) / period + phase
    wave = np.cos(2 * math.pi * along)
    if amplitude is None:
        return np.where(wave < 0, LOW, HIGH)
    return np.clip(np.rint(BACKGROUND + amplitude * wave), 0, 255).astype(np.int32)


def module_interior(bits):
    modules = np.array([(bits >> i) & 1 for i in range(9)]).reshape(3, 3)
    return np.kron(modules, np.ones((2, 2), dtype=np.int32)) * (HIGH - LOW) + LOW


def measure_tiles(tiles, settings, place="inside"):
    """(class, sector, scaled tensor) of each framed tile at one kind of place.

    place is "inside", "left" (tile column 0) or "top" (tile row 0). Framed
    tiles do not interact, so they are measured side by side in one frame.
    """
    count = len(tiles)
    if place == "left":
        spots = [(1 + k, 0) for k in range(count)]
        width_tiles, height_tiles = 2, count + 2
    elif place == "top":
        spots = [(0, 1 + k) for k in range(count)]
        width_tiles, height_tiles = count + 2, 2
    else:
        per_row = 64
        spots = [(1 + k // per_row, 1 + k % per_row) for k in range(count)]
        width_tiles, height_tiles = per_row + 2, (count + per_row - 1) // per_row + 2
    pixels = paint([], width_tiles, height_tiles, dict(zip(spots, tiles)))
    front = front_end(pixels, settings, "b")
    stats = front.stats
    return [(int(front.classes[r, c]), int(front.sectors[r, c]),
             scaled_tensor(int(stats.sxx[r, c]), int(stats.syy[r, c]), int(stats.sxy[r, c])))
            for r, c in spots]


def tensor_angle(tensor):
    a, b, xy = tensor
    return math.degrees(math.atan2(2 * xy, a - b)) % 360


class SectorLibrary:
    """Framed bar and matrix tiles of every sector under the reset thresholds."""

    def __init__(self):
        tiles = []
        for angle in range(180):
            for period in (3, 4, 5, 6):
                for phase in (0.0, 0.25, 0.5, 0.75):
                    tiles.append(framed(stripe_interior(angle, period, phase)))
                    tiles.append(framed(stripe_interior(angle, period, phase, 88)))
        first_module = len(tiles)
        tiles += [framed(module_interior(bits)) for bits in range(512)]
        self.tiles = tiles

        inside = measure_tiles(tiles, RESET_SET)
        self.bars = {sector: [] for sector in range(16)}
        self.matrices = {sector: [] for sector in range(16)}
        for index, (tile_class, sector, tensor) in enumerate(inside):
            if tile_class == CLASS_BAR:
                off_centre = abs((tensor_angle(tensor) - 22.5 * sector + 180) % 360 - 180)
                self.bars[sector].append((off_centre, index))
            elif tile_class == CLASS_MATRIX:
                self.matrices[sector].append((index < first_module, index))
        for sector in range(16):
            self.bars[sector].sort()
            self.matrices[sector].sort()

        # The band of b_exhaust starts in tile column 0 and tile row 0, where the
        # frame border clears the gradient of the tile's outer ring.
        shortlist = [index for sector in range(16) for _, index in self.bars[sector][:24]]
        left = measure_tiles([tiles[k] for k in shortlist], RESET_SET, "left")
        top = measure_tiles([tiles[k] for k in shortlist], RESET_SET, "top")
        self.border_safe = {index for index, at_left, at_top in zip(shortlist, left, top)
                            if at_left[:2] == at_top[:2] == inside[index][:2]}

    def bar(self, sector):
        for _, index in self.bars[sector]:
            if index in self.border_safe:
                return self.tiles[index]
        raise ModelError(f"no bar tile of sector {sector} keeps its sector at the frame border")

    def matrix(self, sector):
        if not self.matrices[sector]:
            raise ModelError(f"no matrix tile of sector {sector}")
        return self.tiles[self.matrices[sector][0][1]]


SECTOR_LIBRARY = []


def sector_library():
    if not SECTOR_LIBRARY:
        SECTOR_LIBRARY.append(SectorLibrary())
    return SECTOR_LIBRARY[0]


def token_grid(rows, columns):
    return [["."] * columns for _ in range(rows)]


def sector_scene(grid, library):
    """Pixels, classes and sectors of a grid of tokens.

    A token is "." for a flat tile, bN for a bar tile of sector N and mN for
    a matrix tile of sector N.
    """
    height_tiles, width_tiles = len(grid), len(grid[0])
    classes = np.zeros((height_tiles, width_tiles), dtype=np.int32)
    sectors = np.zeros((height_tiles, width_tiles), dtype=np.int32)
    patterns = {}
    for r, row in enumerate(grid):
        for c, token in enumerate(row):
            if token == ".":
                continue
            sector = int(token[1:])
            if token[0] == "b":
                patterns[(r, c)] = library.bar(sector)
                classes[r, c] = CLASS_BAR
            else:
                patterns[(r, c)] = library.matrix(sector)
                classes[r, c] = CLASS_MATRIX
            sectors[r, c] = sector
    return paint([], width_tiles, height_tiles, patterns), classes, sectors


def expect_scene(case, result, classes, sectors):
    """Classes and code-tile sectors as designed, and the merger as the flood fill."""
    front = result.front
    if not np.array_equal(front.classes, classes):
        r, c = np.argwhere(front.classes != classes)[0]
        raise ModelError(f"{case.name} frame {result.number}: tile ({r}, {c}) is "
                         f"{CLASS_NAMES[front.classes[r, c]]}, designed "
                         f"{CLASS_NAMES[classes[r, c]]}")
    code = np.isin(classes, CODE_CLASSES)
    wrong = code & (front.sectors != sectors)
    if wrong.any():
        r, c = np.argwhere(wrong)[0]
        raise ModelError(f"{case.name} frame {result.number}: tile ({r}, {c}) has sector "
                         f"{front.sectors[r, c]}, designed {sectors[r, c]}")
    problems, _, _ = check_map(front.classes, front.scores, 8, sectors=front.sectors,
                               revision=case.revision)
    if problems:
        raise ModelError(f"{case.name} frame {result.number}: {problems[0]}")


def merged_regions(result, revision="b"):
    merger = RegionMerger(revision=revision, keep_tiles=True)
    closed, _ = merger.run_frame(result.front.classes, result.front.scores, result.front.sectors)
    if [entry.descriptor() for entry in closed] != [entry.descriptor() for entry in result.closed]:
        raise ModelError(f"frame {result.number}: a second merger run gives other regions")
    return closed


def region_of(closed, tile):
    for entry in closed:
        if tile in entry.region.tiles:
            return entry
    raise ModelError(f"tile {tile} is in no region")


def last_marker(result):
    word = result.words[-1][1]
    return None if word >> 62 else (word >> 59) & 7


def listed_sector(result, first_row, left_column):
    for _, word in result.words:
        if word >> 62 and ((word >> 28) & 0xFF, (word >> 12) & 0xFF) == (first_row, left_column):
            return word & 0xF
    raise ModelError(f"frame {result.number}: no descriptor with first row {first_row} and "
                     f"left column {left_column}")


# ============================================================================
# Boundary tiles
# ============================================================================

# Direction (a - b, 2 xy) of the compare between sector k and sector k + 1
BOUNDARY_RAYS = ((256, 51), (256, 171), (171, 256), (51, 256),
                 (-51, 256), (-171, 256), (-256, 171), (-256, 51),
                 (-256, -51), (-256, -171), (-171, -256), (-51, -256),
                 (51, -256), (171, -256), (256, -171), (256, -51))

BOUNDARY_SET = FrameSet(width_tiles=16, height_tiles=5, edge_thr=1, energy_min=0, edge_min=1,
                        coh_min=0, par_min=0)

MOVES = [(pixel, step) for pixel in range(36) for step in (1, -1, 2, -2, 4, -4)]
MOVE_PIXELS = np.array([pixel for pixel, _ in MOVES])
MOVE_STEPS = np.array([step for _, step in MOVES])


def packed_tensors(interiors):
    """Scaled tensors of framed 6x6 interiors, by the model's gradient and sums."""
    count = len(interiors)
    pixels = np.full((3 * TILE, TILE * (count + 2)), BACKGROUND, dtype=np.int32)
    band = pixels[TILE:2 * TILE].reshape(TILE, count + 2, TILE)
    band[1:7, 1:count + 1, 1:7] = interiors.reshape(count, 6, 6).transpose(1, 0, 2)
    gx, gy = sobel(pixels)
    gx = gx.astype(np.int64)
    gy = gy.astype(np.int64)
    sums = [tile_sum(product >> 6, 3, count + 2)[1, 1:-1]
            for product in (gx * gx, gy * gy, gx * gy)]
    shift = np.maximum(0, np.frexp((sums[0] + sums[1]).astype(np.float64))[1] - 12)
    return [total >> shift for total in sums]


def search_tile(direction, offset, angle, amplitude, seed):
    """6x6 interior whose scaled tensor lies at a chosen point.

    The point is t x direction + (0, offset) in (a - b, xy), with t taken
    from the start, a stripe tile of the given gradient angle.
    """
    rng = random.Random(seed)
    for _ in range(60):
        interior = stripe_interior(angle, 4, rng.random(), amplitude).ravel()
        a, b, xy = (int(value[0]) for value in packed_tensors(interior[None]))
        norm = direction[0] ** 2 + direction[1] ** 2
        scale = max(1, round(((a - b) * direction[0] + xy * direction[1]) / norm)) if norm else 0
        target = (scale * direction[0], scale * direction[1] + offset)
        found = descend(interior, target, rng)
        if found is not None:
            return found, target
    raise ModelError(f"no tile found at {direction} + {offset} from {angle} degrees")


def descend(interior, target, rng):
    """Interior moved onto target (a - b, xy), or None if 400 moves miss it.

    Each move changes one pixel, and a move that does not get closer is
    taken only among the near ones, so that the search can leave a local
    minimum.
    """
    a, b, xy = (int(value[0]) for value in packed_tensors(interior[None]))
    distance = abs(a - b - target[0]) + 2 * abs(xy - target[1])
    stuck = 0
    for _ in range(400):
        if distance == 0:
            return interior.reshape(6, 6)
        batch = np.repeat(interior[None], len(MOVES), axis=0)
        batch[np.arange(len(MOVES)), MOVE_PIXELS] += MOVE_STEPS
        np.clip(batch, 0, 255, out=batch)
        a, b, xy = packed_tensors(batch)
        distances = np.abs(a - b - target[0]) + 2 * np.abs(xy - target[1])
        best = int(distances.min())
        if best < distance:
            stuck = 0
            choices = np.flatnonzero(distances == best)
        else:
            stuck += 1
            choices = np.flatnonzero(distances <= distance + 2 + stuck // 20)
            if len(choices) == 0:
                choices = np.flatnonzero(distances == best)
        pick = int(choices[rng.randrange(len(choices))])
        interior = batch[pick]
        distance = int(distances[pick])
    return None


def boundary_tiles():
    """Tiles on and one LSB of xy either side of each sector boundary.

    Each entry is (name, boundary or None, offset of xy from the compare,
    interior, designed sector). Either-side tiles may lie one LSB from
    another point of the compare than the tile on it. Even
    boundaries use a faint stripe, so that the tensor is not scaled, and odd
    ones a strong stripe, so that it is.
    """
    tiles = []
    for k, (ray_x, ray_y) in enumerate(BOUNDARY_RAYS):
        step = math.gcd(ray_x, ray_y)
        unit = (ray_x // step, ray_y // step)
        if unit[1] % 2:
            unit = (2 * unit[0], 2 * unit[1])
        direction = (unit[0], unit[1] // 2)
        toward_xy = 1 if direction[1] > 0 else -1
        axis_side = k if k % 8 < 4 else (k + 1) % 16
        diagonal_side = (k + 1) % 16 if k % 8 < 4 else k
        angle = math.degrees(math.atan2(ray_y, ray_x)) / 2
        amplitude = 12 if k % 2 == 0 else 40
        for offset, place, sector in ((0, "on", diagonal_side),
                                      (-toward_xy, "below", axis_side),
                                      (toward_xy, "above", diagonal_side)):
            interior, _ = search_tile(direction, offset, angle, amplitude, 1000 + 10 * k + offset)
            tiles.append((f"{k}|{(k + 1) % 16} {place}", k, offset, interior, sector))

    degenerate = [((0, 1), 45, 4, "a = b, xy > 0"), ((0, -1), 135, 12, "a = b, xy < 0"),
                  ((1, 0), 0, 0, "xy = 0, a > b"), ((-1, 0), 90, 8, "xy = 0, a < b"),
                  ((0, 0), 20, 0, "a = b, xy = 0")]
    for number, (direction, angle, sector, name) in enumerate(degenerate):
        interior, _ = search_tile(direction, 0, angle, 12, 2000 + number)
        tiles.append((name, None, 0, interior, sector))
    return tiles


def zero_tensor_corner():
    """Tile (0, 0) with a 4 x 4 step of one grey level in its corner.

    Its gradients stay below 8, so every tensor term rounds to 0, and Gx and
    Gy never differ in sign. The frame border clears the gradient where the
    step meets the edge, so the step leaves no term of the wrong sign.
    """
    tile = np.full((TILE, TILE), BACKGROUND, dtype=np.uint8)
    tile[0:4, 0:4] = BACKGROUND + 1
    return tile


# ============================================================================
# Compare pairs
# ============================================================================

# (p, q) of the compares c1 to c4, each of which holds when p Y >= q X
COMPARES = ((256, 51), (256, 171), (171, 256), (51, 256))

# Pairs stay well inside the disc of radius a + b < 4096 that a tile can
# reach, where the search finds every point quickly.
PAIR_RADIUS = 3000

FAULTS = ("inverted", "stuck at 0", "stuck at 1")


def compare_faults():
    """Faults of one bit of X or Y at the input of one compare.

    Y bit 0 is tied to 0 and is left out. So is Y bit 12 stuck at 0, which
    no tile can show because |xy| stays below (a + b) / 2 < 2048.
    """
    faults = []
    for compare in range(4):
        for operand, bits in (("X", range(12)), ("Y", range(1, 13))):
            for bit in bits:
                for fault in FAULTS:
                    if (operand, bit, fault) != ("Y", 12, "stuck at 0"):
                        faults.append((compare, operand, bit, fault))
    return faults


def fault_shown(fault, x, y):
    """Whether a fault changes its compare at the points (x, y)."""
    compare, operand, bit, kind = fault
    p, q = COMPARES[compare]
    mask = 1 << bit
    values = {"X": x, "Y": y}
    value = values[operand]
    values[operand] = {"inverted": value ^ mask, "stuck at 0": value & ~mask,
                       "stuck at 1": value | mask}[kind]
    return (p * values["Y"] >= q * values["X"]) != (p * y >= q * x)


def compare_pairs(compare):
    """(inside, outside) points (X, Y) next to each other across one compare.

    A pair steps X by 1 or Y by 2, whichever moves p Y - q X less, so the
    inside point holds the compare by less than q and 2 p, and the outside
    point misses it by no more. A fault that raises X or lowers Y then
    moves the inside point out, and one that lowers X or raises Y moves the
    outside point in.
    """
    p, q = COMPARES[compare]
    pairs = []
    if q < 2 * p:
        for y in range(2, PAIR_RADIUS, 2):
            x = p * y // q
            pairs.append(((x, y), (x + 1, y)))
    else:
        for x in range(1, PAIR_RADIUS):
            y = -(-q * x // p)
            y += y % 2
            pairs.append(((x, y), (x, y - 2)))
    return [pair for pair in pairs if max(math.hypot(*point) for point in pair) <= PAIR_RADIUS]


def picked_pairs():
    """Pairs picked, most new faults first, until every fault moves a point.

    A point of one compare's pair can show a fault of another compare, so
    the pairs of all four compares are picked from one pool.
    """
    faults = compare_faults()
    pool = [(compare, pair) for compare in range(4) for pair in compare_pairs(compare)]
    x = np.array([[inside[0], outside[0]] for _, (inside, outside) in pool])
    y = np.array([[inside[1], outside[1]] for _, (inside, outside) in pool])
    shown = np.array([fault_shown(fault, x, y).any(axis=1) for fault in faults])
    waiting = np.ones(len(faults), dtype=bool)
    picked = []
    while waiting.any():
        gains = shown[waiting].sum(axis=0)
        best = int(gains.argmax())
        if gains[best] == 0:
            fault = faults[int(np.flatnonzero(waiting)[0])]
            raise ModelError(f"no compare pair shows c{fault[0] + 1} {fault[1]} bit {fault[2]} "
                             f"{fault[3]}")
        picked.append(pool[best])
        waiting &= ~shown[:, best]
    return sorted(picked)


def search_point(target, seed):
    """6x6 interior whose scaled tensor is exactly target (a - b, xy).

    Each start is a stripe tile of the target's gradient angle, with the
    amplitude whose tensor lies nearest the target's distance from 0.
    """
    rng = random.Random(seed)
    angle = math.degrees(math.atan2(2 * target[1], target[0])) / 2
    radius = math.hypot(target[0], 2 * target[1])
    for _ in range(60):
        phase = rng.random()
        starts = np.stack([stripe_interior(angle, 4, phase, amplitude).ravel()
                           for amplitude in range(1, 100)])
        a, b, xy = packed_tensors(starts)
        nearest = int(np.abs(np.hypot(a - b, 2 * xy) - radius).argmin())
        found = descend(starts[nearest], target, rng)
        if found is not None:
            return found
    raise ModelError(f"no tile found at {target}")


def pair_tiles():
    """Tiles of the picked pairs, turned into all four quadrants.

    Each entry is (name, target (a - b, xy), interior, designed sector). Pair
    n has its inside tile in quadrant n mod 4 and its outside tile in the
    next one. The compares are nested, so the inside point of compare k has
    m = k and the outside point m = k - 1.
    """
    tiles = []
    for number, (compare, (inside, outside)) in enumerate(picked_pairs()):
        for side, (x, y), m in (("inside", inside, compare + 1), ("outside", outside, compare)):
            quadrant = (number + (side == "outside")) % 4
            sign_x, sign_y = ((1, 1), (-1, 1), (-1, -1), (1, -1))[quadrant]
            sector = (m, 8 - m, 8 + m, (16 - m) % 16)[quadrant]
            target = (sign_x * x, sign_y * y // 2)
            interior = search_point(target, 3000 + len(tiles))
            tiles.append((f"c{compare + 1} {side}", target, interior, sector))
    return tiles


# ============================================================================
# Revision B cases
# ============================================================================

def case_b_workload(library):
    case = case_workload(library, "b")
    case.notes = revision_notes(case)
    sectors = set()
    for result in case.results:
        bar = result.front.classes == CLASS_BAR
        sectors |= set(result.front.sectors[bar].tolist())
    if len(sectors) < 10:
        raise ModelError(f"b_workload: bar tiles take only the sectors {sorted(sectors)}")
    if not any(gated_split(result) for result in case.results):
        raise ModelError("b_workload: no frame has a region that sector gating splits")
    case.notes.append(f"bar tiles take {len(sectors)} of the 16 sectors")
    return case


def case_b_labels(library):
    case = case_labels(library, "b")
    case.notes += revision_notes(case)
    return case


def case_b_random(library):
    case = case_random(library, "b")
    case.notes = revision_notes(case)
    if not any(gated_split(result) for result in case.results):
        raise ModelError("b_random: no frame has a region that sector gating splits")
    return case


def gated_split(result):
    """Regions that sector gating adds over revision A's merger, on the same tiles."""
    front = result.front
    if front is None:
        return 0
    ungated, _ = RegionMerger().run_frame(front.classes, front.scores, front.sectors)
    return len(result.closed) - len(ungated)


def revision_notes(case):
    notes = []
    for result in case.results:
        if result.front is None:
            continue
        problems, stats, _ = check_map(result.front.classes, result.front.scores, 8,
                                       sectors=result.front.sectors, revision=case.revision)
        if problems:
            raise ModelError(f"{case.name} frame {result.number}: {problems[0]}")
        fewer = ""
        if case.revision == "b1":
            fewer = f"{split_on_b(result)} fewer than revision B, "
        notes.append(f"frame {result.number}: {gated_split(result)} regions more than "
                     f"revision A, {fewer}{stats['kept_apart']} bar neighbours kept apart "
                     f"by sector")
    return notes


def case_b_sectors(library):
    case = Case("b_sectors", "b")
    tiles = sector_library()
    designs = []

    # Upper-column sectors. (5, 6) must join (4, 6) and not see the sector of
    # (4, 7). Below the other pairs of upper columns the tile has the sector
    # of the next column, of the column before, of 0 across the wrap, and
    # one two away from the tile above.
    grid = token_grid(8, 32)
    for r in range(2, 7):
        grid[r][4] = "b3"
    for r in range(2, 5):
        grid[r][5:9] = ["b3", "b3", "b9", "b9"]
    grid[5][6:9] = ["b3", "b3", "b3"]
    grid[6][6] = "b3"
    for column, left, right in ((12, "b12", "b5"), (17, "b6", "b14"), (22, "b8", "b0"),
                                (27, "b2", "b10")):
        for r in range(2, 5):
            grid[r][column:column + 2] = [left, right]
    for column, below in ((12, "b5"), (18, "b6"), (23, "b15"), (28, "b12")):
        grid[5][column] = below
        grid[6][column] = below
    grid[5][24] = "b14"
    designs.append((grid, "upper-column sectors"))

    # Wrap and steps of two, left and up, and a matrix code of scattered sectors
    grid = token_grid(8, 16)
    pairs = [("b15", "b0"), ("b0", "b14"), ("b7", "b8"), ("b5", "b3"), ("b1", "b15")]
    for k, (left, right) in enumerate(pairs):
        grid[1][1 + 3 * k:3 + 3 * k] = [left, right]
    for k, (upper, lower) in enumerate([("b0", "b15"), ("b14", "b0"), ("b9", "b10"),
                                        ("b4", "b6")]):
        grid[3][1 + 2 * k] = upper
        grid[4][1 + 2 * k] = lower
    for r in range(3, 7):
        for c in range(9, 15):
            grid[r][c] = f"m{(5 * r + 7 * c) % 16}"
    designs.append((grid, "wrap, steps of two, matrix sectors"))

    # A frame that leaves other sectors in the records of labels 0 to 3
    grid = token_grid(8, 16)
    grid[0][1:8:2] = ["b7", "b11", "b13", "b1"]
    grid[1][1] = "b7"
    designs.append((grid, "labels 0 to 3 with other sectors"))

    # Regions opened in row 0 at columns 5 and 10 meet in row 3, and the
    # region opened in row 0 at column 12 meets one opened in row 2 in row 5.
    # The tile of row 6 takes a label that this frame has already used.
    grid = token_grid(8, 16)
    for r in range(0, 3):
        grid[r][5] = "b3"
        grid[r][10] = "b6"
    grid[3][5:11] = ["b3", "b4", "b4", "b5", "b5", "b6"]
    for r in range(0, 5):
        grid[r][12] = "b9"
    for r in range(2, 6):
        grid[r][11] = "b11"
    grid[5][12] = "b10"
    grid[6][2] = "b13"
    designs.append((grid, "first-tile sector after unions"))

    maps = []
    for grid, note in designs:
        pixels, classes, sectors = sector_scene(grid, tiles)
        maps.append((classes, sectors))
        case.add_image(pixels, RESET_SET.with_size(TILE * len(grid[0]), TILE * len(grid)), note)
    case.run()
    for (classes, sectors), result in zip(maps, case.results):
        expect_scene(case, result, classes, sectors)

    upper, wrap, _, unions = (merged_regions(result) for result in case.results)
    checks = [
        ((5, 6), (4, 6), True), ((5, 7), (4, 7), False), ((5, 12), (4, 12), False),
        ((5, 18), (4, 18), False), ((5, 23), (4, 23), True), ((5, 28), (4, 28), False),
    ]
    for tile, above, joined in checks:
        if (above in region_of(upper, tile).region.tiles) != joined:
            raise ModelError(f"b_sectors: tile {tile} {'does not join' if joined else 'joins'} "
                             f"{above}")
    if len(upper) != 13:
        raise ModelError(f"b_sectors frame 0: {len(upper)} regions, designed 13")
    if len(wrap) != 15 or max(entry.region.count for entry in wrap) != 24:
        raise ModelError("b_sectors frame 1: the matrix code is not one region of 24 tiles")

    # Descriptors are found by first row and left column
    for corner, sector in (((0, 5), 3), ((0, 11), 9), ((6, 2), 13)):
        if listed_sector(case.results[3], *corner) != sector:
            raise ModelError(f"b_sectors frame 3: region at {corner} listed with sector "
                             f"{listed_sector(case.results[3], *corner)}, designed {sector}")
    if len(unions) != 3:
        raise ModelError(f"b_sectors frame 3: {len(unions)} regions, designed 3")
    return case


def case_b_boundary(library):
    case = Case("b_boundary", "b")
    tiles = boundary_tiles()
    spots = ([(1, c) for c in range(1, 15, 2)] + [(2, c) for c in range(2, 15, 2)]
             + [(3, c) for c in range(1, 15, 2)])
    groups = [tiles[12 * k:12 * k + 12] for k in range(4)]
    groups[0] += tiles[48:50]
    groups[1] += tiles[50:52]
    groups[2] += tiles[52:53]
    plans = []
    for number, group in enumerate(groups):
        patterns = {spot: framed(entry[3]) for spot, entry in zip(spots, group)}
        plan = [(spot, name, boundary, offset, None, sector)
                for spot, (name, boundary, offset, _, sector) in zip(spots, group)]
        if number == 3:
            patterns[(0, 0)] = zero_tensor_corner()
            plan.append(((0, 0), "zero tensor", None, 0, None, 0))
        case.add_image(paint([], 16, 5, patterns), BOUNDARY_SET,
                       f"boundaries {4 * number} to {4 * number + 3}")
        plans.append(plan)

    # Compare pairs, spread evenly over frames of at most 16 regions
    pairs = pair_tiles()
    parts = -(-len(pairs) // 16)
    size = -(-len(pairs) // parts)
    for number in range(parts):
        group = pairs[size * number:size * number + size]
        patterns = {spot: framed(entry[2]) for spot, entry in zip(spots, group)}
        plan = [(spot, name, None, 0, target, sector)
                for spot, (name, target, _, sector) in zip(spots, group)]
        case.add_image(paint([], 16, 5, patterns), BOUNDARY_SET,
                       f"compare pairs, part {number + 1} of {parts}")
        plans.append(plan)
    case.run()

    notes = []
    exact = set()
    for plan, result in zip(plans, case.results):
        front = result.front
        stats = front.stats
        if np.count_nonzero(front.classes) != len(plan) or len(result.closed) != len(plan):
            raise ModelError(f"b_boundary frame {result.number}: {len(result.closed)} regions, "
                             f"designed {len(plan)}")
        for (r, c), name, boundary, offset, target, sector in plan:
            sums = (int(stats.sxx[r, c]), int(stats.syy[r, c]), int(stats.sxy[r, c]))
            a, b, xy = scaled_tensor(*sums)
            if front.classes[r, c] != CLASS_BAR or front.sectors[r, c] != sector:
                raise ModelError(f"b_boundary frame {result.number}: tile ({r}, {c}) {name} "
                                 f"is {CLASS_NAMES[front.classes[r, c]]} of sector "
                                 f"{front.sectors[r, c]}, designed bar of sector {sector}")
            if listed_sector(result, r, c) != sector:
                raise ModelError(f"b_boundary frame {result.number}: tile ({r}, {c}) is listed "
                                 f"with another sector")
            if boundary is not None:
                ray_x, ray_y = BOUNDARY_RAYS[boundary]
                if ray_x * 2 * (xy - offset) != ray_y * (a - b):
                    raise ModelError(f"b_boundary: tile {name} is not {offset} LSB of xy from "
                                     f"its compare")
                if offset == 0:
                    exact.add(boundary)
            if target is not None and (a - b, xy) != target:
                raise ModelError(f"b_boundary: tile {name} has (a - b, xy) = ({a - b}, {xy}), "
                                 f"designed {target}")
            if name == "zero tensor" and sums != (0, 0, 0):
                raise ModelError(f"b_boundary: the corner tile has the sums {sums}")
            shift = max(0, (sums[0] + sums[1]).bit_length() - 12)
            notes.append(f"frame {result.number} tile ({r}, {c}) {name}: a {a} b {b} xy {xy}, "
                         f"shift {shift}, sector {sector}")
    if exact != set(range(16)):
        raise ModelError(f"b_boundary: boundaries {sorted(set(range(16)) - exact)} have no tile "
                         f"on the compare")
    case.notes = notes
    return case


def case_b_exhaust(library):
    return exhaust_case("b_exhaust", "b", 2)


def exhaust_case(name, revision, step):
    """A band of a 0/step sector checkerboard that uses up the labels, then a narrower one."""
    case = Case(name, revision)
    tiles = sector_library()
    width_tiles, height_tiles = 144, 4
    east = [(r, c) for r in (1, 2) for c in range(132, 140)]
    plans = []
    for band, note in ((128, "band of 128 columns, code east of it"),
                       (64, "band of 64 columns, the same code")):
        grid = token_grid(height_tiles, width_tiles)
        for r in range(3):
            for c in range(band):
                grid[r][c] = f"b{step * ((r + c) % 2)}"
        for r, c in east:
            grid[r][c] = "b0"
        pixels, classes, sectors = sector_scene(grid, tiles)
        plans.append((classes, sectors, band))
        case.add_image(pixels, RESET_SET.with_size(TILE * width_tiles, TILE * height_tiles), note)
    case.run()

    for (classes, sectors, band), result in zip(plans, case.results):
        expect_scene(case, result, classes, sectors)
        merger = RegionMerger(revision=revision)
        merger.run_frame(result.front.classes, result.front.scores, result.front.sectors)
        last_kind = last_marker(result)
        if band == 128:
            if sorted(merger.dropped_tiles) != east:
                raise ModelError(f"{name}: tiles {merger.dropped_tiles[:4]} dropped, designed "
                                 f"the east code")
            case.notes = [f"frame {result.number}: {len(merger.dropped_tiles)} tiles dropped"]
            if last_kind != MARK_INCOMPLETE or len(result.closed) != 3 * band:
                raise ModelError(f"{name}: the exhausted frame is not listed as designed")
        else:
            code = [entry for entry in result.closed if entry.region.first_column == 132]
            if merger.dropped_tiles or last_kind is not None or len(code) != 1 \
                    or code[0].region.count != len(east):
                raise ModelError(f"{name}: the frame after the exhausted one is not normal")
    return case


# ============================================================================
# Revision A cases on revision B
# ============================================================================

def rerun_on_b(builder):
    """Builder of a revision A case whose stream and sets run again on revision B."""

    def build(library):
        original = builder(library)
        case = Case(f"b_{original.name}", "b")
        case.transfers = original.transfers
        case.frames = original.frames
        case.run()
        case.notes = revision_notes(case)
        return case

    return build


def case_b_settings(library):
    case = rerun_on_b(case_settings)(library)

    # A frame run with the set of the frame before must give another list
    sets = [frame[2] for frame in case.frames]
    for frame in split_stream(case.transfers, sets)[1:]:
        before = sets[frame.number - 1]
        if (before.width_tiles, before.height_tiles) != (frame.settings.width_tiles,
                                                         frame.settings.height_tiles):
            continue
        front = front_end(frame.pixels, before, "b")
        closed, dropped = RegionMerger(revision="b").run_frame(front.classes, front.scores,
                                                               front.sectors)
        if form_list(frame.number, closed, dropped) == case.results[frame.number].words:
            raise ModelError(f"b_settings frame {frame.number}: the old set gives the same list")
    return case


# ============================================================================
# Revision B1 cases
# ============================================================================

def case_b1_workload(library):
    case = case_workload(library, "b1")
    case.notes = revision_notes(case)
    if not any(differs_on_b(result) for result in case.results):
        raise ModelError("b1_workload: every list is the same on revision B's join rule")
    return case


def case_b1_random(library):
    case = case_random(library, "b1")
    first_field = len(case.frames)

    # The random frames give the lists of revision B, because their bar tiles
    # are mostly painted at sectors 0, 4, 8 and 12. Frames of random sector
    # fields follow, in which neighbours often differ by 2. The border tiles
    # stay flat, because the frame border changes the sums of some library
    # tiles.
    tiles = sector_library()
    rng = random.Random(714)
    fields = []
    for width_tiles, height_tiles in ((32, 6), (48, 4), (16, 10)):
        sectors = random_sectors(rng, height_tiles, width_tiles)
        grid = token_grid(height_tiles, width_tiles)
        density = rng.uniform(0.5, 0.9)
        for r in range(1, height_tiles - 1):
            for c in range(1, width_tiles - 1):
                if rng.random() < density:
                    kind = "b" if rng.random() < 0.8 else "m"
                    grid[r][c] = f"{kind}{sectors[r, c]}"
        pixels, classes, designed = sector_scene(grid, tiles)
        case.add_image(pixels, RESET_SET.with_size(TILE * width_tiles, TILE * height_tiles),
                       "random sector field")
        fields.append((classes, designed))
    case.run()

    case.notes = revision_notes(case)
    for (classes, designed), result in zip(fields, case.results[first_field:]):
        expect_scene(case, result, classes, designed)
        if not differs_on_b(result):
            raise ModelError(f"b1_random frame {result.number}: the list is the same on "
                             f"revision B's join rule")
    return case


def split_on_b(result):
    """Regions that revision B's join rule adds over B1's, on the same tiles."""
    front = result.front
    if front is None:
        return 0
    closed, _ = RegionMerger(revision="b").run_frame(front.classes, front.scores, front.sectors)
    return len(closed) - len(result.closed)


def differs_on_b(result):
    """Whether revision B's join rule gives the frame another list."""
    front = result.front
    if front is None:
        return False
    closed, dropped = RegionMerger(revision="b").run_frame(front.classes, front.scores,
                                                           front.sectors)
    try:
        return form_list(result.number, closed, dropped) != result.words
    except ModelError:
        return True


def circle_step(first, second):
    step = (first - second) % 16
    return min(step, 16 - step)


# (first sector, second sector) of bar pairs, the first tile being the left
# or the upper one
PAIR_SECTORS = (
    ("steps of 0 to 4 both ways",
     ((5, 5), (5, 6), (6, 5), (5, 7), (7, 5), (5, 8), (8, 5), (5, 9), (9, 5))),
    ("steps across the wrap",
     ((15, 15), (0, 0), (15, 0), (0, 15), (15, 1), (1, 15), (14, 0), (0, 14), (15, 2),
      (2, 15), (14, 2), (2, 14))),
)


class RootSectorUpMerger(RegionMerger):
    """Merger that tests the upper join with the sector of the region's first tile."""

    def tile(self, r, c, tile_class, score, sector=0):
        entry = self.label_row[c]
        if r > 0 and entry.label_class in CODE_CLASSES:
            root = self.parent[entry.label][0]
            self.label_row[c] = LabelEntry(entry.label, entry.label_class,
                                           self.region[root].sector, entry.left_lost)
        super().tile(r, c, tile_class, score, sector)


class NextColumnMerger(RegionMerger):
    """Merger that tests the upper join with the sector of LABEL[c + 1]."""

    def tile(self, r, c, tile_class, score, sector=0):
        entry = self.label_row[c]
        if r > 0 and entry.label_class in CODE_CLASSES and c + 1 < self.width_tiles:
            self.label_row[c] = LabelEntry(entry.label, entry.label_class,
                                           self.label_row[c + 1].sector, entry.left_lost)
        super().tile(r, c, tile_class, score, sector)


def case_b1_pairs(library):
    case = Case("b1_pairs", "b1")
    tiles = sector_library()
    settings = RESET_SET.with_size(128, 56)
    left_spots = [(r, c) for r in (1, 3, 5) for c in range(1, 14, 3)]
    upper_spots = [(r, c) for r in (1, 4) for c in range(1, 15, 2)]
    designs = []

    # Pairs side by side and one above the other
    for direction, spots, (down, right) in (("left", left_spots, (0, 1)),
                                            ("upper", upper_spots, (1, 0))):
        for note, pairs in PAIR_SECTORS:
            if len(pairs) > len(spots):
                raise ModelError(f"b1_pairs: {len(pairs)} {direction} pairs, {len(spots)} spots")
            grid = token_grid(7, 16)
            plan = []
            for (r, c), (first, second) in zip(spots, pairs):
                grid[r][c] = f"b{first}"
                grid[r + down][c + right] = f"b{second}"
                plan.append(((r, c), (r + down, c + right), circle_step(first, second) <= 2))
            designs.append((grid, f"{direction} pairs, {note}", plan))

    # A run of steps of 2, whose third tile is 4 from the run's first, ends
    # over a tile 2 from its own column and 10 from the first tile. In rows
    # 4 and 5 each lower tile joins its own column and not the next one.
    grid = token_grid(7, 16)
    grid[1][1:6] = ["b0", "b2", "b4", "b6", "b8"]
    grid[2][5] = "b10"
    grid[4][8:10] = ["b3", "b9"]
    grid[5][8:10] = ["b5", "b11"]
    grid[1][9:12] = ["m0", "m4", "m8"]
    grid[2][9:12] = ["m12", "m7", "m3"]
    grid[4][1:3] = ["b6", "m6"]
    plan = [((1, 1), (1, 3), True), ((1, 1), (1, 5), True), ((1, 1), (2, 5), True),
            ((4, 8), (5, 8), True), ((4, 9), (5, 9), True), ((4, 9), (5, 8), False),
            ((5, 8), (5, 9), False), ((1, 9), (2, 11), True), ((1, 9), (2, 9), True),
            ((4, 1), (4, 2), False)]
    designs.append((grid, "sectors of the left tile and of LABEL, matrix sectors", plan))

    maps = []
    for grid, note, _ in designs:
        pixels, classes, sectors = sector_scene(grid, tiles)
        maps.append((classes, sectors))
        case.add_image(pixels, settings, note)
    case.run()

    for (classes, sectors), (_, _, plan), result in zip(maps, designs, case.results):
        expect_scene(case, result, classes, sectors)
        closed = merged_regions(result, "b1")
        for first, second, joined in plan:
            if (second in region_of(closed, first).region.tiles) != joined:
                raise ModelError(f"b1_pairs frame {result.number}: tile {second} "
                                 f"{'does not join' if joined else 'joins'} {first}")
        if len(closed) > RANK_DEPTH:
            raise ModelError(f"b1_pairs frame {result.number}: {len(closed)} regions, more "
                             f"than a list holds")
        if not differs_on_b(result):
            raise ModelError(f"b1_pairs frame {result.number}: the list is the same on "
                             f"revision B's join rule")

    # The last frame must catch a join tested against another tile's sector
    front = case.results[-1].front
    for name, merger in (("the run's first tile", RegionMerger(revision="b1",
                                                               root_sector_left=True)),
                         ("the region's first tile", RootSectorUpMerger(revision="b1")),
                         ("LABEL[c + 1]", NextColumnMerger(revision="b1"))):
        closed, _ = merger.run_frame(front.classes, front.scores, front.sectors)
        if [entry.descriptor() for entry in closed] == \
                [entry.descriptor() for entry in case.results[-1].closed]:
            raise ModelError(f"b1_pairs: a join tested against the sector of {name} gives "
                             f"the same regions")
    return case


def checker_tokens(grid, top, left, rows, columns, sectors):
    for r in range(rows):
        for c in range(columns):
            grid[top + r][left + c] = f"b{sectors[(r + c) % 2]}"


def case_b1_checker(library):
    case = Case("b1_checker", "b1")
    tiles = sector_library()
    designs = []

    # The band and east code of b_exhaust, joined into two regions
    grid = token_grid(4, 144)
    checker_tokens(grid, 0, 0, 3, 128, (0, 2))
    for r in (1, 2):
        grid[r][132:140] = ["b0"] * 8
    designs.append((grid, "band of 128 columns, 0/2 checkerboard, code east of it", 2))

    grid = token_grid(6, 16)
    checker_tokens(grid, 1, 1, 3, 4, (1, 15))
    checker_tokens(grid, 1, 6, 3, 4, (0, 14))
    checker_tokens(grid, 1, 11, 3, 2, (0, 3))
    designs.append((grid, "1/15, 0/14 and 0/3 checkerboards", 8))

    # Ramps of 2 along a row, across the wrap, and down two columns. The
    # ramp of 3 in row 3 stays apart.
    grid = token_grid(8, 16)
    grid[1][1:15] = [f"b{2 * k % 16}" for k in range(14)]
    grid[3][1:8] = [f"b{3 * k % 16}" for k in range(6)] + ["b2"]
    grid[5][1:7] = [f"b{15 - 2 * k}" for k in range(6)]
    for k, (first, second) in enumerate(((1, 12), (3, 14), (5, 0), (7, 2))):
        grid[3 + k][10] = f"b{first}"
        grid[3 + k][12] = f"b{second}"
    designs.append((grid, "ramps of 2 and of 3", 11))

    # Fields that step by 2 one way and by 3 the other, and a union of two
    # regions that meet through steps of 2
    grid = token_grid(9, 16)
    for r in range(1, 5):
        for c in range(1, 7):
            grid[r][c] = f"b{(2 * r + 3 * c) % 16}"
        for c in range(8, 14):
            grid[r][c] = f"b{(3 * r + 2 * c) % 16}"
    grid[6][1] = "b6"
    grid[6][3] = "b10"
    grid[7][1:4] = ["b8", "b10", "b12"]
    designs.append((grid, "fields of steps 2 and 3, a union through steps of 2", 11))

    maps = []
    for grid, note, _ in designs:
        pixels, classes, sectors = sector_scene(grid, tiles)
        maps.append((classes, sectors))
        case.add_image(pixels, RESET_SET.with_size(TILE * len(grid[0]), TILE * len(grid)), note)
    case.run()

    for (classes, sectors), (_, _, regions), result in zip(maps, designs, case.results):
        expect_scene(case, result, classes, sectors)
        if len(result.closed) != regions or result.tile_dropped:
            raise ModelError(f"b1_checker frame {result.number}: {len(result.closed)} regions, "
                             f"designed {regions}")
        if not differs_on_b(result):
            raise ModelError(f"b1_checker frame {result.number}: the list is the same on "
                             f"revision B's join rule")
    front = case.results[0].front
    _, dropped = RegionMerger(revision="b").run_frame(front.classes, front.scores, front.sectors)
    if not dropped:
        raise ModelError("b1_checker frame 0: the band does not use up the labels of revision B")
    if listed_sector(case.results[3], 6, 1) != 6:
        raise ModelError("b1_checker frame 3: the union is not listed with the sector of (6, 1)")
    case.notes = revision_notes(case)
    return case


def case_b1_exhaust(library):
    return exhaust_case("b1_exhaust", "b1", 3)


CASE_BUILDERS = {
    "a": [case_workload, case_labels, case_settings, case_minwidth, case_worstcase,
          case_ranker, case_framing, case_random, case_hist],
    "b": [case_b_workload, case_b_labels, case_b_random, case_b_sectors, case_b_boundary,
          case_b_exhaust, case_b_settings, rerun_on_b(case_minwidth), rerun_on_b(case_worstcase),
          rerun_on_b(case_ranker), rerun_on_b(case_framing), rerun_on_b(case_hist)],
    "b1": [case_b1_workload, case_b1_random, case_b1_pairs, case_b1_checker, case_b1_exhaust],
}


# ============================================================================
# README
# ============================================================================

def case_row(name, directory):
    """README row of one case, read back from its files."""
    counts = int((directory / "counts.hex").read_text().split()[0], 16)
    sizes = []
    for line in (directory / "settings.hex").read_text().split():
        settings = FrameSet.unpack(int(line, 16))
        size = f"{settings.width}x{settings.height}"
        if size not in sizes:
            sizes.append(size)
    return (name, str(counts >> 40), ", ".join(sizes), str((counts >> 16) & 0xFFFFFF),
            str(counts & 0xFFFF), CASE_PURPOSES[name])


def case_table(rows):
    rows = [("Case", "Frames", "Sizes", "Transfers", "Descriptors", "Content")] + rows
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(text.ljust(w) for text, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(w) for text, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def readme(tables, rank_depth):
    option = f" --rank-depth {rank_depth}" if rank_depth != RANK_DEPTH else ""
    lines = [
        "Test cases",
        "==========",
        "",
        "The case folders here are generated by ``model/gen_cases.py`` from the",
        "reference model and must not be edited by hand (the folder ``checks`` holds",
        "the hand-written inputs of the project's own check scripts). Each case folder holds the",
        "pixel stream, the settings set of every frame and the expected descriptor lists",
        "in the test case file formats of the specification. The lists are those of a",
        f"design with ``RANK_DEPTH`` = {rank_depth}. To regenerate every case from the",
        "repository root, run:",
        "",
        ".. code-block:: sh",
        "",
        f"   model/gen_cases.py{option}",
        f"   model/gen_cases.py --revision b{option}",
        f"   model/gen_cases.py --revision b1{option}",
        "",
        "The first command writes the revision A cases, the second the revision B",
        "cases, whose folders are named ``b_*``, and the third the revision B1 cases,",
        "whose folders are named ``b1_*``. Each command writes only its own folders and",
        "this file, which lists the cases of every revision. A design with",
        "another ``RANK_DEPTH`` needs the cases regenerated with the option",
        "``--rank-depth``. The generator uses fixed seeds, so a second run rewrites the",
        "same bytes.",
        "",
        "The expected lists assume that every list is taken before the next frame",
        "ends. The generator keeps the ends of consecutive frames at least 400",
        "transfers apart, which covers the close-out bound of 300 cycles and a full",
        "list. The revision A cases are listed in the following table.",
        "",
    ]
    lines += case_table(tables["a"])
    if tables["b"]:
        lines += [
            "",
            "The revision B cases are run through the model with the orientation sector",
            "and the sector-gated join of revision B, so each descriptor carries the",
            "sector of its region's first tile. The generator fails unless every designed",
            "tile has its intended class and sector and every designed outcome holds. The",
            "model reruns a case from its files with ``model/rpe_model.py``, which takes",
            "revision B for the folders named ``b_*``. The cases ``b_settings``,",
            "``b_minwidth``, ``b_worstcase``, ``b_ranker``, ``b_framing`` and ``b_hist``",
            "hold the streams and settings sets of the revision A cases of the same",
            "names, with the lists of revision B.",
            "",
            "In ``b_boundary`` each of the 16 sector boundaries has one tile whose scaled",
            "tensor lies exactly on its compare and two tiles one LSB of xy either side of",
            "it. Two more frames hold pairs of tiles across the four compares of the",
            "sector, each with one tile just inside a compare and one just outside it.",
            "The pairs are picked until every fault of one bit of X or Y at the input of",
            "a compare (inverted, stuck at 0 or stuck at 1) moves at least one tile to",
            "another sector. Only Y bit 12 stuck at 0 is left out, because no tile can",
            "show it. The tiles were found by a search over pixel values. These frames set",
            "``edge_thr`` to 1, ``energy_min`` to 0, ``edge_min`` to 1, ``coh_min`` to 0",
            "and ``par_min`` to 0, so that every tile with an edge pixel is bar. The",
            "revision B cases are listed in the following table.",
            "",
        ]
        lines += case_table(tables["b"])
    if tables["b1"]:
        lines += [
            "",
            "The revision B1 cases are run through the model with the join rule of revision",
            "B1, in which two bar tiles join when their sectors differ by at most two around",
            "the circle. The model takes revision B1 for the folders named ``b1_*``.",
            "``b1_workload`` holds the frames of the revision A case ``workload``, and",
            "``b1_random`` the frames of ``random`` followed by three frames of random",
            "sector fields, in which neighbouring sectors often differ by two. Every frame",
            "of ``b1_pairs`` and ``b1_checker`` gives another list with the join rule of",
            "revision B, and no frame of ``b1_pairs`` closes more regions than a list of 16",
            "holds, so every designed join shows in the list. The exhausted frame of",
            "``b1_exhaust`` drops the 16 tiles of the code east of its band, and each of",
            "them is counted in ``DROP_COUNT``. The revision B1 cases are listed in the",
            "following table.",
            "",
        ]
        lines += case_table(tables["b1"])
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=Path, default=CASES, help="cases folder")
    parser.add_argument("--revision", choices=REVISIONS, default="a",
                        help="revision whose cases are written")
    parser.add_argument("--rank-depth", type=int, default=RANK_DEPTH,
                        help="RANK_DEPTH of the design under test")
    parser.add_argument("--verbose", "-v", action="store_true", help="one line per frame")
    args = parser.parse_args(argv)
    if not 16 <= args.rank_depth <= 48:
        parser.error("RANK_DEPTH must lie between 16 and 48")
    Case.rank_depth = args.rank_depth

    library = ScoreLibrary()
    for builder in CASE_BUILDERS[args.revision]:
        case = builder(library)
        case.write(args.out / case.name)
        for line in case.summary(args.verbose):
            print(line)
        for note in getattr(case, "notes", []):
            print(f"  {note}")

    # The other revision's rows come from its folders in the repository
    tables = {}
    for revision in REVISIONS:
        tables[revision] = []
        root = args.out if revision == args.revision else CASES
        for name in CASE_PURPOSES:
            if case_revision(name) != revision:
                continue
            if not (root / name / "counts.hex").exists():
                print(f"README: no case files for {name} in {root}, row left out")
                continue
            tables[revision].append(case_row(name, root / name))
    (args.out / "README.rst").write_text(readme(tables, args.rank_depth))
    return 0


if __name__ == "__main__":
    sys.exit(main())
