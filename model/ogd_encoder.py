"""Reference encoder of the Diopside-OGD stream, with the faults that the error tests need."""

from dataclasses import dataclass, replace

from ogd_model import (
    BEAT_BITS,
    LANES,
    LEVEL_LIMIT,
    MARKER,
    NEXT_STATE_LPS,
    POP_BITS,
    RANGE_LPS,
    RUN_LENGTH,
    SubtreeResult,
    walk_subtree,
)


class BinEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.first = True
        self.outstanding = 0
        self.bits = []

    def put(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        while self.outstanding:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        shifts = 0
        while self.range < 256:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1
            shifts += 1
        return shifts

    def encode(self, context, value):
        """Code one bin and return how many bits the decoder reads for it."""
        state, mps = context
        lps_range = RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if value != mps:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = NEXT_STATE_LPS[state]
        else:
            context[0] = min(state + 1, 62)
        return self.renormalize()

    def flush(self):
        self.range = 2
        self.renormalize()
        self.put((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)


def occupancy_bytes(points, split, depth):
    """Occupancy byte of every node above the points, keyed by (depth, node)."""
    table = {}
    current = set(points)
    for level_depth in range(depth - 1, split - 1, -1):
        parents = {}
        for x, y, z in current:
            parent = (x >> 1, y >> 1, z >> 1)
            child = (x & 1) | ((y & 1) << 1) | ((z & 1) << 2)
            parents[parent] = parents.get(parent, 0) | (1 << child)
        for node, byte in parents.items():
            table[(level_depth, node)] = byte
        current = set(parents)
    return table


def pack_beats(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        word = 0
        for offset, bit in enumerate(bits[start:start + BEAT_BITS]):
            word |= bit << offset
        beats.append(word)
    return beats


@dataclass
class Segment:
    index: int
    root: tuple
    beats: list
    needs: list
    bins: int
    nodes: int
    bits: int
    levels: int
    marks: list
    payload: int = None
    header_root: tuple = None
    header_index: int = None

    def header_word(self):
        x, y, z = self.header_root if self.header_root is not None else self.root
        payload = self.payload if self.payload is not None else len(self.beats)
        index = self.header_index if self.header_index is not None else self.index
        return x | (y << 21) | (z << 42) | (payload << 64) | (index << 80)


def encode_subtree(points, root, index, split, depth, check=True):
    """Encode the subtree of root (at depth split) that holds the given points at depth depth."""
    shift = depth - split
    for x, y, z in points:
        if (x >> shift, y >> shift, z >> shift) != tuple(root):
            raise ValueError(f"point {(x, y, z)} lies outside subtree {root}")

    table = occupancy_bytes(points, split, depth)
    encoder = BinEncoder()
    read = [9]
    node_marks = []

    def decide(context, node, level_depth, child):
        value = (table.get((level_depth, node), 0) >> child) & 1
        read[0] += encoder.encode(context, value)
        return value

    def node_start(bins):
        node_marks.append((bins, read[0]))

    result = SubtreeResult(index)
    walk_subtree(tuple(root), split, depth, decide, result, node_start, LEVEL_LIMIT if check else None)
    encoder.flush()
    if len(encoder.bits) != read[0]:
        raise AssertionError("codeword length differs from the bits the decoder reads")

    beats = pack_beats(encoder.bits)
    needs = beat_needs(node_marks, result.bins, len(beats))
    return Segment(index, tuple(root), beats, needs, result.bins, result.nodes, len(encoder.bits), result.levels,
                   node_marks)


def beat_needs(node_marks, bins, count):
    """Lane-local bin count at which each of count payload beats is first needed."""

    # A node is popped once the lane holds POP_BITS unread bits, so that is when a beat is first needed.
    needs = []
    for beat in range(count):
        first_bit = beat * BEAT_BITS
        needs.append(next((start for start, position in node_marks if position + POP_BITS > first_bit), bins))
    return needs


def truncated(segment):
    """The segment with its last payload beat dropped, so the decoder reads past its payload."""
    return replace(segment, beats=segment.beats[:-1], needs=segment.needs[:-1])


def padded(segment, count):
    """The segment with count filler beats after its codeword, which the lane skips unread."""
    beats = segment.beats + [word for word, last in junk_beats(count, seed=segment.index + 1)]
    return replace(segment, beats=beats, needs=beat_needs(segment.marks, segment.bins, len(beats)))


def lane_stream(segments):
    """Beats of one lane substream, each with the lane-local bin count at which it is first needed."""
    stream = []
    bins = 0
    for segment in segments:
        stream.append((bins, segment.header_word()))
        for need, word in zip(segment.needs, segment.beats):
            stream.append((bins + need, word))
        bins += segment.bins
    return stream


def deal_order(streams):
    order = []
    for lane, stream in enumerate(streams):
        for position, (need, word) in enumerate(stream):
            order.append((need, lane, position, word))
    order.sort()
    return [(lane, word) for need, lane, position, word in order]


def header_word(depth, split, lengths, lanes=LANES, marker=MARKER, spare_low=0, spare_high=0):
    word = marker | (depth << 32) | (split << 37) | (lanes << 42) | (spare_low << 45) | (spare_high << 112)
    for lane, length in enumerate(lengths):
        word |= length << (48 + 16 * lane)
    return word


def slice_beats(depth, split, lane_segments, lanes=LANES, header=None, misdeal=None, early_last=None,
                late_last=0):
    """Beats (tdata, tlast) of one slice.

    header overrides fields of the slice header. misdeal = (payload beat, lane) names another lane in that
    beat's dealing entry. early_last puts tlast on that beat and drops the rest. late_last moves tlast
    that many filler beats later.
    """
    streams = [lane_stream(segments) for segments in lane_segments]
    streams += [[] for _ in range(4 - len(streams))]
    fields = dict(depth=depth, split=split, lengths=[len(stream) for stream in streams], lanes=lanes)
    fields.update(header or {})
    beats = [[header_word(**fields), False]]

    order = deal_order(streams)
    if misdeal is not None:
        position, lane = misdeal
        order[position] = (lane, order[position][1])

    # runs of payload beats behind their dealing beats
    for start in range(0, len(order), RUN_LENGTH):
        run = order[start:start + RUN_LENGTH]
        dealing = 0
        for entry, (lane, word) in enumerate(run):
            dealing |= lane << (2 * entry)
        beats.append([dealing, False])
        beats.extend([word, False] for lane, word in run)

    if early_last is not None:
        beats = beats[:early_last + 1]
    if late_last:
        beats.extend([0, False] for _ in range(late_last))
    beats[-1][1] = True
    return [tuple(beat) for beat in beats]


def junk_beats(count, seed=1):
    """Beats without the marker, the last with tlast."""
    beats = []
    value = seed
    for position in range(count):
        value = (value * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        word = (value << 64) | (value ^ 0x5A5A5A5A5A5A5A5A)
        if word & 0xFFFFFFFF == MARKER:
            word ^= 1
        beats.append((word, position == count - 1))
    return beats


def subtree_roots(points, split, depth):
    """Group points by their root at depth split, roots in Morton order."""
    shift = depth - split
    groups = {}
    for x, y, z in points:
        groups.setdefault((x >> shift, y >> shift, z >> shift), []).append((x, y, z))
    return sorted(groups.items(), key=lambda item: morton(item[0]))


def morton(node):
    code = 0
    for bit in range(21):
        for axis in range(3):
            code |= ((node[axis] >> bit) & 1) << (3 * bit + axis)
    return code


# Lane cycles: 8 bins a node, and the lane's measured costs of a depth swap and of a subtree start
NODE_CYCLES = 8
DEPTH_CYCLES = 9
SUBTREE_CYCLES = 8


def decode_cycles(segment):
    return NODE_CYCLES * segment.nodes + DEPTH_CYCLES * segment.levels + SUBTREE_CYCLES


def assign_lanes(segments, lanes=LANES):
    """Give the costliest segment first to the least loaded lane, then keep index order within a lane."""
    lane_segments = [[] for _ in range(lanes)]
    load = [0] * lanes
    for segment in sorted(segments, key=lambda segment: (-decode_cycles(segment), segment.index)):
        lane = min(range(lanes), key=lambda candidate: (load[candidate], candidate))
        lane_segments[lane].append(segment)
        load[lane] += decode_cycles(segment)
    for segments_of_lane in lane_segments:
        segments_of_lane.sort(key=lambda segment: segment.index)
    return lane_segments


def lane_bound(lane_segments):
    """Nodes per 1,000 cycles if every lane ran at its cycle cost with no stall."""
    nodes = sum(segment.nodes for segments in lane_segments for segment in segments)
    busiest = max(sum(decode_cycles(segment) for segment in segments) for segments in lane_segments)
    return 1000 * nodes / busiest if busiest else 0.0
