#!/usr/bin/env python3
# ============================================================================
# rpe_model.py : bit-exact reference model of the engine
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

# One BLAS thread is plenty, the model does no linear algebra.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

# ============================================================================
# Constants
# ============================================================================

CLASS_NONE = 0
CLASS_BAR = 1
CLASS_MATRIX = 2
CLASS_CLUTTER = 3
CODE_CLASSES = (CLASS_BAR, CLASS_MATRIX)
CLASS_NAMES = ("none", "bar", "matrix", "clutter")

MARK_EMPTY = 1
MARK_ABORTED = 2
MARK_RESET = 3
MARK_LOST = 4
MARK_INCOMPLETE = 5
MARK_NAMES = {1: "empty", 2: "aborted", 3: "reset", 4: "lost", 5: "incomplete"}

RANK_DEPTH = 16
LABEL_BITS = 8
TILE = 8
SECTORS = 16
REVISIONS = ("a", "b", "b1")

# Largest sector step, around the circle, across which two bar tiles join
SECTOR_REACH = {"b": 1, "b1": 2}


class ModelError(Exception):
    pass


def check_revision(revision):
    if revision not in REVISIONS:
        raise ModelError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")
    return revision


# ============================================================================
# Settings set
# ============================================================================

# name, lsb, width
SET_FIELDS = (
    ("width_tiles", 0, 9),
    ("height_tiles", 9, 8),
    ("edge_thr", 17, 11),
    ("energy_min", 28, 16),
    ("edge_min", 44, 7),
    ("coh_min", 51, 4),
    ("par_min", 55, 4),
    ("mat_min", 59, 4),
)


