"""Checks of the reference model and encoder. Run with pytest, or with python alone."""

import random
import sys
from dataclasses import replace

import make_cases
import ogd_model
from ogd_encoder import (
    BinEncoder,
    assign_lanes,
    deal_order,
    decode_cycles,
    encode_subtree,
    junk_beats,
    lane_stream,
    morton,
    padded,
    slice_beats,
    subtree_roots,
    truncated,
)
from ogd_model import (
    BinDecoder,
    ERROR_BITS,
    ERROR_DEALING,
    ERROR_HEADER,
    ERROR_LENGTH,
    ERROR_LEVEL,
    ERROR_MARKER,
    ERROR_SEGMENT,
    NEXT_STATE_LPS,
    OccupancyMap,
    RANGE_LPS,
    RUN_LENGTH,
    decode_stream,
    point_word,
    table_faults,
)


def random_points(rng, split, depth, roots, count):
    side = 1 << (depth - split)
    points = set()
    for _ in range(roots):
        root = [rng.randrange(1 << split) for _ in range(3)]
        corner = [rng.randrange(side) for _ in range(3)]
        spread = rng.choice((2, 4, side))
        for _ in range(count):
            points.add(tuple(root[axis] * side + min(side - 1, corner[axis] + rng.randrange(spread))
                             for axis in range(3)))
    return sorted(points)


def encode_slice(points, split, depth, lanes=4, check=True):
    segments = []
    expected = {}
    for index, (root, group) in enumerate(subtree_roots(points, split, depth)):
        segments.append(encode_subtree(group, root, index, split, depth, check))
        expected[index] = [point_word(point) for point in sorted(group, key=morton)]
    lane_segments = assign_lanes(segments, lanes)
    return lane_segments, expected


def small_slice(seed=1, lanes=4, **faults):
    rng = random.Random(seed)
    points = random_points(rng, 3, 7, 4, 12)
    lane_segments, expected = encode_slice(points, 3, 7, lanes)
    return slice_beats(7, 3, lane_segments, lanes, **faults), expected


def only_cause(beats):
    results = decode_stream(beats)
    assert len(results) == 1
    return results[0].causes


# tables

def test_tables_match_the_standard():
    assert table_faults() == []


def test_corrupted_table_is_detected():
    for state, column, change in ((0, 0, 1), (17, 2, -1), (40, 3, 1)):
        rows = [list(row) for row in RANGE_LPS]
        rows[state][column] += change
        assert table_faults(rows, NEXT_STATE_LPS), f"entry {state},{column} changed but not found"
    transitions = list(NEXT_STATE_LPS)
    transitions[30] = 22
    assert table_faults(RANGE_LPS, transitions)


# arithmetic coder

def test_bin_round_trip_reads_exactly_the_written_bits():
    rng = random.Random(7)
    for trial in range(200):
        count = rng.randrange(1, 400)
        skew = rng.random()
        values = [int(rng.random() < skew) for _ in range(count)]
        choices = [rng.randrange(16) for _ in range(count)]
        encoder = BinEncoder()
        contexts = [[0, 0] for _ in range(16)]
        for value, choice in zip(values, choices):
            encoder.encode(contexts[choice], value)
        encoder.flush()

        bits = iter(encoder.bits)
        read = [0]

        def next_bit():
            read[0] += 1
            return next(bits)

        decoder = BinDecoder(next_bit)
        contexts = [[0, 0] for _ in range(16)]
        decoded = [decoder.decode(contexts[choice]) for choice in choices]
        assert decoded == values, f"trial {trial}"
        assert read[0] == len(encoder.bits), f"trial {trial}"


# round trips

def test_round_trip_random_trees():
    rng = random.Random(3)
    for trial in range(30):
        depth = rng.randrange(2, 22)
        split = rng.randrange(0, depth)
        split = max(split, depth - 7)
        points = random_points(rng, split, depth, rng.randrange(1, 9), rng.randrange(1, 60))
        lane_segments, expected = encode_slice(points, split, depth)
        results = decode_stream(slice_beats(depth, split, lane_segments))
        assert len(results) == 1 and not results[0].failed, f"trial {trial}"
        assert results[0].points == expected, f"trial {trial}"

        # the decoder reads each codeword to its last bit and no further
        written = {segment.index: segment.bits for segments in lane_segments for segment in segments}
        assert {subtree.index: subtree.bits for subtree in results[0].subtrees} == written


