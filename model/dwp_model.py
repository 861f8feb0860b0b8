#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# dwp_model.py : bit-exact reference of the tile stream and counters
# ------------------------------------------------------------------------------

from collections import OrderedDict
from dataclasses import dataclass, field

import numpy as np

SLOTS = 64
TILE_WIDTH = 16
TILE_HEIGHT = 8
TILE_BYTES = TILE_WIDTH * TILE_HEIGHT
TILE_BEATS = TILE_BYTES // 4


@dataclass
class Config:
    width: int = 1280
    height: int = 960
    first_row: int = 0


@dataclass
class Tile:
    index: int
    partial: bool = False
    data: list = field(default_factory=lambda: [0] * TILE_BYTES)
    written: list = field(default_factory=lambda: [False] * TILE_BYTES)


@dataclass
class Counters:
    dropped_rows: int = 0
    overflow_tiles: int = 0
    orphan_cells: int = 0
    skipped_frames: int = 0
    issued_samples: int = 0


# ------------------------------------------------------------------------------
# Bilinear resolve
# ------------------------------------------------------------------------------

def resolve(pixel, config, src_x, src_y, src_fy):
    """One sample; pixel(x, y) returns the stored byte (zero for a dropped row)."""
    column = src_x >> 4
    fx = src_x & 15
    fy = src_fy
    next_column = min(column + 1, config.width - 1)
    next_row = min(src_y + 1, config.height - 1)
    a = pixel(column, src_y)
    b = pixel(next_column, src_y)
    c = pixel(column, next_row)
    d = pixel(next_column, next_row)
    total = (a * (16 - fx) * (16 - fy)
             + b * fx * (16 - fy)
             + c * (16 - fx) * fy
             + d * fx * fy
             + 128)
    return total >> 8


def check_cell(cell, config):
    column = cell["src_x"] >> 4
    if not (column < config.width and config.first_row <= cell["src_y"] < config.height):
        raise ValueError(f"illegal cell {cell}")


# ------------------------------------------------------------------------------
# Tile slots
# ------------------------------------------------------------------------------

def run_table(cells, frame, frame_number, config, dropped, counters):
    """Resolve one frame's table; returns the tiles in the order they leave the block."""
    def pixel(x, y):
        if (frame_number, y) in dropped:
            return 0
        return int(frame[y, x])

    open_tiles = OrderedDict()          # in opening order
    sent = []
    for cell in cells:
        if not cell["valid"]:
            continue
        check_cell(cell, config)
        tile_index = cell["tile"]

        tile = open_tiles.get(tile_index)
        if tile is None and cell["open"]:
            if len(open_tiles) == SLOTS:
                _, victim = open_tiles.popitem(last=False)
                victim.partial = True
                sent.append(victim)
                counters.overflow_tiles += 1
            tile = Tile(tile_index)
            open_tiles[tile_index] = tile
        if tile is None:
            counters.orphan_cells += 1
            continue

        position = cell["offset"]
        tile.data[position] = resolve(pixel, config, cell["src_x"], cell["src_y"], cell["src_fy"])
        tile.written[position] = True
        counters.issued_samples += 1

        if cell["close"]:
            del open_tiles[tile_index]
            sent.append(tile)

    return sent, list(open_tiles.values())


def run(frames, tables, config, dropped=frozenset()):
    """Model a run of consecutive frames.

    frames: one height x width uint8 array per frame.
    tables: one cell list per frame (the table repeated for each frame).
    dropped: set of (frame, row) pairs that the block drops and reads as zero.
    Returns (tiles in send order, counters, tiles still open at the end).
    """
    counters = Counters()
    counters.dropped_rows = sum(1 for frame_number, row in dropped
                                if config.first_row <= row < config.height)
    sent = []
    left_open = []
    for frame_number, (frame, cells) in enumerate(zip(frames, tables)):
        tiles, still_open = run_table(cells, frame, frame_number, config, dropped, counters)
        sent.extend(tiles)
        left_open = still_open
    return sent, counters, left_open


# ------------------------------------------------------------------------------
# Tile stream
# ------------------------------------------------------------------------------

def tile_beats(tile):
    """32 beats of one tile: (tuser, tdata, mask), lowest x in bits 7:0."""
    beats = []
    for beat in range(TILE_BEATS):
        row = beat >> 2
        x0 = (beat & 3) * 4
        data = 0
        mask = 0
        for byte in range(4):
            position = row * TILE_WIDTH + x0 + byte
            if tile.written[position]:
                data |= tile.data[position] << (8 * byte)
                mask |= 1 << byte
        tuser = tile.index | (int(tile.partial) << 11) | (int(beat == 0) << 12)
        beats.append((tuser, data, mask))
    return beats


def stream(tiles):
    beats = []
    for tile in tiles:
        beats.extend(tile_beats(tile))
    return beats


def beat_word(tuser, data, mask):
    """Expected-beat line of tiles.hex: {3'b0, tuser, tdata, 12'b0, mask}."""
    return (tuser << 48) | (data << 16) | mask


def random_frames(count, width, height, seed):
    generator = np.random.default_rng(seed)
    return [generator.integers(0, 256, size=(height, width), dtype=np.uint8) for _ in range(count)]
