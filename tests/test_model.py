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
# Geometry writes, register map revision 2
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("register, value, kept, rejected", [
    ("SRC_WIDTH", 4, 640, True),
    ("SRC_WIDTH", 6, 640, True),
    ("SRC_WIDTH", 8, 8, False),
    ("SRC_WIDTH", 1276, 1276, False),
    ("SRC_WIDTH", 1280, 1280, False),
    ("SRC_WIDTH", 1284, 640, True),
    ("SRC_WIDTH", 2047, 640, True),
    ("SRC_WIDTH", 0x800, 640, True),
    ("SRC_WIDTH", 0x1500, 1280, False),
    ("SRC_HEIGHT", 0, 480, True),
    ("SRC_HEIGHT", 1, 480, True),
    ("SRC_HEIGHT", 2, 2, False),
    ("SRC_HEIGHT", 960, 960, False),
    ("SRC_HEIGHT", 961, 480, True),
    ("SRC_HEIGHT", 1023, 480, True),
    ("SRC_HEIGHT", 0xFFFF_FC02, 2, False),
])
def test_geometry_write_range(register, value, kept, rejected):
    current = 640 if register == "SRC_WIDTH" else 480
    assert dwp_model.geometry_write(register, value, current) == (kept, rejected)


def test_geometry_write_other_register():
    with pytest.raises(ValueError):
        dwp_model.geometry_write("FIRST_ROW", 5, 0)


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


# ------------------------------------------------------------------------------
# Pixel port, rows and binding (Ports and Registers, sections 5, 9 and 10)
# ------------------------------------------------------------------------------
#
# Each test builds a pixel-port sequence with known pixels and checks what
# Ports and Registers says of it, worked out by hand from sections 5, 9, 10
# and 13 rather than from the model.

SEQ = dwp_model.Config(width=8, height=6, first_row=0)
X_ROW0 = [11, 22, 33, 44, 55, 66, 77, 88]


def frame_x(port, last, rows=6, blank=gen_cases.READ_BLANK, values=X_ROW0):
    """Frame X of the bench's sequences: row 0 (known pixels) and row 1, a
    blank, the middle rows and a last row of `last` pixels that ends as
    pix_frame_valid falls."""
    port.idle(2, frame_valid=True)
    port.row(8, values)
    port.idle(4, frame_valid=True)
    port.row(8)
    port.idle(blank, frame_valid=True)
    for _ in range(rows - 3):
        port.row(8)
        port.idle(4, frame_valid=True)
    port.row(last)


