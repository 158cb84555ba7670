--- a/tb/lfib_tb.sv
+++ b/tb/lfib_tb.sv
@@ -378,6 +378,7 @@
     lookup_result_t result;
     logic [19:0] label;
     logic corrected;
+    bit push;
     int index;
     int next_hop;
 
@@ -405,13 +406,14 @@
     corrected = corrected | range_entry.corrected;
     if (!range_entry.data[0])
       return exception_result(EXCEPTION_RANGE_INVALID, corrected);
-    label = member.data[49] ? member.data[40:21] : member.data[20:1];
+    push = member_pushes(member.data);
+    label = push ? member.data[40:21] : member.data[20:1];
     if (!label_in_range(range_entry.data, label))
       return exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, corrected);
 
     result.exception = 3'd0;
     result.corrected = corrected;
-    result.push = member.data[49];
+    result.push = push;
     result.next_hop = member.data[48:41];
     result.swap_label = member.data[20:1];
     result.push_label = member.data[40:21];
@@ -603,6 +605,18 @@
         floor_version[lane][s] = best[s];
   endfunction
 
+  // results known in advance, by fec
+  lookup_result_t fixed_result [int];
+  int fixed_seen [int];
+
+  function automatic void fixed_note(int lane, request_t request, lookup_result_t seen);
+    int fec;
+    fec = int'(request.fec);
+    fixed_seen[fec]++;
+    if (seen != fixed_result[fec])
+      fail($sformatf("lane %0d tag %04h fec %0d: seen %s, expected %s", lane, request.tag, fec, describe(seen), describe(fixed_result[fec])));
+  endfunction
+
   // every lane samples a broadcast one cycle after the lane before it
   int probe_fec = -1;
   lookup_result_t probe_old;