def test_corrupted_payload_changes_the_result():
    beats, expected = small_slice(5)
    results = decode_stream(beats)
    assert results[0].points == expected

    # second payload beat of the slice, behind the header and the dealing beat
    changed = list(beats)
    word, last = changed[4]
    changed[4] = (word ^ (1 << 37), last)
    results = decode_stream(changed)
    assert results[0].failed or results[0].points != expected


def test_dealing_follows_lane_order_and_need():
    rng = random.Random(9)
    points = random_points(rng, 4, 9, 8, 40)
    lane_segments, _ = encode_slice(points, 4, 9)
    streams = [lane_stream(segments) for segments in lane_segments]
    for stream in streams:
        needs = [need for need, word in stream]
        assert needs == sorted(needs)
    order = deal_order(streams)
    for lane, stream in enumerate(streams):
        assert [word for dealt, word in order if dealt == lane] == [word for need, word in stream]


def test_lane_loads_differ_by_at_most_one_segment():
    rng = random.Random(17)
    for trial in range(10):
        points = random_points(rng, 4, 9, rng.randrange(6, 30), rng.randrange(5, 60))
        lane_segments, _ = encode_slice(points, 4, 9)
        loads = [sum(decode_cycles(segment) for segment in segments) for segments in lane_segments]
        largest = max(decode_cycles(segment) for segments in lane_segments for segment in segments)
        assert max(loads) - min(loads) <= largest, f"trial {trial}: loads {loads}"
        for segments in lane_segments:
            assert [segment.index for segment in segments] == sorted(segment.index for segment in segments)


def test_unread_payload_beats_are_skipped():
    rng = random.Random(19)
    points = random_points(rng, 3, 7, 10, 20)
    lane_segments, expected = encode_slice(points, 3, 7)
    for lane, segments in enumerate(lane_segments):
        segments[0] = padded(segments[0], 1 + lane)
        segments[-1] = padded(segments[-1], 2)
    results = decode_stream(slice_beats(7, 3, lane_segments))
    assert not results[0].failed and results[0].points == expected

    # every padded codeword ends a whole beat before its payload
    payload = {segment.index: len(segment.beats) for segments in lane_segments for segment in segments}
    ends = {segment.index for segments in lane_segments for segment in (segments[0], segments[-1])}
    for subtree in results[0].subtrees:
        if subtree.index in ends:
            assert subtree.bits <= 128 * (payload[subtree.index] - 1), f"subtree {subtree.index}"


def test_full_last_run_and_empty_lane():
    rng = random.Random(23)
    points = random_points(rng, 3, 7, 6, 20)
    lane_segments, expected = encode_slice(points, 3, 7, lanes=3)
    lane_segments.insert(1, [])
    payload = sum(len(segment.beats) + 1 for segments in lane_segments for segment in segments)
    lane_segments[0][-1] = padded(lane_segments[0][-1], -payload % RUN_LENGTH)
    beats = slice_beats(7, 3, lane_segments)
    assert (len(beats) - 1) % (RUN_LENGTH + 1) == 0
    results = decode_stream(beats)
    assert not results[0].failed and results[0].points == expected
    assert results[0].lengths[1] == 0


# occupancy map

def test_map_reads_follow_the_last_block_written():
    rng = random.Random(13)
    for trial in range(20):
        depth = 9
        nodes = sorted({(rng.randrange(64), rng.randrange(40), rng.randrange(40)) for _ in range(150)},
                       key=morton)
        occupancy = OccupancyMap()
        occupancy.write_level(nodes, depth)
        present = set(nodes)
        for _ in range(300):
            cell = (rng.randrange(64), rng.randrange(40), rng.randrange(40))
            address = OccupancyMap.address(*cell, depth)

            # the last block in Morton order with the same address decides the bit
            owners = [node for node in nodes if OccupancyMap.address(*node, depth) == address]
            if not owners:
                expected = 0
            else:
                block = tuple(coordinate >> 2 for coordinate in owners[-1])
                shifted = tuple((block[axis] << 2) | (cell[axis] & 3) for axis in range(3))
                expected = int(shifted in present)
            assert occupancy.read(*cell, depth) == expected, f"trial {trial} cell {cell}"


