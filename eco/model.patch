diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,6 +6,10 @@
 order and returns the frame's records, with out_tlast on the last one, when the end-of-frame block arrives. It needs
 Python 3.11 and its standard library only.
 
+The model also keeps the core counters of release 1.2, taking every record it returns as transferred on the output
+stream, and gives the value and status of a ring read of any address for a snapshot of those counters. A new Model
+stands for the block after a core reset.
+
 .. code-block:: python
 
    import scc_model
@@ -13,6 +17,7 @@
    engine = scc_model.Model(scc_model.RESET_THRESHOLDS)
    records = engine.push(in_pos, beats)      # 32 integers of 192 bits
    words = [record.word for record in records]  # out_tlast in bit 64, out_tdata below
+   value, status = scc_model.read_register(0x20, engine.counters)  # TEXT_0 after a snapshot with the output idle
 
 gen_cases.py writes the case files of the testbench into tests/cases. Every seed is fixed, so a second run reproduces
 the files byte for byte. A full run takes about 25 seconds, and case names on the command line restrict it to those
diff -ruN a/model/scc_model.py b/model/scc_model.py
--- a/model/scc_model.py
+++ b/model/scc_model.py
@@ -11,6 +11,13 @@
 BEATS = 32
 ROWS = 144
 
+ENGINES = 8
+VERSION = 0x02
+
+# ring status byte
+ACCESS_DONE = 0x01
+ACCESS_REFUSED = 0x02
+
 
 @dataclass(frozen=True)
 class Thresholds:
@@ -82,6 +89,60 @@
         return int(self.last) << 64 | self.tdata
 
 
