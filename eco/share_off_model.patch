diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,6 +18,15 @@
 and so does one that raises ``EngineStall``. ``write_err_status`` clears the bits written as 1. Whether a
 clear meets a wait, and so loses to it, is left to the testbench.
 
+SHARE_OFF is given when the engine is made (``Engine(dram, share_off=True)``) or written between two lookups
+with ``write_ctrl``, which keeps bit 0 only. While it is set, every valid lookup fetches its own row. The fewest
+FETCH_COUNT then equals the most, and ``share_range`` gives SHARE_COUNT as 0 to 0. The pooled sums are the same
+either way. Unlike a descriptor commit, a write of CTRL does not drain the intake, so a lookup taken before a
+write of 0 may reach the filter after it, where it can share or be shared. At a write of 0 the fewest
+FETCH_COUNT is therefore reckoned as if the lookups taken while SHARE_OFF was 1 had been taken with sharing on.
+``egr_model.py --share-off`` runs a scenario with SHARE_OFF set from the start, compares the same pooled beats,
+and checks that FETCH_COUNT equals the most figure of the counts file.
+
 ``test_model.py`` checks the arithmetic against exact rational arithmetic with its own rounding:
 directed and 40,000 random additions, every BF16 to FP32 conversion, 60,000 FP32 to BF16 roundings,
 the worked examples of the interface specification, and a few engine cases. It runs in about 7 seconds.
diff -ru a/model/egr_model.py b/model/egr_model.py
--- a/model/egr_model.py
+++ b/model/egr_model.py
@@ -3,6 +3,7 @@
 
 The model has no timing, so it cannot say which lookups share a fetch. It
 gives the fetch count as a range, and the pooled sums do not depend on it.