def x_tile(values=X_ROW0):
    # pixel_table({0: 8}): cell k reads pixel (k * 8 // 128, 0) = (k // 16, 0)
    return [values[k // 16] for k in range(128)]


def two_tables(x_read, y_read, offer_y=0):
    return [dwp_model.OfferedTable(gen_cases.pixel_table(x_read), offer=0),
            dwp_model.OfferedTable(gen_cases.pixel_table(y_read), offer=offer_y)]


def test_port_frames_and_rows():
    # Section 5: a frame runs from the rise to the fall of pix_frame_valid, a
    # row is a run of pix_line_valid, rows are numbered from 0 in each frame,
    # and pixels past SRC_WIDTH are ignored. Section 9: a frame with fewer
    # than SRC_HEIGHT rows drops the rest.
    port = dwp_model.PixelPort(1)
    port.idle(4)                                    # cycles 0-3
    port.frame([3, 10], lead=1, gaps=2)             # rise 4, row 0 at 5-7, row 1 at 10-19
    port.idle(1)                                    # cycle 20: the last row ends as the frame falls
    port.row(1, [200])                              # cycle 21: a frame of one one-pixel row
    port.idle(4)
    frames = dwp_model.receive(port.cycles, SEQ)
    assert [(f.rise, f.end, f.cut) for f in frames] == [(4, 20, False), (21, 22, False)]
    assert [(r.number, r.first, r.end, len(r.pixels)) for r in frames[0].rows] == [(0, 5, 8, 3), (1, 10, 20, 10)]
    assert [len(frames[0].stored[n]) for n in (0, 1)] == [3, 8]
    assert frames[0].stored[1] == [port.cycles[c].data for c in range(10, 18)]
    assert frames[0].dropped == [2, 3, 4, 5]
    assert frames[1].stored == {0: [200]} and frames[1].dropped == [1, 2, 3, 4, 5]


def test_port_gap_of_zero_cycles_is_one_frame():
    # Without a low cycle pix_frame_valid has no falling edge: one frame
    port = dwp_model.PixelPort(2)
    port.idle(2)
    port.frame([8, 1, 1], lead=0, gaps=1)
    port.idle(2)
    frames = dwp_model.receive(port.cycles, SEQ)
    assert len(frames) == 1 and [len(r.pixels) for r in frames[0].rows] == [8, 1, 1]


def test_port_line_valid_needs_frame_valid():
    cycles = [dwp_model.PortCycle(0, 0), dwp_model.PortCycle(0, 1, 5), dwp_model.PortCycle(0, 0)]
    with pytest.raises(ValueError):
        dwp_model.receive(cycles, SEQ)


def test_port_pixel_reset_cuts_frame():
    # Section 13: the reset ends the frame in progress at once; rows received
    # before it are kept, the rest are dropped; after it the pixel logic waits
    # for pix_frame_valid low, so the rest of the cut frame is no frame.
    port = dwp_model.PixelPort(3)
    port.idle(2)
    port.idle(30, frame_valid=True)                 # rise at 2
    port.row(8, X_ROW0)                             # row 0 at 32-39
    port.idle(30, frame_valid=True)
    port.row(3)                                     # row 1 at 70-72, cut
    port.reset(True)
    port.row(3)                                     # 73-75 in reset
    port.reset(False)
    port.row(4)
    port.idle(1)
    port.idle(10)
    port.row(2, [7, 9])                             # a new frame 91 cycles in
    port.idle(3)
    frames = dwp_model.receive(port.cycles, SEQ)
    assert [(f.rise, f.end, f.cut) for f in frames] == [(2, 73, True), (91, 93, False)]
    assert frames[0].stored == {0: X_ROW0} and frames[0].dropped == [1, 2, 3, 4, 5]
    assert frames[1].stored == {0: [7, 9]}


@pytest.mark.parametrize("after, received", [(3, None), (8, None), (9, True), (12, True)])
def test_port_frame_rising_after_pixel_reset(after, received):
    # Section 13: a frame that rises within eight clk_pix cycles after
    # rst_pix_n rises may be received or ignored; a later one is received.
    port = dwp_model.PixelPort(4)
    port.idle(4)
    port.reset(True)
    port.idle(3)
    port.reset(False)
    port.idle(after)
    port.frame([2], lead=0)
    port.idle(2)
    if received is None:
        with pytest.raises(dwp_model.UndecidedSequence, match="within 8 cycles"):
            dwp_model.receive(port.cycles, SEQ)
    else:
        assert len(dwp_model.receive(port.cycles, SEQ)) == 1


def test_port_pixel_reset_right_after_a_row_is_undecided():
    # The row may or may not have reached the core when the FIFO is cleared
    port = dwp_model.PixelPort(5)
    port.idle(2)
    port.idle(30, frame_valid=True)
    port.row(8)
    port.idle(3, frame_valid=True)
    port.reset(True)
    port.idle(3, frame_valid=True)
    port.reset(False)
    port.idle(4)
    with pytest.raises(dwp_model.UndecidedSequence, match="row 0: pixel reset 3 cycles after the row end"):
        dwp_model.receive(port.cycles, SEQ)


def test_unspecified_pixels_of_a_short_row():
    # Section 5: a row shorter than SRC_WIDTH leaves the missing pixels
    # unspecified; a dropped row reads as zero, which is defined.
    frame = dwp_model.PortFrame(index=0, rise=0, end=10, stored={0: [1, 2, 3]}, dropped=[1, 2, 3, 4, 5])
    _, defined = dwp_model.frame_pixels(frame, SEQ)
    ok = [cell(0, 0, 2 * 16, 0), cell(0, 1, 0, 0, src_fy=8), cell(0, 2, 16 + 8, 0, src_fy=15)]
    dwp_model.check_defined(ok, defined, "table")
    for bad in (cell(0, 0, 3 * 16, 0), cell(0, 0, 2 * 16 + 1, 0)):
        with pytest.raises(ValueError):
            dwp_model.check_defined([bad], defined, "table")


@pytest.mark.parametrize("last", [3, 8, 10])
@pytest.mark.parametrize("gap, lead", [(1, 0), (1, 1), (2, 0), (3, 2)])
def test_sequence_frame_end_then_one_pixel_row0(last, gap, lead):
    # A frame whose last row ends as pix_frame_valid falls, `gap` low
    # cycles, and a frame whose only row is one pixel. The first table binds
    # to X (the first frame after its binding moment), the second to X's
    # successor Y. Every cell of Y's table reads Y's pixel (0, 0) with zero
    # fractions, and its row 1, which Y drops, with weight zero. Y ends early:
    # rows 1 to 5 are dropped and counted, since Y is bound; X is complete.
    port = dwp_model.PixelPort(6)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, last)
    port.idle(gap)
    port.idle(lead, frame_valid=True)
    port.row(1, [0x5A])
    port.idle(16)
    result = dwp_model.sequence(port.cycles, two_tables({0: 8}, {0: 1}), SEQ)
    assert [t.bound for t in result.tables] == [0, 1]
    assert [tile.data for tile in result.tiles] == [x_tile(), [0x5A] * 128]
    assert (result.counters.dropped_rows, result.counters.skipped_frames) == (5, 0)
    assert (result.counters.issued_samples, result.counters.orphan_cells, result.counters.overflow_tiles) == (256, 0, 0)


def test_sequence_frame_cut_by_its_fall_in_mid_row():
    # X ends with three rows, its last one of 5 pixels: rows 3 to 5 are
    # dropped, but X's table has issued its last cell and Y's table is bound
    # when X ends, so X is neither bound nor the successor of the last bound
    # frame and they are not counted. Y's row 0 is 2 pixels and Y has 3 rows,
    # so Y's rows 3 to 5 are counted.
    port = dwp_model.PixelPort(7)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, 5, rows=3, blank=gen_cases.READ_BLANK + 24)
    port.idle(1)
    port.row(2, [0x21, 0x43])
    port.idle(1, frame_valid=True)
    port.row(8, list(range(1, 9)))
    port.idle(1, frame_valid=True)
    port.row(8, list(range(101, 109)))
    port.idle(2, frame_valid=True)
    port.idle(16)
    result = dwp_model.sequence(port.cycles, two_tables({0: 8}, {0: 2, 1: 8, 2: 8}), SEQ)
    assert [f.dropped for f in result.frames] == [[3, 4, 5], [3, 4, 5]]
    assert [f.counted for f in result.frames] == [False, True]
    assert result.counters.dropped_rows == 3
    # 18 defined pixels in row order: cell k reads pixel k * 18 // 128
    pixels = [0x21, 0x43] + list(range(1, 9)) + list(range(101, 109))
    assert result.tiles[1].data == [pixels[k * 18 // 128] for k in range(128)]


def test_sequence_drops_of_a_finished_table_frame_are_open():
    # As above, but Y's table is offered only after X has ended: at X's early
    # end its table has issued its last cell and no later table is bound.
    # Whether X then still counts as bound is not written, so the model
    # refuses the sequence.
    port = dwp_model.PixelPort(8)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, 5, rows=3, blank=gen_cases.READ_BLANK + 24)
    offer = port.now() + 30
    port.idle(60)
    port.frame([8] * 6, lead=0, gaps=4)
    port.idle(16)
    with pytest.raises(dwp_model.UndecidedSequence, match="frame 0: ends early .* counted or not"):
        dwp_model.sequence(port.cycles, two_tables({0: 8}, {0: 8}, offer_y=offer), SEQ)


def test_sequence_train_of_one_pixel_rows():
    # Eight one-pixel rows one idle cycle apart right after a frame boundary:
    # rows 6 and 7 are at or above SRC_HEIGHT and discarded uncounted, and Y
    # has all its SRC_HEIGHT rows, so nothing is dropped.
    port = dwp_model.PixelPort(9)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, 3)
    port.idle(1)
    train = [0x10 + row for row in range(8)]
    port.frame([1] * 8, lead=0, gaps=1)
    for row, value in enumerate(train):
        port.cycles[-15 + 2 * row].data = value
    port.idle(16)
    result = dwp_model.sequence(port.cycles, two_tables({0: 8}, {row: 1 for row in range(6)}), SEQ)
    assert result.frames[1].stored == {row: [train[row]] for row in range(6)}
    assert result.counters.dropped_rows == 0
    assert result.tiles[1].data == [train[k * 6 // 128] for k in range(128)]


@pytest.mark.parametrize("after, decided", [(3, False), (10, True)])
def test_sequence_one_pixel_row0_after_pixel_reset(after, decided):
    # A pixel reset while the port is idle, then a frame with a one-pixel row 0
    port = dwp_model.PixelPort(10)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, 8)
    port.idle(dwp_model.WORD_LATE + 8)
    port.reset(True)
    port.idle(3)
    port.reset(False)
    port.idle(after)
    port.row(1, [0xC3])
    port.idle(16)
    tables = two_tables({0: 8}, {0: 1})
    if not decided:
        with pytest.raises(dwp_model.UndecidedSequence, match="within 8 cycles"):
            dwp_model.sequence(port.cycles, tables, SEQ)
        return
    result = dwp_model.sequence(port.cycles, tables, SEQ)
    assert result.tiles[1].data == [0xC3] * 128
    assert result.counters.dropped_rows == 5


def rebind_port(offer_gap):
    """Frame A, frame B that stores row 0 and is cut by a pixel reset in row
    1, then frame C; the second table is offered `offer_gap` cycles after
    B's pix_frame_valid falls."""
    port = dwp_model.PixelPort(11)
    port.idle(gen_cases.LEAD_IN)
    port.idle(2, frame_valid=True)
    for row in range(6):
        port.row(8)
        port.idle(gen_cases.READ_BLANK if row == 3 else 4, frame_valid=True)
    port.idle(4)
    port.idle(2, frame_valid=True)
    port.row(8, [0xB0 + k for k in range(8)])       # B row 0
    port.idle(40, frame_valid=True)
    port.row(3)
    port.reset(True)
    port.row(3)
    port.reset(False)
    port.row(8)
    port.idle(6, frame_valid=True)
    port.idle(1)
    offer = port.now() + offer_gap
    port.idle(30 + offer_gap)
    port.idle(1, frame_valid=True)
    port.row(8, [0xC0 + k for k in range(8)])       # C row 0
    for _ in range(5):
        port.idle(4, frame_valid=True)
        port.row(8)
    port.idle(2, frame_valid=True)
    port.idle(16)
    tables = [dwp_model.OfferedTable(gen_cases.pixel_table({0: 8, 1: 8, 2: 8}), offer=0),
              dwp_model.OfferedTable(gen_cases.pixel_table({0: 8}), offer=offer)]
    return port, tables


def test_sequence_rebind_after_cut_frame():
    # PI-2 as settled in sections 9 and 10. B is the successor of A, the last
    # bound frame, when the reset cuts it, so its rows 1 to 5 are counted.
    # The second table binds after B has ended: it passes over B
    # (SKIPPED_FRAMES 1) and waits for C, and while it waits it counts as
    # bound to C, so B's row 0 is released and C's row 0 is stored and read.
    port, tables = rebind_port(offer_gap=24)
    result = dwp_model.sequence(port.cycles, tables, SEQ)
    assert [(t.bound, t.skipped) for t in result.tables] == [(0, 0), (2, 1)]
    assert result.frames[1].dropped == [1, 2, 3, 4, 5] and result.frames[1].counted
    assert result.frames[2].stored[0] == [0xC0 + k for k in range(8)]
    assert result.tiles[1].data == [0xC0 + k // 16 for k in range(128)]
    assert (result.counters.dropped_rows, result.counters.skipped_frames) == (5, 1)


def test_sequence_table_binding_as_frame_starts_is_undecided():
    # Offered just before C rises, the table's binding moment may meet C's
    # frame start: it binds to C or to the next frame (section 14).
    port, tables = rebind_port(offer_gap=24)
    start = [f.rise for f in dwp_model.receive(port.cycles, SEQ)][2]
    tables[1].offer = start - 2
    with pytest.raises(dwp_model.UndecidedSequence, match="table 1: frame 2 starts while it binds"):
        dwp_model.sequence(port.cycles, tables, SEQ)


def test_sequence_slot_still_read_is_undecided():
    # X's table reads X's row 0 until row 1 is passed; with a short blank,
    # Y's row 0 may find slot 0 still read and be dropped, or not.
    port = dwp_model.PixelPort(12)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, 8, rows=6, blank=8)
    port.idle(1)
    port.frame([8] * 6, lead=0, gaps=16)
    port.idle(16)
    with pytest.raises(dwp_model.UndecidedSequence, match="frame 1 row 0: .* slot 0"):
        dwp_model.sequence(port.cycles, two_tables({0: 8}, {0: 8}), SEQ)


def test_sequence_slot_turn_goes_on_across_frames():
    # Section 9: X has 7 rows, so Y's row 0 takes slot 1, which holds X's row
    # 1, and not slot 0, which holds X's row 6 while X's table still reads it.
    config = dwp_model.Config(width=8, height=7, first_row=0)
    port = dwp_model.PixelPort(13)
    port.idle(gen_cases.LEAD_IN)
    frame_x(port, 8, rows=7, blank=8)
    port.idle(1)
    port.frame([8] * 7, lead=0, gaps=60)
    port.idle(16)
    result = dwp_model.sequence(port.cycles, two_tables({5: 8}, {0: 8}), config)
    assert result.frames[1].stored[0] == result.frames[1].rows[0].pixels
    assert result.counters.dropped_rows == 0


def read_sequence_case(folder):
    meta = read_hex(folder / "meta.hex")
    config = dwp_model.Config(*meta[:3])
    words = read_hex(folder / "sequences.hex")
    table_words = read_hex(folder / "tables.hex")
    port_words = read_hex(folder / "port.hex")
    beats = read_hex(folder / "cells.hex")
    names = [line for line in (folder / "names.txt").read_text().splitlines() if not line.startswith("//")]
    assert len(names) == meta[3] and len(words) == 12 * meta[3] and len(port_words) == meta[4]
    settings = None
    if (folder / gen_cases.SETTINGS_FILE).exists():
        settings = read_hex(folder / gen_cases.SETTINGS_FILE)
        assert len(settings) == 8 * meta[3]
    pauses = {}
    if (folder / gen_cases.PAUSES_FILE).exists():
        pause_words = read_hex(folder / gen_cases.PAUSES_FILE)
        assert len(pause_words) % 3 == 0
        pauses = {pause_words[k]: (pause_words[k + 1], pause_words[k + 2]) for k in range(0, len(pause_words), 3)}
    sequences = []
    for number in range(meta[3]):
        entry = words[12 * number:12 * number + 12]
        cycles = []
        for word in port_words[entry[0]:entry[0] + entry[1]]:
            data = None if word >> 8 & 1 else word & 0xFF
            cycles += [dwp_model.PortCycle(word >> 10 & 1, word >> 9 & 1, data, word >> 11 & 1)] * (word >> 12)
        own, cell_gap = config, 0
        if settings is not None:
            width, height, first_row, enable, cell_gap, _, enable_cycle, _ = settings[8 * number:8 * number + 8]
            own = dwp_model.Config(width, height, first_row)
            if enable == 0:
                cycles = dwp_model.ignore_frames_before(cycles, enable_cycle)
        tables = []
        for index in range(entry[3], entry[3] + entry[4]):
            first, count, offer, _ = table_words[4 * index:4 * index + 4]
            cells = [geometry.unpack_cell(beats[beat] >> (64 * lane) & (2**64 - 1))
                     for beat in range(first, first + count) for lane in range(4)]
            tables.append(dwp_model.OfferedTable(cells, offer=offer, beat_cycles=gen_cases.beat_cycles(cell_gap),
                                                 pause=pauses.get(index)))
        sequences.append((names[number], cycles, tables, entry, own))
    return config, sequences


@pytest.mark.parametrize("name", sorted(gen_cases.SEQUENCES))
def test_sequence_case_files_decode_to_the_model(name):
    folder = CASES / name
    config, sequences = read_sequence_case(folder)
    tiles = read_hex(folder / "tiles.hex")
    for sequence_name, cycles, tables, entry, own in sequences:
        assert len(cycles) == entry[2], sequence_name
        result = dwp_model.sequence(cycles, tables, own)
        expected = [dwp_model.beat_word(*beat) for beat in dwp_model.stream(result.tiles)]
        assert tiles[entry[5]:entry[5] + entry[6]] == expected, sequence_name
        counters = result.counters
        assert entry[7:] == [counters.dropped_rows, counters.skipped_frames, counters.overflow_tiles,
                             counters.orphan_cells, counters.issued_samples], sequence_name


# ------------------------------------------------------------------------------
# Ring slots across frame starts, issue bounds, ignored frames (faults of 1.3)
# ------------------------------------------------------------------------------

RING = dwp_model.Config(width=8, height=7, first_row=0)


def boundary_port(gap, lead=0, tail=0):
    """Two frames of seven rows, 40 idle cycles between rows, the first
    frame's last row ending `tail` cycles before pix_frame_valid falls,
    `gap` low cycles, then the next frame's row 0 `lead` cycles after the
    rise."""
    port = dwp_model.PixelPort(21)
    port.idle(gen_cases.LEAD_IN)
    port.frame([8] * 7, lead=2, gaps=40, tail=tail)
    port.idle(gap)
    port.frame([8] * 7, lead=lead, gaps=40, tail=2)
    port.idle(16)
    return port


def boundary_tables():
    rows = {row: 8 for row in range(7)}
    return [dwp_model.OfferedTable(gen_cases.pixel_table(rows, config=RING), offer=0),
            dwp_model.OfferedTable(gen_cases.pixel_table(rows, config=RING, tile=1), offer=0)]


def test_sequence_ring_takes_the_oldest_slot_at_a_frame_start():
    # Requirements: the ring holds the six latest rows. With seven rows a
    # frame, row 0 of the next frame replaces row 1 of the frame before,
    # which the head has passed, not row 6 (6 mod 6 = 0), which the first
    # table still reads while row 0 comes: decided, no row dropped.
    port = boundary_port(gap=1)
    result = dwp_model.sequence(port.cycles, boundary_tables(), RING)
    assert [(t.bound, t.skipped) for t in result.tables] == [(0, 0), (1, 0)]
    assert result.counters.dropped_rows == 0 and result.counters.skipped_frames == 0
    assert [tile.index for tile in result.tiles] == [0, 1]


def test_sequence_ring_slot_of_a_row_still_read_is_undecided():
    # The oldest row is not free while a table still reads it: 128 cells on
    # row 1 issue after row 2 has passed, and rows 2 to 6 and the next
    # frame's row 0 follow at once, so row 0 may find row 1's slot in use.
    port = dwp_model.PixelPort(22)
    port.idle(gen_cases.LEAD_IN)
    port.frame([8] * 7, lead=2, gaps=[40, 1, 1, 1, 1, 1], tail=0)
    port.idle(1)
    port.frame([8] * 7, lead=0, gaps=40, tail=2)
    port.idle(16)
    cells = [cell(0, k, 16 * (k % 8), 1, src_fy=8, opened=int(k == 0), closed=int(k == 127)) for k in range(128)]
    tables = [dwp_model.OfferedTable(cells, offer=0)]
    with pytest.raises(dwp_model.UndecidedSequence, match="frame 1 row 0: .*frame 0 row 1 in slot 1"):
        dwp_model.sequence(port.cycles, tables, RING)


def test_issue_bound_follows_the_cell_before():
    # Once its rows are passed a cell issues within ISSUE_PIPE core cycles,
    # and each later cell within one core cycle of the one before, or within
    # the core cycles that its beat takes behind the beat before (padding
    # cells included, beat_cycles a beat).
    port = dwp_model.PixelPort(23)
    port.idle(gen_cases.LEAD_IN)
    port.frame([8, 8], lead=2, gaps=4, tail=2)
    port.idle(16)
    cells = [cell(0, k, 16 * k, 0, opened=int(k == 0), closed=int(k == 7)) for k in range(8)]
    padding = {"tile": 0, "offset": 0, "src_x": 0, "src_y": 0, "src_fy": 0, "open": 0, "close": 0, "valid": 0}
    plain = dwp_model.OfferedTable(list(cells), offer=0)
    dwp_model._bind(dwp_model.receive(port.cycles, SEQ), [plain], SEQ)
    passed = gen_cases.LEAD_IN + 2 + 8 + 4 + 8 + dwp_model.WORD_LATE     # row 1 passed at the latest
    assert plain.issued == [passed + 8.5 + 0.5 * k for k in range(8)]
    # seven padding cells after each valid cell: two beats apart, three core
    # cycles a beat
    spaced = dwp_model.OfferedTable([c for valid in cells for c in [valid] + [padding] * 7], offer=0,
                                    beat_cycles=3)
    dwp_model._bind(dwp_model.receive(port.cycles, SEQ), [spaced], SEQ)
    assert spaced.issued == [passed + 8.5 + 3.0 * k for k in range(8)]


def test_sequence_short_frames_release_by_order():
    # Section 9: a row of an older frame that no table is or can be bound to
    # is released for a row of a later frame, whose first word the core reads
    # after that frame's start mark, even one that comes in the frame's
    # first cycle. Eight one-pixel frames with no table, then a frame and
    # its table: decided, no row counted.
    port = dwp_model.PixelPort(24)
    port.idle(gen_cases.LEAD_IN)
    for _ in range(8):
        port.idle(1)
        port.row(1)
        port.idle(1, frame_valid=True)
    port.idle(200)
    offer = port.now()
    port.idle(40)
    port.frame([8] * 6, lead=2, gaps=4, tail=2)
    port.idle(16)
    tables = [dwp_model.OfferedTable(gen_cases.pixel_table({row: 8 for row in range(6)}), offer=offer)]
    result = dwp_model.sequence(port.cycles, tables, SEQ)
    assert [t.bound for t in result.tables] == [8]
    assert result.counters.dropped_rows == 0


def test_sequence_row_finds_its_slot_held_by_a_paused_table():
    # Section 9: with FIRST_ROW 5 every frame stores row 5 alone, in slot 5.
    # The table on row 5 binds to frame 0 and pauses after nine beats while
    # frames 1 to 3 pass, so their rows 5 find slot 5 held and are dropped.
    # Only frame 1, the successor of the bound frame, counts its drop, and
    # all 128 samples read frame 0's row 5 (zero fractions, column k // 16).
    config = dwp_model.Config(width=8, height=6, first_row=5)
    port = dwp_model.PixelPort(27)
    port.idle(gen_cases.LEAD_IN)
    for _ in range(4):
        port.frame([8] * 6, lead=2, gaps=16, tail=2)
        port.idle(8)
    port.idle(dwp_model.WORD_LATE)
    resume = port.now()
    port.idle(80)
    cells = [cell(0, k, 16 * (k // 16), 5, opened=int(k == 0), closed=int(k == 127)) for k in range(128)]
    tables = [dwp_model.OfferedTable(cells, offer=0, pause=(9, resume))]
    result = dwp_model.sequence(port.cycles, tables, config)
    assert [frame.lost for frame in result.frames] == [{}, {5: True}, {5: False}, {5: False}]
    assert result.counters.dropped_rows == 1
    row = result.frames[0].rows[5].pixels
    assert result.tiles[0].data == [row[k // 16] for k in range(128)]


def test_ignore_frames_before():
    port = dwp_model.PixelPort(25)
    port.idle(2)
    port.frame([3], lead=1, tail=1)
    port.idle(2)
    enable = port.now()
    port.frame([3], lead=1, tail=1)
    port.idle(2)
    seen = dwp_model.ignore_frames_before(port.cycles, enable)
    assert [c.frame_valid for c in seen[:enable]] == [0] * enable
    assert seen[enable:] == port.cycles[enable:]
    assert len(dwp_model.receive(seen, SEQ)) == 1


def test_fault_stale_free_entry_forces_the_oldest_tile():
    # Section 11: 66 tiles, T1 closed at once: T65's open finds every slot
    # open and forces T0 (partial, its open cell alone), whose other cells
    # are orphans; every tile leaves.
    case = gen_cases.stale_slot_sequence(66)
    tiles = case.result.tiles
    first = case.tables[0].cells
    order = [first[0]["tile"], first[1]["tile"]]
    assert [t.index for t in tiles[:2]] == [order[1], order[0]]
    assert [t.partial for t in tiles] == [False, True] + [False] * 64
    assert sum(tiles[1].written) == 1
    counters = case.result.counters
    assert (counters.overflow_tiles, counters.orphan_cells, counters.issued_samples) == (1, 127, 65 * 128 + 1)
    case = gen_cases.stale_slot_sequence(65)
    counters = case.result.counters
    assert len(case.result.tiles) == 65 and not any(t.partial for t in case.result.tiles)
    assert (counters.overflow_tiles, counters.orphan_cells, counters.issued_samples) == (0, 0, 65 * 128)


def test_sequence_ring_turn_counts_rows_under_first_row():
    # Section 9: with FIRST_ROW 4 the turn of slots counts the rows under
    # FIRST_ROW too, so row 5 of the next frame lands on the slot of the
    # frame before's row 7, which 128 cells still read. Counting the stored
    # rows alone it would find a free slot.
    config = dwp_model.Config(width=8, height=8, first_row=4)
    port = dwp_model.PixelPort(26)
    port.idle(gen_cases.LEAD_IN)
    port.frame([8] * 8, lead=2, gaps=[40] * 6 + [1], tail=0)
    port.idle(1)
    port.frame([8] * 8, lead=0, gaps=1, tail=2)
    port.idle(16)
    cells = [cell(0, k, 16 * (k % 8), 7, opened=int(k == 0), closed=int(k == 127)) for k in range(128)]
    tables = [dwp_model.OfferedTable(cells, offer=0)]
    with pytest.raises(dwp_model.UndecidedSequence, match="frame 1 row 5: a read of frame 0 row 7"):
        dwp_model.sequence(port.cycles, tables, config)
    maps = dwp_model._slot_maps(dwp_model.receive(port.cycles, config), config)
    assert maps == [maps[0]] and maps[0][(1, 5)] == maps[0][(0, 7)] == 1


# ------------------------------------------------------------------------------
# Frame tags over 256 frames (faults of 1.4)
# ------------------------------------------------------------------------------

def test_fault_tag_wrap_tables_bind_back_to_back():
    # Sections 9 and 10: frames 0, 2 and 4 are cut after 1, 2 and 5 rows and
    # frames 1 and 3 store row 5 alone. The first table waits for frame 254
    # and the seven after it bind to its successors, none skipped, so two of
    # them read frames 257 and 259. No frame ends early once a table is bound.
    case = gen_cases.tag_wrap_sequence(5, [1, None, 2, None, 5], filler_row=4)
    result = case.result
    assert [len(result.frames[k].rows) for k in range(5)] == [1, 6, 2, 6, 5]
    assert [sorted(result.frames[k].stored) for k in range(5)] == [[], [5], [], [5], []]
    assert [(t.bound, t.skipped) for t in result.tables] == [(254 + k, 0) for k in range(8)]
    assert (result.counters.dropped_rows, result.counters.skipped_frames) == (0, 0)
    assert [t.index for t in result.tiles] == [200 + k for k in range(8)]


@pytest.mark.parametrize("passed", [150, 300])
def test_fault_long_pause_skips_every_frame_passed_over(passed):
    # Section 10: the second table passes over the first table's successor,
    # which has ended, and every empty frame after it, and waits for the next
    # frame; the third binds to that frame's successor. Of the empty frames
    # only the successor counts its six dropped rows (section 9).
    result = gen_cases.long_pause_sequence(passed).result
    assert [(t.bound, t.skipped) for t in result.tables] == [(0, 0), (passed + 1, passed), (passed + 2, 0)]
    assert (result.counters.dropped_rows, result.counters.skipped_frames) == (6, passed)
    assert [t.index for t in result.tiles] == [0, 0, 1]


# ------------------------------------------------------------------------------
# Frames far apart (faults of 1.5)
# ------------------------------------------------------------------------------

def test_fault_held_table_reads_its_own_frame():
    # Sections 9 and 10: the table binds to frame 0 and pauses after nine
    # beats while 264 frames pass. Row 5 of each finds slot 5 held by frame
    # 0's row 5 and is dropped, counted in frame 1 alone as the successor of
    # the bound frame. Every sample comes from row 5 of frame 0, frame 256
    # included in the frames passed.
    case = gen_cases.held_table_sequence(264)
    result = case.result
    table = result.tables[0]
    assert (table.bound, table.skipped) == (0, 0)
    assert table.done[0] >= table.pause[1]
    assert [frame.lost for frame in result.frames] == [{}, {5: True}] + [{5: False}] * 263
    counters = result.counters
    assert (counters.dropped_rows, counters.skipped_frames, counters.issued_samples) == (1, 0, 128)
    row = result.frames[0].rows[5].pixels
    expected = []
    for cell in table.cells:
        column, fx = cell["src_x"] >> 4, cell["src_x"] & 15
        # y1 = min(5 + 1, SRC_HEIGHT - 1) = 5, so fy weighs row 5 twice
        a, b = row[column], row[min(column + 1, 15)]
        expected.append((a * (16 - fx) * 16 + b * fx * 16 + 128) >> 8)
    assert [tile.index for tile in result.tiles] == [300] and result.tiles[0].data == expected


def test_fault_long_skip_counts_every_frame():
    # Section 10: frame 1, the successor, has ended when the second table
    # binds, so it passes over frames 1 to 32,800 and waits for 32,801. Only
    # frame 1 counts its two dropped rows (section 9).
    result = gen_cases.long_skip_sequence(32800).result
    assert [(t.bound, t.skipped) for t in result.tables] == [(0, 0), (32801, 32800)]
    assert (result.counters.dropped_rows, result.counters.skipped_frames) == (2, 32800)
    assert [t.index for t in result.tiles] == [0, 1]
