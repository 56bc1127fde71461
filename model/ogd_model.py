"""Reference decoder of the Diopside-OGD stream."""

import zlib
from dataclasses import dataclass, field

MARKER = 0x4F474431
MAX_DEPTH = 21
LEVEL_LIMIT = 256
INDEX_LIMIT = 256
RUN_LENGTH = 64
BEAT_BITS = 128
POP_BITS = 96
LANES = 4

ERROR_MARKER = 0
ERROR_HEADER = 1
ERROR_DEALING = 2
ERROR_LENGTH = 3
ERROR_SEGMENT = 4
ERROR_LEVEL = 5
ERROR_BITS = 6
ERROR_NAMES = ("marker", "header", "dealing", "length", "segment", "level", "bits")

# ITU-T H.264 Table 9-44, rangeTabLPS[pStateIdx][qCodIRangeIdx]
RANGE_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

# ITU-T H.264 Table 9-45, transIdxLPS[pStateIdx]
NEXT_STATE_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)

# CRC-32 of both tables as bytes, row by row, range table first
TABLE_CRC = 0x7B520CE9


def bits_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def table_faults(range_lps=RANGE_LPS, next_state_lps=NEXT_STATE_LPS):
    """Return a list of reasons why the two tables differ from the standard."""
    faults = []
    if len(range_lps) != 64 or any(len(row) != 4 for row in range_lps):
        return ["range table is not 64x4"]
    if len(next_state_lps) != 64:
        return ["transition table does not have 64 entries"]

    # shape of the standard tables
    for state in range(63):
        row = range_lps[state]
        if any(row[q] >= row[q + 1] for q in range(3)):
            faults.append(f"range row {state} not rising with the range quantizer")
        if state > 0 and any(row[q] > range_lps[state - 1][q] for q in range(4)):
            faults.append(f"range row {state} above row {state - 1}")
        if next_state_lps[state] > state:
            faults.append(f"transition {state} moves up")
    if tuple(range_lps[63]) != (2, 2, 2, 2) or next_state_lps[63] != 63:
        faults.append("state 63 is not the terminating state")

    # exact contents
    data = bytes(value for row in range_lps for value in row) + bytes(next_state_lps)
    if zlib.crc32(data) != TABLE_CRC:
        faults.append("table checksum differs")
    return faults


def point_word(node):
    x, y, z = node
    return (z << 42) | (y << 21) | x


def child_of(node, child):
    x, y, z = node
    return (2 * x + (child & 1), 2 * y + ((child >> 1) & 1), 2 * z + ((child >> 2) & 1))


class StreamError(Exception):
    def __init__(self, cause):
        super().__init__(ERROR_NAMES[cause])
        self.cause = cause


class InputEnded(Exception):
    """The lane needs a beat that the slice did not deliver, so it waits."""


class BinDecoder:
    def __init__(self, read_bit):
        self.read_bit = read_bit
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | read_bit()

    def decode(self, context):
        state, mps = context
        lps_range = RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = NEXT_STATE_LPS[state]
        else:
            value = mps
            context[0] = min(state + 1, 62)

        # renormalization
        while self.range < 256:
            self.range <<= 1
            self.offset = ((self.offset << 1) | self.read_bit()) & 0x1FF
        return value


class OccupancyMap:
    HALF = 128

    def __init__(self):
        self.words = [0] * (2 * self.HALF)
        self.valid = [False] * (2 * self.HALF)
        self.alias_reads = 0
        self.owner = [None] * (2 * self.HALF)

    @staticmethod
    def address(x, y, z, depth):
        parity = depth & 1
        return (parity << 7) | (((z >> 2) & 3) << 5) | (((y >> 2) & 3) << 3) | ((x >> 2) & 7)

    @staticmethod
    def cell(x, y, z):
        low = (x & 1) | ((y & 1) << 1) | ((z & 1) << 2)
        high = ((x >> 1) & 1) | (((y >> 1) & 1) << 1) | (((z >> 1) & 1) << 2)
        return (high << 3) | low

    def clear(self, depth):
        start = (depth & 1) * self.HALF
        for address in range(start, start + self.HALF):
            self.valid[address] = False

    def clear_all(self):
        self.clear(0)
        self.clear(1)

    def read(self, x, y, z, depth):
        address = self.address(x, y, z, depth)
        if not self.valid[address]:
            return 0
        if self.owner[address] != (x >> 2, y >> 2, z >> 2):
            self.alias_reads += 1
        return (self.words[address] >> self.cell(x, y, z)) & 1

    def write_level(self, nodes, depth):
        """Write the nodes of one depth, given in Morton order, one whole word per block run."""
        block = None
        word = 0
        for x, y, z in nodes:
            here = (x >> 2, y >> 2, z >> 2)
            if here != block:
                if block is not None:
                    self.write_word(block, word, depth)
                block = here
                word = 0
            word |= 1 << self.cell(x, y, z)
        if block is not None:
            self.write_word(block, word, depth)

    def write_word(self, block, word, depth):
        address = self.address(block[0] << 2, block[1] << 2, block[2] << 2, depth)
        self.words[address] = word
        self.valid[address] = True
        self.owner[address] = block


