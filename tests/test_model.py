# ------------------------------------------------------------------------------
# test_model.py : hand-checked values for the reference model
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dwp_model  # noqa: E402
import gen_cases  # noqa: E402
import geometry  # noqa: E402
import throughput  # noqa: E402

CASES = Path(os.environ.get("DWP_CASES", ROOT / "tests" / "cases"))


def cell(tile, offset, src_x, src_y, src_fy=0, opened=0, closed=0):
    return {"tile": tile, "offset": offset, "src_x": src_x, "src_y": src_y, "src_fy": src_fy,
            "open": opened, "close": closed, "valid": 1}


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


# ------------------------------------------------------------------------------
# Bilinear resolve
# ------------------------------------------------------------------------------

def test_bilinear_sample():
    # A=100 B=200 C=50 D=0, fx=3 fy=5:
    # 100*13*11 + 200*3*11 + 50*13*5 + 0 + 128 = 24278, >> 8 = 94
    frame = np.array([[100, 200], [50, 0]], dtype=np.uint8)
    config = dwp_model.Config(width=2, height=2)
    pixel = lambda x, y: int(frame[y, x])
    assert dwp_model.resolve(pixel, config, src_x=3, src_y=0, src_fy=5) == 94


def test_clamp_last_column_and_row():
    # xi = width-1 and y = height-1: all four taps are P(3, 1), so any fraction returns it
    frame = np.zeros((2, 4), dtype=np.uint8)
    frame[0, 3] = 100
    frame[1, 3] = 201
    config = dwp_model.Config(width=4, height=2)
    pixel = lambda x, y: int(frame[y, x])
    assert dwp_model.resolve(pixel, config, src_x=3 * 16 + 9, src_y=1, src_fy=7) == 201
    # last column only: B = A = 100, D = C = 201, fy = 8
    # (100*16*8 + 201*16*8 + 128) >> 8 = 38656 >> 8 = 151
    assert dwp_model.resolve(pixel, config, src_x=3 * 16 + 9, src_y=0, src_fy=8) == 151


def test_dropped_row_reads_zero():
    frames = [np.full((2, 4), 160, dtype=np.uint8)]
    config = dwp_model.Config(width=4, height=2)
    table = [cell(0, 0, 16, 0, src_fy=8, opened=1, closed=1)]
    tiles, counters, _ = dwp_model.run(frames, [table], config, dropped={(0, 1)})
    # (160*16*8 + 0 + 128) >> 8 = 80
    assert tiles[0].data[0] == 80
    assert counters.dropped_rows == 1


# ------------------------------------------------------------------------------
# Slots
# ------------------------------------------------------------------------------

def test_forced_close_takes_oldest_open_slot():
    # Tiles 0..65 open in order; 64 forces tile 0 and 65 forces tile 1, not the newer 64.
    frame = np.arange(64, dtype=np.uint8).reshape(1, 64)
    config = dwp_model.Config(width=64, height=1)
    opening = [cell(tile, 0, 16 * (tile % 64), 0, opened=1) for tile in range(66)]
    closing = [cell(tile, 1, 0, 0, closed=1) for tile in range(66)]
    tiles, counters, left_open = dwp_model.run([frame], [opening + closing], config)

    order = [tile.index for tile in tiles]
    assert order == [0, 1] + list(range(2, 66))
    assert [tile.partial for tile in tiles[:3]] == [True, True, False]
    assert counters.overflow_tiles == 2
    assert counters.orphan_cells == 2
    assert counters.issued_samples == 66 + 64
    assert not left_open

    beats = dwp_model.tile_beats(tiles[0])
    assert beats[0] == (0 | 1 << 11 | 1 << 12, 0, 0b0001)
    assert all(mask == 0 for _, _, mask in beats[1:])


