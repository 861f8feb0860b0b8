#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# dwp_model.py : bit-exact reference of the tile stream and counters
# ------------------------------------------------------------------------------

import math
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
# Geometry writes, register map revision 2
# ------------------------------------------------------------------------------

def geometry_write(register, value, current):
    """Returns (value kept, rejected) for a write of value to SRC_WIDTH or SRC_HEIGHT."""
    if register == "SRC_WIDTH":
        written = value & 0x7FF
        in_range = written % 4 == 0 and 8 <= written <= 1280
    elif register == "SRC_HEIGHT":
        written = value & 0x3FF
        in_range = 2 <= written <= 960
    else:
        raise ValueError(f"not a geometry register: {register}")
    if in_range:
        return written, False
    return current, True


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


# ------------------------------------------------------------------------------
# Pixel port, rows and binding (Ports and Registers, sections 5, 9 and 10)
# ------------------------------------------------------------------------------
#
# A pixel-port sequence is a list of PortCycle, one for each clk_pix cycle:
# the levels that the rising edge at the end of the cycle samples, and
# whether rst_pix_n is low in the cycle (it falls and rises a third into a
# cycle). A sequence starts just after a core reset, with the port idle, the
# ring empty and the configuration enabled, and ends idle. receive() gives
# the frames and rows that section 5 defines and what section 9 makes of
# them at the core; sequence() binds the tables that are offered at given
# cycles (section 10), checks that every stored row finds its ring slot
# released (section 9), and resolves the tables through run().
#
# Sections 5, 9 and 10 leave the core's timing free within bounds. The model
# uses the bounds below, in clk_pix cycles (a clk_core cycle is half of one),
# and raises UndecidedSequence where an outcome would depend on timing inside
# them, where the order is free. A sequence that it accepts has one outcome.

RING_ROWS = 6
WORD_EARLY = 2          # a port cycle reaches the core no sooner than this
WORD_LATE = 24          # and no later: ingress and crossing, frame start (at
                        # most 5.5 cycles), one configuration copy (at most
                        # about 24 core cycles) and the words queued ahead
FRAME_START_EARLY = 3   # the frame start comes more than 2 Tpix + 3 Tcore after the rise
RESET_WINDOW = 8        # a frame rising within 8 cycles after rst_pix_n rises may be ignored
RESET_MIN_CYCLES = 3    # rst_pix_n low for at least 50 ns, more than two clk_pix cycles
RESET_END_LATE = 2      # a pixel reset ends the core's frame at once, within this
BIND_DELAY = 16         # a table's first cell reaches the head within this after the offer
ISSUE_PIPE = 16         # core cycles from rows passed to the first issue at the head
OVERWRITE = 2           # a row is overwritten from t + 3 core cycles after its last read


class UndecidedSequence(ValueError):
    """The specification leaves the outcome of the sequence open."""


@dataclass
class PortCycle:
    frame_valid: int
    line_valid: int
    data: int = None                    # None while pix_line_valid is low: any value
    reset: int = 0


@dataclass
class PortRow:
    number: int
    first: int                          # cycle of the first pixel
    end: int = -1                       # first cycle with pix_line_valid low again
    pixels: list = field(default_factory=list)


@dataclass
class PortFrame:
    index: int                          # tag order, from 0 after the core reset
    rise: int                           # first cycle with pix_frame_valid high
    end: int = -1                       # first cycle low, or the cycle rst_pix_n falls
    cut: bool = False                   # ended by a pixel reset
    partial: bool = False               # a row was in progress at that reset
    rows: list = field(default_factory=list)        # rows completely received
    stored: dict = field(default_factory=dict)      # row number -> pixels kept (at most SRC_WIDTH)
    dropped: list = field(default_factory=list)     # rows passed and dropped at an early end
    counted: bool = False               # whether those drops are counted (set by sequence())
    lost: dict = field(default_factory=dict)        # row number -> counted, for rows that found their
                                                    # slot held (set by sequence())

    def start_window(self):
        return (self.rise + FRAME_START_EARLY, self.rise + WORD_LATE)

    def end_window(self):
        if self.cut:
            return (self.end, self.end + RESET_END_LATE)
        return (self.end + WORD_EARLY, self.end + WORD_LATE)

    def row(self, number):
        for row in self.rows:
            if row.number == number:
                return row
        return None

    def passed(self, number):
        """Window in which row `number` is passed: received whole, or the frame ended."""
        row = self.row(number)
        if row is not None:
            return (row.end + WORD_EARLY, row.end + WORD_LATE)
        return self.end_window()