@@ -763,6 +777,8 @@
               check_result(k, head, seen);
               if (int'(head.fec) == probe_fec)
                 probe_note(k, head.accept_edge, seen);
+              if (fixed_result.exists(int'(head.fec)))
+                fixed_note(k, head, seen);
               exceptions_seen[seen.exception]++;
               if (seen.corrected)
                 corrected_seen++;
@@ -1440,6 +1456,10 @@
       span = (range_entry[25:21] >= 20) ? 64'h100000 : (64'd1 << range_entry[25:21]);
       chosen = int'((longint'(range_entry[20:1]) + ($urandom % span)) & 64'hFFFFF);
     end
+
+    // one push member in eight carries the implicit null label, with the chosen label to swap
+    if (flags[0] && flags[7:5] == 3'b111)
+      return member_data(valid, chosen, LABEL_IMPLICIT_NULL, next_hop, flags);
     if (flags[0])
       return member_data(valid, other, chosen, next_hop, flags);
     return member_data(valid, chosen, other, next_hop, flags);
@@ -1601,6 +1621,7 @@
   endtask
 
   localparam int VECTOR_LIMIT = 16384;
+  localparam string VECTOR_FOLDER = "build/eco1/src/tests/cases";
   logic [31:0]  vector_sizes [2];
   logic [47:0]  vector_writes [VECTOR_LIMIT];
   logic [351:0] vector_requests [VECTOR_LIMIT];
@@ -1613,9 +1634,9 @@
 
     vector_sizes[0] = 'x;
     vector_sizes[1] = 'x;
-    $readmemh("tests/cases/model_sizes.hex", vector_sizes);
+    $readmemh({VECTOR_FOLDER, "/model_sizes.hex"}, vector_sizes);
     if ($isunknown(vector_sizes[0]) || $isunknown(vector_sizes[1])) begin
-      fail("tests/cases/model_sizes.hex is missing or unreadable");
+      fail({VECTOR_FOLDER, "/model_sizes.hex is missing or unreadable"});
       return;
     end
     write_count = int'(vector_sizes[0]);
@@ -1630,9 +1651,9 @@
       vector_results[i] = 'x;
     end
     if (write_count > 0)
-      $readmemh("tests/cases/model_writes.hex", vector_writes, 0, write_count - 1);
-    $readmemh("tests/cases/model_requests.hex", vector_requests, 0, request_count - 1);
-    $readmemh("tests/cases/model_results.hex", vector_results, 0, request_count - 1);
+      $readmemh({VECTOR_FOLDER, "/model_writes.hex"}, vector_writes, 0, write_count - 1);
+    $readmemh({VECTOR_FOLDER, "/model_requests.hex"}, vector_requests, 0, request_count - 1);
+    $readmemh({VECTOR_FOLDER, "/model_results.hex"}, vector_results, 0, request_count - 1);
     for (int i = 0; i < write_count; i++)
       if ($isunknown(vector_writes[i])) begin
         fail($sformatf("model_writes.hex line %0d missing", i + 1));
@@ -1777,6 +1798,14 @@
     return result;
   endfunction
 
+  function automatic lookup_result_t passing_member(int swap_label, int push_label, bit push);
+    lookup_result_t result;
+    result = passing(swap_label);
+    result.push_label = 20'(push_label);
+    result.push = push;
+    return result;
+  endfunction
+
   task automatic test_forwarding();
     int hot_fecs [6] = '{4, 8, 12, 16, 20, 24};
     int blocks [4] = '{0, 4, 8, 100};
@@ -1863,6 +1892,20 @@
     probe_write("member", MEMBER, 44, member_data(1'b1, 20'h40030, 20'h00777, 40, 0), passing(20'h40020), passing(20'h40030));
     probe_write("range", RANGE, 40, range_data(1'b1, 20'h50000, 8), passing(20'h40030), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0));
     probe_write("range back", RANGE, 40, range_data(1'b1, 20'h40000, 8), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0), passing(20'h40030));
+
+    // a pushing member moved off the implicit null label and back, first with the swap label in range, then out of it
+    probe_write("implicit null", MEMBER, 44, member_data(1'b1, 20'h40030, LABEL_IMPLICIT_NULL, 40, 8'h01),
+                passing(20'h40030), passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0));
+    probe_write("tunnel", MEMBER, 44, member_data(1'b1, 20'h40030, 20'h40040, 40, 8'h01),
+                passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0), passing_member(20'h40030, 20'h40040, 1'b1));
+    probe_write("implicit null back", MEMBER, 44, member_data(1'b1, 20'h40030, LABEL_IMPLICIT_NULL, 40, 8'h01),
+                passing_member(20'h40030, 20'h40040, 1'b1), passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0));
+    probe_write("implicit null, swap out", MEMBER, 44, member_data(1'b1, 20'h50030, LABEL_IMPLICIT_NULL, 40, 8'h01),
+                passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0));
+    probe_write("tunnel, swap out", MEMBER, 44, member_data(1'b1, 20'h50030, 20'h40040, 40, 8'h01),
+                exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0), passing_member(20'h50030, 20'h40040, 1'b1));
+    probe_write("implicit null back, swap out", MEMBER, 44, member_data(1'b1, 20'h50030, LABEL_IMPLICIT_NULL, 40, 8'h01),
+                passing_member(20'h50030, 20'h40040, 1'b1), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0));
   endtask
 
   // single and double errors planted in each table, in the shadow, the lanes or both
@@ -2440,6 +2483,132 @@
     directed_drain();
   endtask
 
+  // implicit null and its neighbours: next hop 58 holds labels 0 to 7, next hop 59 holds 100 to 10f
+  typedef struct {
+    logic [7:0]  flags;
+    logic [19:0] swap_label;
+    logic [19:0] tunnel_label;
+    int          next_hop;
+    int          exception;
+    bit          push;
+    bit          corrected;
+    logic [63:0] error_mask;
+    bit          member_valid;
+    bit          descriptor_valid;
+  } null_case_t;
+
+  function automatic null_case_t null_case(int flags, int swap_label, int tunnel_label, int next_hop, int exception, bit push,
+                                           logic [63:0] error_mask = 64'd0, bit member_valid = 1'b1, bit descriptor_valid = 1'b1);
+    null_case_t entry;
+    entry.flags = 8'(flags);
+    entry.swap_label = 20'(swap_label);
+    entry.tunnel_label = 20'(tunnel_label);
+    entry.next_hop = next_hop;
+    entry.exception = exception;
+    entry.push = push;
+    entry.corrected = $countones(error_mask) == 1 && descriptor_valid;
+    entry.error_mask = error_mask;
+    entry.member_valid = member_valid;
+    entry.descriptor_valid = descriptor_valid;
+    return entry;
+  endfunction
+
+  task automatic implicit_null_cases(ref int label_fec);
+    null_case_t cases [$];
+    int fecs [$];
+    int error_fec;
+
+    // push set with the implicit null label
+    cases.push_back(null_case(8'h01, 20'h00105, 3, 59, 0, 1'b0));
+    cases.push_back(null_case(8'h01, 20'h00008, 3, 58, 4, 1'b0));
+    cases.push_back(null_case(8'h01, 20'h00200, 3, 59, 4, 1'b0));
+    cases.push_back(null_case(8'h01, 3, 3, 58, 0, 1'b0));
+    cases.push_back(null_case(8'hFF, 20'h0010A, 3, 59, 0, 1'b0));
+
+    // push set with the neighbouring labels
+    cases.push_back(null_case(8'h01, 20'h00105, 2, 58, 0, 1'b1));
+    cases.push_back(null_case(8'h01, 20'h00105, 4, 58, 0, 1'b1));
+    cases.push_back(null_case(8'h01, 20'h00105, 1, 58, 0, 1'b1));
+    cases.push_back(null_case(8'h01, 20'h00105, 7, 58, 0, 1'b1));
+    cases.push_back(null_case(8'h01, 20'h00105, 2, 59, 4, 1'b0));
+    cases.push_back(null_case(8'h01, 20'h00105, 4, 59, 4, 1'b0));
+    cases.push_back(null_case(8'h01, 20'h00105, 20'h80003, 59, 4, 1'b0));
+
+    // push clear
+    cases.push_back(null_case(8'h00, 20'h00106, 3, 59, 0, 1'b0));
+    cases.push_back(null_case(8'h00, 20'h00008, 3, 58, 4, 1'b0));
+    cases.push_back(null_case(8'hFE, 20'h0010B, 3, 59, 0, 1'b0));
+    cases.push_back(null_case(8'h00, 3, 20'h00107, 58, 0, 1'b0));
+    cases.push_back(null_case(8'h00, 3, 20'h00107, 59, 4, 1'b0));
+
+    // earlier exceptions over a member with push and tunnel label 3
+    cases.push_back(null_case(8'h01, 20'h00105, 3, 59, 1, 1'b0, 64'd0, 1'b1, 1'b0));
+    cases.push_back(null_case(8'h01, 20'h00105, 3, 59, 2, 1'b0, 64'd0, 1'b0));
+
+    // single and double errors in the lane copy: tunnel labels that read 3 before or after the correction, and the push flag
+    cases.push_back(null_case(8'h01, 20'h00109, 3, 59, 0, 1'b0, 64'd1 << 21));
+    cases.push_back(null_case(8'h01, 20'h00109, 3, 58, 4, 1'b0, 64'd1 << 22));
+    cases.push_back(null_case(8'h01, 20'h00109, 7, 58, 0, 1'b1, 64'd1 << 23));
+    cases.push_back(null_case(8'h01, 20'h00109, 1, 58, 0, 1'b1, 64'd1 << 22));
+    cases.push_back(null_case(8'h01, 20'h00109, 2, 58, 0, 1'b1, 64'd1 << 21));
+    cases.push_back(null_case(8'h01, 20'h00109, 3, 59, 0, 1'b0, 64'd1 << 49));
+    cases.push_back(null_case(8'h00, 20'h0010A, 3, 59, 0, 1'b0, 64'd1 << 49));
+    cases.push_back(null_case(8'h01, 20'h00200, 20'h00105, 59, 0, 1'b1, 64'd1 << 49));
+    cases.push_back(null_case(8'h01, 20'h00109, 3, 59, 6, 1'b0, (64'd1 << 49) | (64'd1 << 22)));
+
+    range_plan[58] = range_data(1'b1, 20'h00000, 3);
+    range_plan[59] = range_data(1'b1, 20'h00100, 4);
+    post_entry(RANGE, 58, range_plan[58]);
+    post_entry(RANGE, 59, range_plan[59]);
+
+    // errors sit at fecs from 10 and members from 302, away from the fecs looked up during the
+    // scrub pass, because the scrub repairs the lane copies before the model knows
+    error_fec = 10;
+    foreach (cases[i]) begin
+      int member;
+      if (cases[i].error_mask != 0) begin
+        fecs.push_back(error_fec);
+        member = 292 + error_fec;
+        error_fec++;
+        void'(post_write(INJECT_MASK_LOW, cases[i].error_mask[31:0]));
+        void'(post_write(INJECT_MASK_HIGH, cases[i].error_mask[63:32]));
+        void'(post_write(INJECT_CONTROL, 32'd2));
+      end else begin
+        fecs.push_back(label_fec);
+        member = 400 + label_fec - 100;
+        label_fec++;
+      end
+      post_entry(MEMBER, member, member_data(cases[i].member_valid, cases[i].swap_label, cases[i].tunnel_label,
+                                             cases[i].next_hop, cases[i].flags));
+      post_entry(DESCRIPTOR, fecs[i], descriptor_data(cases[i].descriptor_valid, member, 0));
+    end
+    ahb_drain();
+    wait_clk(40);
+
+    foreach (cases[i]) begin
+      lookup_result_t expected;
+      expected = exception_result(cases[i].exception, cases[i].corrected);
+      if (cases[i].exception == EXCEPTION_NONE) begin
+        expected.push = cases[i].push;
+        expected.next_hop = 8'(cases[i].next_hop);
+        expected.swap_label = cases[i].swap_label;
+        expected.push_label = cases[i].tunnel_label;
+      end
+      fixed_result[fecs[i]] = expected;
+      fixed_seen[fecs[i]] = 0;
+      fec_pool.push_back(fecs[i]);
+      for (int k = 0; k < 4; k++)
+        direct(k, fecs[i], random_key());
+    end
+    directed_drain();
+    foreach (cases[i]) begin
+      if (fixed_seen[fecs[i]] < 4)
+        fail($sformatf("implicit null case %0d (fec %0d) answered %0d times, expected at least 4", i, fecs[i], fixed_seen[fecs[i]]));
+      if (cases[i].error_mask != 0)
+        fixed_result.delete(fecs[i]);
+    end
+  endtask
+
   task automatic test_corners();
     int outcome;
     logic [31:0] status;
@@ -2552,6 +2721,7 @@
       post_entry(MEMBER, 10, member_data(1'b1, 20'h00011, 20'h00022, 55, 0));
       ahb_drain();
     end
+    implicit_null_cases(label_fec);
     wait_clk(800);
     index_boundaries();
 
--- a/tb/lfib_tb_pkg.sv
+++ b/tb/lfib_tb_pkg.sv
@@ -13,6 +13,8 @@
   localparam int EXCEPTION_MEMBER_UNCORRECTABLE = 6;
   localparam int EXCEPTION_RANGE_UNCORRECTABLE = 7;
 
+  localparam logic [19:0] LABEL_IMPLICIT_NULL = 20'd3;
+
   typedef struct packed {
     logic [2:0]  exception;
     logic        corrected;
@@ -158,6 +160,11 @@
     return data;
   endfunction
 
+  // a push flag with the implicit null label pushes nothing
+  function automatic bit member_pushes(logic [56:0] member);
+    return member[49] && member[40:21] != LABEL_IMPLICIT_NULL;
+  endfunction
+
   function automatic int member_index(logic [56:0] descriptor, logic [15:0] hash);
     longint product;
     product = longint'(hash) * (longint'(descriptor[16:11]) + 1);