+With SHARE_OFF set, no lookup shares and the fetch count is exact.
 """
 
 import argparse
@@ -205,8 +206,9 @@
 class Engine:
     """Engine state between accepted lookups, with the row contents given by dram(rq_addr)."""
 
-    def __init__(self, dram):
+    def __init__(self, dram, share_off=False):
         self.dram = dram
+        self.share_off = bool(share_off)
         self.descriptors = [Descriptor() for _ in range(TABLES)]
         self.epoch = [0] * TABLES
         self.bags = [None] * BAGS
@@ -214,6 +216,7 @@
         self.finished = []
         self.opened = 0
         self.fetch_groups = {}
+        self.unshared = []
         self.requests = []
         self.counters = {
             "LOOKUP_COUNT": 0,
@@ -270,7 +273,10 @@
         else:
             address = request_address(descriptor, fields["index"])
             key = (fields["table"], fields["index"], self.epoch[fields["table"]])
-            self.fetch_groups.setdefault(key, []).append(address)
+            if self.share_off:
+                self.unshared.append((key, address))
+            else:
+                self.fetch_groups.setdefault(key, []).append(address)
             self.requests.append(address)
             row = list(self.dram(address))
             if len(row) != ROW_ELEMENTS:
@@ -285,6 +291,18 @@
     def write_err_status(self, value):
         self.err_status &= ~value
 
+    def write_ctrl(self, value):
+        """Write CTRL between two lookups. Bit 0 is SHARE_OFF, and the other bits are ignored."""
+        share_off = bool(value & 1)
+
+        # a write of 0 does not drain the intake, so the lookups taken while SHARE_OFF was 1 may still reach the
+        # filter after it and share, and the fewest count takes them as shared
+        if self.share_off and not share_off:
+            for key, address in self.unshared:
+                self.fetch_groups.setdefault(key, []).append(address)
+            self.unshared = []
+        self.share_off = share_off
+
     def flush(self):
         """Let every closed bag that can leave in open order leave."""
         self._retire_closed_head()
@@ -299,7 +317,12 @@
 
     def fetch_range(self):
         """Fewest and most requests that the accepted lookups can issue."""
-        return len(self.fetch_groups), len(self.requests)
+        return len(self.fetch_groups) + len(self.unshared), len(self.requests)
+
+    def share_range(self):
+        """Fewest and most SHARE_COUNT once every accepted lookup has left the intake."""
+        fewest, most = self.fetch_range()
+        return 0, most - fewest
 
     def request_addresses(self):
         return sorted(set(self.requests))
@@ -323,6 +346,8 @@
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Run a scenario through the reference model and compare its pooled beats.")
     parser.add_argument("scenario", help="path prefix of the scenario files, such as tests/cases/scenario_basic")
+    parser.add_argument("--share-off", action="store_true",
+                        help="run with SHARE_OFF set from reset and check that FETCH_COUNT is the most of the counts file")
     arguments = parser.parse_args(argv)
 
     commands = read_hex_words(arguments.scenario + ".commands.hex")
@@ -340,7 +365,7 @@
             raise KeyError("no row for request address 0x%012x" % address)
         return rows[address]
 
-    engine = Engine(dram)
+    engine = Engine(dram, share_off=arguments.share_off)
     for position in range(1, 1 + 3 * commands[0], 3):
         kind, first, second = commands[position:position + 3]
         if kind == 0:
@@ -362,7 +387,18 @@
                 break
         print("FAIL %s: %d bags from the model, %d expected" % (arguments.scenario, len(pooled), len(expected)))
         return 1
-    print("PASS %s: %d bags" % (arguments.scenario, len(pooled)))
+    if not arguments.share_off:
+        print("PASS %s: %d bags" % (arguments.scenario, len(pooled)))
+        return 0
+
+    # the counts file holds LOOKUP_COUNT, ERR_LOOKUP_COUNT, ERR_STATUS, BAG_COUNT, then the fewest and most FETCH_COUNT
+    counts = read_hex_words(arguments.scenario + ".counts.hex")
+    most = counts[6]
+    if engine.fetch_range() != (most, most) or engine.share_range() != (0, 0):
+        print("FAIL %s with SHARE_OFF: FETCH_COUNT %d to %d and SHARE_COUNT %d to %d, expected FETCH_COUNT %d and SHARE_COUNT 0"
+              % ((arguments.scenario,) + engine.fetch_range() + engine.share_range() + (most,)))
+        return 1
+    print("PASS %s with SHARE_OFF: %d bags, FETCH_COUNT %d, SHARE_COUNT 0" % (arguments.scenario, len(pooled), most))
     return 0
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -332,6 +332,63 @@
         pass
     check("ERR_REUSE at a stall", engine.err_status, 1 << model.ERR_REUSE)
 
+    # SHARE_OFF from reset: every valid lookup fetches and the sums stay the same
+    sequence = [("lookup", model.lookup_word(1, 2, 0, 0)), ("lookup", model.lookup_word(1, 2, 1, 0)),
+                ("lookup", model.lookup_word(1, 2, 0, 0)), ("lookup", model.lookup_word(9, 2, 0, 0)),
+                ("lookup", model.lookup_word(1, 3, 1, 0, reserved=1)), ("lookup", model.lookup_word(1, 7, 1, 1)),
+                ("descriptor", model.Descriptor(0x900, 4, 0, True)), ("lookup", model.lookup_word(1, 2, 0, 1)),
+                ("lookup", model.lookup_word(1, 7, 2, 1))]
+    engines = {}
+    for share_off in (False, True):
+        engine = model.Engine(dram, share_off=share_off)
+        engine.write_descriptor(1, model.Descriptor(0x100, 4, 0, True))
+        for kind, item in sequence:
+            if kind == "lookup":
+                engine.lookup(item)
+            else:
+                engine.write_descriptor(1, item)
+        engine.flush()
+        engines[share_off] = engine
+    sharing, unshared = engines[False], engines[True]
+    check("fetch range with sharing", sharing.fetch_range(), (4, 6))
+    check("share range with sharing", sharing.share_range(), (0, 2))
+    check("fetch range with SHARE_OFF", unshared.fetch_range(), (6, 6))
+    check("share range with SHARE_OFF", unshared.share_range(), (0, 0))
+    check("pooled with SHARE_OFF", unshared.pooled(), sharing.pooled())
+    check("counters with SHARE_OFF", unshared.counters, sharing.counters)
+    check("error bits with SHARE_OFF", unshared.err_status, sharing.err_status)
+    check("requests with SHARE_OFF", unshared.request_addresses(), sharing.request_addresses())
+
+    # only bit 0 of CTRL is kept
+    engine = model.Engine(dram)
+    engine.write_ctrl(0xFFFF_FFFE)
+    check("CTRL write of bits 31:1", engine.share_off, False)
+    engine.write_ctrl(0xFFFF_FFFF)
+    check("CTRL write of all ones", engine.share_off, True)
+
+    # switched between lookups: a lookup still in the intake at a write of 0 may share after it
+    engine = model.Engine(dram)
+    engine.write_descriptor(0, model.Descriptor(0, 8, 0, True))
+    engine.lookup(model.lookup_word(0, 5, 0, 0))
+    engine.lookup(model.lookup_word(0, 5, 0, 0))
+    check("fetch range before a write of 1", engine.fetch_range(), (1, 2))
+    engine.write_ctrl(1)
+    engine.lookup(model.lookup_word(0, 5, 0, 0))
+    engine.lookup(model.lookup_word(0, 5, 0, 0))
+    engine.lookup(model.lookup_word(0, 6, 0, 0))
+    check("fetch range after a write of 1", engine.fetch_range(), (4, 5))
+    engine.write_ctrl(1)
+    check("fetch range after a repeated write of 1", engine.fetch_range(), (4, 5))
+    engine.write_ctrl(0)
+    check("fetch range after a write of 0", engine.fetch_range(), (2, 5))
+    engine.lookup(model.lookup_word(0, 6, 0, 0))
+    engine.lookup(model.lookup_word(0, 7, 0, 1))
+    check("fetch range with sharing again", engine.fetch_range(), (3, 7))
+    engine.write_ctrl(1)
+    engine.lookup(model.lookup_word(0, 7, 1, 1))
+    check("fetch range after a later write of 1", engine.fetch_range(), (4, 8))
+    check("share range after a later write of 1", engine.share_range(), (0, 4))
+
 
 def main():
     test_arithmetic()