def test_stale_map_words_would_change_the_decode():
    """A lane that kept map words from its previous subtree fails the first slice of the subtrees case."""
    case = make_cases.subtrees()
    beats = [beat for piece in case.slices for beat in piece.beats]
    expected = decode_stream(beats)
    shared = OccupancyMap()

    class StaleMap(OccupancyMap):
        def __init__(self):
            self.__dict__ = shared.__dict__

        def clear_all(self):
            pass

    original = ogd_model.OccupancyMap
    ogd_model.OccupancyMap = StaleMap
    try:
        results = decode_stream(beats)
    finally:
        ogd_model.OccupancyMap = original

    # The first slice places a root beside each lane's last inner block with D-S odd. The surface
    # slices meet a stale word only by chance.
    good, stale = expected[0], results[0]
    assert (good.depth - good.split) % 2
    assert stale.failed or stale.points != good.points


# stream errors

def test_error_marker():
    beats, expected = small_slice()
    results = decode_stream(junk_beats(3) + beats)
    assert [result.causes for result in results] == [1 << ERROR_MARKER, 0]
    assert results[1].points == expected


def test_error_header():
    for fields in (dict(depth=0), dict(depth=22), dict(split=7), dict(lanes=3), dict(spare_low=2),
                   dict(spare_high=4)):
        beats, _ = small_slice(header=fields)
        assert only_cause(beats) == 1 << ERROR_HEADER, fields

    # a length for the absent lane of a three-lane block
    beats, _ = small_slice(lanes=3)
    assert decode_stream(beats, lanes=3)[0].causes == 0
    word, last = beats[0]
    beats[0] = (word | (1 << 96), last)
    assert decode_stream(beats, lanes=3)[0].causes == 1 << ERROR_HEADER


def test_error_dealing():
    rng = random.Random(1)
    points = random_points(rng, 3, 7, 4, 12)
    lane_segments, _ = encode_slice(points, 3, 7)
    order = deal_order([lane_stream(segments) for segments in lane_segments])
    other = (order[-1][0] + 1) % 4
    assert only_cause(slice_beats(7, 3, lane_segments, misdeal=(len(order) - 1, other))) == 1 << ERROR_DEALING

    # a lane absent from a three-lane block
    lane_segments, _ = encode_slice(points, 3, 7, lanes=3)
    beats = slice_beats(7, 3, lane_segments, lanes=3, misdeal=(0, 3))
    assert decode_stream(beats, lanes=3)[0].causes == 1 << ERROR_DEALING


def test_error_length():
    beats, expected = small_slice()
    early = small_slice(early_last=len(beats) // 2)[0]
    late = small_slice(late_last=3)[0]
    for broken in (early, late):
        results = decode_stream(broken + beats)
        assert [result.causes for result in results] == [1 << ERROR_LENGTH, 0]
        assert results[1].points == expected


def test_error_segment():
    rng = random.Random(1)
    points = random_points(rng, 3, 7, 4, 12)
    for change in (dict(payload=99), dict(header_root=(8, 0, 0)), dict(header_index=300)):
        lane_segments, _ = encode_slice(points, 3, 7)
        lane_segments[0][0] = replace(lane_segments[0][0], **change)
        assert only_cause(slice_beats(7, 3, lane_segments)) == 1 << ERROR_SEGMENT, change


def test_error_level():
    points = [(2 * x, 2 * y, 2 * z) for x in range(8) for y in range(8) for z in range(4)] + [(0, 0, 8)]
    lane_segments, _ = encode_slice(points, 3, 7, check=False)
    assert only_cause(slice_beats(7, 3, lane_segments)) == 1 << ERROR_LEVEL

    # 256 nodes on a depth is allowed
    lane_segments, expected = encode_slice(points[:-1], 3, 7)
    assert decode_stream(slice_beats(7, 3, lane_segments))[0].points == expected


def test_error_bits():
    rng = random.Random(1)
    points = random_points(rng, 3, 7, 4, 12)
    lane_segments, _ = encode_slice(points, 3, 7)
    lane_segments[2][0] = truncated(lane_segments[2][0])
    assert only_cause(slice_beats(7, 3, lane_segments)) == 1 << ERROR_BITS


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
