# Mistley-TME reference model

from dataclasses import dataclass, field

import numpy as np

SEARCH_X = 6
SEARCH_Y = 4
CANDIDATES_X = 2 * SEARCH_X + 1
CANDIDATES_Y = 2 * SEARCH_Y + 1
BLOCK = 16
CTU = 64
WINDOW_WIDTH = 32
WINDOW_ROWS = 24
RANGE_X = 32
RANGE_Y = 16
CENTER_X_LIMITS = (-8186, 8185)
CENTER_Y_LIMITS = (-8188, 8187)
MAX_DISTANCE = 8

KIND_PASSED = 0
KIND_THRESHOLD = 1
KIND_RANGE = 2
KIND_FALLBACK = 3
KIND_NAMES = {0: "passed", 1: "threshold", 2: "range", 3: "fallback"}


# Bit helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clip(low, high, value):
    return max(low, min(high, value))


def c_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


# Picture parameters

@dataclass
class PictureParams:
    target_dist: int
    sad_threshold: int
    width_ctus: int
    height_blocks: int
    start_row: int = 0

    @property
    def width(self):
        return CTU * self.width_ctus

    @property
    def height(self):
        return BLOCK * self.height_blocks

    @property
    def ctu_rows(self):
        return (self.height_blocks + 3) // 4

    def check(self):
        if not (1 <= abs(self.target_dist) <= MAX_DISTANCE):
            raise ValueError(f"TARGET_DIST {self.target_dist} is rejected")
        if not (1 <= self.width_ctus <= 30 and 1 <= self.height_blocks <= 136):
            raise ValueError("TILE_SIZE is rejected")
        if not (0 <= self.start_row < self.ctu_rows):
            raise ValueError("START_ROW is beyond the last CTU row")
        if not (0 <= self.sad_threshold <= 0xFFFF):
            raise ValueError("SAD_THRESHOLD is 16 bits")

    def register_values(self):
        return {
            "TARGET_DIST": to_unsigned(self.target_dist, 5),
            "SAD_THRESHOLD": self.sad_threshold,
            "TILE_SIZE": self.width_ctus | (self.height_blocks << 16),
            "START_ROW": self.start_row,
        }


@dataclass
class BlockPosition:
    ctu_row: int
    ctu_x: int
    number: int
    index: int
    x: int
    y: int


def rows_in_ctu(params, ctu_row):
    return min(4, params.height_blocks - 4 * ctu_row)


