#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# geometry.py : camera geometry and ground-view cell tables
# ------------------------------------------------------------------------------

import argparse
import math
from dataclasses import dataclass

import numpy as np

TILE_WIDTH = 16
TILE_HEIGHT = 8
TILE_COLUMNS = 32
SLOTS = 64


# ------------------------------------------------------------------------------
# Camera and ground view
# ------------------------------------------------------------------------------

@dataclass
class Camera:
    focal: float          # pixels
    center_x: float       # principal point, pixels
    center_y: float
    height: float         # mounting height above the ground, metres
    pitch: float          # downward tilt, degrees
    sensor_width: int = 1280
    sensor_height: int = 960


@dataclass
class GroundView:
    columns: int          # ground cells across
    rows: int             # ground cells ahead
    lateral: float        # total lateral extent, metres, centred on the camera axis
    near: float           # forward distance of the bottom edge, metres
    far: float            # forward distance of the top edge, metres
    yaw: float = 0.0      # patch turned about its centre, degrees


FAR_CAMERA = Camera(focal=1475.0, center_x=639.5, center_y=479.5,
                    height=1.50, pitch=3.0)
FAR_VIEW = GroundView(columns=512, rows=512, lateral=40.0, near=4.0, far=50.0)

NEAR_CAMERA = Camera(focal=700.0, center_x=639.5, center_y=479.5,
                     height=1.50, pitch=30.0)
NEAR_VIEW = GroundView(columns=512, rows=512, lateral=8.0, near=1.5, far=9.5)


def project(camera, view):
    """Source coordinates (x, y) of every ground cell centre, ground row 0 at the far edge."""
    column = np.arange(view.columns) + 0.5
    row = np.arange(view.rows) + 0.5
    lateral = -view.lateral / 2 + column * view.lateral / view.columns
    forward = view.far - row * (view.far - view.near) / view.rows
    lateral, forward = np.meshgrid(lateral, forward)
    if view.yaw:
        yaw = math.radians(view.yaw)
        middle = (view.near + view.far) / 2
        ahead = forward - middle
        lateral, forward = (lateral * math.cos(yaw) - ahead * math.sin(yaw),
                            middle + lateral * math.sin(yaw) + ahead * math.cos(yaw))

    pitch = math.radians(camera.pitch)
    depth = forward * math.cos(pitch) + camera.height * math.sin(pitch)
    down = camera.height * math.cos(pitch) - forward * math.sin(pitch)

    source_x = camera.center_x + camera.focal * lateral / depth
    source_y = camera.center_y + camera.focal * down / depth
    return source_x, source_y


def spacing_at_far_edge(camera, view):
    source_x, _ = project(camera, view)
    return float(source_x[0, 1] - source_x[0, 0])


# ------------------------------------------------------------------------------
# Cell table
# ------------------------------------------------------------------------------

def quantize(source_x, source_y, width, height):
    """Round to 1/16 pixel and clamp into the sensor.

    A cell outside the sensor is clamped to the nearest border pixel with a zero
    fraction, so every tile stays complete and every cell is legal.
    """
    fixed_x = np.rint(np.asarray(source_x) * 16).astype(np.int64)
    fixed_y = np.rint(np.asarray(source_y) * 16).astype(np.int64)
    fixed_x = np.clip(fixed_x, 0, (width - 1) * 16)
    fixed_y = np.clip(fixed_y, 0, (height - 1) * 16)
    return fixed_x, fixed_y


def build_table(fixed_x, fixed_y, first_row=0, ground_row0=0, ground_column0=0):
    """Cell table from per-ground-cell source coordinates (arrays indexed [ground row, column])."""
    rows, columns = fixed_x.shape
    ground_row = np.repeat(np.arange(rows), columns) + ground_row0
    ground_column = np.tile(np.arange(columns), rows) + ground_column0
    return order_cells(ground_row, ground_column, fixed_x.reshape(-1), fixed_y.reshape(-1),
                       first_row)


