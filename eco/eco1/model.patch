--- a/model/ddp_model.py
+++ b/model/ddp_model.py
@@ -52,6 +52,23 @@
     return value << low
 
 
+# AHB registers
+
+BLOCK_ID = 0x4444_5002
+CONTROL_ENABLE = 0x0000_0001
+CONTROL_AVERAGE = 0x0000_0006
+CONTROL_THRESHOLD = 0x0000_FFF0
+CONTROL_FIELDS = CONTROL_ENABLE | CONTROL_AVERAGE | CONTROL_THRESHOLD
+STATUS_OVER_TEMPERATURE = 0x0000_0004
+SENSOR_VALID = 1 << 31
+
+
+def over_temperature(sensor: int, threshold: int) -> int:
+    if not sensor & SENSOR_VALID or threshold == 0:
+        return 0
+    return int(bits(sensor, 11, 0) >= threshold)
+
+
 # Table entries
 
 @dataclass
--- a/model/test_ddp_model.py
+++ b/model/test_ddp_model.py
@@ -8,11 +8,13 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from ddp_model import (  # noqa: E402
-    ACCESS, BOUNDS, BUFFER, KEY, LENGTH, LENGTH_MISMATCH, MSN, OK, PAGE, PD, QN,
-    RING_EMPTY, STAG, STREAM_CLOSED, STREAM_ERROR, Completion, Context, Descriptor,
-    Engine, PageEntry, Region, Segment, Tables, TableRead, TableWrite, TaggedHeader,
-    TimedSegment, TrackerTiming, UntaggedHeader, beats_per_cycle, comparable_context,
-    decode_header, figures, port_transfers, short_segment_cycles, slot_lifetime)
+    ACCESS, BLOCK_ID, BOUNDS, BUFFER, CONTROL_AVERAGE, CONTROL_ENABLE, CONTROL_FIELDS,
+    CONTROL_THRESHOLD, KEY, LENGTH, LENGTH_MISMATCH, MSN, OK, PAGE, PD, QN, RING_EMPTY,
+    SENSOR_VALID, STAG, STATUS_OVER_TEMPERATURE, STREAM_CLOSED, STREAM_ERROR, Completion,
+    Context, Descriptor, Engine, PageEntry, Region, Segment, Tables, TableRead, TableWrite,
+    TaggedHeader, TimedSegment, TrackerTiming, UntaggedHeader, beats_per_cycle, bits,
+    comparable_context, decode_header, figures, over_temperature, port_transfers,
+    short_segment_cycles, slot_lifetime)
 
 STREAM = 5
 QUEUE_NUMBER = 3
@@ -262,6 +264,32 @@
         self.assertEqual(len([1 for _, kind, _ in transfers if kind == "cpl"]), 6)
 
 
+class Registers(unittest.TestCase):
+    def test_register_map(self):
+        self.assertEqual(BLOCK_ID, 0x4444_5002)
+        self.assertEqual(0xFFFF_FFFF & CONTROL_FIELDS, 0x0000_FFF7)
+        self.assertEqual(bits(0xFFFF_FFFF & CONTROL_THRESHOLD, 15, 4), 0xFFF)
+        self.assertEqual(CONTROL_ENABLE | CONTROL_AVERAGE, 0x7)
+        self.assertEqual(STATUS_OVER_TEMPERATURE, 1 << 2)
+
+    def test_over_temperature_edges(self):
+        def reading(temperature, voltage=0):
+            return SENSOR_VALID | voltage << 16 | temperature
+
+        cases = [(0x000, 0x000, 0), (0xFFF, 0x000, 0), (0x001, 0x001, 1), (0x000, 0x001, 0),
+                 (0x7FF, 0x800, 0), (0x800, 0x800, 1), (0x801, 0x800, 1), (0x800, 0x7FF, 1),
+                 (0xFFE, 0xFFF, 0), (0xFFF, 0xFFF, 1)]
+        for temperature, threshold, expected in cases:
+            with self.subTest(temperature=temperature, threshold=threshold):
+                self.assertEqual(over_temperature(reading(temperature), threshold), expected)
+                self.assertEqual(over_temperature(reading(temperature, 0xFFF), threshold), expected)
+
+    def test_no_reading(self):
+        for threshold in (0x000, 0x001, 0xFFF):
+            self.assertEqual(over_temperature(0, threshold), 0)
+            self.assertEqual(over_temperature(0xFFF, threshold), 0)
+
+
 class Throughput(unittest.TestCase):
     def test_slot_lifetime_from_the_cycle_table(self):
         self.assertEqual(slot_lifetime(), 12)