def picture_blocks(params):
    for ctu_row in range(params.start_row, params.ctu_rows):
        blocks_per_ctu = 4 * rows_in_ctu(params, ctu_row)
        for ctu_x in range(params.width_ctus):
            for number in range(blocks_per_ctu):
                yield BlockPosition(
                    ctu_row=ctu_row,
                    ctu_x=ctu_x,
                    number=number,
                    index=ctu_x * blocks_per_ctu + number,
                    x=CTU * ctu_x + BLOCK * (number % 4),
                    y=CTU * ctu_row + BLOCK * (number // 4),
                )


# Field entries

@dataclass
class FieldEntry:
    mv_x: int = 0
    mv_y: int = 0
    td: int = 0
    inter: bool = False

    def pack(self):
        return (to_unsigned(self.mv_x, 16)
                | to_unsigned(self.mv_y, 16) << 16
                | to_unsigned(self.td, 5) << 32
                | int(self.inter) << 37)

    @staticmethod
    def unpack(word):
        return FieldEntry(
            mv_x=to_signed(word, 16),
            mv_y=to_signed(word >> 16, 16),
            td=to_signed(word >> 32, 5),
            inter=bool(word >> 37 & 1),
        )


# HEVC temporal scaling

def distance_scale_factor(td, tb):
    tx = c_divide(16384 + (abs(td) >> 1), td)
    return clip(-4096, 4095, (tb * tx + 32) >> 6)


def scale_component(mv, dsf):
    product = dsf * mv
    sign = -1 if product < 0 else 1
    return clip(-32768, 32767, sign * ((abs(product) + 127) >> 8))


def scale_vector(entry, tb):
    if not entry.inter or entry.td == 0:
        return 0, 0
    if entry.td == tb:
        return entry.mv_x, entry.mv_y
    dsf = distance_scale_factor(entry.td, tb)
    return scale_component(entry.mv_x, dsf), scale_component(entry.mv_y, dsf)


def fallback_center(entry, tb):
    scaled_x, scaled_y = scale_vector(entry, tb)
    center_x = clip(*CENTER_X_LIMITS, (scaled_x + 2) >> 2)
    center_y = clip(*CENTER_Y_LIMITS, (scaled_y + 2) >> 2)
    return center_x, center_y


# Window fetch and search

def window_corner(block_x, block_y, center_x, center_y):
    left = block_x + center_x - SEARCH_X
    top = block_y + center_y - SEARCH_Y
    return left & ~3, top, left & 3


def fetch_window(picture, x, y):
    height, width = picture.shape
    columns = np.clip(np.arange(x, x + WINDOW_WIDTH), 0, width - 1)
    rows = np.clip(np.arange(y, y + WINDOW_ROWS), 0, height - 1)
    return picture[np.ix_(rows, columns)]


def sad_window(window, col_offset, block):
    reference = window.astype(np.int32)
    current = block.astype(np.int32)
    sads = np.zeros((CANDIDATES_Y, CANDIDATES_X), dtype=np.int64)
    for row in range(CANDIDATES_Y):
        for column in range(CANDIDATES_X):
            left = col_offset + column
            patch = reference[row:row + BLOCK, left:left + BLOCK]
            sads[row, column] = np.abs(patch - current).sum()
    return sads


def candidate_key(sad, center_x, center_y, dx, dy):
    x = center_x + dx
    y = center_y + dy
    raster = (dy + SEARCH_Y) * CANDIDATES_X + (dx + SEARCH_X)
    return sad, abs(x) + abs(y), raster


def best_candidate(sads, center_x, center_y):
    best = None
    for dy in range(-SEARCH_Y, SEARCH_Y + 1):
        for dx in range(-SEARCH_X, SEARCH_X + 1):
            sad = int(sads[dy + SEARCH_Y, dx + SEARCH_X])
            key = candidate_key(sad, center_x, center_y, dx, dy)
            if best is None or key < best[0]:
                best = (key, dx, dy)
    key, dx, dy = best
    return key[0], center_x + dx, center_y + dy


# Port words

def pack_request(x, y, distance, block_index, buffer=0):
    return (to_unsigned(x, 15)
            | to_unsigned(y, 15) << 15
            | to_unsigned(distance, 5) << 30
            | (buffer & 3) << 35
            | (block_index & 0x1FF) << 37)


def unpack_request(word):
    return {
        "x": to_signed(word, 15),
        "y": to_signed(word >> 15, 15),
        "distance": to_signed(word >> 30, 5),
        "buffer": word >> 35 & 3,
        "index": word >> 37 & 0x1FF,
    }


def pack_result(vector_x, vector_y, sad, block_index, hop, kind, last):
    return (to_unsigned(4 * vector_x, 16)
            | to_unsigned(4 * vector_y, 16) << 16
            | (sad & 0xFFFF) << 32
            | (block_index & 0x1FF) << 48
            | (hop & 0xF) << 57
            | (kind & 3) << 61
            | int(last) << 63)


def unpack_result(word):
    return {
        "mv_x": to_signed(word, 16),
        "mv_y": to_signed(word >> 16, 16),
        "sad": word >> 32 & 0xFFFF,
        "index": word >> 48 & 0x1FF,
        "hop": word >> 57 & 0xF,
        "kind": word >> 61 & 3,
        "last": word >> 63 & 1,
    }


# Block chain

@dataclass
class Hop:
    number: int
    distance: int
    center_x: int
    center_y: int
    sad: int
    vector_x: int
    vector_y: int
    kind: int
    last: bool
    sads: np.ndarray = None


@dataclass
class BlockTrace:
    position: BlockPosition
    entry: FieldEntry
    hops: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    results: list = field(default_factory=list)

    @property
    def fallback(self):
        return self.hops[-1].kind == KIND_FALLBACK

    @property
    def cause(self):
        return self.hops[-2].kind if self.fallback else KIND_PASSED


def search_hop(pictures, position, distance, center_x, center_y):
    x, y, col_offset = window_corner(position.x, position.y, center_x, center_y)
    window = fetch_window(pictures[distance], x, y)
    current = pictures[0][position.y:position.y + BLOCK, position.x:position.x + BLOCK]
    sads = sad_window(window, col_offset, current)
    sad, vector_x, vector_y = best_candidate(sads, center_x, center_y)
    request = pack_request(x, y, distance, position.index)
    return request, sads, sad, vector_x, vector_y


def run_block(pictures, params, position, entry):
    trace = BlockTrace(position=position, entry=entry)
    target = params.target_dist
    step = 1 if target > 0 else -1
    center_x, center_y = 0, 0

    def record(number, distance, center, request, sads, sad, vector_x, vector_y, kind, last):
        hop = Hop(number, distance, center[0], center[1], sad, vector_x, vector_y, kind, last, sads)
        trace.hops.append(hop)
        trace.requests.append(request)
        trace.results.append(pack_result(vector_x, vector_y, sad, position.index, number, kind, last))

    # Chain hops
    for number in range(1, abs(target) + 1):
        distance = step * number
        request, sads, sad, vector_x, vector_y = search_hop(pictures, position, distance, center_x, center_y)
        if sad > params.sad_threshold:
            kind = KIND_THRESHOLD
        elif abs(vector_x) > RANGE_X or abs(vector_y) > RANGE_Y:
            kind = KIND_RANGE
        else:
            kind = KIND_PASSED
        last = kind == KIND_PASSED and number == abs(target)
        record(number, distance, (center_x, center_y), request, sads, sad, vector_x, vector_y, kind, last)
        if kind != KIND_PASSED:
            break
        center_x, center_y = vector_x, vector_y
    else:
        return trace

    # Fallback hop
    center = fallback_center(entry, target)
    request, sads, sad, vector_x, vector_y = search_hop(pictures, position, target, *center)
    record(number + 1, target, center, request, sads, sad, vector_x, vector_y, KIND_FALLBACK, True)
    return trace


def run_picture(pictures, params, field_words):
    params.check()
    positions = list(picture_blocks(params))
    if len(field_words) != len(positions):
        raise ValueError(f"field has {len(field_words)} entries, picture has {len(positions)} blocks")
    for distance in used_distances(params.target_dist):
        if pictures[distance].shape != (params.height, params.width):
            raise ValueError(f"picture at distance {distance} is not {params.width}x{params.height}")
    return [run_block(pictures, params, position, FieldEntry.unpack(word))
            for position, word in zip(positions, field_words)]


def used_distances(target_dist):
    step = 1 if target_dist > 0 else -1
    return [0] + [step * hop for hop in range(1, abs(target_dist) + 1)]
