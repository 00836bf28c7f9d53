import dataclasses
from dataclasses import dataclass

TEXT = 0
GRAPHICS = 1
VIDEO = 2
CLASS_NAMES = ("text", "graphics", "video")

LABELS = 2048
BLOCK_SIZE = 16
BEATS = 32
ROWS = 144


@dataclass(frozen=True)
class Thresholds:
    video_colors: int = 64
    video_edges: int = 40
    text_colors: int = 8
    text_sharp: int = 16
    text_coverage: int = 128
    edge_level: int = 12
    sharp_level: int = 48
    video_width: int = 2
    video_height: int = 2

    def replace(self, **changes):
        return dataclasses.replace(self, **changes)


RESET_THRESHOLDS = Thresholds()


@dataclass
class Features:
    histogram: list
    distinct: int
    dominant: int
    coverage: int
    luma: list
    magnitudes: list

    @property
    def colours(self):
        return min(self.distinct, 255)

    def edges(self, thresholds):
        return count_at_least(self.magnitudes, 8 * thresholds.edge_level)

    def sharp(self, thresholds):
        return count_at_least(self.magnitudes, 8 * thresholds.sharp_level)

    def own_class(self, thresholds):
        return vote(self.colours, self.edges(thresholds), self.sharp(thresholds), self.coverage, thresholds)


@dataclass
class Record:
    column: int
    row: int
    frame: int
    desktop: int
    own_class: int
    region_class: int
    label: int
    unlabeled: bool
    last: bool

    @property
    def tdata(self):
        return (self.column
                | self.row << 8
                | self.frame << 16
                | self.desktop << 24
                | self.own_class << 28
                | self.region_class << 30
                | self.label << 32
                | int(self.unlabeled) << 43)

    @property
    def word(self):
        return int(self.last) << 64 | self.tdata


def count_at_least(values, limit):
    return sum(1 for value in values if value >= limit)


def unpack_beats(beats):
    if len(beats) != BEATS:
        raise ValueError(f"a block has {BEATS} beats, got {len(beats)}")
    pixels = [0] * (BLOCK_SIZE * BLOCK_SIZE)
    for beat, data in enumerate(beats):
        base = 16 * (beat >> 1) + 8 * (beat & 1)
        for lane in range(8):
            pixels[base + lane] = (data >> (24 * lane)) & 0xFFFFFF
    return pixels


def colour_bin(pixel):
    return (pixel >> 21 & 7) << 6 | (pixel >> 13 & 7) << 3 | (pixel >> 5 & 7)


def luma(pixel):
    return (2 * (pixel >> 16 & 0xFF) + 5 * (pixel >> 8 & 0xFF) + (pixel & 0xFF)) >> 3


def block_features(pixels):
    histogram = [0] * 512
    for pixel in pixels:
        index = colour_bin(pixel)
        if histogram[index] < 255:
            histogram[index] += 1

    distinct = sum(1 for count in histogram if count)
    coverage = max(histogram)
    dominant = histogram.index(coverage)

    y_values = [luma(pixel) for pixel in pixels]
    magnitudes = []
    for y in range(1, 15):
        above = 16 * (y - 1)
        here = 16 * y
        below = 16 * (y + 1)
        for x in range(1, 15):
            left = x - 1
            right = x + 1
            gx = ((y_values[above + right] + 2 * y_values[here + right] + y_values[below + right])
                  - (y_values[above + left] + 2 * y_values[here + left] + y_values[below + left]))
            gy = ((y_values[below + left] + 2 * y_values[below + x] + y_values[below + right])
                  - (y_values[above + left] + 2 * y_values[above + x] + y_values[above + right]))
            magnitudes.append(abs(gx) + abs(gy))

    return Features(histogram, distinct, dominant, coverage, y_values, magnitudes)


