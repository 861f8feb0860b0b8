#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# throughput.py : cycle model of the issue rules and the row ring
# ------------------------------------------------------------------------------

import argparse
import heapq
import sys
from collections import OrderedDict

import numpy as np

import geometry

RING_ROWS = 6
PIPELINE_DEPTH = 8                 # L, issue to staging write
RING_READ_STAGE = 2                # R
SLOT_READY_DELAY = PIPELINE_DEPTH + 1
ROW_RELEASE_DELAY = RING_READ_STAGE + 1
TILE_BEATS = 32

ROW_PERIOD = 2812                  # core cycles, 1406 pixel clocks at 30 frames/s
WORD_CYCLES = 8                    # four pixels at half the core rate
FIFO_LATENCY = 6                   # write, Gray pointer synchronizer, read
BEAT_QUEUE_CELLS = 16
CELLS_PER_BEAT = 4


# ------------------------------------------------------------------------------
# Per-cell resources
# ------------------------------------------------------------------------------

def prepare(cells, width, height, frame):
    prepared = []
    for cell in cells:
        if not cell["valid"]:
            continue
        column = cell["src_x"] >> 4
        row = cell["src_y"]
        next_column = min(column + 1, width - 1)
        next_row = min(row + 1, height - 1)
        ring = {}
        for source_row in (row, next_row):
            for word in (column >> 2, next_column >> 2):
                ring[(source_row & 1) * 2 + (word & 1)] = (source_row, word)
        tile_x = cell["offset"] & 15
        tile_y = cell["offset"] >> 4
        prepared.append(((frame, row), (frame, next_row), tuple(ring.items()), tile_x >> 2,
                         (frame, cell["tile"], tile_y), (frame, cell["tile"]),
                         cell["open"], cell["close"]))
    return prepared


def frame_rows(frames, height, first_row=0, vblank_rows=0):
    """Arrival order of source rows, one entry per row period; None for a row that is not stored."""
    schedule = []
    for frame in range(frames):
        schedule += [(frame, row) if row >= first_row else None for row in range(height)]
        schedule += [None] * vblank_rows
    return schedule


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.samples = 0
        self.active = 0
        self.cycles = 0
        self.dropped = []
        self.stall = 0
        self.orphans = 0
        self.forced = 0
        self.release_slack = None

    def rate(self):
        return self.samples / self.active if self.active else 0.0