def neighbor_bits(occupancy, node, depth):
    top = (1 << depth) - 1
    neighbors = []
    for axis in range(3):
        for step in (-1, 1):
            cell = list(node)
            cell[axis] += step
            if 0 <= cell[axis] <= top:
                neighbors.append(occupancy.read(cell[0], cell[1], cell[2], depth))
            else:
                neighbors.append(0)
    return neighbors


def context_index(child, neighbors, prior):
    count = 0
    agree = 0
    for axis in range(3):
        side = (child >> axis) & 1
        minus = neighbors[2 * axis]
        plus = neighbors[2 * axis + 1]
        count += plus if side else minus
        if minus != plus and side == plus:
            agree += 1
    return (child << 5) | (count << 3) | (agree << 1) | prior


@dataclass
class SubtreeResult:
    index: int
    points: list = field(default_factory=list)
    nodes: int = 0
    bins: int = 0
    bits: int = 0
    levels: int = 0
    alias_reads: int = 0


def walk_subtree(root, split, depth, decide, result, node_start=None, level_limit=LEVEL_LIMIT):
    """Walk a subtree breadth-first as a lane does, asking decide(context, node, depth, child) for each bin.

    The decoder and the encoder share this walk, so both form every context from the same map.
    """
    contexts = [[0, 0] for _ in range(256)]
    occupancy = OccupancyMap()
    occupancy.clear_all()
    occupancy.write_level([root], split)
    level = [root]

    for level_depth in range(split, depth):
        result.levels += 1
        occupancy.clear(level_depth + 1)
        last = level_depth + 1 == depth
        children = []
        for node in level:
            if node_start is not None:
                node_start(result.bins)
            neighbors = neighbor_bits(occupancy, node, level_depth)
            prior = 0
            for child in range(8):
                bit = decide(contexts[context_index(child, neighbors, prior)], node, level_depth, child)
                result.bins += 1
                if not bit:
                    continue
                prior = 1
                if last:
                    result.points.append(point_word(child_of(node, child)))
                else:
                    children.append(child_of(node, child))
                    if level_limit is not None and len(children) > level_limit:
                        raise StreamError(ERROR_LEVEL)
            result.nodes += 1

        if not last:
            occupancy.write_level(children, level_depth + 1)
        level = children
        if not level:
            break

    result.alias_reads = occupancy.alias_reads
    return result


class SegmentBits:
    """Bit source of one segment, from the payload beats that reached the lane."""

    def __init__(self, beats, payload):
        self.beats = beats
        self.payload = payload
        self.position = 0

    def __call__(self):
        if self.position >= BEAT_BITS * self.payload:
            raise StreamError(ERROR_BITS)
        beat = self.position // BEAT_BITS
        if beat >= len(self.beats):
            raise InputEnded()
        bit = (self.beats[beat] >> (self.position % BEAT_BITS)) & 1
        self.position += 1
        return bit


def decode_subtree(beats, payload, root, index, split, depth):
    bits = SegmentBits(beats, payload)
    decoder = BinDecoder(bits)
    result = SubtreeResult(index)
    walk_subtree(root, split, depth, lambda context, node, level_depth, child: decoder.decode(context), result)
    result.bits = bits.position
    return result


def segment_fields(word):
    root = (bits_of(word, 0, 21), bits_of(word, 21, 21), bits_of(word, 42, 21))
    return root, bits_of(word, 64, 16), bits_of(word, 80, 16)


@dataclass
class LaneResult:
    subtrees: list = field(default_factory=list)
    cause: int = None


def decode_lane(beats, length, split, depth):
    """Decode the beats dealt to one lane. Stops at its first stream error or where its input ends."""
    lane = LaneResult()
    position = 0
    while position < length:
        if position >= len(beats):
            return lane
        root, payload, index = segment_fields(beats[position])

        # segment header checks
        if position + 1 + payload > length or index >= INDEX_LIMIT or max(root) >= (1 << split):
            lane.cause = ERROR_SEGMENT
            return lane

        payload_beats = beats[position + 1:position + 1 + payload]
        try:
            lane.subtrees.append(decode_subtree(payload_beats, payload, root, index, split, depth))
        except StreamError as error:
            lane.cause = error.cause
            return lane
        except InputEnded:
            return lane
        position += 1 + payload
    return lane