class PixelPort:
    """Builds a pixel-port sequence. Pixel values are random and never zero,
    so that a pixel read as zero shows."""

    def __init__(self, seed):
        self.cycles = []
        self.generator = np.random.default_rng(seed)
        self.in_reset = False

    def now(self):
        return len(self.cycles)

    def _put(self, frame_valid, line_valid, data=None):
        # pix_data of an idle cycle is not sampled, and the bench drives it at random
        self.cycles.append(PortCycle(int(frame_valid), int(line_valid), data, int(self.in_reset)))

    def idle(self, cycles, frame_valid=False):
        for _ in range(cycles):
            self._put(frame_valid, False)

    def row(self, length, values=None):
        for column in range(length):
            value = int(self.generator.integers(1, 256)) if values is None else values[column]
            self._put(True, True, value)

    def reset(self, asserted):
        self.in_reset = bool(asserted)

    def frame(self, rows, lead=0, gaps=1, tail=0):
        """pix_frame_valid high for `lead` cycles, the rows with `gaps` idle
        cycles between them (one number or a list), and `tail` cycles after the
        last row. The cycle after the frame is the caller's: with tail 0 and an
        idle cycle next, the last row ends as pix_frame_valid falls."""
        if isinstance(gaps, int):
            gaps = [gaps] * max(len(rows) - 1, 0)
        self.idle(lead, frame_valid=True)
        for number, length in enumerate(rows):
            self.row(length)
            if number < len(rows) - 1:
                self.idle(gaps[number], frame_valid=True)
        self.idle(tail, frame_valid=True)


def receive(cycles, config):
    """Frames and rows of a pixel-port sequence by section 5, and what the core
    keeps of them by section 9: rows stored (pixels past SRC_WIDTH ignored,
    rows outside FIRST_ROW to SRC_HEIGHT - 1 discarded) and rows dropped at an
    early end. Ring slots and binding are left to sequence()."""
    frames = []
    frame = None
    row = None
    previous_frame_valid = 0
    in_reset = False
    waiting_low = False
    reset_start = None
    released_at = None
    for cycle, level in enumerate(cycles):
        if level.line_valid and not level.frame_valid:
            raise ValueError(f"cycle {cycle}: pix_line_valid high while pix_frame_valid is low")
        if level.reset:
            if not in_reset:
                in_reset = True
                reset_start = cycle
                if frame is not None:
                    frame.end = cycle
                    frame.cut = True
                    frame.partial = row is not None
                    frame = None
                    row = None
                waiting_low = True
            previous_frame_valid = level.frame_valid
            continue
        if in_reset:
            if cycle - reset_start < RESET_MIN_CYCLES:
                raise ValueError(f"cycle {reset_start}: pixel reset shorter than {RESET_MIN_CYCLES} cycles")
            in_reset = False
            released_at = cycle
        rising = level.frame_valid and not previous_frame_valid
        previous_frame_valid = level.frame_valid
        if rising and released_at is not None and cycle - released_at <= RESET_WINDOW:
            raise UndecidedSequence(f"cycle {cycle}: pix_frame_valid rises within {RESET_WINDOW} cycles "
                                    f"after the pixel reset, so the frame may be received or ignored")
        if waiting_low:
            if not level.frame_valid:
                waiting_low = False
            continue
        if frame is None:
            if rising:
                frame = PortFrame(index=len(frames), rise=cycle)
                frames.append(frame)
            else:
                continue
        if not level.frame_valid:
            if row is not None:
                row.end = cycle
                frame.rows.append(row)
                row = None
            frame.end = cycle
            frame = None
            continue
        if level.line_valid:
            if row is None:
                row = PortRow(number=len(frame.rows), first=cycle)
            row.pixels.append(level.data)
        elif row is not None:
            row.end = cycle
            frame.rows.append(row)
            row = None
    if in_reset or frame is not None or (cycles and cycles[-1].frame_valid):
        raise ValueError("a sequence ends with the port idle and out of reset")

    for frame in frames:
        if frame.cut:
            # The rows and the frame start must have reached the core before
            # the reset clears the FIFO, or they may be lost with it.
            if frame.rise + WORD_LATE >= frame.end:
                raise UndecidedSequence(f"frame {frame.index}: pixel reset {frame.end - frame.rise} cycles after "
                                        f"the rise, its frame start may be cleared")
            for row in frame.rows:
                if row.end + WORD_LATE >= frame.end:
                    raise UndecidedSequence(f"frame {frame.index} row {row.number}: pixel reset "
                                            f"{frame.end - row.end} cycles after the row end")
        for row in frame.rows:
            if config.first_row <= row.number < config.height:
                frame.stored[row.number] = row.pixels[:config.width]
        received = len(frame.rows)
        frame.dropped = [number for number in range(received, config.height) if number >= config.first_row]
    # A pixel reset just after a frame ends may clear its last words.
    for cycle, level in enumerate(cycles):
        if level.reset and (cycle == 0 or not cycles[cycle - 1].reset):
            for frame in frames:
                if not frame.cut and frame.end <= cycle < frame.end + WORD_LATE:
                    raise UndecidedSequence(f"frame {frame.index}: pixel reset {cycle - frame.end} cycles after "
                                            f"its end, its last words may be cleared")
    return frames


