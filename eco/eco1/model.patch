--- a/model/lfib_model.py
+++ b/model/lfib_model.py
@@ -27,6 +27,7 @@
 }
 
 LABEL_LIMIT = 1 << 20
+LABEL_IMPLICIT_NULL = 3
 
 # register offsets
 CONTROL = 0x00
@@ -170,9 +171,10 @@
     def unpack(cls, data):
         return cls(data & 1, (data >> 1) & 0xFFFFF, (data >> 21) & 0xFFFFF, (data >> 41) & 0xFF, (data >> 49) & 0xFF)
 
+    # the implicit null label is never pushed, so such a member is looked up as one without the push flag
     @property
     def push(self):
-        return self.flags & 1
+        return int(self.flags & 1 == 1 and self.tunnel_label != LABEL_IMPLICIT_NULL)
 
     @property
     def top_label(self):
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -170,13 +170,19 @@
             writes.range(hop, data)
         writes.range(hop, data)
 
+    # implicit null ranges, one holding labels 0 to 7 and one holding none of them
+    clean_hops = [hop for hop in range(256) if range_kinds[hop] == "normal"]
+    null_hops = {"holding": clean_hops[0], "apart": clean_hops[1]}
+    for hop, base, size in ((clean_hops[0], 0x00000, 3), (clean_hops[1], 0x00100, 4)):
+        ranges[hop] = m.Range(1, base, size)
+        writes.range(hop, m.range_data(1, base, size))
+
     # members, every next hop used by at least one clean member
     member_kinds = split_kinds(1024, [("unwritten", 24), ("invalid", 16), ("single", 64), ("double", 24), ("shadow", 6), ("repaired", 4)])
     member_numbers = number_kinds(member_kinds)
     member_pairs = error_pairs(64, 57, 28)
     unused_hops = list(range(256))
     rng.shuffle(unused_hops)
-    clean_hops = [hop for hop in range(256) if range_kinds[hop] == "normal"]
     members = {}
     outcomes = {}
     for entry in sorted(member_kinds):
@@ -229,6 +235,49 @@
         if kind == "repaired":
             writes.member(entry, data)
 
+    # implicit null members over clean members whose next hop keeps another clean member
+    null_cases = [
+        ("null_push_swap_in", 0x01, 0x00105, 3, "apart", 0, 0),
+        ("null_push_swap_out", 0x01, 0x00020, 3, "holding", 4, 0),
+        ("null_push_both_out", 0x01, 0x00200, 3, "apart", 4, 0),
+        ("null_push_swap_null", 0x01, 3, 3, "holding", 0, 0),
+        ("null_push_other_flags", 0xFF, 0x0010A, 3, "apart", 0, 0),
+        ("push_tunnel_2_in", 0x01, 0x00105, 2, "holding", 0, 1),
+        ("push_tunnel_4_in", 0x01, 0x00105, 4, "holding", 0, 1),
+        ("push_tunnel_2_out", 0x01, 0x00105, 2, "apart", 4, 0),
+        ("push_tunnel_4_out", 0x01, 0x00105, 4, "apart", 4, 0),
+        ("push_tunnel_80003_out", 0x01, 0x00105, 0x80003, "apart", 4, 0),
+        ("null_clear_swap_in", 0x00, 0x00106, 3, "apart", 0, 0),
+        ("null_clear_swap_out", 0x00, 0x00008, 3, "holding", 4, 0),
+        ("null_clear_other_flags", 0xFE, 0x0010B, 3, "apart", 0, 0),
+        ("swap_null_clear_in", 0x00, 3, 0x00107, "holding", 0, 0),
+        ("swap_null_clear_out", 0x00, 3, 0x00107, "apart", 4, 0),
+    ]
+    null_expected = {}
+    null_entries = []
+    hop_users = collections.Counter(members[entry].next_hop for entry in members if member_kinds[entry] == "normal")
+    spare = [entry for entry in sorted(members) if member_kinds[entry] == "normal" and outcomes[entry] == "pass"]
+    for name, flags, swap_label, tunnel_label, target, exception, push in null_cases:
+        for _ in range(3):
+            entry = next(entry for entry in spare if hop_users[members[entry].next_hop] > 1)
+            spare.remove(entry)
+            hop_users[members[entry].next_hop] -= 1
+            members[entry] = m.Member(1, swap_label, tunnel_label, null_hops[target], flags)
+            outcomes[entry] = name
+            null_entries.append(entry)
+            writes.member(entry, m.member_data(1, swap_label, tunnel_label, null_hops[target], flags))
+        null_expected[name] = (exception, 0, push)
+
+    # a single error in the lane copy of a tunnel label that decodes to the implicit null label
+    for number, target, swap_label, exception in ((21, "apart", 0x00109, 0), (22, "holding", 0x00109, 4)):
+        entry = next(entry for entry in sorted(members) if member_kinds[entry] == "single" and member_numbers[entry] == number)
+        members[entry] = m.Member(1, swap_label, 3, null_hops[target], 0x01)
+        writes.member(entry, m.member_data(1, swap_label, 3, null_hops[target], 0x01),
+                      injection_for("single", m.MEMBER, number, member_pairs))
+        outcomes[entry] = f"null_push_corrected_{target}"
+        null_entries.append(entry)
+        null_expected[outcomes[entry]] = (exception, 1, 0)
+
     # group descriptors
     descriptor_kinds = split_kinds(1024, [("unwritten", 24), ("invalid", 16), ("single", 32), ("double", 16), ("shadow", 4), ("repaired", 4), ("replaced", 24)])
     descriptor_numbers = number_kinds(descriptor_kinds)
