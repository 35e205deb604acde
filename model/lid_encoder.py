# LID row encoder

from dataclasses import dataclass

import numpy as np

from lid_model import (
    LEFT_REACH,
    LINE_WRAP,
    MODE_PREDICT,
    RUN_PIXELS,
    SLOTS,
    BitWriter,
    History,
    copy_left,
    copy_up,
    predicted,
    row_header,
    write_run,
)

MAX_PAYLOAD = 127
MAX_ROWS = 64


class StripeEncoder:
    """Chooses the cheapest exact run codings against the history a slice holds."""

    def __init__(self, left_reach=LEFT_REACH):
        self.left_reach = left_reach
        self.history = History()

    def restart(self):
        self.history.clear()

    def choose(self, row, pixels, width, depth):
        total = width * RUN_PIXELS
        target = np.asarray(pixels[:total], np.uint8)
        above = self.history.read(row - 1)[:total]

        # prediction errors with the corrected left neighbour
        left = np.concatenate(([0], target[:-1]))
        above_left = np.concatenate(([0], above[:-1]))
        prediction = np.where(above != above_left, above, left)
        errors = (prediction ^ target).reshape(width, RUN_PIXELS)

        # exact copies from above, shortest distance first
        up_distances = list(range(1, min(SLOTS - 1, depth - 1) + 1))
        if up_distances:
            rows_above = np.stack([self.history.read(row - d)[:total] for d in up_distances])
            up_match = (rows_above == target).reshape(len(up_distances), width,
                                                      RUN_PIXELS).all(axis=2)
        else:
            up_match = np.zeros((0, width), bool)

        # exact copies from the left, which only need the row to repeat at d
        padded = np.concatenate((np.zeros(self.left_reach, np.uint8), target))
        shifted = np.stack([padded[self.left_reach - d:self.left_reach - d + total]
                            for d in range(1, self.left_reach + 1)])
        left_match = (shifted == target).reshape(self.left_reach, width,
                                                 RUN_PIXELS).all(axis=2)

        runs = []
        for run in range(width):
            positions = np.flatnonzero(errors[run])
            if len(positions) == 0:
                runs.append(predicted([]))
            elif up_match[:, run].any():
                runs.append(copy_up(up_distances[int(np.argmax(up_match[:, run]))]))
            elif left_match[:, run].any():
                runs.append(copy_left(int(np.argmax(left_match[:, run])) + 1))
            else:
                runs.append(predicted(positions.tolist()))
        return runs

    def encode(self, row, pixels, width, depth):
        runs = self.choose(row, pixels, width, depth)
        self.history.write(row, width, np.asarray(pixels, np.uint8))
        return runs


@dataclass
class RowCode:
    row: int
    runs: list
    bits: BitWriter
    restart: bool = False


def code_row(row, runs, restart=False):
    writer = BitWriter()
    for run in runs:
        write_run(writer, run)
    return RowCode(row, runs, writer, restart)


def encode_stripe(image, rows, widths, depths, restart_rows, left_reach=LEFT_REACH):
    """Encode rows of an image, emptying the history at each restart row."""
    encoder = StripeEncoder(left_reach)
    codes = []
    for row in rows:
        if row in restart_rows:
            encoder.restart()
        runs = encoder.encode(row, image[row], widths[row], depths[row])
        codes.append(code_row(row, runs, row in restart_rows))
    return codes


@dataclass
class RowPacket:
    stripe: int
    first_row: int
    rows: int
    restart: bool
    words: list

    @property
    def length(self):
        return len(self.words) - 1


def make_packet(stripe, codes, restart=None):
    payload = BitWriter()
    for code in codes:
        payload.extend(code.bits)
    body = payload.words()
    if restart is None:
        restart = codes[0].restart
    header = row_header(stripe, len(body), restart, len(codes), codes[0].row)
    return RowPacket(stripe, codes[0].row, len(codes), restart, [header] + body)


def pack_rows(stripe, codes, rows_per_packet, first_packet_rows=None):
    """Group rows into packets, starting a new one at every restart row."""
    packets = []
    group = []
    bits = 0
    limit = first_packet_rows or rows_per_packet
    for code in codes:
        consecutive = not group or code.row == (group[-1].row + 1) % LINE_WRAP
        too_long = bits + code.bits.length > MAX_PAYLOAD * 32
        if group and (code.restart or not consecutive or too_long or len(group) >= limit
                      or len(group) >= MAX_ROWS):
            packets.append(make_packet(stripe, group))
            limit = rows_per_packet
            group = []
            bits = 0
        group.append(code)
        bits += code.bits.length
    if group:
        packets.append(make_packet(stripe, group))
    return packets


def coded_bits(runs):
    return sum(run.bits() for run in runs)


def mode_histogram(codes):
    counts = {}
    for code in codes:
        for run in code.runs:
            name = run.mode if run.mode != MODE_PREDICT else f"predict {run.count}"
            counts[name] = counts.get(name, 0) + 1
    return counts