@dataclass
class OfferedTable:
    cells: list
    offer: int                          # cycle at which its beats are offered
    beat_cycles: int = 1                # core cycles in which the source offers one beat, at most
    pause: tuple = None                 # (beats taken, cycle): cell_tvalid low after that many beats
                                        # of the table until that cycle
    bound: int = -1                     # frame index, set by sequence()
    skipped: int = 0
    bind: tuple = (0, 0)                # window of the binding moment
    issued: list = field(default_factory=list)      # latest issue cycle of each valid cell
    earliest: list = field(default_factory=list)    # earliest issue cycle of each valid cell
    done: tuple = (0, 0)                # window of the issue of its last cell


@dataclass
class SequenceResult:
    frames: list
    tables: list
    tiles: list
    counters: Counters
    left_open: list


def _tables_bound_by(tables, low, high):
    """Range of the number of tables bound at a time in [low, high]."""
    fewest = sum(1 for table in tables if table.bind[1] < low)
    most = sum(1 for table in tables if table.bind[0] <= high)
    return range(fewest, most + 1)


def _first_frame_after(frames, moment, what):
    for frame in frames:
        start = frame.start_window()
        if start[1] < moment[0]:
            continue
        if start[0] <= moment[1]:
            raise UndecidedSequence(f"{what}: frame {frame.index} starts while it binds (binds to that frame "
                                    f"or the next)")
        return frame.index
    raise ValueError(f"{what}: no frame starts after its binding moment")