def test_orphan_without_open():
    frame = np.zeros((1, 8), dtype=np.uint8)
    config = dwp_model.Config(width=8, height=1)
    tiles, counters, _ = dwp_model.run([frame], [[cell(5, 0, 0, 0, closed=1)]], config)
    assert tiles == []
    assert counters.orphan_cells == 1


# ------------------------------------------------------------------------------
# Tile stream
# ------------------------------------------------------------------------------

def test_tile_beat_order():
    tile = dwp_model.Tile(index=1234)
    tile.data = list(range(128))
    tile.written = [True] * 128
    beats = dwp_model.tile_beats(tile)
    assert len(beats) == 32
    # beat 5: tile row 1, x 4..7, lowest x in bits 7:0
    assert beats[5] == (1234, 0x17161514, 0xF)
    assert beats[0][0] == 1234 | 1 << 12
    assert beats[31][1] == 0x7F7E7D7C
    assert dwp_model.beat_word(*beats[0]) == 0x14D2_03020100_000F


# ------------------------------------------------------------------------------
# Issue rule and ring
# ------------------------------------------------------------------------------

def test_issue_group_stops_at_bank_conflict():
    # x = 101, 103.33, 105.66, 107.99 need words 25, 25-26, 26, 26-27; 25 and 27 share a bank
    positions = [1616, 1653, 1691, 1728]
    table = [cell(0, index, x, 0, opened=int(index == 0), closed=int(index == 3))
             for index, x in enumerate(positions)]
    schedule = [(0, 0), (0, 1)]
    result = throughput.simulate(table, 1280, 2, 4, schedule)
    assert (result.samples, result.active) == (4, 2)
    result = throughput.simulate(table[:3], 1280, 2, 4, schedule)
    assert (result.samples, result.active) == (3, 1)


def test_frames_case_drops_no_row():
    case = gen_cases.frames_case()
    config = case.config
    schedule = throughput.frame_rows(case.frames, config.height)
    result = throughput.simulate(case.cells, config.width, config.height, 4, schedule,
                                 frames=case.frames, row_period=2 * case.row_period)
    assert result.dropped == []


def test_far_field_geometry():
    table = geometry.far_field_table()
    assert abs(geometry.spacing_at_far_edge(geometry.FAR_CAMERA, geometry.FAR_VIEW) - 2.3) < 0.05
    assert geometry.max_open_tiles(table) <= 48
    assert int(((table["src_x"] >> 4) < 1280).all()) and int((table["src_y"] < 960).all())


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_files_decode_to_the_expected_stream(name):
    folder = CASES / name
    meta = read_hex(folder / "meta.hex")
    width, height, first_row, frames, beats, tile_beats = meta[:6]
    assert len(meta) == 15 and meta[14] == gen_cases.LANES

    pixels = np.array(read_hex(folder / "frame.hex"), dtype=np.uint8)
    assert pixels.size == meta[6] * width * height
    images = pixels.reshape(meta[6], height, width)

    words = read_hex(folder / "cells.hex")
    assert len(words) == beats
    tables, current = [], []
    for word in words:
        if word >> 256 & 1:
            current = []
        current += [geometry.unpack_cell(word >> (64 * lane) & (2**64 - 1)) for lane in range(4)]
        if word >> 257 & 1:
            tables.append(current)
    assert len(tables) == frames

    config = dwp_model.Config(width, height, first_row)
    dropped_rows = meta[7]
    dropped = {(0, row) for row in range(height - dropped_rows, height)}
    tiles, counters, _ = dwp_model.run(list(images), tables, config, dropped)
    expected = [dwp_model.beat_word(*beat) for beat in dwp_model.stream(tiles)]
    assert read_hex(folder / "tiles.hex") == expected
    assert len(expected) == tile_beats
    assert meta[7:11] == [counters.dropped_rows, counters.overflow_tiles,
                          counters.orphan_cells, counters.skipped_frames]


def test_cases_match_the_generator():
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check", "--out", str(CASES)]
    completed = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert completed.returncode == 0, completed.stdout + completed.stderr
