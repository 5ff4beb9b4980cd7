diff -ruN a/model/ssm_model.py b/model/ssm_model.py
--- a/model/ssm_model.py	2026-12-23 06:05:40.533145031 +0000
+++ b/model/ssm_model.py	2026-12-23 06:05:40.540040908 +0000
@@ -22,6 +22,15 @@
 TENSOR_K = 2
 TENSOR_V = 3
 
+# saturation flags in STATUS, one per requantized result
+STATUS_SAT_SCORE = 1 << 4
+STATUS_SAT_KEY = 1 << 5
+STATUS_SAT_STATE = 1 << 6
+STATUS_SAT_CARRY = 1 << 7
+STATUS_SAT_OUT = 1 << 8
+STATUS_SAT_UPDATE = 1 << 9
+STATUS_SATURATION = 0x3F0
+
 
 def pow2neg(x):
     """2^-x for x in Q9.12 (21 bits), result in Q1.16 (17 bits)."""
@@ -67,6 +76,14 @@
     return np.vectorize(lambda v: max(low, min(high, int(v))), otypes=[object])(x)
 
 
+def beyond(x, bits):
+    """True where x lies outside the signed range of the width, that is where sat() clamps it."""
+    low = -(1 << (bits - 1))
+    high = (1 << (bits - 1)) - 1
+    x = np.asarray(x, dtype=object)
+    return np.vectorize(lambda v: not low <= int(v) <= high, otypes=[bool])(x)
+
+
 def to_int64(x):
     return np.asarray(x, dtype=object).astype(np.int64)
 
@@ -106,28 +123,48 @@
     diff = prefix[:, None] - prefix[None, :]
     causal = np.tril(np.ones((CHUNK, CHUNK), dtype=bool))
     factor = pow2neg(np.where(causal, diff, 0))
-    scores = sat(rne(raw_scores.astype(object) * factor.astype(object), shifts.score), 16)
-    scores = np.where(causal, to_int64(scores), 0)
+    scores_rounded = rne(raw_scores.astype(object) * factor.astype(object), shifts.score)
+    scores = np.where(causal, to_int64(sat(scores_rounded, 16)), 0)
 
     # weighted keys
     key_factor = pow2neg(prefix[-1] - prefix)
-    weighted_keys = to_int64(sat(rne(k.astype(object) * key_factor[:, None].astype(object), shifts.key), 16))
+    keys_rounded = rne(k.astype(object) * key_factor[:, None].astype(object), shifts.key)
+    weighted_keys = to_int64(sat(keys_rounded, 16))
 
     # carried term
-    state_q = to_int64(sat(rne(state.astype(object), shifts.state), 16))
+    state_rounded = rne(state.astype(object), shifts.state)
+    state_q = to_int64(sat(state_rounded, 16))
     carried = q @ state_q
     query_factor = pow2neg(prefix)
-    carried_scaled = to_int64(sat(rne(carried.astype(object) * query_factor[:, None].astype(object), shifts.carry), 32))
+    carried_rounded = rne(carried.astype(object) * query_factor[:, None].astype(object), shifts.carry)
+    carried_scaled = to_int64(sat(carried_rounded, 32))
 
     # intra term and output
     intra = scores @ v
-    out = to_int64(sat(rne((intra + carried_scaled).astype(object), shifts.out), 16))
+    out_rounded = rne((intra + carried_scaled).astype(object), shifts.out)
+    out = to_int64(sat(out_rounded, 16))
 
     # state update
     increment = weighted_keys.T @ v
     state_factor = int(pow2neg(prefix[-1]))
     decayed = to_int64(rne(state.astype(object) * state_factor, 16))
-    new_state = to_int64(sat((decayed + increment).astype(object), 32))
+    updated = (decayed + increment).astype(object)
+    new_state = to_int64(sat(updated, 32))
+
+    # saturation flags
+    saturation = 0
+    for bit, rounded, bits, valid in (
+            (STATUS_SAT_SCORE, scores_rounded, 16, causal),
+            (STATUS_SAT_KEY, keys_rounded, 16, None),
+            (STATUS_SAT_STATE, state_rounded, 16, None),
+            (STATUS_SAT_CARRY, carried_rounded, 32, None),
+            (STATUS_SAT_OUT, out_rounded, 16, None),
+            (STATUS_SAT_UPDATE, updated, 32, None)):
+        clamped = beyond(rounded, bits)
+        if valid is not None:
+            clamped &= valid
+        if clamped.any():
+            saturation |= bit
 
     inter = {
         "prefix": prefix,
@@ -139,6 +176,15 @@
         "carried_scaled": carried_scaled,
         "intra": intra,
         "increment": increment,
+        "unclamped": {
+            "score": np.where(causal, scores_rounded, 0),
+            "key": keys_rounded,
+            "state": state_rounded,
+            "carry": carried_rounded,
+            "out": out_rounded,
+            "update": updated,
+        },
+        "saturation": saturation,
     }
     return out, new_state, inter
 
@@ -306,6 +352,7 @@
         self.chunk_ends = [[]]
         self.tag_error = False
         self.discard = False
+        self.saturation = 0
         self.chunks = 0
         self.sync = True
         self.sequence = None
@@ -318,17 +365,19 @@
             width_mask = (1 << REGISTER_WIDTH[address]) - 1
             old = self.registers[address]
             self.registers[address] = ((old & ~mask) | (data & mask)) & width_mask
-        elif address == REG_STATUS and strobe & 1:
-            if data & STATUS_TAG_ERROR:
-                self.tag_error = False
-            if data & STATUS_DISCARD:
-                self.discard = False
+        elif address == REG_STATUS:
+            if strobe & 1:
+                if data & STATUS_TAG_ERROR:
+                    self.tag_error = False
+                if data & STATUS_DISCARD:
+                    self.discard = False
+            self.saturation &= ~(data & mask & STATUS_SATURATION)
 
     def register_reset(self):
         self.registers = dict(REGISTER_RESET)
 
     def status(self):
-        return (STATUS_TAG_ERROR if self.tag_error else 0) | (STATUS_DISCARD if self.discard else 0)
+        return (STATUS_TAG_ERROR if self.tag_error else 0) | (STATUS_DISCARD if self.discard else 0) | self.saturation
 
     # resets
     def core_reset(self):
@@ -336,6 +385,7 @@
         self.chunk_ends.append([])
         self.tag_error = False
         self.discard = False
+        self.saturation = 0
         self.chunks = 0
         self.sync = True
         self.sequence = None
@@ -425,9 +475,10 @@
     def _compute_chunk(self):
         sequence = self.sequence
         tokens = sequence["tokens"]
-        out, sequence["state"], _ = chunk_forward(
+        out, sequence["state"], inter = chunk_forward(
             sequence["tensors"][1], sequence["tensors"][2], sequence["tensors"][3],
             sequence["decay"], sequence["state"], sequence["index"] == 0, sequence["shifts"])
+        self.saturation |= inter["saturation"]
         sequence["remaining"] -= tokens
         last = sequence["remaining"] == 0
         self.segments[-1].extend(output_beats(out, tokens, last))