def _bind(frames, tables, config):
    """Section 10, table by table, with the window of each binding moment and
    of each cell's issue."""
    for number, table in enumerate(tables):
        what = f"table {number}"
        valid = [cell for cell in table.cells if cell["valid"]]
        if number == 0:
            low, high = table.offer + 1, table.offer + BIND_DELAY
        else:
            previous = tables[number - 1]
            low = max(table.offer + 1, previous.done[0])
            high = max(table.offer + BIND_DELAY, previous.issued[-1])
        table.bind = (low, high)
        if number == 0:
            table.bound = _first_frame_after(frames, table.bind, what)
        else:
            successor = tables[number - 1].bound + 1
            if successor >= len(frames):
                raise ValueError(f"{what}: its frame {successor} never comes")
            ended = frames[successor].end_window()
            if ended[1] < low:
                table.bound = _first_frame_after(frames, table.bind, what)
                table.skipped = table.bound - successor
            elif ended[0] > high:
                table.bound = successor
            else:
                raise UndecidedSequence(f"{what}: frame {successor} ends while it binds (bound or skipped)")
        frame = frames[table.bound]
        earliest, latest = low, high
        table.issued = []
        table.earliest = []
        # Once both its rows are passed, a cell issues within ISSUE_PIPE core
        # cycles of the cell before it or of the passing, whichever is later,
        # plus the core cycles that its beat takes to follow the beat of the
        # cell before (one beat in table.beat_cycles core cycles, padding cells
        # included).
        beats = [position // 4 for position, cell in enumerate(table.cells) if cell["valid"]]
        held, resume = table.pause if table.pause else (math.inf, None)
        if held <= beats[0]:
            raise ValueError(f"{what}: its pause comes before its first valid cell")
        issued = None
        for order, cell in enumerate(valid):
            row = cell["src_y"]
            for needed in (row, min(row + 1, config.height - 1)):
                earliest = max(earliest, frame.passed(needed)[0])
                latest = max(latest, frame.passed(needed)[1])
            behind = beats[order] - (beats[order - 1] if order else 0)
            step = max(1, behind * table.beat_cycles)
            ready = latest + (1 + ISSUE_PIPE + (behind * table.beat_cycles if order == 0 else 0)) / 2
            if beats[order] >= held:
                # the beats after the pause are offered from its end
                earliest = max(earliest, resume)
                first_after = beats[order - 1] < held
                if first_after:
                    ready = max(ready, resume + (1 + ISSUE_PIPE + (beats[order] - held + 1) * table.beat_cycles) / 2)
            issued = ready if issued is None else max(ready, issued + step / 2)
            table.issued.append(issued)
            table.earliest.append(earliest)
        table.done = (earliest, table.issued[-1])


def _count_drops(frames, tables):
    """A frame's drops at its early end count if it is bound to a table or is
    the successor of the last bound frame at that moment (section 9)."""
    for frame in frames:
        if frame.dropped:
            frame.counted = _drop_counted(tables, frame, frame.end_window(), frame.dropped, "ends early")


def _drop_counted(tables, frame, window, rows, what):
    """Whether rows of a frame dropped within the window count (section 9).

    A table is bound from its binding moment until its last cell has issued,
    as STATUS[1] reads (section 6), and a waiting table counts as bound
    (section 10). Section 9 does not say whether the frame of a table that
    has issued its last cell, while no later table has bound, still counts as
    bound; the sequence is undecided where that choice would change the
    count."""
    low, high = window
    verdicts = set()
    # a table that reads a dropped row issues that cell after the drop,
    # and the tables after it bind later still
    waiting = [number for number, table in enumerate(tables) if table.bound == frame.index and any(
        cell["valid"] and ({cell["src_y"], cell["src_y"] + 1} & set(rows)) for cell in table.cells)]
    for bound in _tables_bound_by(tables, low, high):
        if waiting and bound > waiting[0] + 1:
            continue
        if bound == 0:
            verdicts.add(False)
            continue
        last = tables[bound - 1]
        states = []
        if last.done[1] > low:
            states.append(True)         # its last cell not yet issued
        if last.done[0] <= high and bound - 1 not in waiting:
            states.append(False)
        for active in states:
            successor = last.bound + 1 == frame.index
            own = last.bound == frame.index
            verdicts.add(successor or (own and active))
            if own and not active:
                verdicts.add("open: the frame of a table that has issued its last cell")
    if len(verdicts) > 1:
        raise UndecidedSequence(f"frame {frame.index}: {what} while a table binds or finishes, so its drops may "
                                f"be counted or not ({verdicts})")
    return verdicts.pop()


def _check_slots(frames, tables, config):
    """Every row in range must find its slot free or released, or held for
    every timing within the bounds, in which case it is dropped (section 9).
    Returns the set of (frame, row) dropped for want of a slot."""
    # Section 9 gives the turn: every row received below SRC_HEIGHT takes
    # the next slot, rows under FIRST_ROW too, and the row in progress when
    # a pixel reset cuts a frame counts or not. The model only needs which
    # earlier rows share a slot, and both choices must give one outcome.
    outcomes = [_check_slot_map(frames, tables, config, slot_of) for slot_of in _slot_maps(frames, config)]
    if any(lost != outcomes[0] for lost in outcomes):
        raise UndecidedSequence("the rows dropped for want of a slot depend on whether a row cut by a pixel "
                                "reset takes a slot")
    return outcomes[0]


def _slot_maps(frames, config):
    maps = []
    for partial_counts in (False, True):
        received, count = {}, 0
        for frame in frames:
            for row in frame.rows:
                if row.number < config.height:
                    if row.number in frame.stored:
                        received[(frame.index, row.number)] = count % RING_ROWS
                    count += 1
            if frame.cut and frame.partial and len(frame.rows) < config.height and partial_counts:
                count += 1
        if received not in maps:
            maps.append(received)
    return maps


def _check_slot_map(frames, tables, config, slot_of):
    reads = []                          # (frame, row, latest issue) for each stored row a cell reads
    for table in tables:
        valid = [cell for cell in table.cells if cell["valid"]]
        for cell, issued in zip(valid, table.issued):
            row = cell["src_y"]
            for needed in {row, min(row + 1, config.height - 1)}:
                if (table.bound, needed) in slot_of:
                    reads.append((table.bound, needed, issued))

    occupant = [None] * RING_ROWS
    lost = set()
    for frame in frames:
        for number in sorted(frame.stored):
            slot = slot_of[(frame.index, number)]
            arrival = frame.row(number).first + WORD_EARLY
            what = f"frame {frame.index} row {number}"
            held = occupant[slot]
            if held is not None and _held(tables, held, frame.row(number).first):
                lost.add((frame.index, number))
                continue
            for read_frame, read_row, issued in reads:
                earlier = (read_frame, read_row) < (frame.index, number)
                if (earlier and (read_frame, read_row) not in lost and slot_of[(read_frame, read_row)] == slot
                        and issued + OVERWRITE >= arrival):
                    raise UndecidedSequence(f"{what}: a read of frame {read_frame} row {read_row} in slot {slot} "
                                            f"may still be in flight")
            if held is not None and not _released(frames, tables, held, frame.index, arrival):
                raise UndecidedSequence(f"{what}: slot {slot} may still hold frame {held[0]} row {held[1]}")
            occupant[slot] = (frame.index, number)
    return lost


def _held(tables, held, first):
    """Whether a stored row is still held, for every timing, when a row whose
    first pixel comes at `first` chooses its slot: a table is bound to its
    frame and its head cannot have passed it (section 9). A later table
    binds only after that table's last cell, so none releases the row."""
    frame_index, number = held
    for table in tables:
        if table.bound != frame_index or table.bind[1] >= first + WORD_EARLY:
            continue
        valid = [cell for cell in table.cells if cell["valid"]]
        passing = [earliest for cell, earliest in zip(valid, table.earliest) if cell["src_y"] <= number]
        if passing and passing[-1] > first + WORD_LATE:
            return True
    return False


def _released(frames, tables, held, receiving, arrival):
    frame_index, number = held
    holder = frames[frame_index]
    stored = holder.row(number).first + WORD_LATE
    bound = [table for table in tables if table.bound == frame_index and table.bind[1] < arrival]
    for table in bound:
        # head past the row, or the table's last cell issued
        valid = [cell for cell in table.cells if cell["valid"]]
        done = table.bind[1]
        for cell, issued in zip(valid, table.issued):
            if cell["src_y"] <= number:
                done = issued
        if done + OVERWRITE < arrival:
            return True
    for table in tables:
        # a table that waits for a later frame releases every row stored before that frame starts
        start = frames[table.bound].start_window()
        if (table.bound > frame_index and table.bind[1] < start[0] and stored < start[0]
                and max(table.bind[1], stored) + OVERWRITE < arrival):
            return True
    if receiving > frame_index and not any(table.bound == frame_index for table in tables):
        # no table is or can be bound to the frame: not the successor of the
        # last bound frame. The core reads the row's first word after its
        # frame's start mark, so that frame is being received at the choice.
        verdicts = set()
        for count in _tables_bound_by(tables, arrival - OVERWRITE, arrival):
            last = tables[count - 1].bound if count > 0 else None
            verdicts.add(last is None or last + 1 != frame_index)
        if verdicts == {True}:
            return True
    return False


def frame_pixels(frame, config):
    """The frame as the core holds it: height x width bytes, zero where
    undefined, and the mask of defined pixels (rows dropped read zero and
    count as defined)."""
    pixels = np.zeros((config.height, config.width), dtype=np.uint8)
    defined = np.zeros((config.height, config.width), dtype=bool)
    for number, values in frame.stored.items():
        pixels[number, :len(values)] = values
        defined[number, :len(values)] = True
    for number in list(frame.dropped) + list(frame.lost):
        defined[number, :] = True
    return pixels, defined


def check_defined(cells, defined, what):
    """Every tap with a nonzero weight must be a defined pixel (section 5: the
    pixels missing from a short row are unspecified)."""
    height, width = defined.shape
    for cell in cells:
        if not cell["valid"]:
            continue
        column, fx, row, fy = cell["src_x"] >> 4, cell["src_x"] & 15, cell["src_y"], cell["src_fy"]
        taps = [(column, row)]
        if fx:
            taps.append((min(column + 1, width - 1), row))
        if fy:
            taps.append((column, min(row + 1, height - 1)))
        if fx and fy:
            taps.append((min(column + 1, width - 1), min(row + 1, height - 1)))
        for x, y in taps:
            if not defined[y, x]:
                raise ValueError(f"{what}: a cell reads pixel ({x}, {y}), which the sequence leaves unspecified")


def sequence(cycles, tables, config):
    """Tiles and counters of a pixel-port sequence with tables offered at the
    given cycles, from a core reset. tables: list of OfferedTable."""
    frames = receive(cycles, config)
    _bind(frames, tables, config)
    _count_drops(frames, tables)
    for index, number in sorted(_check_slots(frames, tables, config)):
        frame = frames[index]
        del frame.stored[number]
        choice = frame.row(number).first
        frame.lost[number] = _drop_counted(tables, frame, (choice + WORD_EARLY, choice + WORD_LATE), [number],
                                           f"loses row {number} for want of a slot")
    for number, table in enumerate(tables[1:], 1):
        frame = frames[table.bound]
        if table.bound == tables[number - 1].bound + 1 and any(
                counted and frame.row(row).first + WORD_EARLY <= table.bind[1] for row, counted in frame.lost.items()):
            raise ValueError(f"table {number}: its successor frame {frame.index} may have lost a counted row for want "
                             f"of a slot before the binding, which the model does not follow")

    images, dropped = [], set()
    for number, table in enumerate(tables):
        frame = frames[table.bound]
        pixels, defined = frame_pixels(frame, config)
        check_defined(table.cells, defined, f"table {number} on frame {frame.index}")
        images.append(pixels)
        dropped |= {(number, row) for row in list(frame.dropped) + list(frame.lost)}
    tiles, counters, left_open = run(images, [table.cells for table in tables], config, dropped)
    counters.dropped_rows = (sum(len(frame.dropped) for frame in frames if frame.counted)
                             + sum(sum(frame.lost.values()) for frame in frames))
    counters.skipped_frames = sum(table.skipped for table in tables)
    return SequenceResult(frames, tables, tiles, counters, left_open)


def ignore_frames_before(cycles, cycle):
    """The cycles as the core sees them when enable is 0 until `cycle`: frames
    that rise before it are ignored (section 8), so the port reads idle there."""
    seen = []
    ignoring = False
    previous = 0
    for number, level in enumerate(cycles):
        if level.frame_valid and not previous:
            ignoring = number < cycle
        previous = level.frame_valid
        if ignoring and level.frame_valid:
            seen.append(PortCycle(0, 0, None, level.reset))
        else:
            seen.append(level)
    return seen