@@ -305,6 +354,9 @@
                 through_member(entry, "member_" + kind + "_corrected_descriptor", covering_corrected[entry])
         elif outcomes[entry] not in ("pass", "any"):
             through_member(entry, "outcome_" + outcomes[entry])
+        if entry in null_entries:
+            for _ in range(2):
+                through_member(entry, "outcome_" + outcomes[entry])
 
     # every next hop through a clean member
     for hop in range(256):
@@ -350,6 +402,7 @@
     result_lines = []
     statistics = collections.Counter()
     purposes = collections.defaultdict(collections.Counter)
+    pushes = collections.defaultdict(set)
     for tag, (fec, key, purpose) in enumerate(requests):
         lane = tag % 4
         result = model.lookup(fec, key, tag)
@@ -358,6 +411,7 @@
         statistics[result.exception] += 1
         statistics["corrected"] += result.corrected
         purposes[purpose][(result.exception, result.corrected)] += 1
+        pushes[purpose].add(result.push)
 
     # directed requests must land where they were aimed
     assert set(purposes["member_single"]) <= {(0, 1), (3, 1), (4, 1), (7, 1)}
@@ -372,6 +426,9 @@
     assert all(exception in (0, 7) for exception, _ in purposes["outcome_high_end"])
     assert all(exception in (4, 7) for exception, _ in purposes["outcome_fail_low"])
     assert all(exception in (4, 7) for exception, _ in purposes["outcome_fail_high"])
+    for name, (exception, corrected, push) in null_expected.items():
+        assert set(purposes["outcome_" + name]) == {(exception, corrected)}, name
+        assert pushes["outcome_" + name] == {push}, name
     for code in range(8):
         assert statistics[code] >= 20, f"exception {code} has {statistics[code]} requests"
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -168,6 +168,32 @@
     assert model.lookup(5, 1) == m.Result(0, 0, 1, 9, 1005, 0, 0)
 
 
+def test_implicit_null_never_pushed():
+    model = m.Lfib()
+    build_table(model)
+
+    # push flag with tunnel label 3: the swap label is checked and nothing is pushed
+    rewrite_member(model, m.member_data(1, 1005, 3, 9, 0x01))
+    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 1005, 3, 0)
+    rewrite_member(model, m.member_data(1, 1005, 3, 9, 0xFF))
+    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 1005, 3, 0)
+    assert model.write(0x4000 + 4 * 9, m.range_data(1, 0, 3))
+    assert model.lookup(5, 1) == m.Result(4, 0)
+
+    # the neighbouring labels are pushed
+    for label in (2, 4):
+        rewrite_member(model, m.member_data(1, 1005, label, 9, 0x01))
+        assert model.lookup(5, 1) == m.Result(0, 0, 1, 9, 1005, label, 0)
+    rewrite_member(model, m.member_data(1, 1005, 0x80003, 9, 0x01))
+    assert model.lookup(5, 1) == m.Result(4, 0)
+
+    # without the push flag, label 3 is an ordinary label
+    rewrite_member(model, m.member_data(1, 3, 77, 9, 0))
+    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 3, 77, 0)
+    rewrite_member(model, m.member_data(1, 5, 3, 9, 0))
+    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 5, 3, 0)
+
+
 def test_member_staging():
     model = m.Lfib()
     assert not model.write(0x2004 + 8 * 3, 1)