def order_cells(ground_row, ground_column, fixed_x, fixed_y, first_row=0):
    """Table order: source row, then ground row, then ground column.

    Returns a dict of equal-length integer arrays with open and close marked.
    """
    ground_row = np.asarray(ground_row)
    ground_column = np.asarray(ground_column)
    fixed_x = np.asarray(fixed_x)
    fixed_y = np.asarray(fixed_y)
    src_y = np.maximum(fixed_y >> 4, first_row)
    order = np.lexsort((ground_column, ground_row, src_y))
    ground_row = ground_row[order]
    ground_column = ground_column[order]
    table = {
        "tile": (ground_row // TILE_HEIGHT) * TILE_COLUMNS + ground_column // TILE_WIDTH,
        "offset": (ground_row % TILE_HEIGHT) * TILE_WIDTH + ground_column % TILE_WIDTH,
        "src_x": fixed_x[order],
        "src_y": src_y[order],
        "src_fy": (fixed_y & 15)[order],
        "ground_row": ground_row,
        "ground_column": ground_column,
    }
    mark_open_close(table)
    return table


def mark_open_close(table):
    tile = table["tile"]
    count = len(tile)
    first = np.zeros(count, dtype=np.int64)
    last = np.zeros(count, dtype=np.int64)
    seen_first = {}
    seen_last = {}
    for index, value in enumerate(tile.tolist()):
        if value not in seen_first:
            seen_first[value] = index
        seen_last[value] = index
    first[list(seen_first.values())] = 1
    last[list(seen_last.values())] = 1
    table["open"] = first
    table["close"] = last
    table["valid"] = np.ones(count, dtype=np.int64)


def select(table, keep):
    """Sub-table of the cells where keep is true, with open and close marked again."""
    result = {key: value[keep] for key, value in table.items()}
    mark_open_close(result)
    return result


def max_open_tiles(table):
    open_now = 0
    peak = 0
    for opened, closed in zip(table["open"].tolist(), table["close"].tolist()):
        open_now += opened
        peak = max(peak, open_now)
        open_now -= closed
    return peak


def far_field_table():
    camera, view = FAR_CAMERA, FAR_VIEW
    source_x, source_y = project(camera, view)
    fixed_x, fixed_y = quantize(source_x, source_y, camera.sensor_width, camera.sensor_height)
    return build_table(fixed_x, fixed_y)


def near_field_table():
    camera, view = NEAR_CAMERA, NEAR_VIEW
    source_x, source_y = project(camera, view)
    fixed_x, fixed_y = quantize(source_x, source_y, camera.sensor_width, camera.sensor_height)
    return build_table(fixed_x, fixed_y)


# ------------------------------------------------------------------------------
# Cell packing
# ------------------------------------------------------------------------------

def pack_cell(tile, offset, src_x, src_y, src_fy, opened, closed, valid=1):
    return (tile
            | offset << 11
            | src_x << 18
            | src_y << 33
            | src_fy << 43
            | opened << 47
            | closed << 48
            | valid << 49)


def unpack_cell(word):
    return {
        "tile": word & 0x7FF,
        "offset": (word >> 11) & 0x7F,
        "src_x": (word >> 18) & 0x7FFF,
        "src_y": (word >> 33) & 0x3FF,
        "src_fy": (word >> 43) & 0xF,
        "open": (word >> 47) & 1,
        "close": (word >> 48) & 1,
        "valid": (word >> 49) & 1,
    }


def table_cells(table):
    """Cells of a table as a list of dicts (Python ints)."""
    keys = ("tile", "offset", "src_x", "src_y", "src_fy", "open", "close", "valid")
    columns = [table[key].tolist() for key in keys]
    return [dict(zip(keys, values)) for values in zip(*columns)]


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def describe(name, camera, view, table):
    source_x, source_y = project(camera, view)
    inside = ((source_x >= 0) & (source_x <= camera.sensor_width - 1)
              & (source_y >= 0) & (source_y <= camera.sensor_height - 1))
    rows, counts = np.unique(table["src_y"], return_counts=True)
    print(f"{name}")
    print(f"  focal {camera.focal:.1f} px, principal point ({camera.center_x}, {camera.center_y}),"
          f" height {camera.height:.2f} m, pitch {camera.pitch:.1f} deg")
    print(f"  ground {view.columns}x{view.rows} cells, lateral {view.lateral:.1f} m,"
          f" forward {view.near:.1f} to {view.far:.1f} m, yaw {view.yaw:.1f} deg")
    print(f"  cell size {view.lateral / view.columns * 100:.2f} cm across,"
          f" {(view.far - view.near) / view.rows * 100:.2f} cm ahead")
    print(f"  spacing at far edge {spacing_at_far_edge(camera, view):.3f} source px")
    print(f"  source rows {rows.min()} to {rows.max()}, densest row {counts.max()} cells")
    print(f"  cells clamped {int((~inside).sum())} of {inside.size}")
    print(f"  max open tiles {max_open_tiles(table)} of {SLOTS}")


def main():
    parser = argparse.ArgumentParser(description="Print the geometry figures")
    parser.parse_args()
    describe("far field", FAR_CAMERA, FAR_VIEW, far_field_table())
    describe("near field", NEAR_CAMERA, NEAR_VIEW, near_field_table())


if __name__ == "__main__":
    main()