def vote(colours, edges, sharp, coverage, thresholds):
    if colours >= thresholds.video_colors and edges <= thresholds.video_edges:
        return VIDEO
    if (colours <= thresholds.text_colors
            and sharp >= thresholds.text_sharp
            and coverage >= thresholds.text_coverage):
        return TEXT
    return GRAPHICS


@dataclass
class _Block:
    column: int
    row: int
    frame: int
    desktop: int
    dominant: int
    own_class: int
    label: int = None


class _Frame:
    def __init__(self):
        self.blocks = []
        self.at = {}
        self.parent = []

    def find(self, label):
        root = label
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[label] != root:
            self.parent[label], label = root, self.parent[label]
        return root

    def add(self, block):
        key = (block.row, block.column)
        if self.blocks and key <= (self.blocks[-1].row, self.blocks[-1].column):
            raise ValueError(f"block at column {block.column} row {block.row} is out of raster order")

        roots = []
        for neighbour_key in ((block.row, block.column - 1), (block.row - 1, block.column)):
            neighbour = self.at.get(neighbour_key)
            if neighbour is None or neighbour.label is None:
                continue
            if neighbour.dominant == block.dominant or (neighbour.own_class == VIDEO and block.own_class == VIDEO):
                roots.append(self.find(neighbour.label))

        # union by the smaller label, so every root is the smallest label of its region
        if roots:
            root = min(roots)
            for other in roots:
                self.parent[other] = root
            block.label = root
        elif len(self.parent) < LABELS:
            block.label = len(self.parent)
            self.parent.append(block.label)

        self.blocks.append(block)
        self.at[key] = block

    def resolve(self, thresholds):
        regions = {}
        for block in self.blocks:
            if block.label is None:
                continue
            root = self.find(block.label)
            region = regions.get(root)
            if region is None:
                region = regions[root] = [[0, 0, 0], block.column, block.column, block.row, block.row]
            region[0][block.own_class] += 1
            region[1] = min(region[1], block.column)
            region[2] = max(region[2], block.column)
            region[3] = min(region[3], block.row)
            region[4] = max(region[4], block.row)

        classes = {}
        for root, (counts, left, right, top, bottom) in regions.items():
            winner = TEXT
            for candidate in (GRAPHICS, VIDEO):
                if counts[candidate] > counts[winner]:
                    winner = candidate
            if winner == VIDEO and (right - left + 1 < thresholds.video_width
                                    or bottom - top + 1 < thresholds.video_height):
                winner = GRAPHICS
            classes[root] = winner

        first = self.blocks[0]
        records = []
        for index, block in enumerate(self.blocks):
            if block.label is None:
                region_class, label = block.own_class, 0
            else:
                label = self.find(block.label)
                region_class = classes[label]
            records.append(Record(block.column, block.row, first.frame, first.desktop, block.own_class,
                                  region_class, label, block.label is None, index == len(self.blocks) - 1))
        self.region_count = len(regions)
        self.labels_used = len(self.parent)
        return records


class Model:
    def __init__(self, thresholds=RESET_THRESHOLDS):
        self.thresholds = thresholds
        self.frame = _Frame()
        self.frames = 0
        self.last_frame = None

    def push(self, position, beats):
        return self.push_features(position, block_features(unpack_beats(beats)))

    def push_features(self, position, features):
        if position >> 29:
            raise ValueError(f"in_pos {position:#010x} has bits 31:29 set")
        row = position >> 8 & 0xFF
        if row >= ROWS:
            raise ValueError(f"block row {row} is beyond {ROWS - 1}")
        block = _Block(position & 0xFF, row, position >> 16 & 0xFF, position >> 24 & 0xF,
                       features.dominant, features.own_class(self.thresholds))
        self.frame.add(block)
        if not position >> 28 & 1:
            return []

        records = self.frame.resolve(self.thresholds)
        self.last_frame = self.frame
        self.frame = _Frame()
        self.frames += 1
        return records

    def run(self, blocks):
        records = []
        for position, beats in blocks:
            records.extend(self.push(position, beats))
        return records
