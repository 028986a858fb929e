#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import contextlib
import io
import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_merge
from rpe_model import (RANK_DEPTH, CLASS_BAR, CLASS_CLUTTER, CLASS_MATRIX, CLASS_NONE, MARK_ABORTED,
                       MARK_EMPTY, MARK_INCOMPLETE, MARK_RESET, RESET_SET, ClosedRegion,
                       case_revision,
                       FrameSet, ListStage, Region, RegionMerger, aborted_list, classify_tile,
                       edge_bins, form_list, frame_transfers, front_end, hist_word, lost_list,
                       marker, orientation_sector, reset_list, score_decode, score_encode, sobel,
                       split_stream, tensor_word, tile_sector, tile_stats)
import numpy as np


# ============================================================================
# Settings and score code
# ============================================================================

def test_settings_pack():
    assert RESET_SET.pack() == 0x5440801000818100, hex(RESET_SET.pack())
    changed = FrameSet(width_tiles=16, height_tiles=1, edge_thr=2047, energy_min=65535,
                       edge_min=127, coh_min=15, par_min=15, mat_min=15)
    assert FrameSet.unpack(changed.pack()) == changed
    assert changed.pack() >> 63 == 0


def test_score_code():
    hand = {0: 0, 2047: 2047, 2048: 0x0800, 4095: 0x0FFF, 4096: 0x1000, 65535: 0x2FFF}
    for value, code in hand.items():
        assert score_encode(value) == code, (value, hex(score_encode(value)))
    assert score_decode(0x2FFF) == 65520

    previous = -1
    for code in range(22 << 11):
        value = score_decode(code)
        assert value > previous, f"code {code:#x} does not order its value"
        assert score_encode(value) == code, f"code {code:#x} does not round trip"
        if code + 1 < (22 << 11):
            assert score_encode(score_decode(code + 1) - 1) == code
        previous = value
    assert previous < 1 << 32


# ============================================================================
# Front end
# ============================================================================

def test_sobel_by_hand():
    pixels = np.zeros((8, 128), dtype=np.uint8)
    pixels[1:4, 1:4] = [[10, 20, 30], [40, 50, 60], [70, 80, 100]]
    pixels[1:4, 10:13] = [[0, 0, 0], [0, 0, 100], [0, 100, 100]]
    gx, gy = sobel(pixels)
    edge, bins = edge_bins(gx, gy, 64)

    # (30 + 120 + 100) - (10 + 80 + 70) and (70 + 160 + 100) - (10 + 40 + 30)
    assert (gx[2, 2], gy[2, 2]) == (90, 250), (gx[2, 2], gy[2, 2])
    assert edge[2, 2] and bins[2, 2] == 2, bins[2, 2]
    assert (gx[2, 11], gy[2, 11]) == (300, 300), (gx[2, 11], gy[2, 11])
    assert bins[2, 11] == 1, bins[2, 11]
    assert not gx[0].any() and not gy[:, 0].any() and not gx[:, -1].any()

    assert not edge_bins(gx, gy, 341)[0][2, 2] and edge_bins(gx, gy, 340)[0][2, 2]


def test_tile_sums_round_down():
    gx = np.zeros((8, 128), dtype=np.int32)
    gy = np.zeros((8, 128), dtype=np.int32)
    gx[3, 3], gy[3, 3] = -3, 5
    gx[4, 12], gy[4, 12] = 100, 0
    edge, bins = edge_bins(gx, gy, 64)
    stats = tile_stats(gx, gy, edge, bins)
    assert stats.sxy[0, 0] == -1, stats.sxy[0, 0]
    assert stats.sxx[0, 0] == 0 and stats.syy[0, 0] == 0
    assert stats.sxx[0, 1] == 156, stats.sxx[0, 1]
    assert stats.hist[0, 1].tolist() == [1, 0, 0, 0]
    assert tensor_word(156, 0, -1) == (0x1FFFFF << 42) | 156
    assert hist_word([64, 1, 2, 3]) == 64 | (1 << 7) | (2 << 14) | (3 << 21)


def test_classify_by_hand():
    cases = [
        ((100000, 0, 0, (64, 0, 0, 0)), (CLASS_BAR, 65535)),
        ((50000, 50000, 0, (20, 0, 20, 0)), (CLASS_MATRIX, 25600)),
        ((8000, 0, 0, (30, 0, 0, 0)), (CLASS_NONE, 0)),
        ((50000, 50000, 0, (10, 10, 10, 10)), (CLASS_CLUTTER, 0)),
        ((50000, 50000, 0, (2, 2, 2, 1)), (CLASS_NONE, 0)),
    ]
    for (sxx, syy, sxy, hist), want in cases:
        got = classify_tile(sxx, syy, sxy, list(hist), RESET_SET)
        assert got == want, (sxx, syy, sxy, hist, got, want)