@dataclass(frozen=True)
class FrameSet:
    width_tiles: int = 256
    height_tiles: int = 192
    edge_thr: int = 64
    energy_min: int = 256
    edge_min: int = 8
    coh_min: int = 8
    par_min: int = 8
    mat_min: int = 10

    def __post_init__(self):
        for name, _, width in SET_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ModelError(f"{name} = {value} does not fit {width} bits")

    @property
    def width(self):
        return TILE * self.width_tiles

    @property
    def height(self):
        return TILE * self.height_tiles

    def legal_size(self):
        return 16 <= self.width_tiles <= 256 and 1 <= self.height_tiles <= 192

    def pack(self):
        word = 0
        for name, lsb, _ in SET_FIELDS:
            word |= getattr(self, name) << lsb
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in SET_FIELDS}
        return cls(**values)

    def with_size(self, width, height):
        return replace(self, width_tiles=width // TILE, height_tiles=height // TILE)


RESET_SET = FrameSet()


# ============================================================================
# Region score code
# ============================================================================

def score_encode(value):
    if not 0 <= value < (1 << 32):
        raise ModelError(f"score sum {value} out of range")
    if value < 2048:
        return value
    exponent = value.bit_length() - 11
    mantissa = (value >> (exponent - 1)) - 2048
    return (exponent << 11) | mantissa


def score_decode(code):
    exponent = code >> 11
    mantissa = code & 0x7FF
    if exponent == 0:
        return mantissa
    return (2048 + mantissa) << (exponent - 1)


# ============================================================================
# Pixel input and framing
# ============================================================================

def frame_transfers(pixels):
    """Transfers (tuser, tlast, tdata) of one well-formed frame."""
    height, width = pixels.shape
    pairs = pixels[:, 0::2].astype(np.int64) | (pixels[:, 1::2].astype(np.int64) << 8)
    transfers = []
    for y in range(height):
        row = pairs[y].tolist()
        for x, data in enumerate(row):
            tuser = 1 if (x == 0 and y == 0) else 0
            tlast = 1 if x == width // 2 - 1 else 0
            transfers.append((tuser, tlast, data))
    return transfers


@dataclass
class StreamFrame:
    number: int
    settings: FrameSet
    first_transfer: int
    pixels: np.ndarray
    aborted: bool = False
    ended: bool = False
    end_transfer: int = -1


def split_stream(transfers, settings):
    """Frames started by the stream, framed as the pixel input does.

    settings[k] is the set loaded by the k-th start of frame.
    """
    frames = []
    frame = None
    x = y = 0
    for index, (tuser, tlast, data) in enumerate(transfers):
        if tuser:
            if frame is not None:
                frame.aborted = True
                frame.ended = True
                frame.end_transfer = index
            number = len(frames)
            if number >= len(settings):
                raise ModelError(f"no settings set for frame {number}")
            current = settings[number]
            frame = StreamFrame(number, current, index,
                                np.zeros((current.height, current.width), dtype=np.uint8))
            frames.append(frame)
            x = y = 0
        elif frame is None:
            continue

        # The tlast of a start transfer is not checked, because it is always
        # the first of its frame.
        last_x = frame.settings.width // 2 - 1
        if not tuser and tlast != (1 if x == last_x else 0):
            frame.aborted = True
            frame.ended = True
            frame.end_transfer = index
            frame = None
            continue

        frame.pixels[y, 2 * x] = data & 0xFF
        frame.pixels[y, 2 * x + 1] = (data >> 8) & 0xFF
        x += 1
        if x > last_x:
            x = 0
            y += 1
            if y == frame.settings.height:
                frame.ended = True
                frame.end_transfer = index
                frame = None
    return frames


# ============================================================================
# Gradient
# ============================================================================

def sobel(pixels):
    p = pixels.astype(np.int32)
    gx = np.zeros_like(p)
    gy = np.zeros_like(p)
    gx[1:-1, 1:-1] = ((p[:-2, 2:] + 2 * p[1:-1, 2:] + p[2:, 2:])
                      - (p[:-2, :-2] + 2 * p[1:-1, :-2] + p[2:, :-2]))
    gy[1:-1, 1:-1] = ((p[2:, :-2] + 2 * p[2:, 1:-1] + p[2:, 2:])
                      - (p[:-2, :-2] + 2 * p[:-2, 1:-1] + p[:-2, 2:]))
    return gx, gy


def edge_bins(gx, gy, edge_thr):
    ax = np.abs(gx)
    ay = np.abs(gy)
    edge = (ax + ay) >= edge_thr
    bins = np.where(5 * ay <= 2 * ax, 0,
                    np.where(5 * ax <= 2 * ay, 2,
                             np.where(gx * gy > 0, 1, 3)))
    return edge, bins.astype(np.int32)


# ============================================================================
# Tile accumulator
# ============================================================================

@dataclass
class TileStats:
    sxx: np.ndarray
    syy: np.ndarray
    sxy: np.ndarray
    hist: np.ndarray          # [row, column, bin]


def tile_sum(values, rows, columns):
    return values.astype(np.int64).reshape(rows, TILE, columns, TILE).sum(axis=(1, 3))


def tile_stats(gx, gy, edge, bins):
    rows = gx.shape[0] // TILE
    columns = gx.shape[1] // TILE
    gx64 = gx.astype(np.int64)
    gy64 = gy.astype(np.int64)
    sxx = tile_sum((gx64 * gx64) >> 6, rows, columns)
    syy = tile_sum((gy64 * gy64) >> 6, rows, columns)
    sxy = tile_sum((gx64 * gy64) >> 6, rows, columns)
    hist = np.stack([tile_sum(edge & (bins == b), rows, columns) for b in range(4)], axis=-1)
    if max(sxx.max(), syy.max(), np.abs(sxy).max()) >= 1 << 20:
        raise ModelError("a tile sum does not fit its TENSOR field")
    return TileStats(sxx, syy, sxy, hist)


def tensor_word(sxx, syy, sxy):
    return (sxx & 0x1FFFFF) | ((syy & 0x1FFFFF) << 21) | ((sxy & 0x1FFFFF) << 42)


def hist_word(hist):
    return hist[0] | (hist[1] << 7) | (hist[2] << 14) | (hist[3] << 21)


# ============================================================================
# Tile classifier
# ============================================================================

def scaled_tensor(sxx, syy, sxy):
    shift = max(0, (sxx + syy).bit_length() - 12)
    return sxx >> shift, syy >> shift, sxy >> shift


def orientation_sector(a, b, xy):
    x = abs(a - b)
    y = 2 * abs(xy)

    # Every compare holds for the zero tensor, which would give m = 4
    if x == 0 and y == 0:
        return 0
    m = (int(256 * y >= 51 * x) + int(256 * y >= 171 * x)
         + int(171 * y >= 256 * x) + int(51 * y >= 256 * x))
    if a >= b:
        return m if xy >= 0 else (SECTORS - m) % SECTORS
    return 8 - m if xy >= 0 else 8 + m


def tile_sector(sxx, syy, sxy):
    return orientation_sector(*scaled_tensor(sxx, syy, sxy))


def sectors_join(first, second, revision="b"):
    step = (first - second) % SECTORS
    return min(step, SECTORS - step) <= SECTOR_REACH[revision]


def case_revision(directory):
    """Revision of a case folder by its name: b1_*, b_* or else A."""
    name = Path(directory).name
    if name.startswith("b1_"):
        return "b1"
    return "b" if name.startswith("b_") else "a"


def classify_tile(sxx, syy, sxy, hist, settings):
    """(class, score) of one tile from its sums, as Python integers."""
    total = sxx + syy
    energy = total >> 5
    a, b, xy = scaled_tensor(sxx, syy, sxy)
    num = (a - b) ** 2 + 4 * xy * xy
    den = (a + b) ** 2
    coherent = 16 * num >= settings.coh_min * den

    h0, h1, h2, h3 = hist
    edges = h0 + h1 + h2 + h3
    hmax = max(hist)
    if h0 + h2 >= h1 + h3:
        psum = h0 + h2
        pmin = min(h0, h2)
    else:
        psum = h1 + h3
        pmin = min(h1, h3)

    if energy < settings.energy_min or edges < settings.edge_min:
        return CLASS_NONE, 0
    if coherent and 16 * hmax >= settings.par_min * edges:
        return CLASS_BAR, min(65535, 16 * edges * hmax)
    if 16 * psum >= settings.mat_min * edges and 8 * pmin >= edges:
        return CLASS_MATRIX, min(65535, 16 * edges * psum)
    return CLASS_CLUTTER, 0


@dataclass
class FrontEnd:
    gx: np.ndarray
    gy: np.ndarray
    edge: np.ndarray
    bins: np.ndarray
    stats: TileStats
    classes: np.ndarray
    scores: np.ndarray
    sectors: np.ndarray


def front_end(pixels, settings, revision="a"):
    check_revision(revision)
    gx, gy = sobel(pixels)
    edge, bins = edge_bins(gx, gy, settings.edge_thr)
    stats = tile_stats(gx, gy, edge, bins)
    rows, columns = stats.sxx.shape
    classes = np.zeros((rows, columns), dtype=np.int32)
    scores = np.zeros((rows, columns), dtype=np.int32)
    sectors = np.zeros((rows, columns), dtype=np.int32)
    sxx = stats.sxx.tolist()
    syy = stats.syy.tolist()
    sxy = stats.sxy.tolist()
    hist = stats.hist.tolist()
    for r in range(rows):
        for c in range(columns):
            classes[r, c], scores[r, c] = classify_tile(sxx[r][c], syy[r][c], sxy[r][c],
                                                        hist[r][c], settings)
            if revision != "a":
                sectors[r, c] = tile_sector(sxx[r][c], syy[r][c], sxy[r][c])
    return FrontEnd(gx, gy, edge, bins, stats, classes, scores, sectors)


# ============================================================================
# Region records
# ============================================================================

@dataclass(slots=True)
class Region:
    region_class: int
    score: int                # 16-bit code
    count: int
    first_row: int
    first_column: int
    left: int
    right: int
    sector: int = 0
    tiles: set = None         # model only, kept when the merger is asked to

    def word(self):
        return ((self.region_class << 62) | (self.score << 46) | (self.count << 36)
                | (self.first_row << 28) | (self.first_column << 20) | (self.left << 12)
                | (self.right << 4) | self.sector)


@dataclass(slots=True)
class ClosedRegion:
    region: Region
    last_row: int

    def descriptor(self):
        r = self.region
        return ((r.region_class << 62) | (r.score << 46) | (r.count << 36)
                | (r.first_row << 28) | (self.last_row << 20) | (r.left << 12)
                | (r.right << 4) | r.sector)

    def rank_key(self):
        r = self.region
        return (r.score << 16) | ((255 - r.first_row) << 8) | (255 - r.first_column)


def new_region(region_class, score, r, c, sector, keep_tiles):
    return Region(region_class, score_encode(score), 1, r, c, c, c, sector,
                  {(r, c)} if keep_tiles else None)


def add_tile(region, score, r, c):
    region.count = min(1023, region.count + 1)
    region.score = score_encode(score_decode(region.score) + score)
    region.left = min(region.left, c)
    region.right = max(region.right, c)
    if region.tiles is not None:
        region.tiles.add((r, c))


def union_tile(keep, other, score, r, c):
    """Record of a union and the tile that caused it, in one step."""
    if (other.first_row, other.first_column) < (keep.first_row, keep.first_column):
        first_row, first_column, sector = other.first_row, other.first_column, other.sector
    else:
        first_row, first_column, sector = keep.first_row, keep.first_column, keep.sector
    tiles = None
    if keep.tiles is not None:
        tiles = keep.tiles
        tiles |= other.tiles
        tiles.add((r, c))
    return Region(keep.region_class,
                  score_encode(score_decode(keep.score) + score_decode(other.score) + score),
                  min(1023, keep.count + other.count + 1),
                  first_row, first_column,
                  min(keep.left, other.left, c), max(keep.right, other.right, c),
                  sector, tiles)


# ============================================================================
# Region merger
# ============================================================================

@dataclass(slots=True)
class LabelEntry:
    label: int = 0
    label_class: int = CLASS_NONE
    sector: int = 0
    left_lost: bool = False


def set_bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


class RegionMerger:
    """Tile labelling with one parent read per tile, as the merger does it.

    union_by_label picks the union survivor by label value alone. It exists
    to show the region split that this ordering causes once labels are reused.
    root_sector_left gates the left join with the sector of the run's first
    tile instead of the tile to the left, to show that the checks catch it.
    """

    def __init__(self, label_bits=LABEL_BITS, union_by_label=False, keep_tiles=False,
                 trace=None, revision="a", root_sector_left=False):
        self.label_count = 1 << label_bits
        self.union_by_label = union_by_label
        self.revision = check_revision(revision)
        self.root_sector_left = root_sector_left
        self.keep_tiles = keep_tiles
        self.trace = trace
        self.label_row = [LabelEntry() for _ in range(256)]
        self.parent = [(label, 0) for label in range(self.label_count)]
        self.region = [None] * self.label_count
        self.in_use = 0
        self.extended = 0
        self.is_child = 0
        self.faults = []
        self.events = []
        self.allocations = [0] * self.label_count
        self.dropped_tiles = []
        self.start_frame(16, 1)

    # ------------------------------------------------------------------------
    # Frame control
    # ------------------------------------------------------------------------

    def start_frame(self, width_tiles, height_tiles):
        self.width_tiles = width_tiles
        self.height_tiles = height_tiles
        self.frame_dropped = False
        self.left_valid = False

    def log(self, text):
        if self.trace is not None:
            self.trace.append(text)

    def fault(self, kind, text):
        self.faults.append((kind, text))
        self.log("FAULT " + text)

    # ------------------------------------------------------------------------
    # One tile
    # ------------------------------------------------------------------------

    def joins(self, tile_class, sector, other_class, other_sector):
        if other_class != tile_class:
            return False
        if self.revision == "a" or tile_class != CLASS_BAR:
            return True
        return sectors_join(sector, other_sector, self.revision)

    def tile(self, r, c, tile_class, score, sector=0):
        if c == 0:
            self.left_valid = False
        if tile_class not in CODE_CLASSES:
            self.label_row[c] = LabelEntry(0, tile_class, 0, False)
            self.left_valid = False
            return

        upper = self.label_row[c]
        join_up = r > 0 and self.joins(tile_class, sector, upper.label_class, upper.sector)
        if join_up:
            upper_root, upper_open = self.parent[upper.label]
            self.log(f"row {r} col {c}: read PARENT[{upper.label}] = {upper_root}")
            if self.parent[upper_root][0] != upper_root:
                self.fault("read", f"row {r} col {c}: PARENT[{upper.label}] = {upper_root} "
                           f"is not a root (PARENT[{upper_root}] = {self.parent[upper_root][0]})")
        join_left = False
        if self.left_valid:
            left_sector = self.left_sector
            if self.root_sector_left:
                left_sector = self.region[self.left_root].sector
            join_left = self.joins(tile_class, sector, self.left_class, left_sector)

        left_lost = False
        if not join_up and not join_left:
            free = ~self.in_use & ((1 << self.label_count) - 1)
            if free == 0:
                self.dropped_tiles.append((r, c))
                self.frame_dropped = True
                self.log(f"row {r} col {c}: no free label, tile dropped")
                self.label_row[c] = LabelEntry(0, CLASS_NONE, 0, False)
                self.left_valid = False
                return
            root = (free & -free).bit_length() - 1
            root_open = r
            self.in_use |= 1 << root
            self.allocations[root] += 1
            self.parent[root] = (root, r)
            self.region[root] = new_region(tile_class, score, r, c, sector, self.keep_tiles)
            self.log(f"row {r} col {c}: new label {root}")
        elif not join_up:
            root, root_open = self.left_root, self.left_open
            add_tile(self.region[root], score, r, c)
        elif not join_left or upper_root == self.left_root:
            root, root_open = upper_root, upper_open
            add_tile(self.region[root], score, r, c)
        else:
            if self.union_by_label:
                left_wins = self.left_root < upper_root
            else:
                left_wins = (self.left_open, self.left_root) < (upper_open, upper_root)
            if left_wins:
                root, root_open, loser = self.left_root, self.left_open, upper_root
            else:
                root, root_open, loser = upper_root, upper_open, self.left_root
            self.parent[loser] = (root, root_open)
            self.is_child |= 1 << loser
            self.region[root] = union_tile(self.region[root], self.region[loser], score, r, c)
            left_lost = loser == self.left_root
            self.log(f"row {r} col {c}: union, PARENT[{loser}] = {root}")

        self.extended |= 1 << root
        self.label_row[c] = LabelEntry(root, tile_class, sector, left_lost)
        self.left_valid = True
        self.left_root = root
        self.left_open = root_open
        self.left_class = tile_class
        self.left_sector = sector

    # ------------------------------------------------------------------------
    # Row end: flatten right to left, then close
    # ------------------------------------------------------------------------

    def row_end(self, r):
        for c in range(self.width_tiles - 1, -1, -1):
            entry = self.label_row[c]
            if entry.label_class not in CODE_CLASSES:
                continue
            final, final_open = self.parent[entry.label]
            self.label_row[c] = LabelEntry(final, entry.label_class, entry.sector, False)
            if entry.left_lost:
                # Column c-1 is not flattened yet, so its entry still holds
                # the label that lost the union at column c.
                lost = self.label_row[c - 1].label
                self.parent[lost] = (final, final_open)

        closing = self.in_use & ~self.is_child & ~self.extended
        for label in set_bits(closing):
            self.close(label, r - 1)
        self.in_use &= ~(self.is_child | closing)
        self.extended = 0
        self.is_child = 0

        for c in range(self.width_tiles):
            entry = self.label_row[c]
            if entry.label_class not in CODE_CLASSES:
                continue
            if self.parent[entry.label][0] != entry.label:
                self.fault("flatten", f"row {r} col {c}: LABEL holds {entry.label} after the "
                           f"flatten, not a root")
            elif not (self.in_use >> entry.label) & 1:
                self.fault("flatten", f"row {r} col {c}: LABEL holds {entry.label}, which is free")

    def frame_end(self):
        closing = self.in_use & ~self.is_child
        for label in set_bits(closing):
            last_row = self.height_tiles - 1
            if not (self.extended >> label) & 1:
                last_row -= 1
            self.close(label, last_row)
        self.clear_maps()
        self.events.append(("frame_done", self.frame_dropped))

    def abort(self):
        self.clear_maps()
        self.events.append(("frame_aborted",))

    def clear_maps(self):
        self.in_use = 0
        self.extended = 0
        self.is_child = 0
        self.left_valid = False

    def close(self, label, last_row):
        self.log(f"close label {label}, last row {last_row}")
        self.events.append(("region", ClosedRegion(self.region[label], last_row)))

    # ------------------------------------------------------------------------
    # Whole frame
    # ------------------------------------------------------------------------

    def run_frame(self, classes, scores, sectors=None):
        """Regions closed by one frame, in order, and the dropped-tile flag."""
        rows, columns = classes.shape
        self.start_frame(columns, rows)
        first_event = len(self.events)
        class_rows = classes.tolist()
        score_rows = scores.tolist()
        if sectors is None:
            sector_rows = [[0] * columns for _ in range(rows)]
        else:
            sector_rows = sectors.tolist()
        for r in range(rows):
            for c in range(columns):
                self.tile(r, c, class_rows[r][c], score_rows[r][c], sector_rows[r][c])
            if r < rows - 1:
                self.row_end(r)
        self.frame_end()
        closed = [event[1] for event in self.events[first_event:] if event[0] == "region"]
        return closed, self.frame_dropped


# ============================================================================
# Ranker and list stage
# ============================================================================

class Ranker:
    def __init__(self, depth=RANK_DEPTH):
        self.depth = depth
        self.entries = []

    def insert(self, closed):
        key = closed.rank_key()
        position = 0
        while position < len(self.entries) and self.entries[position].rank_key() > key:
            position += 1
        if position < len(self.entries) and self.entries[position].rank_key() == key:
            raise ModelError(f"rank key {key:#x} appears twice in one frame")
        self.entries.insert(position, closed)
        del self.entries[self.depth:]

    def clear(self):
        self.entries = []


def marker(kind, frame_number):
    return (kind << 59) | (frame_number & 0xFFFF)


def single_marker_list(kind, frame_number):
    return [(1, marker(kind, frame_number))]


def finished_list(frame_number, entries, incomplete):
    words = [entry.descriptor() for entry in entries]
    if incomplete:
        words.append(marker(MARK_INCOMPLETE, frame_number))
    if not words:
        words.append(marker(MARK_EMPTY, frame_number))
    return [(1 if i == len(words) - 1 else 0, word) for i, word in enumerate(words)]


def form_list(frame_number, closed, tile_dropped, dropped=(), rank_depth=RANK_DEPTH):
    """List of one finished frame as (tlast, word) pairs.

    closed holds the frame's regions in the order the merger sent them and
    dropped the indices of those that met a pending list and were dropped.
    """
    ranker = Ranker(rank_depth)
    dropped = set(dropped)
    for index, region in enumerate(closed):
        if index not in dropped:
            ranker.insert(region)
    return finished_list(frame_number, ranker.entries, tile_dropped or bool(dropped))


def aborted_list(frame_number):
    return single_marker_list(MARK_ABORTED, frame_number)


def lost_list(frame_number):
    return single_marker_list(MARK_LOST, frame_number)


def reset_list():
    return single_marker_list(MARK_RESET, 0)


class ListStage:
    """COLLECT and SEND states of the list stage, driven one event at a time.

    The lists handed to the candidate port collect in self.lists. taken()
    stands for the acceptance of the last pending transfer.
    """

    def __init__(self, rank_depth=RANK_DEPTH):
        self.ranker = Ranker(rank_depth)
        self.frame_number = 0
        self.incomplete = False
        self.sending = True
        self.lists = [reset_list()]
        self.regions_dropped = 0
        self.frames_lost = 0

    def record(self, closed):
        if self.sending:
            self.regions_dropped += 1
            self.incomplete = True
        else:
            self.ranker.insert(closed)

    def frame_done(self, tile_dropped):
        if self.sending:
            self.lose()
            return
        self.send(finished_list(self.frame_number, self.ranker.entries,
                                tile_dropped or self.incomplete))

    def frame_aborted(self):
        if self.sending:
            self.lose()
            return
        self.send(aborted_list(self.frame_number))

    def taken(self):
        self.sending = False

    def send(self, words):
        self.lists.append(words)
        self.ranker.clear()
        self.next_frame()
        self.sending = True

    def lose(self):
        self.frames_lost += 1
        self.lists.append(lost_list(self.frame_number))
        self.next_frame()

    def next_frame(self):
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.incomplete = False


def describe_word(word):
    kind_class = word >> 62
    if kind_class == 0:
        kind = (word >> 59) & 7
        return f"marker {MARK_NAMES.get(kind, kind)} frame {word & 0xFFFF}"
    return (f"{CLASS_NAMES[kind_class]} score {(word >> 46) & 0xFFFF:#06x} "
            f"count {(word >> 36) & 0x3FF} rows {(word >> 28) & 0xFF}..{(word >> 20) & 0xFF} "
            f"columns {(word >> 12) & 0xFF}..{(word >> 4) & 0xFF} sector {word & 0xF}")


# ============================================================================
# Engine
# ============================================================================

@dataclass
class FrameResult:
    number: int
    settings: FrameSet
    first_transfer: int
    end_transfer: int
    aborted: bool
    front: FrontEnd = None
    closed: list = field(default_factory=list)
    tile_dropped: bool = False
    words: list = field(default_factory=list)


def run_stream(transfers, settings, rank_depth=RANK_DEPTH, revision="a"):
    """Lists of every frame of a stream, the DMA taking each list in time."""
    merger = RegionMerger(revision=revision)
    stage = ListStage(rank_depth)
    stage.taken()
    results = []
    for frame in split_stream(transfers, settings):
        if not frame.ended:
            raise ModelError(f"frame {frame.number} has not ended when the stream stops")
        result = FrameResult(frame.number, frame.settings, frame.first_transfer,
                             frame.end_transfer, frame.aborted)
        if frame.aborted:
            merger.abort()
        else:
            result.front = front_end(frame.pixels, frame.settings, revision)
            result.closed, result.tile_dropped = merger.run_frame(result.front.classes,
                                                                  result.front.scores,
                                                                  result.front.sectors)
        if merger.faults:
            raise ModelError("merger invariant: " + merger.faults[0][1])

        lists_before = len(stage.lists)
        for event in merger.events:
            if event[0] == "region":
                stage.record(event[1])
            elif event[0] == "frame_done":
                stage.frame_done(event[1])
            else:
                stage.frame_aborted()
        merger.events.clear()
        if len(stage.lists) != lists_before + 1:
            raise ModelError(f"frame {frame.number} gave {len(stage.lists) - lists_before} lists")
        result.words = stage.lists[-1]
        stage.taken()
        results.append(result)
    return results


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def check_case(directory, rank_depth=RANK_DEPTH, revision="a"):
    """Rerun a case from its stream and settings files against its lists."""
    directory = Path(directory)
    transfers = [((w >> 17) & 1, (w >> 16) & 1, w & 0xFFFF)
                 for w in read_hex(directory / "frames.hex")]
    settings = [FrameSet.unpack(w) for w in read_hex(directory / "settings.hex")]
    expect = read_hex(directory / "expect.hex")
    results = run_stream(transfers, settings, rank_depth, revision)
    words = [(tlast << 64) | word for result in results for tlast, word in result.words]
    problems = []
    if len(results) != len(settings):
        problems.append(f"{len(results)} frames in the stream, {len(settings)} settings lines")
    if words != expect:
        for index, (got, want) in enumerate(zip(words, expect)):
            if got != want:
                problems.append(f"descriptor {index}: model {got:017x}, file {want:017x}")
                problems.append(f"  model: {describe_word(got & ((1 << 64) - 1))}")
                problems.append(f"  file:  {describe_word(want & ((1 << 64) - 1))}")
                break
        else:
            problems.append(f"{len(words)} descriptors from the model, {len(expect)} in the file")
    return len(results), len(words), problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Rerun test cases through the model.")
    parser.add_argument("cases", nargs="+", help="case directories")
    parser.add_argument("--rank-depth", type=int, default=RANK_DEPTH)
    parser.add_argument("--revision", choices=REVISIONS,
                        help="revision of every case (by default b1 for folders named b1_*, "
                             "b for b_*, else a)")
    args = parser.parse_args(argv)
    failed = 0
    for case in args.cases:
        revision = args.revision
        if revision is None:
            revision = case_revision(case)
        frames, descriptors, problems = check_case(case, args.rank_depth, revision)
        status = "FAIL" if problems else "ok"
        print(f"{case}: revision {revision}, {frames} frames, {descriptors} descriptors, {status}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
