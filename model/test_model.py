import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scc_model as model


def beats_of(colour_at):
    beats = []
    for beat in range(32):
        y = beat // 2
        data = 0
        for lane in range(8):
            red, green, blue = colour_at(8 * (beat % 2) + lane, y)
            data |= (red << 16 | green << 8 | blue) << (24 * lane)
        beats.append(data)
    return beats


def solid(red, green, blue):
    return beats_of(lambda x, y: (red, green, blue))


def step_edge():
    return beats_of(lambda x, y: (255, 255, 255) if x >= 8 else (0, 0, 0))


def ramp(green):
    return beats_of(lambda x, y: (16 * x, green, 16 * y))


def position(column, row, frame=0, desktop=0, last=False):
    return int(last) << 28 | desktop << 24 | frame << 16 | row << 8 | column


def run_frame(blocks, thresholds=model.RESET_THRESHOLDS):
    engine = model.Model(thresholds)
    records = []
    for index, (column, row, beats) in enumerate(blocks):
        records.extend(engine.push(position(column, row, last=index == len(blocks) - 1), beats))
    return records


BLUE = solid(0, 0, 200)
GREEN = solid(0, 200, 0)


class BlockFeatures(unittest.TestCase):
    def test_solid_block(self):
        features = model.block_features(model.unpack_beats(solid(200, 100, 50)))
        self.assertEqual(features.dominant, 409)
        self.assertEqual(features.distinct, 1)
        self.assertEqual(features.coverage, 255)
        self.assertEqual(features.histogram[409], 255)
        self.assertEqual(features.luma[0], 118)
        self.assertEqual(features.edges(model.RESET_THRESHOLDS), 0)
        self.assertEqual(features.own_class(model.RESET_THRESHOLDS), model.GRAPHICS)

    def test_solid_block_record(self):
        engine = model.Model()
        records = engine.push(position(3, 2, frame=0x2A, desktop=5, last=True), solid(200, 100, 50))
        self.assertEqual([record.word for record in records], [0x1_0000_0000_552A_0203])

    def test_step_edge_is_text(self):
        features = model.block_features(model.unpack_beats(step_edge()))
        self.assertEqual(features.distinct, 2)
        self.assertEqual(features.dominant, 0)
        self.assertEqual(features.coverage, 128)
        self.assertEqual(sorted(set(features.magnitudes)), [0, 1020])
        self.assertEqual(features.sharp(model.RESET_THRESHOLDS), 28)
        self.assertEqual(features.own_class(model.RESET_THRESHOLDS), model.TEXT)
        self.assertEqual(features.own_class(model.RESET_THRESHOLDS.replace(text_coverage=129)), model.GRAPHICS)

    def test_ramp_is_video(self):
        features = model.block_features(model.unpack_beats(ramp(0)))
        self.assertEqual(features.distinct, 64)
        self.assertEqual(set(features.magnitudes), {48})
        self.assertEqual(features.own_class(model.RESET_THRESHOLDS), model.VIDEO)
        self.assertEqual(features.own_class(model.RESET_THRESHOLDS.replace(video_colors=65)), model.GRAPHICS)
        self.assertEqual(features.own_class(model.RESET_THRESHOLDS.replace(edge_level=6)), model.GRAPHICS)