def test_painted_tiles():
    settings = RESET_SET.with_size(128, 24)
    ys, xs = np.mgrid[0:24, 0:128]
    pixels = np.full((24, 128), 128, dtype=np.uint8)
    pixels[:, 0:24] = np.where((xs[:, 0:24] // 2) % 2 == 1, 216, 40)
    checker = ((xs[:6, :6] // 3) + (ys[:6, :6] // 3)) % 2 == 1
    pixels[9:15, 49:55] = np.where(checker, 216, 40)
    pixels[9:15, 81:87] = np.random.default_rng(1).integers(0, 256, (6, 6))
    front = front_end(pixels, settings)
    assert front.stats.hist[1, 1].tolist() == [64, 0, 0, 0], front.stats.hist[1, 1]
    assert (front.classes[1, 1], front.scores[1, 1]) == (CLASS_BAR, 65535)
    assert front.classes[1, 6] == CLASS_MATRIX, front.classes[1, 6]
    assert front.classes[1, 10] == CLASS_CLUTTER, front.classes[1, 10]
    assert front.classes[1, 15] == CLASS_NONE


# ============================================================================
# Orientation sector
# ============================================================================

# Direction (a - b, 2 xy) of the boundary between sector k and sector k + 1,
# counter-clockwise from the sector 0|15 side of the positive axis
BOUNDARY_RAYS = ((256, 51), (256, 171), (171, 256), (51, 256),
                 (-51, 256), (-171, 256), (-256, 171), (-256, 51),
                 (-256, -51), (-256, -171), (-171, -256), (-51, -256),
                 (51, -256), (171, -256), (256, -171), (256, -51))

A_MAX = 4095
XY_MIN, XY_MAX = -4096, 4095


def cross(first, second):
    return first[0] * second[1] - first[1] * second[0]


def reference_sector(a, b, xy):
    """Sector by wedges between boundary rays, from exact integer cross products.

    A tensor on a ray goes to the side nearer a diagonal (sector 4 or 12).
    """
    v = (a - b, 2 * xy)
    if v == (0, 0):
        return 0
    for k, ray in enumerate(BOUNDARY_RAYS):
        if cross(ray, v) == 0 and ray[0] * v[0] + ray[1] * v[1] > 0:
            return (k + 1) % 16 if k % 8 < 4 else k
    for k in range(16):
        if cross(BOUNDARY_RAYS[k - 1], v) > 0 and cross(v, BOUNDARY_RAYS[k]) > 0:
            return k
    raise AssertionError(f"no wedge holds {v}")


def tensors_of(vx, xy):
    """Tensors (a, b, xy) with a - b = vx, within 12-bit a and b."""
    bases = {0, 1, 777, A_MAX - abs(vx)}
    return [(base + vx, base, xy) if vx >= 0 else (base, base - vx, xy)
            for base in sorted(bases) if 0 <= base <= A_MAX - abs(vx)]


def in_range(a, b, xy):
    return 0 <= a <= A_MAX and 0 <= b <= A_MAX and XY_MIN <= xy <= XY_MAX


def test_sector_boundaries():
    for k, ray in enumerate(BOUNDARY_RAYS):
        step = math.gcd(*ray)
        unit = (ray[0] // step, ray[1] // step)
        exact = 0
        sides = set()
        for t in range(1, 64):
            vx, vy = t * unit[0], t * unit[1]
            if vy % 2 or abs(vx) > A_MAX or not XY_MIN <= vy // 2 <= XY_MAX:
                continue
            for a, b, xy in tensors_of(vx, vy // 2):
                got = orientation_sector(a, b, xy)
                assert got == reference_sector(a, b, xy) == [(k + 1) % 16, k][k % 8 >= 4], \
                    (k, a, b, xy, got)
                exact += 1
                for da, db, dxy in ((1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0),
                                    (0, 0, 1), (0, 0, -1)):
                    near = (a + da, b + db, xy + dxy)
                    if not in_range(*near):
                        continue
                    got = orientation_sector(*near)
                    assert got == reference_sector(*near), (k, near, got)
                    assert got in (k, (k + 1) % 16), (k, near, got)
                    sides.add(got)
        assert exact > 0, f"boundary {k}|{(k + 1) % 16} has no tensor exactly on its compare"
        assert sides == {k, (k + 1) % 16}, (k, sides)


def test_sector_degenerate():
    cases = [
        ((0, 0, 0), 0),
        ((1000, 1000, 0), 0),
        ((A_MAX, A_MAX, 0), 0),
        ((500, 500, 1), 4),
        ((500, 500, 300), 4),
        ((0, 0, XY_MAX), 4),
        ((500, 500, -1), 12),
        ((0, 0, XY_MIN), 12),
        ((501, 500, 0), 0),
        ((A_MAX, 0, 0), 0),
        ((500, 501, 0), 8),
        ((0, A_MAX, 0), 8),
        ((A_MAX, 0, XY_MAX), 3),
        ((A_MAX, 0, XY_MIN), 13),
        ((0, A_MAX, XY_MAX), 5),
        ((0, A_MAX, XY_MIN), 11),
        ((A_MAX, 0, 1), 0),
        ((0, A_MAX, -1), 8),
        ((A_MAX, A_MAX - 1, XY_MIN), 12),
        ((1, 0, -1), 13),
    ]
    for tensor, want in cases:
        got = orientation_sector(*tensor)
        assert got == want == reference_sector(*tensor), (tensor, got, want)


def test_sector_extremes():
    values = (0, 1, 2, 2047, 2048, A_MAX - 1, A_MAX)
    xys = (XY_MIN, XY_MIN + 1, -2048, -1, 0, 1, 2047, XY_MAX - 1, XY_MAX)
    for a in values:
        for b in values:
            for xy in xys:
                assert orientation_sector(a, b, xy) == reference_sector(a, b, xy), (a, b, xy)


def test_sector_random():
    rng = random.Random(11)
    by_angle = 0
    for _ in range(40000):
        a = rng.randint(0, A_MAX)
        b = rng.randint(0, A_MAX)
        xy = rng.randint(XY_MIN, XY_MAX)
        if rng.random() < 0.5:
            # Small tensors, where the integer grid is coarse
            a, b, xy = a % 40, b % 40, xy % 41 - 20
        got = orientation_sector(a, b, xy)
        assert got == reference_sector(a, b, xy), (a, b, xy, got)

        # Away from the boundaries the sector is the nearest multiple of 22.5 degrees
        if (a, b, xy) == (a, a, 0):
            continue
        angle = math.degrees(math.atan2(2 * xy, a - b)) % 360
        if abs((angle - 11.25) % 22.5 - 11.25) < 11.1:
            assert got == round(angle / 22.5) % 16, (a, b, xy, angle, got)
            by_angle += 1
    assert by_angle > 10000


def test_sector_circle():
    """Walk a square around the origin counter-clockwise, one LSB a step."""
    side = 4000
    path = [(side, y) for y in range(-side, side, 2)]
    path += [(x, side) for x in range(side, -side, -1)]
    path += [(-side, y) for y in range(side, -side, -2)]
    path += [(x, -side) for x in range(-side, side + 1)]
    sectors = [orientation_sector(max(vx, 0), max(-vx, 0), vy // 2) for vx, vy in path]
    turns = 0
    order = [sectors[0]]
    for before, after in zip(sectors, sectors[1:]):
        step = (after - before) % 16
        assert step in (0, 1), f"sector steps from {before} to {after}"
        if step:
            turns += 1
            order.append(after)
    assert turns == 16, turns
    assert order == [(14 + k) % 16 for k in range(17)], order
    assert orientation_sector(side, 0, -1) == 0 and orientation_sector(side, 0, -400) == 15


def test_tile_sector_scaling():
    assert tile_sector(0, 0, 0) == 0
    assert tile_sector(4095, 0, 0) == 0 and tile_sector(0, 4095, 0) == 8
    assert tile_sector(512, 0, 51) == 1 and tile_sector(512, 0, 50) == 0
    # Shifted by one, -101 rounds to -51 and lands on the compare
    assert tile_sector(4096, 3072, -101) == 15 and orientation_sector(4096, 3072, -101) == 0
    assert tile_sector(1 << 19, 1 << 19, -(1 << 18)) == 12


def test_front_end_sectors():
    settings = RESET_SET.with_size(128, 24)
    ys, xs = np.mgrid[0:24, 0:128]
    pixels = np.full((24, 128), 128, dtype=np.uint8)
    pixels[:, 0:24] = np.where((xs[:, 0:24] // 2) % 2 == 1, 216, 40)
    pixels[:, 32:56] = np.where((ys[:, 32:56] // 2) % 2 == 1, 216, 40)
    pixels[:, 64:88] = np.where(((xs + ys)[:, 64:88] // 2) % 2 == 1, 216, 40)
    pixels[:, 96:120] = np.where(((xs - ys)[:, 96:120] // 2) % 2 == 1, 216, 40)
    front = front_end(pixels, settings, "b")
    assert front.sectors[1, [1, 5, 9, 13]].tolist() == [0, 8, 4, 12], front.sectors[1]
    assert not front_end(pixels, settings).sectors.any()


# ============================================================================
# Pixel input
# ============================================================================

def test_framing():
    settings = RESET_SET.with_size(128, 8)
    good = frame_transfers(np.arange(1024, dtype=np.uint8).reshape(8, 128))
    assert good[0] == (1, 0, 0x0100) and good[63][1] == 1 and good[62][1] == 0

    early = list(good)
    early[100] = (0, 1, early[100][2])
    frames = split_stream(early + good[:70] + good, [settings] * 3)
    assert [(f.aborted, f.ended) for f in frames] == [(True, True), (True, True), (False, True)]
    assert [f.first_transfer for f in frames] == [0, 512, 582]
    assert [f.end_transfer for f in frames] == [100, 582, 1093]
    assert np.array_equal(frames[2].pixels, np.arange(1024, dtype=np.uint8).reshape(8, 128))


def test_start_tlast_unchecked():
    settings = RESET_SET.with_size(128, 8)
    pixels = np.arange(1024, dtype=np.uint8).reshape(8, 128)
    good = frame_transfers(pixels)
    start_last = [(1, 1, good[0][2])] + good[1:]

    frames = split_stream(start_last + good[:30] + start_last, [settings] * 3)
    assert [(f.aborted, f.ended) for f in frames] == [(False, True), (True, True), (False, True)]
    assert [f.first_transfer for f in frames] == [0, 512, 542]
    assert [f.end_transfer for f in frames] == [511, 542, 1053]
    assert np.array_equal(frames[0].pixels, pixels) and np.array_equal(frames[2].pixels, pixels)


# ============================================================================
# Region merger
# ============================================================================

def merge(rows, **options):
    classes = check_merge.parse_map(rows)
    merger = RegionMerger(keep_tiles=True, **options)
    closed, dropped = merger.run_frame(classes, np.ones_like(classes))
    return closed, dropped, merger


def test_merger_shapes():
    u_shape = ["B...B..M", "B...B..M", "BBBBB.MM", "......M."]
    closed, dropped, merger = merge(u_shape)
    assert not dropped and not merger.faults
    assert sorted(len(entry.region.tiles) for entry in closed) == [5, 9]
    u_record = [entry for entry in closed if entry.region.count == 9][0]
    assert (u_record.region.first_row, u_record.region.first_column) == (0, 0)
    assert (u_record.region.left, u_record.region.right, u_record.last_row) == (0, 4, 2)
    assert score_decode(u_record.region.score) == 9

    closed, _, merger = merge(check_merge.DR1_MAP)
    assert not merger.faults and max(entry.region.count for entry in closed) == 29
    closed, _, merger = merge(check_merge.DR1_MAP, union_by_label=True)
    assert merger.faults and max(entry.region.count for entry in closed) < 29


def test_label_exhaustion():
    rows = ["BMBMBMBM", "MBMBMBMB", "BBBBBBBB"]
    closed, dropped, merger = merge(rows, label_bits=3)
    assert dropped and merger.dropped_tiles == [(1, c) for c in range(8)]
    assert len(closed) == 9 and not merger.faults


def test_check_merge():
    with contextlib.redirect_stdout(io.StringIO()):
        good = check_merge.main(["--maps", "150"])
        bad = check_merge.main(["--maps", "150", "--union-by-label"])
    assert good == 0, "check_merge fails with unions by older root"
    assert bad != 0, "check_merge passes with unions by label value"


def merge_sectors(rows, sectors, revision="b", **options):
    classes = check_merge.parse_map(rows)
    merger = RegionMerger(keep_tiles=True, revision=revision, **options)
    closed, dropped = merger.run_frame(classes, np.ones_like(classes), np.array(sectors))
    assert not dropped and not merger.faults
    return sorted((sorted(entry.region.tiles), entry.region.sector) for entry in closed)


def test_sector_join():
    # Column 6 of row 5 reads the sector of column 6 above, not of column 7
    rows = ["..BB", ".BBB", "..BM"]
    sectors = [[0, 0, 3, 9], [0, 3, 3, 9], [0, 0, 3, 0]]
    got = merge_sectors(rows, sectors)
    assert got == [([(0, 2), (1, 1), (1, 2), (2, 2)], 3), ([(0, 3), (1, 3)], 9),
                   ([(2, 3)], 0)], got

    # 15 and 0 join, sectors two apart do not, matrix tiles ignore sectors
    rows = ["BB.MM", "BB.MM"]
    sectors = [[15, 0, 0, 3, 9], [13, 1, 0, 14, 6]]
    got = merge_sectors(rows, sectors)
    assert got == [([(0, 0), (0, 1), (1, 1)], 15), ([(0, 3), (0, 4), (1, 3), (1, 4)], 3),
                   ([(1, 0)], 13)], got
    assert len(merge_sectors(rows, sectors, revision="a")) == 2

    # The left test uses the tile to the left, not the run's first tile
    rows = ["BBBB"]
    sectors = [[0, 1, 2, 3]]
    assert len(merge_sectors(rows, sectors)) == 1
    assert len(merge_sectors(rows, sectors, root_sector_left=True)) == 2


def test_check_merge_revision_b():
    with contextlib.redirect_stdout(io.StringIO()):
        good = check_merge.main(["--maps", "150", "--revision", "b"])
        bad = check_merge.main(["--maps", "150", "--revision", "b", "--root-sector-left"])
    assert good == 0, "check_merge fails on revision B maps"
    assert bad != 0, "check_merge passes a left join gated by the run's first tile"


# Join rule of each revision as the specification states it
JOIN_RULE_STEPS = {"b": {0, 1, 15}, "b1": {0, 1, 2, 14, 15}}


def stated_join(revision, first_class, first_sector, second_class, second_sector):
    if first_class != second_class or first_class not in (CLASS_BAR, CLASS_MATRIX):
        return False
    if revision == "a" or first_class != CLASS_BAR:
        return True
    return (first_sector - second_sector) % 16 in JOIN_RULE_STEPS[revision]


def test_join_rule():
    """Two-tile maps of every class and sector pair, side by side and one above the other."""
    classes = (CLASS_NONE, CLASS_BAR, CLASS_MATRIX, CLASS_CLUTTER)
    checked = 0
    for revision in ("a", "b", "b1"):
        merger = RegionMerger(revision=revision)
        for first_class in classes:
            for second_class in classes:
                for first_sector in range(16):
                    for second_sector in range(16):
                        want = stated_join(revision, first_class, first_sector, second_class,
                                           second_sector)
                        for shape in ((1, 2), (2, 1)):
                            tile_classes = np.array([first_class, second_class]).reshape(shape)
                            sectors = np.array([first_sector, second_sector]).reshape(shape)
                            closed, _ = merger.run_frame(tile_classes, np.ones_like(tile_classes),
                                                         sectors)
                            got = len(closed) == 1 and closed[0].region.count == 2
                            assert got == want, (revision, shape, first_class, first_sector,
                                                 second_class, second_sector, got)
                            checked += 1
    assert checked == 3 * 2 * 16 * 16 * 16


def test_sector_join_b1():
    # Steps of 2 join left and up, across the wrap too, and steps of 3 do not
    rows = ["BB.BB.BB.BB", "BB.BB.BB.BB"]
    sectors = [[0, 2, 0, 14, 15, 1, 0, 3, 2, 14, 0], [14, 3, 2, 12, 4, 3, 3, 6, 4, 12, 0]]
    got = merge_sectors(rows, sectors, revision="b1")
    assert sorted(len(tiles) for tiles, _ in got) == [1, 1, 1, 1, 1, 3, 4, 4], got
    assert len(merge_sectors(rows, sectors)) == 13

    # The left test uses the tile to the left, the upper one the sector in LABEL[c]
    rows = ["BBBBB", "....B"]
    sectors = [[0, 2, 4, 6, 8], [0, 0, 0, 0, 10]]
    assert len(merge_sectors(rows, sectors, revision="b1")) == 1
    assert len(merge_sectors(rows, sectors, revision="b1", root_sector_left=True)) > 1


def test_case_revision():
    assert [case_revision(name) for name in ("tests/cases/b1_pairs/", "b_sectors", "random",
                                             "b1", "workload_b1_")] == ["b1", "b", "a", "a", "a"]


def test_checkerboard_exhaustion():
    def checkerboard(step):
        return (step * (np.add.outer(np.arange(2), np.arange(256)) % 2)).astype(np.int32)

    assert check_merge.first_drop(checkerboard(2), 120, "b") == (129, (1, 127))
    assert check_merge.first_drop(checkerboard(3), 120, "b1") == (129, (1, 127))
    assert check_merge.first_drop(checkerboard(2), 120, "b1") == (None, None)


def test_check_merge_revision_b1():
    with contextlib.redirect_stdout(io.StringIO()):
        good = check_merge.main(["--maps", "150", "--revision", "b1"])
        bad = check_merge.main(["--maps", "150", "--revision", "b1", "--root-sector-left"])
    assert good == 0, "check_merge fails on revision B1 maps"
    assert bad != 0, "check_merge passes a left join gated by the run's first tile"


# ============================================================================
# List stage
# ============================================================================

def closed_region(score, row, column):
    return ClosedRegion(Region(CLASS_BAR, score_encode(score), 1, row, column, column, column),
                        row)


def test_list_stage():
    assert form_list(7, [], False) == [(1, marker(MARK_EMPTY, 7))]
    assert form_list(7, [], True) == [(1, (MARK_INCOMPLETE << 59) | 7)]
    assert aborted_list(0x1234) == [(1, (MARK_ABORTED << 59) | 0x1234)]
    assert reset_list() == [(1, MARK_RESET << 59)]

    regions = [closed_region(100 + (k * 37) % 40, k // 8, k % 8) for k in range(40)]
    words = form_list(3, regions, False)
    assert len(words) == RANK_DEPTH and [tlast for tlast, _ in words] == [0] * (RANK_DEPTH - 1) + [1]
    keys = [((w >> 46) & 0xFFFF, 255 - ((w >> 28) & 0xFF)) for _, w in words]
    assert keys == sorted(keys, reverse=True)
    assert (words[0][1] >> 46) & 0xFFFF == score_encode(139)

    ranked = sorted(regions, key=lambda entry: entry.rank_key(), reverse=True)[:RANK_DEPTH]
    assert [word for _, word in words] == [entry.descriptor() for entry in ranked]

    words = form_list(3, regions, False, dropped={5})
    assert words[-1] == (1, marker(MARK_INCOMPLETE, 3)) and len(words) == RANK_DEPTH + 1

    closed = closed_region(5000, 2, 9)
    closed.last_row = 4
    fields = (1 << 62) | (score_encode(5000) << 46) | (1 << 36) | (2 << 28) | (9 << 12) | (9 << 4)
    assert closed.descriptor() == fields | (4 << 20)
    assert closed.region.word() == fields | (9 << 20)


def test_list_stage_sequence():
    first, second, third = closed_region(300, 0, 1), closed_region(200, 0, 3), \
        closed_region(100, 1, 5)
    stage = ListStage()
    stage.record(first)
    stage.taken()
    stage.record(second)
    stage.frame_done(False)
    stage.record(third)
    stage.frame_done(False)
    stage.frame_aborted()
    stage.taken()
    stage.frame_done(True)

    frame_zero = [(0, second.descriptor()), (1, marker(MARK_INCOMPLETE, 0))]
    assert stage.lists == [reset_list(), frame_zero, lost_list(1), lost_list(2),
                           [(1, marker(MARK_INCOMPLETE, 3))]], stage.lists
    assert form_list(0, [first, second], False, dropped={0}) == frame_zero
    assert (stage.regions_dropped, stage.frames_lost) == (2, 2)


# ============================================================================
# Main
# ============================================================================

TESTS = [test_settings_pack, test_score_code, test_sobel_by_hand, test_tile_sums_round_down,
         test_classify_by_hand, test_painted_tiles, test_sector_boundaries,
         test_sector_degenerate, test_sector_extremes, test_sector_random, test_sector_circle,
         test_tile_sector_scaling, test_front_end_sectors, test_framing, test_start_tlast_unchecked,
         test_merger_shapes,
         test_label_exhaustion, test_check_merge, test_sector_join, test_check_merge_revision_b,
         test_join_rule, test_sector_join_b1, test_case_revision, test_checkerboard_exhaustion,
         test_check_merge_revision_b1,
         test_list_stage, test_list_stage_sequence]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            print("".join("  " + line for line in
                          traceback.format_exc().splitlines(keepends=True)[-3:]), end="")
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
