# Reference model self-test

import math

import numpy as np
import pytest

from layout_image import make_layout
from lid_encoder import encode_stripe, make_packet, pack_rows, code_row
from lid_model import (
    EVENT_DECODE,
    EVENT_SEQUENCE,
    FLAG_FRAME,
    FLAG_HEADER,
    LEFT_REACH,
    MODE_PREDICT,
    MODE_UNUSED,
    RANK_LIMIT,
    RAW_COUNT,
    BitReader,
    History,
    Run,
    copy_left,
    copy_up,
    decode_row,
    decode_row_reference,
    line_times_for,
    parse_header,
    pixel_words,
    predict,
    predicted,
    rank_of,
    row_bits,
    row_header,
    simulate,
    stripe_header,
    unrank,
)

TRUTH_TABLE = [
    (0, 0, 0, 0),
    (0, 0, 1, 0),
    (0, 1, 0, 1),
    (0, 1, 1, 0),
    (1, 0, 0, 1),
    (1, 0, 1, 0),
    (1, 1, 0, 1),
    (1, 1, 1, 1),
]


# Predictor and ranks

@pytest.mark.parametrize("left, up, up_left, expected", TRUTH_TABLE)
def test_predictor_truth_table(left, up, up_left, expected):
    assert predict(left, up, up_left) == expected
    assert predict(left, up, up_left) == sorted([left, up, left + up - up_left])[1]


@pytest.mark.parametrize("positions, rank", [
    ({0}, 0),
    ({63}, 63),
    ({0, 1}, 0),
    ({62, 63}, math.comb(64, 2) - 1),
    ({0, 1, 2, 3}, 0),
    ({60, 61, 62, 63}, math.comb(64, 4) - 1),
])
def test_rank_of_known_sets(positions, rank):
    assert rank_of(positions) == rank
    assert unrank(rank, len(positions)) == sorted(positions)


def test_rank_limits():
    assert RANK_LIMIT[1:] == (64, 2016, 41664, 635376)
    assert RANK_LIMIT[4] < 1 << 20
    assert unrank(math.comb(64, 4) - 1, 4) == [60, 61, 62, 63]


def test_rank_round_trip():
    rng = np.random.default_rng(1)
    for count in range(1, 5):
        for _ in range(200):
            positions = sorted(rng.choice(64, count, replace=False).tolist())
            rank = rank_of(positions)
            assert rank < RANK_LIMIT[count]
            assert unrank(rank, count) == positions


# Row decoding

def random_runs(rng, width, depth=64):
    runs = []
    for _ in range(width):
        kind = rng.integers(0, 6)
        if kind == 0:
            runs.append(copy_left(int(rng.integers(1, LEFT_REACH + 1))))
        elif kind == 1:
            runs.append(copy_up(int(rng.integers(1, depth))))
        elif kind == 2:
            runs.append(predicted([]))
        elif kind == 3:
            count = int(rng.integers(1, 5))
            runs.append(predicted(rng.choice(64, count, replace=False).tolist()))
        else:
            mask = int.from_bytes(rng.bytes(8), "little")
            runs.append(Run(MODE_PREDICT, mask, RAW_COUNT))
    return runs


def test_vectorized_decoder_matches_pixel_decoder():
    rng = np.random.default_rng(2)
    fast = History()
    plain = History()
    for row in range(80):
        width = int(rng.integers(1, 17))
        runs = random_runs(rng, width)
        words = row_bits(runs).words()
        pixels, error, _ = decode_row(BitReader(words), row, width, 64, fast)
        reference, reference_error, _ = decode_row_reference(BitReader(words), row, width,
                                                             64, plain)
        assert error is None and reference_error is None
        assert np.array_equal(pixels, reference)
        fast.write(row, width, pixels)
        plain.write(row, width, reference)


def test_copy_left_repeats_the_pixel_left_of_the_run():
    history = History()
    runs = [Run(MODE_PREDICT, 1 << 63, RAW_COUNT), copy_left(1)]
    pixels, error, _ = decode_row(BitReader(row_bits(runs).words()), 0, 2, 64, history)
    assert error is None
    assert pixels[63] == 1
    assert pixels[64:].all()


def test_words_beyond_the_slot_width_read_zero():
    history = History()
    history.write(0, 2, np.ones(128, np.uint8))
    assert history.read(0)[:128].all()
    assert not history.read(0)[128:].any()
    runs = [copy_up(1)] * 4
    pixels, error, _ = decode_row(BitReader(row_bits(runs).words()), 1, 4, 64, history)
    assert error is None
    assert pixels[:128].all() and not pixels[128:].any()


# Encoder round trip

def decode_packets(packets, widths, depths, restart_rows):
    history = History()
    rows = {}
    for packet in packets:
        reader = BitReader(packet.words[1:])
        if packet.restart:
            history.clear()
        for row in range(packet.first_row, packet.first_row + packet.rows):
            pixels, error, kind = decode_row(reader, row, widths[row], depths[row], history)
            assert error is None, kind
            history.write(row, widths[row], pixels)
            rows[row] = pixels
        assert (reader.position + 31) // 32 == packet.length
    return rows