class Neighbours(unittest.TestCase):
    def labels(self, records):
        return [(record.column, record.row, record.label) for record in records]

    def test_left_neighbour(self):
        records = run_frame([(4, 0, BLUE), (5, 0, BLUE), (7, 0, BLUE)])
        self.assertEqual(self.labels(records), [(4, 0, 0), (5, 0, 0), (7, 0, 1)])

    def test_up_neighbour(self):
        records = run_frame([(4, 0, BLUE), (3, 1, BLUE), (4, 1, GREEN), (4, 2, GREEN)])
        self.assertEqual(self.labels(records), [(4, 0, 0), (3, 1, 1), (4, 1, 2), (4, 2, 2)])

    def test_two_regions_join(self):
        records = run_frame([(0, 0, BLUE), (1, 0, GREEN), (2, 0, BLUE),
                             (0, 1, BLUE), (1, 1, BLUE), (2, 1, BLUE)])
        self.assertEqual(self.labels(records), [(0, 0, 0), (1, 0, 1), (2, 0, 0), (0, 1, 0), (1, 1, 0), (2, 1, 0)])

    def test_smaller_label_from_above(self):
        records = run_frame([(1, 0, BLUE), (0, 1, BLUE), (1, 1, BLUE)])
        self.assertEqual(self.labels(records), [(1, 0, 0), (0, 1, 0), (1, 1, 0)])

    def test_video_blocks_agree(self):
        records = run_frame([(0, 0, ramp(0)), (1, 0, ramp(64)), (0, 1, ramp(64)), (1, 1, ramp(0))])
        self.assertEqual(self.labels(records), [(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0)])
        self.assertEqual({record.region_class for record in records}, {model.VIDEO})

    def test_other_frame_is_no_neighbour(self):
        engine = model.Model()
        engine.push(position(40, 20, frame=7, desktop=3, last=True), BLUE)
        engine.push(position(0, 21, frame=7, desktop=4), GREEN)
        records = engine.push(position(40, 21, frame=7, desktop=4, last=True), BLUE)
        self.assertEqual([record.word for record in records], [0x0000_0000_5407_1500, 0x1_0000_0001_5407_1528])


class LabelOverflow(unittest.TestCase):
    def test_block_after_last_label(self):
        blocks = []
        for row in range(8):
            for column in range(256):
                blocks.append((column, row, BLUE if (row + column) % 2 else GREEN))
        blocks.append((0, 8, step_edge()))
        blocks.append((1, 8, GREEN))
        blocks.append((0, 9, step_edge()))
        records = run_frame(blocks)

        self.assertEqual(len(records), 2051)
        self.assertEqual(records[2047].label, 2047)
        self.assertFalse(records[2047].unlabeled)
        overflow = records[2048]
        self.assertEqual((overflow.label, overflow.unlabeled), (0, True))
        self.assertEqual((overflow.own_class, overflow.region_class), (model.TEXT, model.TEXT))
        self.assertEqual(overflow.tdata, 0x0800_0000_0800)
        self.assertEqual((records[2049].label, records[2049].unlabeled), (1793, False))
        self.assertEqual(records[2050].word, 0x1_0000_0800_0000_0900)
        self.assertEqual([record.last for record in records].count(True), 1)


class VideoSize(unittest.TestCase):
    def region_classes(self, blocks, thresholds=model.RESET_THRESHOLDS):
        return [record.region_class for record in run_frame(blocks, thresholds)]

    def test_one_row_is_graphics(self):
        blocks = [(0, 0, ramp(0)), (1, 0, ramp(0)), (2, 0, ramp(0))]
        self.assertEqual(self.region_classes(blocks), [model.GRAPHICS] * 3)

    def test_one_column_is_graphics(self):
        blocks = [(5, 0, ramp(0)), (5, 1, ramp(0))]
        self.assertEqual(self.region_classes(blocks), [model.GRAPHICS] * 2)

    def test_two_by_two_is_video(self):
        blocks = [(5, 0, ramp(0)), (6, 0, ramp(0)), (5, 1, ramp(0)), (6, 1, ramp(0))]
        self.assertEqual(self.region_classes(blocks), [model.VIDEO] * 4)

    def test_size_counts_extent(self):
        blocks = [(6, 0, ramp(0)), (5, 1, ramp(0)), (6, 1, ramp(0))]
        self.assertEqual(self.region_classes(blocks), [model.VIDEO] * 3)
        high = model.RESET_THRESHOLDS.replace(video_width=1, video_height=3)
        self.assertEqual(self.region_classes(blocks, high), [model.GRAPHICS] * 3)

    def test_majority_and_tie(self):
        black = solid(0, 0, 0)
        blocks = [(0, 0, ramp(0)), (1, 0, ramp(0)), (0, 1, black), (1, 1, black)]
        self.assertEqual(self.region_classes(blocks), [model.GRAPHICS] * 4)
        blocks = [(0, 0, ramp(0)), (1, 0, ramp(0)), (0, 1, ramp(0)), (1, 1, black)]
        self.assertEqual(self.region_classes(blocks), [model.VIDEO] * 4)


if __name__ == "__main__":
    unittest.main()
