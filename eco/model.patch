diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,7 +4,7 @@
 ``egr_model.py`` is a port-level model of the engine in Python 3, using the standard library only.
 It takes lookups in acceptance order, descriptor commits between them, and row contents as a function
 of the request address. It gives the pooled beats of every finished bag in output order, the request
-addresses, and LOOKUP_COUNT, ERR_LOOKUP_COUNT, BAG_COUNT and the lookup error bits of ERR_STATUS.
+addresses, and LOOKUP_COUNT, ERR_LOOKUP_COUNT, BAG_COUNT, the lookup error bits of ERR_STATUS and ERR_REUSE.
 The arithmetic, checks, request address and bag rules are those of the interface specification.
 
 The model has no timing. Which lookups share a fetch depends on when rows return, so FETCH_COUNT is
@@ -13,6 +13,11 @@
 waits behind an older open bag raises ``EngineStall``, because the engine would then stall for good.
 Row-return errors (ERR_TAG, ERR_FRAMING) are not modelled.
 
+Without cycles the model cannot see a lookup wait. A lookup for a closed bag is taken as offered after the
+bag has left, as the host rule asks, unless it is given with ``early=True``. Such a lookup sets ERR_REUSE,
+and so does one that raises ``EngineStall``. ``write_err_status`` clears the bits written as 1. Whether a
+clear meets a wait, and so loses to it, is left to the testbench.
+
 ``test_model.py`` checks the arithmetic against exact rational arithmetic with its own rounding:
 directed and 40,000 random additions, every BF16 to FP32 conversion, 60,000 FP32 to BF16 roundings,
 the worked examples of the interface specification, and a few engine cases. It runs in about 7 seconds.
diff -ru a/model/egr_model.py b/model/egr_model.py
--- a/model/egr_model.py
+++ b/model/egr_model.py
@@ -23,6 +23,7 @@
 ERR_RANGE = 2
 ERR_TAG = 3
 ERR_FRAMING = 4
+ERR_REUSE = 5
 
 
 # arithmetic
@@ -235,7 +236,8 @@
             self.finished.append(instance)
             self.counters["BAG_COUNT"] = (self.counters["BAG_COUNT"] + 1) & MASK32
 
-    def lookup(self, word):
+    def lookup(self, word, early=False):
+        """Take one lookup. With early set, the host offered it before the bag's previous instance had left."""
         fields = split_lookup(word)
         bag = fields["bag"]
         instance = self.bags[bag]
@@ -244,8 +246,11 @@
         if instance is not None and instance.closed:
             position = self.open_order.index(instance)
             if not all(older.closed for older in self.open_order[:position]):
+                self.err_status |= 1 << ERR_REUSE
                 raise EngineStall(
                     "lookup for closed bag %d waits behind an older open bag, which no later lookup can close" % bag)
+            if early:
+                self.err_status |= 1 << ERR_REUSE
             self._retire_closed_head()
             instance = None
         if instance is None:
@@ -277,6 +282,9 @@
             instance.closed = True
         return record
 
+    def write_err_status(self, value):
+        self.err_status &= ~value
+
     def flush(self):
         """Let every closed bag that can leave in open order leave."""
         self._retire_closed_head()
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -299,6 +299,39 @@
     engine.flush()
     check("reuse order", [bag for bag, _ in engine.pooled()], [1, 0, 0])
 
+    # ERR_REUSE only for a lookup offered before its closed bag has left
+    engine = model.Engine(dram)
+    descriptor = model.Descriptor(0, 8, 0, True)
+    engine.write_descriptor(0, descriptor)
+    engine.lookup(model.lookup_word(0, 1, 4, 1))
+    engine.lookup(model.lookup_word(0, 2, 4, 1))
+    check("reuse after the bag left", engine.err_status, 0)
+    engine.lookup(model.lookup_word(0, 3, 4, 0), early=True)
+    check("reuse before the bag left", engine.err_status, 1 << model.ERR_REUSE)
+    engine.lookup(model.lookup_word(0, 4, 4, 1), early=True)
+    engine.write_err_status(0)
+    engine.write_err_status(0x1F)
+    check("writes that leave ERR_REUSE", engine.err_status, 1 << model.ERR_REUSE)
+    engine.write_err_status(1 << model.ERR_REUSE)
+    check("write of one to ERR_REUSE", engine.err_status, 0)
+    engine.flush()
+    check("reuse counters", engine.counters, {"LOOKUP_COUNT": 4, "ERR_LOOKUP_COUNT": 0, "BAG_COUNT": 3})
+    pooled = engine.pooled()
+    check("reuse output order", [bag for bag, _ in pooled], [4, 4, 4])
+    sums = model.reduce_rows([dram(model.request_address(descriptor, 3)), dram(model.request_address(descriptor, 4))])
+    check("bag opened by a waiting lookup", pooled[2][1], model.pack_beats([model.fp32_to_bf16(total) for total in sums]))
+
+    # the lookup that stalls the engine for good has waited too
+    engine = model.Engine(dram)
+    engine.write_descriptor(0, model.Descriptor(0, 8, 0, True))
+    engine.lookup(model.lookup_word(0, 1, 1, 0))
+    engine.lookup(model.lookup_word(0, 2, 0, 1))
+    try:
+        engine.lookup(model.lookup_word(0, 3, 0, 1))
+    except model.EngineStall:
+        pass
+    check("ERR_REUSE at a stall", engine.err_status, 1 << model.ERR_REUSE)
+
 
 def main():
     test_arithmetic()