@dataclass
class SliceResult:
    causes: int = 0
    depth: int = 0
    split: int = 0
    lengths: tuple = ()
    beats: int = 0
    complete: bool = True
    lanes: list = field(default_factory=list)

    @property
    def failed(self):
        return self.causes != 0

    @property
    def subtrees(self):
        found = [subtree for lane in self.lanes for subtree in lane.subtrees]
        return sorted(found, key=lambda subtree: subtree.index)

    @property
    def points(self):
        return {subtree.index: subtree.points for subtree in self.subtrees}

    @property
    def nodes(self):
        return sum(subtree.nodes for subtree in self.subtrees)

    @property
    def point_count(self):
        return sum(len(subtree.points) for subtree in self.subtrees)

    def cause_names(self):
        return [ERROR_NAMES[bit] for bit in range(7) if (self.causes >> bit) & 1]


def header_fields(word):
    lengths = tuple(bits_of(word, 48 + 16 * lane, 16) for lane in range(4))
    return bits_of(word, 32, 5), bits_of(word, 37, 5), bits_of(word, 42, 3), lengths


def header_is_bad(word, lanes):
    depth, split, lane_count, lengths = header_fields(word)
    if depth == 0 or depth > MAX_DEPTH or split >= depth or lane_count != lanes:
        return True
    if any(lengths[lane] for lane in range(lanes, 4)):
        return True
    return bits_of(word, 45, 3) != 0 or bits_of(word, 112, 16) != 0


def run_count(payload_beats):
    return -(-payload_beats // RUN_LENGTH)


def decode_slice(beats, start, lanes=LANES):
    """Decode the slice whose first beat is beats[start]. Return the result and the next slice's start.

    The result carries every cause the model finds. The block stops at the first one it meets and
    aborts, so a test slice should hold one cause only.
    """
    result = SliceResult()

    def discard(position):
        while position < len(beats) and not beats[position][1]:
            position += 1
        if position >= len(beats):
            result.complete = False
        return min(position + 1, len(beats))

    word, last = beats[start]
    if bits_of(word, 0, 32) != MARKER:
        result.causes = 1 << ERROR_MARKER
        end = discard(start)
        result.beats = end - start
        return result, end
    if header_is_bad(word, lanes):
        result.causes = 1 << ERROR_HEADER
        end = discard(start)
        result.beats = end - start
        return result, end

    result.depth, result.split, _, result.lengths = header_fields(word)
    lengths = result.lengths[:lanes]
    payload_total = sum(lengths)
    slice_beats = 1 + run_count(payload_total) + payload_total
    remaining = list(lengths)
    dealt = [[] for _ in range(lanes)]

    # dispatcher
    position = start
    end = None
    entries = []
    run_left = 0
    payload_left = payload_total
    while end is None:
        if position >= len(beats):
            result.complete = False
            end = position
            break
        word, last = beats[position]
        final = position - start == slice_beats - 1
        if position > start:
            if run_left == 0:
                entries = [bits_of(word, 2 * entry, 2) for entry in range(RUN_LENGTH)]
                run_left = min(RUN_LENGTH, payload_left)
                entry = 0
            else:
                lane = entries[entry]
                entry += 1
                run_left -= 1
                payload_left -= 1
                if lane >= lanes or remaining[lane] == 0:
                    result.causes |= 1 << ERROR_DEALING
                else:
                    remaining[lane] -= 1
                    dealt[lane].append(word)

        # tlast checks
        if last and not final:
            result.causes |= 1 << ERROR_LENGTH
            end = position + 1
        elif final and not last:
            result.causes |= 1 << ERROR_LENGTH
            end = discard(position + 1)
        elif final:
            end = position + 1
        elif result.causes:
            end = discard(position + 1)
        position += 1

    result.beats = end - start

    # lanes
    for lane in range(lanes):
        outcome = decode_lane(dealt[lane], lengths[lane], result.split, result.depth)
        if outcome.cause is not None:
            result.causes |= 1 << outcome.cause
        result.lanes.append(outcome)
    return result, end


def decode_stream(beats, lanes=LANES):
    """Decode a list of (tdata, tlast) beats into one result per slice."""
    results = []
    position = 0
    while position < len(beats):
        result, position = decode_slice(beats, position, lanes)
        results.append(result)
    return results