+# counter, width in bits, address of its bits 7:0
+COUNTERS = (
+    ("blocks", 24, 0x18),
+    ("frames", 16, 0x1B),
+    ("unlabeled", 16, 0x1D),
+    ("text", 24, 0x20),
+    ("graphics", 24, 0x23),
+    ("video", 24, 0x26),
+)
+CLASS_COUNTERS = ("text", "graphics", "video")
+
+
+@dataclass
+class Counters:
+    blocks: int = 0
+    frames: int = 0
+    unlabeled: int = 0
+    text: int = 0
+    graphics: int = 0
+    video: int = 0
+
+    def count(self, record):
+        if record.region_class not in (TEXT, GRAPHICS, VIDEO):
+            raise ValueError(f"record at column {record.column} row {record.row} has region class {record.region_class}")
+        counted = {"blocks": True, "frames": record.last, "unlabeled": record.unlabeled,
+                   CLASS_COUNTERS[record.region_class]: True}
+        for name, width, _ in COUNTERS:
+            if counted.get(name):
+                setattr(self, name, (getattr(self, name) + 1) % (1 << width))
+
+    def registers(self):
+        values = {}
+        for name, width, address in COUNTERS:
+            value = getattr(self, name)
+            for index in range(width // 8):
+                values[address + index] = value >> (8 * index) & 0xFF
+        return values
+
+
+def read_register(address, snapshot=None, thresholds=RESET_THRESHOLDS, status=0):
+    snapshot = Counters() if snapshot is None else snapshot
+    values = {0x00: ENGINES, 0x01: VERSION, 0x02: status, 0x03: 0}
+    for index, field in enumerate(dataclasses.fields(Thresholds)):
+        values[0x08 + index] = getattr(thresholds, field.name)
+    values.update(snapshot.registers())
+    if address not in values:
+        return 0x00, ACCESS_REFUSED
+    return values[address], ACCESS_DONE
+
+
+def write_status(address):
+    return ACCESS_DONE if address == 0x03 or 0x08 <= address <= 0x10 else ACCESS_REFUSED
+
+
 def count_at_least(values, limit):
     return sum(1 for value in values if value >= limit)
 
@@ -242,6 +303,7 @@
         self.frame = _Frame()
         self.frames = 0
         self.last_frame = None
+        self.counters = Counters()
 
     def push(self, position, beats):
         return self.push_features(position, block_features(unpack_beats(beats)))
@@ -259,6 +321,9 @@
             return []
 
         records = self.frame.resolve(self.thresholds)
+        # every record returned counts as transferred on the output stream
+        for record in records:
+            self.counters.count(record)
         self.last_frame = self.frame
         self.frame = _Frame()
         self.frames += 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -168,5 +168,64 @@
         self.assertEqual(self.region_classes(blocks), [model.VIDEO] * 4)
 
 
+class Counters(unittest.TestCase):
+    def test_classes_add_up_to_blocks(self):
+        engine = model.Model()
+        blocks = [(0, 0, step_edge()), (1, 0, BLUE), (5, 0, ramp(0)), (6, 0, ramp(0)), (5, 1, ramp(0)), (6, 1, ramp(0))]
+        for index, (column, row, beats) in enumerate(blocks):
+            engine.push(position(column, row, last=index == len(blocks) - 1), beats)
+        engine.push(position(9, 9, frame=1, last=True), solid(0, 0, 0))
+        counters = engine.counters
+        self.assertEqual((counters.blocks, counters.frames, counters.unlabeled), (7, 2, 0))
+        self.assertEqual((counters.text, counters.graphics, counters.video), (1, 2, 4))
+
+    def test_unlabeled_counts_under_own_class(self):
+        engine = model.Model()
+        blocks = []
+        for row in range(8):
+            for column in range(256):
+                blocks.append((column, row, BLUE if (row + column) % 2 else GREEN))
+        blocks.append((0, 8, step_edge()))
+        blocks.append((0, 9, ramp(0)))
+        for index, (column, row, beats) in enumerate(blocks):
+            engine.push(position(column, row, last=index == len(blocks) - 1), beats)
+        counters = engine.counters
+        self.assertEqual((counters.blocks, counters.unlabeled), (2050, 2))
+        self.assertEqual((counters.text, counters.graphics, counters.video), (1, 2048, 1))
+
+    def test_wrap(self):
+        counters = model.Counters(blocks=0xFFFFFF, frames=0xFFFF, unlabeled=0xFFFF, video=0xFFFFFF)
+        counters.count(model.Record(0, 0, 0, 0, model.VIDEO, model.VIDEO, 0, True, True))
+        self.assertEqual(counters, model.Counters())
+
+    def test_class_three_is_refused(self):
+        with self.assertRaises(ValueError):
+            model.Counters().count(model.Record(0, 0, 0, 0, 3, 3, 0, True, False))
+
+
+class Registers(unittest.TestCase):
+    def test_snapshot_bytes(self):
+        snapshot = model.Counters(blocks=0x123456, frames=0x789A, unlabeled=0xBCDE,
+                                  text=0x010203, graphics=0x040506, video=0x0D2D2E)
+        reads = {address: model.read_register(address, snapshot)[0] for address in range(0x18, 0x29)}
+        self.assertEqual([reads[address] for address in range(0x18, 0x1F)], [0x56, 0x34, 0x12, 0x9A, 0x78, 0xDE, 0xBC])
+        self.assertEqual([reads[address] for address in range(0x20, 0x29)],
+                         [0x03, 0x02, 0x01, 0x06, 0x05, 0x04, 0x2E, 0x2D, 0x0D])
+        self.assertEqual(model.read_register(0x1F, snapshot), (0x00, model.ACCESS_REFUSED))
+
+    def test_map(self):
+        self.assertEqual(model.read_register(0x01), (0x02, model.ACCESS_DONE))
+        self.assertEqual(model.read_register(0x00), (8, model.ACCESS_DONE))
+        self.assertEqual(model.read_register(0x0C), (128, model.ACCESS_DONE))
+        present = [address for address in range(0x80) if model.read_register(address)[1] == model.ACCESS_DONE]
+        self.assertEqual(present, [0x00, 0x01, 0x02, 0x03, *range(0x08, 0x11), *range(0x18, 0x1F), *range(0x20, 0x29)])
+        for address in (0x04, 0x07, 0x11, 0x17, 0x1F, 0x29, 0x40, 0x7F):
+            self.assertEqual(model.read_register(address), (0x00, model.ACCESS_REFUSED))
+
+    def test_writes(self):
+        writable = [address for address in range(0x80) if model.write_status(address) == model.ACCESS_DONE]
+        self.assertEqual(writable, [0x03, *range(0x08, 0x11)])
+
+
 if __name__ == "__main__":
     unittest.main()