def test_encoder_round_trip():
    image = make_layout(90, 1024, 0.25, seed=3)
    widths = [16] * 30 + [2] * 30 + [16] * 10 + [7] * 20
    depths = [64] * 60 + [9] * 30
    restarts = {0, 45}
    codes = encode_stripe(image, range(90), widths, depths, restarts)
    packets = pack_rows(1, codes, 4)
    assert all(packet.length <= 127 for packet in packets)
    assert [p.first_row for p in packets if p.restart] == [0, 45]
    rows = decode_packets(packets, widths, depths, restarts)
    for row in range(90):
        assert np.array_equal(rows[row], image[row][:widths[row] * 64]), row


def test_encoder_picks_the_cheapest_coding():
    image = np.zeros((3, 1024), np.uint8)
    image[0, 100:110] = 1
    image[1] = image[0]
    image[2, :64] = np.tile([1, 0, 0, 0], 16)
    codes = encode_stripe(image, range(3), [16] * 3, [64] * 3, {0})
    assert all(run.bits() == 5 for run in codes[1].runs)
    assert codes[2].runs[0].bits() == 69
    assert codes[2].runs[1] == copy_up(3)
    assert codes[2].runs[2].bits() == 5


# Decode errors

def bad_row(run, width=4):
    runs = [predicted([]), predicted([3]), run, predicted([])][:width]
    return row_bits(runs).words()


# The field reaches 128, so a shorter reach is checked at 64.
@pytest.mark.parametrize("run, kind, depth", [
    (Run(MODE_UNUSED), "mode 3", 64),
    (copy_left(65), "copy left distance", 64),
    (copy_left(128), "copy left distance", 64),
    (copy_up(0), "copy up distance", 64),
    (copy_up(16), "copy up distance", 16),
    (Run(MODE_PREDICT, 0, 6), "count", 64),
    (Run(MODE_PREDICT, 0, 7), "count", 64),
    (Run(MODE_PREDICT, 64, 1), "rank", 64),
    (Run(MODE_PREDICT, 2016, 2), "rank", 64),
    (Run(MODE_PREDICT, 41664, 3), "rank", 64),
    (Run(MODE_PREDICT, 635376, 4), "rank", 64),
])
def test_run_errors(run, kind, depth):
    pixels, error, found = decode_row(BitReader(bad_row(run)), 5, 4, depth, History(), left_reach=64)
    assert (error, found) == (2, kind)


def test_edge_distances_decode():
    for run, depth in ((copy_left(LEFT_REACH), 64), (copy_up(15), 16), (copy_up(63), 64)):
        _, error, kind = decode_row(BitReader(bad_row(run)), 5, 4, depth, History())
        assert error is None, kind


def test_payload_ends_early():
    words = bad_row(Run(MODE_PREDICT, (1 << 64) - 1, RAW_COUNT))
    _, error, kind = decode_row(BitReader(words[:1]), 0, 4, 64, History())
    assert (error, kind) == (2, "ends early")


# Whole cluster

def stream_of(*packets):
    stream = [(0, 0, 0)] * 4
    for words in packets:
        stream.append((1, 1, words[0]))
        stream.extend((1, 0, word) for word in words[1:])
    return stream


def test_cluster_round_trip_and_late_payload():
    image = make_layout(12, 1024, 0.2, seed=4)
    codes = encode_stripe(image, range(12), [4] * 12, [64] * 12, {0})
    packets = pack_rows(2, codes, 3)
    late = make_packet(2, codes[6:9])
    late.words.append(0)
    late.words[0] = row_header(2, late.length, False, 3, 6)
    stream = stream_of([stripe_header(2, True, 4, 64)], packets[0].words, packets[1].words,
                       late.words)
    result = simulate(stream, line_times_for(400, 64, 12))
    lines = result.lines[2]
    for row in range(9):
        assert lines[row].in_step
        expected = pixel_words(image[row][:256])
        assert lines[row].words == expected
    assert lines[8].events & EVENT_DECODE
    assert not lines[9].in_step and lines[9].width == 4
    assert result.lines[0][0].width == 16 and not result.lines[0][0].in_step
    assert result.flags == 0x04


def test_sequence_error_and_malformed_headers():
    codes = [code_row(row, [predicted([])] * 16, row == 0) for row in range(4)]
    good = make_packet(0, codes[:2])
    wrong = make_packet(0, codes[3:4])
    stream = stream_of(good.words, [0xC0000000], wrong.words)
    stream.append((1, 0, 0x1234))
    stream += stream_of([stripe_header(1, True, 4, 64) | 1])
    result = simulate(stream, line_times_for(600, 128, 4))
    assert [line.in_step for line in result.lines[0]] == [True, True, False, False]
    assert result.lines[0][1].events & EVENT_SEQUENCE
    assert result.flags & (FLAG_HEADER | FLAG_FRAME) == FLAG_HEADER | FLAG_FRAME
    assert parse_header(row_header(0, 0, False, 1, 0)).error == "row length 0"
    assert parse_header(stripe_header(0, True, 4, 64) | (1 << 21)).error