def simulate(cells, width, height, lanes, schedule, frames=1, measure=None,
             row_period=ROW_PERIOD):
    """Run the table once per frame against rows arriving at the row rate.

    schedule: (frame, row) per row period from cycle 0, None for an idle period.
    measure: (first, last) cell index range, within one frame's table, whose head
    cycles and samples are counted; the whole run when None.
    """
    prepared = []
    for frame in range(frames):
        prepared += prepare(cells, width, height, frame)
    count = len(prepared)
    per_frame = count // frames
    if measure:
        first_measured, last_measured = measure
    else:
        first_measured, last_measured = 0, count
    row_cycles = (width // 4) * WORD_CYCLES

    # row arrival
    row_start = {}
    row_passed = {}
    arrivals = []
    for period, key in enumerate(schedule):
        if key is None:
            continue
        row_start[key] = period * row_period + WORD_CYCLES + FIFO_LATENCY
        row_passed[key] = period * row_period + row_cycles + FIFO_LATENCY
        arrivals.append(key)
    ring_slot = [None] * RING_ROWS
    last_read = {}
    head_passed = {}

    # tile slots
    open_slots = OrderedDict()
    free_slots = geometry.SLOTS
    release_heap = []
    drain_end = 0

    result = Result()
    queue = []
    next_cell = 0
    head = 0
    cycle = 0
    arrival = 0

    def released(occupant, now):
        if head < count and prepared[head][0] <= occupant:
            return False
        return now >= last_read.get(occupant, -ROW_RELEASE_DELAY) + ROW_RELEASE_DELAY

    def close_slot():
        nonlocal drain_end
        drain_end = max(cycle + SLOT_READY_DELAY, drain_end) + TILE_BEATS
        heapq.heappush(release_heap, drain_end + 1)

    while head < count:
        # rows that start writing this cycle
        while arrival < len(arrivals) and row_start[arrivals[arrival]] <= cycle:
            key = arrivals[arrival]
            arrival += 1
            slot = key[1] % RING_ROWS
            occupant = ring_slot[slot]
            if occupant is None or released(occupant, cycle):
                if occupant is not None:
                    free_from = max(head_passed.get(occupant, 0),
                                    last_read.get(occupant, 0) + ROW_RELEASE_DELAY)
                    slack = cycle - free_from
                    if result.release_slack is None or slack < result.release_slack:
                        result.release_slack = slack
                ring_slot[slot] = key
            else:
                result.dropped.append(key)

        # slots back from the drain
        while release_heap and release_heap[0] <= cycle:
            heapq.heappop(release_heap)
            free_slots += 1

        # cell supply, one beat a cycle
        if next_cell < count and len(queue) < BEAT_QUEUE_CELLS:
            take = min(CELLS_PER_BEAT, count - next_cell)
            queue.extend(range(next_cell, next_cell + take))
            next_cell += take

        # issue
        head_ready = False
        issued = 0
        ring_use = {}
        staging_use = {}
        new_slots = 0
        for position, index in enumerate(queue[:lanes]):
            row, next_row, ring, staging_bank, staging_key, tile, opened, closed = prepared[index]
            if cycle < row_passed.get(row, 0) or cycle < row_passed.get(next_row, 0):
                break
            if position == 0:
                head_ready = True
            measured = first_measured <= index % per_frame < last_measured
            hit = tile in open_slots
            orphan = not opened and not hit
            needs_slot = opened and not hit
            if orphan:
                result.orphans += 1
            else:
                if any(ring_use.get(bank, key) != key for bank, key in ring):
                    break
                if staging_use.get(staging_bank, staging_key) != staging_key:
                    break
                if needs_slot and new_slots + 1 > free_slots:
                    if position == 0 and len(open_slots) == geometry.SLOTS:
                        open_slots.popitem(last=False)
                        close_slot()
                        result.forced += 1
                    elif position == 0 and measured:
                        result.stall += 1
                    break
                for bank, key in ring:
                    ring_use[bank] = key
                staging_use[staging_bank] = staging_key
                last_read[row] = cycle
                last_read[next_row] = cycle
                if needs_slot:
                    new_slots += 1
                    open_slots[tile] = True
                if closed:
                    del open_slots[tile]
                    close_slot()
                if measured:
                    result.samples += 1
            issued += 1

        if head_ready and first_measured <= head % per_frame < last_measured:
            result.active += 1
        free_slots -= new_slots
        if issued:
            before = prepared[head][0]
            del queue[:issued]
            head += issued
            after = prepared[head][0] if head < count else (frames, 0)
            if after != before:
                for key in row_start:
                    if before <= key < after:
                        head_passed.setdefault(key, cycle + 1)
            cycle += 1
            continue

        # idle: skip ahead to the next event
        if head_ready:
            cycle += 1
            continue
        events = []
        if arrival < len(arrivals):
            events.append(row_start[arrivals[arrival]])
        row, next_row = prepared[head][:2]
        events += [row_passed.get(row, 0), row_passed.get(next_row, 0)]
        if release_heap:
            events.append(release_heap[0])
        later = [time for time in events if time > cycle]
        cycle = min(later) if later else cycle + 1

    # Rows that arrive after the last cell find every slot released, so the run can stop here.
    result.cycles = max(cycle, drain_end)
    return result


# ------------------------------------------------------------------------------
# Workload window
# ------------------------------------------------------------------------------

def densest_rows(table, span=6):
    rows, counts = np.unique(table["src_y"], return_counts=True)
    per_row = dict(zip(rows.tolist(), counts.tolist()))
    best_row, best_total = None, -1
    for start in range(int(rows.min()), int(rows.max()) - span + 2):
        total = sum(per_row.get(start + k, 0) for k in range(span))
        if total > best_total:
            best_row, best_total = start, total
    return best_row, best_total


def window_table(table, first, span=6):
    """Tiles whose cells all lie in source rows first..first+span-1, open and close marked again."""
    in_window = (table["src_y"] >= first) & (table["src_y"] < first + span)
    tiles_out = set(table["tile"][~in_window].tolist())
    keep = in_window & ~np.isin(table["tile"], list(tiles_out))
    return geometry.select(table, keep)


def measured_range(table, first, span=6):
    rows = table["src_y"]
    indices = np.nonzero((rows >= first) & (rows < first + span))[0]
    return int(indices[0]), int(indices[-1]) + 1


def main():
    parser = argparse.ArgumentParser(description="Issue-rule throughput on the far-field table")
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5])
    parser.add_argument("--window-only", action="store_true", help="skip the full-frame run")
    args = parser.parse_args()

    camera = geometry.FAR_CAMERA
    width, height = camera.sensor_width, camera.sensor_height
    table = geometry.far_field_table()
    cells = geometry.table_cells(table)
    first, total = densest_rows(table)
    print(f"densest six source rows {first} to {first + 5}, {total} cells")

    window = window_table(table, first)
    window_cells = geometry.table_cells(window)
    print(f"window cells {len(window_cells)}, tiles {int(window['open'].sum())},"
          f" max open tiles {geometry.max_open_tiles(window)}")

    print(f"{'run':<8}{'lanes':>6}{'samples':>9}{'active':>8}{'per cycle':>10}{'per lane':>9}"
          f"{'dropped':>8}{'stall':>7}{'slack':>7}  goal")
    planned_fails = False
    for lanes in args.lanes:
        runs = []
        schedule = [(0, row) for row in range(first, first + 7)]
        runs.append(("window", simulate(window_cells, width, height, lanes, schedule)))
        if not args.window_only:
            schedule = frame_rows(1, height)
            runs.append(("frame", simulate(cells, width, height, lanes, schedule,
                                           measure=measured_range(table, first))))
        for name, result in runs:
            rate = result.rate()
            per_lane = rate / lanes
            slack = "-" if result.release_slack is None else str(result.release_slack)
            meets = per_lane >= 0.625 and not result.dropped
            print(f"{name:<8}{lanes:>6}{result.samples:>9}{result.active:>8}{rate:>10.3f}"
                  f"{per_lane:>9.3f}{len(result.dropped):>8}{result.stall:>7}{slack:>7}"
                  f"  {'met' if meets else 'missed'}")
            if lanes == 4 and (rate < 2.5 or not meets):
                planned_fails = True
    return 1 if planned_fails else 0


if __name__ == "__main__":
    sys.exit(main())
