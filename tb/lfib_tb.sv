`timescale 1ns/1ps

module lfib_tb;
  import lfib_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int LATENCY = 12;
  localparam int LATENCY_BOUND = 15;
  localparam int REFUSAL_SPACING = 16;
  localparam int HEAD_WAIT = 8;
  localparam int VISIBLE_MARGIN = 5;
  localparam int TRANSFER_BOUND = 128;
  localparam int TRANSFER_TIMEOUT = 6000;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int NORMAL = 0;
  localparam int IDLE_SELECTED = 1;
  localparam int BUSY_SELECTED = 2;
  localparam int NOT_SELECTED = 3;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] SCRUB_INTERVAL = 16'h0008;
  localparam logic [15:0] CORRECTED_COUNT = 16'h000C;
  localparam logic [15:0] UNCORRECTABLE_COUNT = 16'h0010;
  localparam logic [15:0] LAST_UNCORRECTABLE = 16'h0014;
  localparam logic [15:0] INJECT_CONTROL = 16'h0018;
  localparam logic [15:0] INJECT_MASK_LOW = 16'h001C;
  localparam logic [15:0] INJECT_MASK_HIGH = 16'h0020;
  localparam logic [15:0] SCRUB_PASSES = 16'h0024;

  // run settings
  string test_name;
  int seed;
  real clock_period;
  real fabric_period;
  real fabric_offset;
  int failures;
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 1.0;
    fabric_period = 2.0 * clock_period;
    failures = 0;
  end

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint clk_edges = 0;
  longint hclk_edges = 0;

  function automatic real offset_for_run();
    real choices [8] = '{0.137, 0.311, 0.683, 0.871, 1.219, 1.433, 1.577, 1.791};
    int index;
    index = (seed * 3 + test_name.len() * 5 + int'(test_name.getc(0))) % 8;
    return choices[index] * clock_period;
  endfunction

  initial begin
    #0.001;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    fabric_offset = offset_for_run();
    #(fabric_offset);
    forever #(fabric_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  realtime hclk_rise_time = 0.0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // design under test
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         req_valid [4];
  logic         req_ready [4];
  logic [9:0]   req_fec [4];
  logic [319:0] req_key [4];
  logic [15:0]  req_tag [4];
  logic         res_valid [4];
  logic [15:0]  res_tag [4];
  logic [19:0]  res_swap_label [4];
  logic [19:0]  res_push_label [4];
  logic         res_push [4];
  logic [7:0]   res_next_hop [4];
  logic [2:0]   res_exception [4];
  logic         res_corrected [4];

  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [2:0]   ahb_burst = 3'b000;
  logic [3:0]   ahb_prot = 4'b0011;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  logic [575:0] hdr_in = '0;
  logic [575:0] hdr_out;
  logic [12:0]  scan_out;

  // the only slave, so HREADY is its HREADYOUT
  assign ahb_ready = ahb_readyout;

  initial begin
    for (int k = 0; k < 4; k++) begin
      req_valid[k] = 1'b0;
      req_fec[k] = '0;
      req_key[k] = '0;
      req_tag[k] = '0;
    end
  end

  lfib_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_fec(req_fec[0]),
    .req0_key(req_key[0]),
    .req0_tag(req_tag[0]),
    .res0_valid(res_valid[0]),
    .res0_tag(res_tag[0]),
    .res0_swap_label(res_swap_label[0]),
    .res0_push_label(res_push_label[0]),
    .res0_push(res_push[0]),
    .res0_next_hop(res_next_hop[0]),
    .res0_exception(res_exception[0]),
    .res0_corrected(res_corrected[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_fec(req_fec[1]),
    .req1_key(req_key[1]),
    .req1_tag(req_tag[1]),
    .res1_valid(res_valid[1]),
    .res1_tag(res_tag[1]),
    .res1_swap_label(res_swap_label[1]),
    .res1_push_label(res_push_label[1]),
    .res1_push(res_push[1]),
    .res1_next_hop(res_next_hop[1]),
    .res1_exception(res_exception[1]),
    .res1_corrected(res_corrected[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_fec(req_fec[2]),
    .req2_key(req_key[2]),
    .req2_tag(req_tag[2]),
    .res2_valid(res_valid[2]),
    .res2_tag(res_tag[2]),
    .res2_swap_label(res_swap_label[2]),
    .res2_push_label(res_push_label[2]),
    .res2_push(res_push[2]),
    .res2_next_hop(res_next_hop[2]),
    .res2_exception(res_exception[2]),
    .res2_corrected(res_corrected[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_fec(req_fec[3]),
    .req3_key(req_key[3]),
    .req3_tag(req_tag[3]),
    .res3_valid(res_valid[3]),
    .res3_tag(res_tag[3]),
    .res3_swap_label(res_swap_label[3]),
    .res3_push_label(res_push_label[3]),
    .res3_push(res_push[3]),
    .res3_next_hop(res_next_hop[3]),
    .res3_exception(res_exception[3]),
    .res3_corrected(res_corrected[3]),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .hdr_in(hdr_in),
    .hdr_out(hdr_out),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // failure reporting
  function automatic void fail(string message);
    failures++;
    $display("FAIL clk %0d: %s", clk_edges, message);
    if (failures >= 25) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin
    #1;
    case (test_name)
      "vectors": watchdog_cycles = 400_000;
      "secded": watchdog_cycles = 400_000;
      "corners": watchdog_cycles = 400_000;
      default: watchdog_cycles = 200_000;
    endcase
    #(watchdog_cycles * clock_period);
    $display("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // table model: shadow words, lane words and the history of lane writes
  typedef struct {
    int table_id;
    int address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    longint first_edge;
    longint ok_edge;
  } write_record_t;

  logic [63:0] shadow [3][1024];
  logic [63:0] lane_word [3][1024];
  write_record_t history [$];
  int history_epoch = 0;

  // tables before the last core reset, for results still due
  logic [63:0] saved_lane_word [3][1024];
  write_record_t saved_history [$];
  int saved_epoch = -1;

  // register model
  logic        scrub_enable;
  logic [15:0] scrub_interval;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [31:0] last_uncorrectable;
  logic [15:0] scrub_passes;
  logic [1:0]  inject_control;
  logic [31:0] inject_low;
  logic [31:0] inject_high;
  bit          counters_known;
  bit          clear_done_known;
  bit          staging_valid;
  int          staging_entry;
  logic [31:0] staging_low;
  bit          snapshot_valid;
  int          snapshot_entry;
  logic [24:0] snapshot_high;
  bit          snapshot_correctable;
  bit          register_unknown [int];

  // core reset bookkeeping
  longint reset_fall_edge = 1;
  longint reset_rise_edge = NEVER;
  longint forbid_start [4];
  longint forbid_end [4];
  longint arm_edge [4];
  longint purge_edge [4];
  longint resume_edge [4];
  bit     rule_active [4];
  longint last_refusal [4];
  int     refusals [4];
  bit     monitor_on [4];

  function automatic void swap_saved_tables();
    write_record_t records [$];
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 1024; a++) begin
        logic [63:0] word;
        word = lane_word[t][a];
        lane_word[t][a] = saved_lane_word[t][a];
        saved_lane_word[t][a] = word;
      end
    records = history;
    history = saved_history;
    saved_history = records;
  endfunction

  function automatic void model_tables_clear();
    saved_lane_word = lane_word;
    saved_history = history;
    saved_epoch = history_epoch;
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 1024; a++) begin
        shadow[t][a] = '0;
        lane_word[t][a] = '0;
      end
    history.delete();
    history_epoch++;
  endfunction

  function automatic void model_registers_reset();
    scrub_enable = 1'b0;
    scrub_interval = 16'd16;
    corrected_count = '0;
    uncorrectable_count = '0;
    last_uncorrectable = '0;
    scrub_passes = '0;
    inject_control = '0;
    inject_low = '0;
    inject_high = '0;
    counters_known = 1'b1;
    clear_done_known = 1'b0;
    staging_valid = 1'b0;
    snapshot_valid = 1'b0;
    register_unknown.delete();
  endfunction

  function automatic logic [63:0] word_at(int table_id, int address, int version);
    logic [63:0] word;
    word = lane_word[table_id][address];
    for (int i = history.size() - 1; i >= version; i--)
      if (history[i].table_id == table_id && history[i].address == address)
        word = history[i].old_word;
    return word;
  endfunction

  function automatic int visible_low(longint read_edge);
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].ok_edge != NEVER && history[i].ok_edge + VISIBLE_MARGIN <= read_edge)
        return i + 1;
    return 0;
  endfunction

  function automatic int visible_high(longint read_edge);
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].first_edge <= read_edge)
        return i + 1;
    return 0;
  endfunction

  function automatic int lane_commit(int table_id, int address, logic [63:0] word, longint first_edge);
    write_record_t record;
    record.table_id = table_id;
    record.address = address;
    record.old_word = lane_word[table_id][address];
    record.new_word = word;
    record.first_edge = first_edge;
    record.ok_edge = NEVER;
    history.push_back(record);
    lane_word[table_id][address] = word;
    return history.size() - 1;
  endfunction

  // lookup model
  function automatic lookup_result_t evaluate_at(logic [9:0] fec, logic [15:0] hash, int p1, int p2, int p3, output int depth);
    decoded_t descriptor;
    decoded_t member;
    decoded_t range_entry;
    lookup_result_t result;
    logic [19:0] label;
    logic corrected;
    bit push;
    int index;
    int next_hop;

    depth = 1;
    descriptor = decode(DESCRIPTOR, word_at(DESCRIPTOR, int'(fec), p1));
    if (descriptor.uncorrectable)
      return exception_result(EXCEPTION_DESCRIPTOR_UNCORRECTABLE, 1'b0);
    if (!descriptor.data[0])
      return exception_result(EXCEPTION_DESCRIPTOR_INVALID, descriptor.corrected);

    depth = 2;
    index = member_index(descriptor.data, hash);
    member = decode(MEMBER, word_at(MEMBER, index, p2));
    if (member.uncorrectable)
      return exception_result(EXCEPTION_MEMBER_UNCORRECTABLE, descriptor.corrected);
    corrected = descriptor.corrected | member.corrected;
    if (!member.data[0])
      return exception_result(EXCEPTION_MEMBER_INVALID, corrected);

    depth = 3;
    next_hop = int'(member.data[48:41]);
    range_entry = decode(RANGE, word_at(RANGE, next_hop, p3));
    if (range_entry.uncorrectable)
      return exception_result(EXCEPTION_RANGE_UNCORRECTABLE, corrected);
    corrected = corrected | range_entry.corrected;
    if (!range_entry.data[0])
      return exception_result(EXCEPTION_RANGE_INVALID, corrected);
    push = member_pushes(member.data);
    label = push ? member.data[40:21] : member.data[20:1];
    if (!label_in_range(range_entry.data, label))
      return exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, corrected);

    result.exception = 3'd0;
    result.corrected = corrected;
    result.push = push;
    result.next_hop = member.data[48:41];
    result.swap_label = member.data[20:1];
    result.push_label = member.data[40:21];
    return result;
  endfunction

  // lane traffic
  typedef struct {
    logic [9:0]  fec;
    logic [15:0] hash;
    logic [15:0] tag;
    longint      accept_edge;
    bit          optional;
    bit          consistent;
    bit          has_expected;
    lookup_result_t expected;
    int          epoch;
  } request_t;

  request_t pending [4][$];
  int  floor_version [4][3];
  int  traffic_percent [4];
  bit  consistent_check = 1'b0;
  bit  traffic_held = 1'b0;
  int  fec_pool [$];
  bit  accepted_previous [4];
  logic [15:0] next_tag [4];
  longint accepted_count [4];
  longint results_checked = 0;
  longint results_optional = 0;
  int  max_latency = 0;
  int  exceptions_seen [8];
  int  corrected_seen = 0;
  bit  vector_source = 1'b0;
  request_t vector_queue [4][$];
  logic [319:0] vector_keys [4][$];

  initial begin
    for (int k = 0; k < 4; k++) begin
      traffic_percent[k] = 0;
      accepted_previous[k] = 1'b0;
      next_tag[k] = 16'(k * 16'h1000);
      accepted_count[k] = 0;
      forbid_start[k] = 0;
      forbid_end[k] = -1;
      arm_edge[k] = NEVER;
      purge_edge[k] = NEVER;
      resume_edge[k] = 0;
      rule_active[k] = 1'b0;
      last_refusal[k] = -100;
      refusals[k] = 0;
      monitor_on[k] = 1'b0;
      for (int t = 0; t < 3; t++)
        floor_version[k][t] = 0;
    end
  end

  function automatic logic [319:0] random_key();
    logic [319:0] key;
    for (int i = 0; i < 10; i++)
      key[32*i +: 32] = $urandom;
    return key;
  endfunction

  // requests with a chosen fec and key, issued ahead of random traffic
  typedef struct {
    logic [9:0]   fec;
    logic [319:0] key;
  } directed_t;

  directed_t directed [4][$];

  function automatic void direct(int lane, int fec, logic [319:0] key);
    directed_t request;
    request.fec = 10'(fec);
    request.key = key;
    directed[lane].push_back(request);
  endfunction

  function automatic logic [9:0] random_fec();
    if (fec_pool.size() == 0)
      return 10'($urandom);
    return 10'(fec_pool[$urandom_range(fec_pool.size() - 1)]);
  endfunction

  function automatic void check_result(int lane, request_t request, lookup_result_t seen);
    int floors [3];
    if (request.epoch == history_epoch) begin
      check_result_in(lane, request, seen, 1'b1);
      return;
    end
    if (request.epoch != saved_epoch) begin
      fail($sformatf("lane %0d tag %04h: result of a request from before two core resets", lane, request.tag));
      return;
    end
    for (int s = 0; s < 3; s++) begin
      floors[s] = floor_version[lane][s];
      floor_version[lane][s] = 0;
    end
    swap_saved_tables();
    check_result_in(lane, request, seen, 1'b0);
    swap_saved_tables();
    for (int s = 0; s < 3; s++)
      floor_version[lane][s] = floors[s];
  endfunction

  function automatic void check_result_in(int lane, request_t request, lookup_result_t seen, bit keep_floors);
    localparam int NONE = 32'h7FFF_FFFF;
    int low [3];
    int high [3];
    int depth;
    int best [3];
    bit pinned [3];
    bit found;
    lookup_result_t expected;
    lookup_result_t newest;

    // read edges of R1, R5 and R8
    for (int s = 0; s < 3; s++) begin
      longint read_edge;
      read_edge = request.accept_edge + ((s == 0) ? 0 : (s == 1) ? 4 : 7);
      low[s] = visible_low(read_edge);
      if (floor_version[lane][s] > low[s])
        low[s] = floor_version[lane][s];
      high[s] = visible_high(read_edge);
      best[s] = NONE;
      pinned[s] = 1'b1;
    end

    // each read sees a prefix of the writes
    found = 1'b0;
    for (int p1 = low[0]; p1 <= high[0]; p1++) begin
      int first2;
      first2 = (low[1] > p1) ? low[1] : p1;
      for (int p2 = first2; p2 <= ((high[1] > first2) ? high[1] : first2); p2++) begin
        int first3;
        first3 = (low[2] > p2) ? low[2] : p2;
        depth = 3;
        for (int p3 = first3; p3 <= ((high[2] > first3) ? high[2] : first3); p3++) begin
          bit possible;
          expected = evaluate_at(request.fec, request.hash, p1, p2, p3, depth);
          possible = (depth < 2 || p2 <= high[1]) && (depth < 3 || p3 <= high[2]);
          if (possible && expected == seen) begin
            found = 1'b1;
            if (p1 < best[0])
              best[0] = p1;
            if (depth >= 2 && p2 < best[1])
              best[1] = p2;
            if (depth < 2)
              pinned[1] = 1'b0;
            if (depth >= 3 && p3 < best[2])
              best[2] = p3;
            if (depth < 3)
              pinned[2] = 1'b0;
          end
          if (depth < 3)
            break;
        end
        if (depth < 2)
          break;
      end
    end

    if (!found) begin
      newest = evaluate_at(request.fec, request.hash, history.size(), history.size(), history.size(), depth);
      fail($sformatf("lane %0d tag %04h fec %0d hash %04h accepted at %0d: seen %s; model with every write %s; versions %0d..%0d/%0d..%0d/%0d..%0d of %0d",
                     lane, request.tag, request.fec, request.hash, request.accept_edge, describe(seen), describe(newest),
                     low[0], high[0], low[1], high[1], low[2], high[2], history.size()));
      return;
    end

    // make-before-break: one table state, never a mix
    if (request.consistent) begin
      bit whole;
      whole = 1'b0;
      for (int p = low[0]; p <= high[2] && !whole; p++) begin
        expected = evaluate_at(request.fec, request.hash, p, p, p, depth);
        if (expected == seen)
          whole = 1'b1;
      end
      if (!whole)
        fail($sformatf("lane %0d tag %04h fec %0d: %s mixes table states (matches no single state %0d..%0d)",
                       lane, request.tag, request.fec, describe(seen), low[0], high[2]));
    end

    // later lookups in this lane never see an older table state (Formal Property Specification Language with PSL, PSL operators: before)
    for (int s = 0; s < 3; s++)
      if (keep_floors && pinned[s] && best[s] != NONE && best[s] > floor_version[lane][s])
        floor_version[lane][s] = best[s];
  endfunction

  // results known in advance, by fec
  lookup_result_t fixed_result [int];
  int fixed_seen [int];

  function automatic void fixed_note(int lane, request_t request, lookup_result_t seen);
    int fec;
    fec = int'(request.fec);
    fixed_seen[fec]++;
    if (seen != fixed_result[fec])
      fail($sformatf("lane %0d tag %04h fec %0d: seen %s, expected %s", lane, request.tag, fec, describe(seen), describe(fixed_result[fec])));
  endfunction

  // every lane samples a broadcast one cycle after the lane before it
  int probe_fec = -1;
  lookup_result_t probe_old;
  lookup_result_t probe_new;
  longint probe_last_old [4];
  longint probe_first_new [4];
  longint probe_refusal [4];
  int     probe_refusals [4];
  int     probe_wait = -1;

  function automatic void probe_note(int lane, longint accept_edge, lookup_result_t seen);
    if (seen == probe_old) begin
      if (accept_edge > probe_last_old[lane])
        probe_last_old[lane] = accept_edge;
    end else if (seen == probe_new) begin
      if (accept_edge < probe_first_new[lane])
        probe_first_new[lane] = accept_edge;
    end else
      fail($sformatf("lane %0d probe result %s is neither the old nor the new one", lane, describe(seen)));
  endfunction

  // lane driver and result monitor
  always @(negedge clk) begin
    longint next_edge;
    next_edge = clk_edges + 1;

    for (int k = 0; k < 4; k++) begin
      logic ready;
      bit accepted;
      ready = req_ready[k];

      // request side
      if (!(req_valid[k] && !accepted_previous[k])) begin
        if (vector_source) begin
          req_valid[k] = 1'b0;
          if (vector_queue[k].size() > 0) begin
            req_valid[k] = 1'b1;
            req_fec[k] = vector_queue[k][0].fec;
            req_tag[k] = vector_queue[k][0].tag;
            req_key[k] = vector_keys[k][0];
          end
        end else if (directed[k].size() > 0) begin
          directed_t request;
          request = directed[k].pop_front();
          req_valid[k] = 1'b1;
          req_fec[k] = request.fec;
          req_key[k] = request.key;
          req_tag[k] = next_tag[k];
        end else if (!traffic_held && traffic_percent[k] > 0 && $urandom_range(99) < traffic_percent[k]) begin
          req_valid[k] = 1'b1;
          req_fec[k] = random_fec();
          req_key[k] = random_key();
          req_tag[k] = next_tag[k];
        end else begin
          req_valid[k] = 1'b0;
        end
      end

      accepted = req_valid[k] && (ready === 1'b1);
      accepted_previous[k] = accepted;
      if (accepted) begin
        request_t request;
        request.fec = req_fec[k];
        request.hash = hash16(req_key[k]);
        request.tag = req_tag[k];
        request.accept_edge = next_edge;
        request.optional = (reset_rise_edge == NEVER);
        request.consistent = consistent_check;
        request.epoch = history_epoch;
        request.has_expected = 1'b0;
        request.expected = '0;
        if (vector_source) begin
          request.has_expected = vector_queue[k][0].has_expected;
          request.expected = vector_queue[k][0].expected;
          void'(vector_queue[k].pop_front());
          void'(vector_keys[k].pop_front());
        end else begin
          next_tag[k] = next_tag[k] + 16'd1;
        end
        pending[k].push_back(request);
        accepted_count[k]++;
        if (next_edge >= forbid_start[k] && next_edge <= forbid_end[k])
          fail($sformatf("lane %0d accepted a request at edge %0d while its logic is in reset (window %0d..%0d)",
                         k, next_edge, forbid_start[k], forbid_end[k]));
      end

      // ready low while in reset, then never {refuse; true[*0:14]; refuse}
      // (Formal Property Specification Language with PSL, SERE repetition operators)
      if (next_edge >= forbid_start[k] && next_edge <= forbid_end[k] && ready !== 1'b0)
        fail($sformatf("lane %0d req_ready is %b at edge %0d inside its reset window %0d..%0d",
                       k, ready, next_edge, forbid_start[k], forbid_end[k]));
      if (rule_active[k]) begin
        if (ready !== 1'b1) begin
          refusals[k]++;
          if (probe_fec >= 0) begin
            if (probe_refusals[k] == 0)
              probe_refusal[k] = next_edge;
            probe_refusals[k]++;
          end
          if (next_edge - last_refusal[k] < REFUSAL_SPACING)
            fail($sformatf("lane %0d refused at edges %0d and %0d, closer than %0d cycles",
                           k, last_refusal[k], next_edge, REFUSAL_SPACING));
          last_refusal[k] = next_edge;
        end
      end else if (next_edge >= arm_edge[k]) begin
        if (ready === 1'b1) begin
          rule_active[k] = 1'b1;
          resume_edge[k] = next_edge;
          if (k > 0 && resume_edge[k] != resume_edge[k - 1] + 1)
            fail($sformatf("lane %0d left reset at edge %0d, lane %0d at %0d: expected one cycle apart",
                           k, next_edge, k - 1, resume_edge[k - 1]));
        end else if (next_edge > arm_edge[k] + 1) begin
          fail($sformatf("lane %0d req_ready still low at edge %0d after reset (rst_n rose before edge %0d)",
                         k, next_edge, reset_rise_edge));
          rule_active[k] = 1'b1;
        end
      end

      // results
      if (next_edge >= purge_edge[k]) begin
        for (int i = pending[k].size() - 1; i >= 0; i--)
          if (pending[k][i].accept_edge < forbid_start[k])
            pending[k].delete(i);
        purge_edge[k] = NEVER;
      end
      if (monitor_on[k] && res_valid[k] === 1'b1) begin
        lookup_result_t seen;
        seen.exception = res_exception[k];
        seen.corrected = res_corrected[k];
        seen.push = res_push[k];
        seen.next_hop = res_next_hop[k];
        seen.swap_label = res_swap_label[k];
        seen.push_label = res_push_label[k];
        while (pending[k].size() > 0 && pending[k][0].optional && pending[k][0].tag != res_tag[k])
          void'(pending[k].pop_front());
        if (pending[k].size() == 0) begin
          fail($sformatf("lane %0d result tag %04h at edge %0d with no request outstanding", k, res_tag[k], next_edge));
        end else begin
          request_t head;
          int latency;
          head = pending[k].pop_front();
          latency = int'(next_edge - head.accept_edge);
          if (head.tag != res_tag[k])
            fail($sformatf("lane %0d result tag %04h, expected %04h (request order)", k, res_tag[k], head.tag));
          else if (head.optional)
            results_optional++;
          else begin
            if (latency > max_latency)
              max_latency = latency;
            // PSL: always (accept -> next[12] result), Formal Property Specification Language with PSL, Simple PSL Examples
            if (latency != LATENCY)
              fail($sformatf("lane %0d tag %04h latency %0d, expected %0d", k, head.tag, latency, LATENCY));
            if (^seen === 1'bx)
              fail($sformatf("lane %0d tag %04h result has unknown bits", k, head.tag));
            else begin
              if (head.has_expected && seen != head.expected)
                fail($sformatf("lane %0d tag %04h: seen %s, vector file %s", k, head.tag, describe(seen), describe(head.expected)));
              check_result(k, head, seen);
              if (int'(head.fec) == probe_fec)
                probe_note(k, head.accept_edge, seen);
              if (fixed_result.exists(int'(head.fec)))
                fixed_note(k, head, seen);
              exceptions_seen[seen.exception]++;
              if (seen.corrected)
                corrected_seen++;
            end
            results_checked++;
          end
        end
      end
      while (pending[k].size() > 0 && next_edge > pending[k][0].accept_edge + LATENCY_BOUND) begin
        if (!pending[k][0].optional)
          fail($sformatf("lane %0d tag %04h accepted at %0d: no result", k, pending[k][0].tag, pending[k][0].accept_edge));
        void'(pending[k].pop_front());
      end
    end
  end

  // header bus: two register stages, no reset
  logic [575:0] header_sent [2];
  int header_checks = 0;

  always @(negedge clk) begin
    if (header_checks >= 2 && hdr_out !== header_sent[1])
      fail($sformatf("hdr_out differs from hdr_in two cycles earlier"));
    header_sent[1] = header_sent[0];
    for (int i = 0; i < 18; i++)
      hdr_in[32*i +: 32] = $urandom;
    header_sent[0] = hdr_in;
    if (header_checks < 2)
      header_checks++;
  end

  // core reset, asserted and released between clock edges. A simulated
  // synchronizer always takes two edges, so the lane windows below are exact.
  function automatic void core_reset_falls();
    reset_fall_edge = clk_edges + 1;
    reset_rise_edge = NEVER;
    for (int k = 0; k < 4; k++) begin
      forbid_start[k] = reset_fall_edge + k + 4;
      forbid_end[k] = NEVER;
      arm_edge[k] = NEVER;
      purge_edge[k] = reset_fall_edge + k + 5;
      rule_active[k] = 1'b0;

      // a result is still due if its R11 load comes before the lane's inner reset
      for (int i = 0; i < pending[k].size(); i++)
        if (pending[k][i].accept_edge + 11 > reset_fall_edge + k + 3)
          pending[k][i].optional = 1'b1;
      for (int t = 0; t < 3; t++)
        floor_version[k][t] = 0;
    end
    model_tables_clear();
    model_registers_reset();
    ahb_core_reset_falls();
  endfunction

  function automatic void core_reset_rises();
    reset_rise_edge = clk_edges + 1;
    for (int k = 0; k < 4; k++) begin
      forbid_end[k] = reset_rise_edge + k + 3;
      arm_edge[k] = reset_rise_edge + k + 4;
    end
  endfunction

  task automatic core_reset(int cycles, real phase);
    @(posedge clk);
    #(phase * clock_period);
    rst_n = 1'b0;
    core_reset_falls();
    #(cycles * clock_period);
    rst_n = 1'b1;
    core_reset_rises();
  endtask

  // reset lengths in edges sampled low, of the last reset that has ended
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  int last_core_reset = 0;
  int last_fabric_reset = 0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_low_edges++;
    else if (core_low_edges > 0) begin
      last_core_reset = core_low_edges;
      core_low_edges = 0;
    end

  always @(posedge hclk)
    if (hresetn === 1'b0)
      fabric_low_edges++;
    else if (fabric_low_edges > 0) begin
      last_fabric_reset = fabric_low_edges;
      fabric_low_edges = 0;
    end

  function automatic void check_reset_lengths(int core_edges, int fabric_edges);
    if (core_edges > 0 && last_core_reset != core_edges)
      fail($sformatf("rst_n was low at %0d clk edges, expected %0d", last_core_reset, core_edges));
    if (fabric_edges > 0 && last_fabric_reset != fabric_edges)
      fail($sformatf("hresetn was low at %0d hclk edges, expected %0d", last_fabric_reset, fabric_edges));
  endfunction

  // ahb master
  typedef struct {
    int id;
    int kind;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } ahb_request_t;

  typedef struct {
    bit known;
    bit error;
    bit immediate;
    logic [31:0] data;
    logic [31:0] mask;
    int history_index;
    int epoch;
    longint issue_edge;
    bit in_reset;
    bit status_read;
  } prediction_t;

  ahb_request_t ahb_queue [$];
  int ahb_next_id = 1;
  bit ahb_address_active = 1'b0;
  ahb_request_t ahb_address_request;
  bit ahb_data_active = 1'b0;
  ahb_request_t ahb_data_request;
  int ahb_data_cycles;
  bit ahb_error_first;
  bit sampled_ready = 1'b1;
  bit sampled_resp = 1'b0;
  logic [31:0] sampled_rdata;
  int fabric_reset_request = 0;
  bit fabric_in_reset = 1'b1;
  longint fabric_release_hclk = -1;

  int ahb_outcome [int];
  logic [31:0] ahb_read_data [int];
  longint ahb_issue_hclk [int];
  longint ahb_done_edge [int];
  int ahb_cycles [int];
  prediction_t prediction [int];
  int ahb_completed = 0;
  int ahb_checked = 0;
  int ahb_reset_errors = 0;

  function automatic int ahb_post(int kind, bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int post_write(logic [15:0] address, logic [31:0] data);
    return ahb_post(NORMAL, 1'b1, address, data, 3'b010);
  endfunction

  function automatic int post_read(logic [15:0] address);
    return ahb_post(NORMAL, 1'b0, address, 32'h0, 3'b010);
  endfunction

  task automatic ahb_wait(int id);
    int limit;
    limit = 0;
    while (!ahb_outcome.exists(id)) begin
      @(negedge hclk);
      limit++;
      if (limit > TRANSFER_TIMEOUT) begin
        fail($sformatf("ahb transfer %0d did not complete", id));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic ahb_drain();
    int limit;
    limit = 0;
    while (ahb_queue.size() > 0 || ahb_address_active || ahb_data_active) begin
      @(negedge hclk);
      limit++;
      if (limit > TRANSFER_TIMEOUT * 4) begin
        fail("ahb queue did not drain");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, output int outcome, output logic [31:0] read_data);
    int id;
    id = ahb_post(NORMAL, write, address, data, 3'b010);
    ahb_wait(id);
    outcome = ahb_outcome[id];
    read_data = ahb_read_data[id];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    int outcome;
    logic [31:0] ignored;
    ahb_access(1'b1, address, data, outcome, ignored);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int outcome;
    ahb_access(1'b0, address, 32'h0, outcome, data);
  endtask

  function automatic void ahb_abandon(ahb_request_t request);
    ahb_outcome[request.id] = ABANDONED;
    ahb_read_data[request.id] = '0;
    ahb_done_edge[request.id] = clk_edges;
  endfunction

  function automatic void ahb_core_reset_falls();
    if (ahb_data_active && prediction.exists(ahb_data_request.id))
      prediction[ahb_data_request.id].known = 1'b0;
  endfunction

  function automatic void ahb_complete(ahb_request_t request, int outcome, logic [31:0] data, int cycles);
    prediction_t p;
    ahb_outcome[request.id] = outcome;
    ahb_read_data[request.id] = data;
    ahb_done_edge[request.id] = clk_edges;
    ahb_cycles[request.id] = cycles;
    ahb_completed++;
    if (request.kind != NORMAL)
      return;
    p = prediction[request.id];

    if (p.immediate && cycles != 2)
      fail($sformatf("ahb %s %04h: decode ERROR took %0d data-phase cycles, expected 2",
                     request.write ? "write" : "read", request.address, cycles));

    if (p.known) begin
      ahb_checked++;
      if (outcome != (p.error ? ERROR : OKAY))
        fail($sformatf("ahb %s %04h data %08h: response %s, expected %s",
                       request.write ? "write" : "read", request.address, request.data,
                       outcome == ERROR ? "ERROR" : "OKAY", p.error ? "ERROR" : "OKAY"));
      else if (!request.write && outcome == OKAY && ((data ^ p.data) & p.mask) != 0)
        fail($sformatf("ahb read %04h: data %08h, expected %08h (mask %08h)", request.address, data, p.data, p.mask));
    end else if (p.in_reset && p.issue_edge >= reset_fall_edge + 4 &&
               (rst_n == 1'b0 ? p.issue_edge + 10 <= clk_edges : p.issue_edge + 10 <= reset_rise_edge)) begin
      ahb_reset_errors++;
      if (outcome != ERROR)
        fail($sformatf("ahb %s %04h issued at edge %0d during core reset got OKAY",
                       request.write ? "write" : "read", request.address, p.issue_edge));
    end

    if (p.history_index >= 0 && p.epoch == history_epoch && outcome == OKAY)
      history[p.history_index].ok_edge = clk_edges;
    if (p.status_read && outcome == OKAY && data[0] === 1'b1 && rst_n == 1'b1 && p.epoch == history_epoch)
      clear_done_known = 1'b1;
  endfunction

  // ahb master, driving between hclk edges
  always @(negedge hclk) begin
    if (fabric_reset_request > 0) begin
      fabric_reset_request--;
      hresetn = 1'b0;
      fabric_in_reset = 1'b1;
      if (ahb_data_active)
        ahb_abandon(ahb_data_request);
      if (ahb_address_active)
        ahb_abandon(ahb_address_request);
      ahb_data_active = 1'b0;
      ahb_address_active = 1'b0;
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      sampled_ready = 1'b1;
      sampled_resp = 1'b0;
      if (hresetn == 1'b0 && fabric_reset_request < 3 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail($sformatf("during hresetn ahb_readyout is %b and ahb_resp %b, expected 1 and 0", ahb_readyout, ahb_resp));
    end else begin
      if (fabric_in_reset) begin
        fabric_in_reset = 1'b0;
        fabric_release_hclk = hclk_edges;
        staging_valid = 1'b0;
        snapshot_valid = 1'b0;
      end
      hresetn = 1'b1;

      // what happened at the edge just passed
      if (sampled_ready) begin
        if (ahb_data_active) begin
          ahb_data_cycles++;
          if (ahb_data_request.kind != NORMAL) begin
            if (ahb_data_cycles != 1 || sampled_resp)
              fail($sformatf("ahb %s transfer: data phase took %0d cycles, resp %0d; expected OKAY with no wait",
                             ahb_data_request.kind == IDLE_SELECTED ? "IDLE" : ahb_data_request.kind == BUSY_SELECTED ? "BUSY" : "unselected",
                             ahb_data_cycles, sampled_resp));
          end else if (sampled_resp && !ahb_error_first) begin
            fail($sformatf("ahb %04h: ERROR response without its first cycle", ahb_data_request.address));
          end
          ahb_complete(ahb_data_request, sampled_resp ? ERROR : OKAY, sampled_rdata, ahb_data_cycles);
          ahb_data_active = 1'b0;
        end
        if (ahb_address_active) begin
          ahb_data_active = 1'b1;
          ahb_data_request = ahb_address_request;
          ahb_data_cycles = 0;
          ahb_error_first = 1'b0;
          ahb_issue_hclk[ahb_address_request.id] = hclk_edges;
          if (ahb_address_request.kind == NORMAL)
            model_issue(ahb_address_request);
          ahb_address_active = 1'b0;
        end
      end else if (ahb_data_active) begin
        ahb_data_cycles++;
        if (ahb_error_first)
          fail($sformatf("ahb %04h: second ERROR cycle has HREADYOUT low", ahb_data_request.address));
        if (sampled_resp)
          ahb_error_first = 1'b1;
        if (ahb_data_cycles == TRANSFER_BOUND)
          fail($sformatf("ahb %s %04h: no response within %0d hclk cycles",
                         ahb_data_request.write ? "write" : "read", ahb_data_request.address, TRANSFER_BOUND));
        if (ahb_data_cycles > TRANSFER_TIMEOUT) begin
          fail($sformatf("ahb %04h: no response after %0d cycles", ahb_data_request.address, ahb_data_cycles));
          $display("BENCH FAIL");
          $finish;
        end
      end else if (!sampled_ready) begin
        fail("HREADYOUT low with no transfer in its data phase");
      end

      // next address phase, held until accepted
      if (!ahb_address_active && ahb_queue.size() > 0) begin
        ahb_address_request = ahb_queue.pop_front();
        ahb_address_active = 1'b1;
        ahb_burst = 3'($urandom);
        ahb_prot = 4'($urandom);
      end
      if (ahb_address_active) begin
        ahb_sel = (ahb_address_request.kind != NOT_SELECTED);
        ahb_trans = (ahb_address_request.kind == IDLE_SELECTED) ? 2'b00 :
                    (ahb_address_request.kind == BUSY_SELECTED) ? 2'b01 : 2'b10;
        ahb_addr = ahb_address_request.address;
        ahb_write = ahb_address_request.write;
        ahb_size = ahb_address_request.size;
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
      end
      if (ahb_data_active && ahb_data_request.write)
        ahb_wdata = ahb_data_request.data;

      sampled_ready = (ahb_readyout === 1'b1);
      sampled_resp = (ahb_resp === 1'b1);
      sampled_rdata = ahb_rdata;
    end
  end

  // update partition model, in issue order
  function automatic void model_issue(ahb_request_t request);
    prediction_t p;
    logic [15:0] address;
    logic [31:0] data;
    int entry;
    bit mapped;

    address = request.address;
    data = request.data;
    p.known = 1'b1;
    p.error = 1'b0;
    p.immediate = 1'b0;
    p.data = '0;
    p.mask = '1;
    p.history_index = -1;
    p.epoch = history_epoch;
    p.issue_edge = clk_edges;
    p.in_reset = 1'b0;
    p.status_read = 1'b0;

    mapped = (address < 16'h0028) || (address >= 16'h1000 && address < 16'h4400);
    if (request.size != 3'b010 || address[1:0] != 2'b00 || !mapped) begin
      p.error = 1'b1;
      p.immediate = 1'b1;
      prediction[request.id] = p;
      return;
    end

    if (rst_n == 1'b0 || clk_edges < reset_rise_edge + 12 || reset_rise_edge == NEVER) begin
      p.known = 1'b0;
      p.in_reset = (rst_n == 1'b0);
      prediction[request.id] = p;
      return;
    end

    if (address < 16'h0028) begin
      if (request.write && register_unknown.exists(int'(address)))
        register_unknown.delete(int'(address));
      if (request.write)
        case (address)
          CONTROL: begin
            scrub_enable = data[0];
            if (data[0])
              counters_known = 1'b0;
          end
          SCRUB_INTERVAL: scrub_interval = data[15:0];
          CORRECTED_COUNT: corrected_count = '0;
          UNCORRECTABLE_COUNT: uncorrectable_count = '0;
          LAST_UNCORRECTABLE: last_uncorrectable = '0;
          SCRUB_PASSES: scrub_passes = '0;
          INJECT_CONTROL: inject_control = data[1:0];
          INJECT_MASK_LOW: inject_low = data;
          INJECT_MASK_HIGH: inject_high = data;
          default: ;
        endcase
      else begin
        case (address)
          CONTROL: p.data = {31'd0, scrub_enable};
          STATUS: begin
            p.data = {30'd0, scrub_enable, clear_done_known};
            if (!clear_done_known && clk_edges >= reset_rise_edge + 272)
              p.data[0] = 1'b1;
            else if (!clear_done_known)
              p.mask = ~32'd1;
            p.status_read = 1'b1;
          end
          SCRUB_INTERVAL: p.data = {16'd0, scrub_interval};
          CORRECTED_COUNT: p.data = {16'd0, corrected_count};
          UNCORRECTABLE_COUNT: p.data = {16'd0, uncorrectable_count};
          LAST_UNCORRECTABLE: p.data = last_uncorrectable;
          SCRUB_PASSES: p.data = {16'd0, scrub_passes};
          INJECT_CONTROL: p.data = {30'd0, inject_control};
          INJECT_MASK_LOW: p.data = inject_low;
          INJECT_MASK_HIGH: p.data = inject_high;
          default: p.data = '0;
        endcase
        if (register_unknown.exists(int'(address)))
          p.mask = '0;
        if (!counters_known && (address == CORRECTED_COUNT || address == UNCORRECTABLE_COUNT ||
                                address == LAST_UNCORRECTABLE || address == SCRUB_PASSES))
          p.mask = '0;
      end
      prediction[request.id] = p;
      return;
    end

    // table access during the clear
    if (!clear_done_known) begin
      if (clk_edges < reset_rise_edge + 200)
        p.error = 1'b1;
      else
        p.known = 1'b0;
      prediction[request.id] = p;
      return;
    end

    if (address < 16'h2000) begin
      entry = int'((address - 16'h1000) >> 2);
      if (request.write)
        p.history_index = table_commit(DESCRIPTOR, entry, encode(DESCRIPTOR, 57'(data[25:0])));
      else begin
        decoded_t word;
        word = decode(DESCRIPTOR, shadow[DESCRIPTOR][entry]);
        p.error = word.uncorrectable;
        p.data = {6'd0, word.data[25:0]};
      end
    end else if (address < 16'h4000) begin
      entry = int'((address - 16'h2000) >> 3);
      if (!address[2]) begin
        if (request.write) begin
          staging_valid = 1'b1;
          staging_entry = entry;
          staging_low = data;
        end else begin
          decoded_t word;
          word = decode(MEMBER, shadow[MEMBER][entry]);
          snapshot_valid = 1'b1;
          snapshot_entry = entry;
          snapshot_high = word.data[56:32];
          snapshot_correctable = !word.uncorrectable;
          p.error = word.uncorrectable;
          p.data = word.data[31:0];
        end
      end else begin
        if (request.write) begin
          if (staging_valid && staging_entry == entry) begin
            p.history_index = table_commit(MEMBER, entry, encode(MEMBER, {data[24:0], staging_low}));
            staging_valid = 1'b0;
          end else
            p.error = 1'b1;
        end else begin
          if (snapshot_valid && snapshot_entry == entry && snapshot_correctable)
            p.data = {7'd0, snapshot_high};
          else
            p.error = 1'b1;
        end
      end
    end else begin
      entry = int'((address - 16'h4000) >> 2);
      if (request.write)
        p.history_index = table_commit(RANGE, entry, encode(RANGE, 57'(data[26:0])));
      else begin
        decoded_t word;
        word = decode(RANGE, shadow[RANGE][entry]);
        p.error = word.uncorrectable;
        p.data = {5'd0, word.data[26:0]};
      end
    end
    prediction[request.id] = p;
  endfunction

  function automatic int table_commit(int table_id, int address, logic [63:0] word);
    logic [63:0] mask;
    logic [63:0] lane_copy;
    mask = {inject_high, inject_low} & width_mask(table_id);
    shadow[table_id][address] = word ^ (inject_control[0] ? mask : 64'd0);
    lane_copy = word ^ (inject_control[1] ? mask : 64'd0);
    inject_control = 2'b00;
    return lane_commit(table_id, address, lane_copy, clk_edges);
  endfunction

  // table programming through the bus
  function automatic logic [15:0] table_address(int table_id, int entry);
    case (table_id)
      DESCRIPTOR: return 16'(16'h1000 + 4 * entry);
      MEMBER: return 16'(16'h2000 + 8 * entry);
      default: return 16'(16'h4000 + 4 * entry);
    endcase
  endfunction

  function automatic void post_entry(int table_id, int entry, logic [56:0] data);
    if (table_id == MEMBER) begin
      void'(post_write(table_address(MEMBER, entry), data[31:0]));
      void'(post_write(table_address(MEMBER, entry) + 16'd4, {7'd0, data[56:32]}));
    end else
      void'(post_write(table_address(table_id, entry), data[31:0]));
  endfunction

  task automatic write_entry(int table_id, int entry, logic [56:0] data);
    post_entry(table_id, entry, data);
    ahb_drain();
  endtask

  // entry read-back
  task automatic read_entry(int table_id, int entry, output int outcome, output logic [56:0] data);
    int outcome_high;
    logic [31:0] low;
    logic [31:0] high;
    ahb_access(1'b0, table_address(table_id, entry), 32'h0, outcome, low);
    data = 57'(low);
    if (table_id == MEMBER) begin
      ahb_access(1'b0, table_address(MEMBER, entry) + 16'd4, 32'h0, outcome_high, high);
      data[56:32] = high[24:0];
      if (outcome_high != outcome)
        fail($sformatf("member %0d: low read %0d, high read %0d", entry, outcome, outcome_high));
    end
  endtask

  // after an abandoned write the shadow decides, and the lanes follow it
  task automatic resync_entry(int table_id, int entry);
    int outcome;
    logic [56:0] data;
    logic [63:0] word;
    read_entry(table_id, entry, outcome, data);
    if (outcome != OKAY) begin
      fail($sformatf("resync of table %0d entry %0d got ERROR", table_id, entry));
      return;
    end
    word = encode(table_id, data);
    if (decode(table_id, shadow[table_id][entry]).data != data) begin
      $display("note: table %0d entry %0d was not written by the abandoned transfer", table_id, entry);
      shadow[table_id][entry] = word;
      history[lane_commit(table_id, entry, word, clk_edges)].ok_edge = clk_edges;
    end
  endtask

  task automatic resync_register(logic [15:0] address, logic [31:0] reset_value, logic [31:0] other_value);
    logic [31:0] data;
    int outcome;
    register_unknown[int'(address)] = 1'b1;
    ahb_access(1'b0, address, 32'h0, outcome, data);
    if (outcome != OKAY)
      fail($sformatf("register %04h read got ERROR", address));
    else if (data != reset_value && data != other_value)
      fail($sformatf("register %04h reads %08h, expected %08h or %08h", address, data, reset_value, other_value));
    case (address)
      SCRUB_INTERVAL: scrub_interval = data[15:0];
      INJECT_MASK_LOW: inject_low = data;
      INJECT_MASK_HIGH: inject_high = data;
      INJECT_CONTROL: inject_control = data[1:0];
      CONTROL: scrub_enable = data[0];
      default: ;
    endcase
    register_unknown.delete(int'(address));
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    while (!clear_done_known) begin
      read_register(STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.clear_done never set");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // lane drain
  task automatic drain_lanes();
    for (int k = 0; k < 4; k++)
      traffic_percent[k] = 0;
    wait_clk(LATENCY_BOUND + 4);
    for (int k = 0; k < 4; k++)
      if (pending[k].size() != 0 && !pending[k][0].optional)
        fail($sformatf("lane %0d still has %0d requests outstanding", k, pending[k].size()));
  endtask

  task automatic set_traffic(int percent);
    for (int k = 0; k < 4; k++)
      traffic_percent[k] = percent;
  endtask

  task automatic start_monitors();
    for (int k = 0; k < 4; k++)
      monitor_on[k] = 1'b1;
  endtask

  // power-up: both resets, then the table clear
  task automatic power_up();
    rst_n = 1'b0;
    core_reset_falls();
    fabric_reset_request = 6;
    wait_clk(20);
    #(0.37 * clock_period);
    rst_n = 1'b1;
    core_reset_rises();
    fork
      begin
        wait (clk_edges > forbid_start[3] + 2);
        start_monitors();
      end
    join_none
    wait_clk(8);
    wait_clear_done();
  endtask

  // groups programmed make-before-break
  int scenario_fecs [$];
  logic [56:0] range_plan [256];

  function automatic logic [56:0] random_member(int next_hop_count, bit valid);
    logic [56:0] range_entry;
    int next_hop;
    int flags;
    int chosen;
    int other;
    next_hop = $urandom_range(next_hop_count - 1);
    flags = $urandom_range(255);
    range_entry = range_plan[next_hop];
    other = $urandom_range(20'hFFFFF);
    chosen = $urandom_range(20'hFFFFF);
    if ($urandom_range(99) < 85) begin
      longint span;
      span = (range_entry[25:21] >= 20) ? 64'h100000 : (64'd1 << range_entry[25:21]);
      chosen = int'((longint'(range_entry[20:1]) + ($urandom % span)) & 64'hFFFFF);
    end

    // one push member in eight carries the implicit null label, with the chosen label to swap
    if (flags[0] && flags[7:5] == 3'b111)
      return member_data(valid, chosen, LABEL_IMPLICIT_NULL, next_hop, flags);
    if (flags[0])
      return member_data(valid, other, chosen, next_hop, flags);
    return member_data(valid, chosen, other, next_hop, flags);
  endfunction

  function automatic void plan_ranges();
    for (int h = 0; h < 256; h++) begin
      int size;
      size = ($urandom_range(9) == 0) ? $urandom_range(31) : $urandom_range(4, 14);
      range_plan[h] = range_data($urandom_range(19) != 0, $urandom_range(20'hFFFFF), size);
    end
  endfunction

  task automatic program_scenario(int group_count, int next_hop_count);
    plan_ranges();
    scenario_fecs.delete();
    fec_pool.delete();
    for (int h = 0; h < next_hop_count; h++)
      post_entry(RANGE, h, range_plan[h]);
    for (int g = 0; g < group_count; g++) begin
      int base;
      int count;
      int fec;
      base = (g * 41 + $urandom_range(7)) % 1024;
      count = ($urandom_range(7) == 0) ? $urandom_range(9, 64) : $urandom_range(1, 8);
      for (int m = 0; m < ((count > 12) ? 12 : count); m++)
        post_entry(MEMBER, (base + m) % 1024, random_member(next_hop_count, $urandom_range(24) != 0));
      do
        fec = $urandom_range(1023);
      while (fec inside {scenario_fecs} || (fec >= 592 && fec < 704));
      scenario_fecs.push_back(fec);
      post_entry(DESCRIPTOR, fec, descriptor_data($urandom_range(24) != 0, base, count - 1));
    end
    ahb_drain();
    foreach (scenario_fecs[i])
      fec_pool.push_back(scenario_fecs[i]);
    for (int i = 0; i < 3; i++)
      fec_pool.push_back($urandom_range(591));
  endtask

  // registers after a core reset
  task automatic check_reset_registers();
    logic [31:0] data;
    int outcome;
    logic [15:0] addresses [10] = '{CONTROL, STATUS, SCRUB_INTERVAL, CORRECTED_COUNT, UNCORRECTABLE_COUNT,
                                    LAST_UNCORRECTABLE, INJECT_CONTROL, INJECT_MASK_LOW, INJECT_MASK_HIGH, SCRUB_PASSES};
    logic [31:0] values [10] = '{32'h0, 32'h1, 32'h10, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 10; i++) begin
      ahb_access(1'b0, addresses[i], 32'h0, outcome, data);
      if (outcome != OKAY || data != values[i])
        fail($sformatf("register %04h after reset: %s %08h, expected OKAY %08h",
                       addresses[i], outcome == OKAY ? "OKAY" : "ERROR", data, values[i]));
    end
  endtask

  task automatic check_tables_cleared(int samples);
    int outcome;
    logic [56:0] data;
    for (int i = 0; i < samples; i++) begin
      int table_id;
      int entry;
      table_id = i % 3;
      entry = $urandom_range(table_entries[table_id] - 1);
      read_entry(table_id, entry, outcome, data);
      if (outcome != OKAY || data != 0)
        fail($sformatf("table %0d entry %0d after reset: %s %015h, expected OKAY 0",
                       table_id, entry, outcome == OKAY ? "OKAY" : "ERROR", data));
    end
  endtask

  // figures
  function automatic longint total_accepted();
    return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
  endfunction

  bit updating = 1'b0;
  int update_fecs [$];
  int update_members [$];
  int update_next_hops;

  // table writes at the highest rate the bus allows
  task automatic update_stream();
    while (updating) begin
      if (ahb_queue.size() < 2) begin
        int choice;
        choice = $urandom_range(9);
        if (choice < 3 && update_fecs.size() > 0) begin
          int fec;
          fec = update_fecs[$urandom_range(update_fecs.size() - 1)];
          post_entry(DESCRIPTOR, fec, descriptor_data($urandom_range(15) != 0, $urandom_range(1023) & ~7 & 10'h0FF, $urandom_range(7)));
        end else if (choice < 7 && update_members.size() > 0) begin
          post_entry(MEMBER, update_members[$urandom_range(update_members.size() - 1)],
                     random_member(update_next_hops, $urandom_range(15) != 0));
        end else begin
          int next_hop;
          next_hop = $urandom_range(update_next_hops - 1);
          range_plan[next_hop] = range_data($urandom_range(9) != 0, $urandom_range(20'hFFFFF), $urandom_range(3, 16));
          post_entry(RANGE, next_hop, range_plan[next_hop]);
        end
      end
      @(negedge hclk);
    end
  endtask

  task automatic collect_update_targets();
    update_fecs.delete();
    update_members.delete();
    foreach (scenario_fecs[i])
      update_fecs.push_back(scenario_fecs[i]);
    for (int m = 0; m < 256; m++)
      update_members.push_back(m);
  endtask

  task automatic test_workload();
    longint start_count;
    longint start_transfers;
    real plain;
    real busy;
    int window;

    power_up();
    program_scenario(24, 32);
    collect_update_targets();
    update_next_hops = 32;
    wait_clk(100);

    set_traffic(100);
    wait_clk(48);
    window = 64 * REFUSAL_SPACING;
    start_count = total_accepted();
    wait_clk(window);
    plain = real'(total_accepted() - start_count) / real'(window);

    updating = 1'b1;
    fork
      update_stream();
    join_none
    wait_clk(200);
    window = 128 * REFUSAL_SPACING;
    start_count = total_accepted();
    start_transfers = ahb_completed;
    wait_clk(window);
    busy = real'(total_accepted() - start_count) / real'(window);
    $display("table writes during the window: %0d transfers in %0d cycles", ahb_completed - start_transfers, window);
    updating = 1'b0;
    ahb_drain();
    wait_clk(40);
    drain_lanes();

    $display("FIGURE lookups_per_cycle %.4f", plain);
    $display("FIGURE lookups_per_cycle_updating %.4f", busy);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    if (plain < 4.0)
      fail($sformatf("lookups_per_cycle %.4f below 4.0", plain));
    if (busy < 3.75)
      fail($sformatf("lookups_per_cycle_updating %.4f below 3.75", busy));
    if (max_latency > 15 || max_latency == 0)
      fail($sformatf("lookup_latency_cycles %0d", max_latency));
  endtask

  localparam int VECTOR_LIMIT = 16384;
  localparam string VECTOR_FOLDER = "tests/cases";
  logic [31:0]  vector_sizes [2];
  logic [47:0]  vector_writes [VECTOR_LIMIT];
  logic [351:0] vector_requests [VECTOR_LIMIT];
  logic [75:0]  vector_results [VECTOR_LIMIT];

  task automatic test_vectors();
    int write_count;
    int request_count;
    int answered;

    vector_sizes[0] = 'x;
    vector_sizes[1] = 'x;
    $readmemh({VECTOR_FOLDER, "/model_sizes.hex"}, vector_sizes);
    if ($isunknown(vector_sizes[0]) || $isunknown(vector_sizes[1])) begin
      fail({VECTOR_FOLDER, "/model_sizes.hex is missing or unreadable"});
      return;
    end
    write_count = int'(vector_sizes[0]);
    request_count = int'(vector_sizes[1]);
    if (write_count > VECTOR_LIMIT || request_count > VECTOR_LIMIT || request_count == 0) begin
      fail($sformatf("vector sizes %0d writes, %0d requests out of bounds", write_count, request_count));
      return;
    end
    for (int i = 0; i < VECTOR_LIMIT; i++) begin
      vector_writes[i] = 'x;
      vector_requests[i] = 'x;
      vector_results[i] = 'x;
    end
    if (write_count > 0)
      $readmemh({VECTOR_FOLDER, "/model_writes.hex"}, vector_writes, 0, write_count - 1);
    $readmemh({VECTOR_FOLDER, "/model_requests.hex"}, vector_requests, 0, request_count - 1);
    $readmemh({VECTOR_FOLDER, "/model_results.hex"}, vector_results, 0, request_count - 1);
    for (int i = 0; i < write_count; i++)
      if ($isunknown(vector_writes[i])) begin
        fail($sformatf("model_writes.hex line %0d missing", i + 1));
        return;
      end
    for (int i = 0; i < request_count; i++)
      if ($isunknown(vector_requests[i]) || $isunknown(vector_results[i])) begin
        fail($sformatf("model_requests.hex or model_results.hex line %0d missing", i + 1));
        return;
      end
    $display("vectors: %0d writes, %0d requests", write_count, request_count);

    power_up();
    for (int i = 0; i < write_count; i++) begin
      int id;
      id = post_write(vector_writes[i][47:32], vector_writes[i][31:0]);
      if (prediction.exists(id) && prediction[id].error)
        fail($sformatf("bench model expects ERROR for vector write %0d", i));
      if (ahb_queue.size() > 4)
        ahb_drain();
    end
    ahb_drain();
    wait_clk(200);

    for (int i = 0; i < request_count; i++) begin
      request_t request;
      logic [75:0] line;
      int lane;
      lane = int'(vector_requests[i][351:348]);
      line = vector_results[i];
      if (lane > 3) begin
        fail($sformatf("vector request %0d names lane %0d", i, lane));
        continue;
      end
      request.fec = vector_requests[i][345:336];
      request.tag = vector_requests[i][335:320];
      request.hash = '0;
      request.accept_edge = 0;
      request.optional = 1'b0;
      request.consistent = 1'b0;
      request.epoch = 0;
      request.has_expected = 1'b1;
      request.expected.exception = line[74:72];
      request.expected.corrected = line[68];
      request.expected.push = line[64];
      request.expected.next_hop = line[63:56];
      request.expected.swap_label = line[55:36];
      request.expected.push_label = line[35:16];
      if (line[15:0] != request.tag)
        fail($sformatf("vector result %0d tag %04h differs from its request tag %04h", i, line[15:0], request.tag));
      vector_queue[lane].push_back(request);
      vector_keys[lane].push_back(vector_requests[i][319:0]);
    end
    answered = int'(results_checked);
    vector_source = 1'b1;
    while (vector_queue[0].size() + vector_queue[1].size() + vector_queue[2].size() + vector_queue[3].size() > 0)
      wait_clk(1);
    wait_clk(LATENCY_BOUND + 4);
    vector_source = 1'b0;
    answered = int'(results_checked) - answered;
    if (answered != request_count)
      fail($sformatf("vectors: %0d results checked, %0d requests", answered, request_count));
  endtask

  task automatic probe_write(string name, int table_id, int entry, logic [56:0] data, lookup_result_t old_result, lookup_result_t new_result);
    longint low;
    longint high;
    probe_old = old_result;
    probe_new = new_result;
    for (int k = 0; k < 4; k++) begin
      probe_last_old[k] = -1;
      probe_first_new[k] = NEVER;
      probe_refusals[k] = 0;
    end
    probe_fec = 40;
    wait_clk(30);
    post_entry(table_id, entry, data);
    ahb_drain();
    wait_clk(40);
    probe_fec = -1;

    low = 0;
    high = NEVER;
    for (int k = 0; k < 4; k++) begin
      if (probe_last_old[k] < 0 || probe_first_new[k] == NEVER || probe_last_old[k] >= probe_first_new[k])
        fail($sformatf("%s probe, lane %0d: last old result at %0d, first new at %0d", name, k, probe_last_old[k], probe_first_new[k]));
      if (probe_last_old[k] - k + 1 > low)
        low = probe_last_old[k] - k + 1;
      if (probe_first_new[k] - k < high)
        high = probe_first_new[k] - k;
    end
    $display("%s probe: lanes switch at edges %0d %0d %0d %0d", name,
             probe_first_new[0], probe_first_new[1], probe_first_new[2], probe_first_new[3]);
    if (low > high)
      fail($sformatf("%s probe: lanes did not see the write one cycle apart (old until %0d %0d %0d %0d, new from %0d %0d %0d %0d)",
                     name, probe_last_old[0], probe_last_old[1], probe_last_old[2], probe_last_old[3],
                     probe_first_new[0], probe_first_new[1], probe_first_new[2], probe_first_new[3]));
    probe_bubble(name, table_id);
  endtask

  // every lookup reads the bank of the write, so the head waits for a bubble in each lane
  task automatic probe_bubble(string name, int table_id);
    int read_offset;
    read_offset = (table_id == DESCRIPTOR) ? 0 : (table_id == MEMBER) ? 4 : 7;
    for (int k = 0; k < 4; k++) begin
      longint sampled;
      int wait_cycles;

      // the first lookup that reads the new word pins the edge at which the lane took the write
      sampled = probe_first_new[k] + read_offset;
      if (probe_first_new[k] != probe_last_old[k] + 1)
        fail($sformatf("%s probe, lane %0d: old results until %0d, new from %0d, expected adjacent edges",
                       name, k, probe_last_old[k], probe_first_new[k]));
      if (probe_refusals[k] != 1) begin
        fail($sformatf("%s probe, lane %0d: %0d refusals for one write, expected 1", name, k, probe_refusals[k]));
        continue;
      end
      wait_cycles = int'(probe_refusal[k] - sampled);
      $display("%s probe, lane %0d: write taken at edge %0d, refused at edge %0d (%0d cycles)",
               name, k, sampled, probe_refusal[k], wait_cycles);
      // waited 8 cycles at edge W + 8, asks in the next cycle, and req_ready falls at a flop after that
      if (wait_cycles < HEAD_WAIT + 2)
        fail($sformatf("%s probe, lane %0d: refused %0d cycles after the write was taken, before its head had waited %0d",
                       name, k, wait_cycles, HEAD_WAIT));
      if (probe_refusal[k] != probe_refusal[0] + k)
        fail($sformatf("%s probe: lane %0d refused at edge %0d, lane 0 at %0d, expected %0d cycles apart",
                       name, k, probe_refusal[k], probe_refusal[0], k));
      if (probe_wait < 0)
        probe_wait = wait_cycles;
      else if (wait_cycles != probe_wait)
        fail($sformatf("%s probe, lane %0d: refusal %0d cycles after the write was taken, %0d in the first probe",
                       name, k, wait_cycles, probe_wait));
    end
  endtask

  function automatic lookup_result_t passing(int swap_label);
    lookup_result_t result;
    result = '0;
    result.next_hop = 8'd40;
    result.swap_label = 20'(swap_label);
    result.push_label = 20'h00777;
    return result;
  endfunction

  function automatic lookup_result_t passing_member(int swap_label, int push_label, bit push);
    lookup_result_t result;
    result = passing(swap_label);
    result.push_label = 20'(push_label);
    result.push = push;
    return result;
  endfunction

  task automatic test_forwarding();
    int hot_fecs [6] = '{4, 8, 12, 16, 20, 24};
    int blocks [4] = '{0, 4, 8, 100};

    power_up();
    plan_ranges();
    for (int h = 0; h < 8; h++)
      post_entry(RANGE, h, range_plan[h]);
    for (int m = 0; m < 12; m++)
      post_entry(MEMBER, m, random_member(8, 1'b1));
    post_entry(MEMBER, 100, random_member(8, 1'b1));
    post_entry(MEMBER, 101, random_member(8, 1'b1));
    foreach (hot_fecs[i])
      post_entry(DESCRIPTOR, hot_fecs[i], descriptor_data(1'b1, blocks[i % 4], (i % 4 == 2) ? 3 : 0));
    ahb_drain();
    fec_pool.delete();
    foreach (hot_fecs[i])
      fec_pool.push_back(hot_fecs[i]);
    wait_clk(50);
    set_traffic(100);

    // every lane reads descriptor bank 0 in every cycle while its entries change
    for (int i = 0; i < 120; i++) begin
      int fec;
      fec = hot_fecs[$urandom_range(5)];
      post_entry(DESCRIPTOR, fec, descriptor_data($urandom_range(7) != 0, blocks[$urandom_range(3)], $urandom_range(1) ? 0 : 1));
      if (ahb_queue.size() > 2)
        ahb_drain();
    end
    ahb_drain();

    // member bank 0 and its neighbours
    for (int i = 0; i < 80; i++) begin
      int member;
      member = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 4 : $urandom_range(8, 11);
      post_entry(MEMBER, member, random_member(8, $urandom_range(7) != 0));
      if (ahb_queue.size() > 2)
        ahb_drain();
    end
    ahb_drain();

    // the single range bank is free only when no lookup is at its read stage
    for (int i = 0; i < 48; i++) begin
      int next_hop;
      next_hop = $urandom_range(7);
      range_plan[next_hop] = range_data($urandom_range(5) != 0, $urandom_range(20'hFFFFF), $urandom_range(2, 18));
      post_entry(RANGE, next_hop, range_plan[next_hop]);
      if (ahb_queue.size() > 2)
        ahb_drain();
    end
    ahb_drain();

    // everything at once, back to back
    for (int i = 0; i < 160; i++) begin
      int choice;
      choice = $urandom_range(2);
      if (choice == 0)
        post_entry(DESCRIPTOR, hot_fecs[$urandom_range(5)], descriptor_data(1'b1, blocks[$urandom_range(3)], $urandom_range(3)));
      else if (choice == 1)
        post_entry(MEMBER, ($urandom_range(1) ? $urandom_range(0, 11) : $urandom_range(100, 101)), random_member(8, 1'b1));
      else begin
        int next_hop;
        next_hop = $urandom_range(7);
        range_plan[next_hop] = range_data(1'b1, $urandom_range(20'hFFFFF), $urandom_range(2, 20));
        post_entry(RANGE, next_hop, range_plan[next_hop]);
      end
      if (ahb_queue.size() > 3)
        ahb_drain();
    end
    ahb_drain();
    wait_clk(100);

    // one fec in every lane and every cycle, so each write waits in the buffers for a bubble
    range_plan[40] = range_data(1'b1, 20'h40000, 8);
    post_entry(RANGE, 40, range_plan[40]);
    post_entry(MEMBER, 40, member_data(1'b1, 20'h40010, 20'h00777, 40, 0));
    post_entry(MEMBER, 44, member_data(1'b1, 20'h40020, 20'h00777, 40, 0));
    post_entry(DESCRIPTOR, 40, descriptor_data(1'b1, 40, 0));
    ahb_drain();
    fec_pool.delete();
    fec_pool.push_back(40);
    wait_clk(40);
    probe_write("descriptor", DESCRIPTOR, 40, descriptor_data(1'b1, 44, 0), passing(20'h40010), passing(20'h40020));
    probe_write("member", MEMBER, 44, member_data(1'b1, 20'h40030, 20'h00777, 40, 0), passing(20'h40020), passing(20'h40030));
    probe_write("range", RANGE, 40, range_data(1'b1, 20'h50000, 8), passing(20'h40030), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0));
    probe_write("range back", RANGE, 40, range_data(1'b1, 20'h40000, 8), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0), passing(20'h40030));

    // a pushing member moved off the implicit null label and back, first with the swap label in range, then out of it
    probe_write("implicit null", MEMBER, 44, member_data(1'b1, 20'h40030, LABEL_IMPLICIT_NULL, 40, 8'h01),
                passing(20'h40030), passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0));
    probe_write("tunnel", MEMBER, 44, member_data(1'b1, 20'h40030, 20'h40040, 40, 8'h01),
                passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0), passing_member(20'h40030, 20'h40040, 1'b1));
    probe_write("implicit null back", MEMBER, 44, member_data(1'b1, 20'h40030, LABEL_IMPLICIT_NULL, 40, 8'h01),
                passing_member(20'h40030, 20'h40040, 1'b1), passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0));
    probe_write("implicit null, swap out", MEMBER, 44, member_data(1'b1, 20'h50030, LABEL_IMPLICIT_NULL, 40, 8'h01),
                passing_member(20'h40030, LABEL_IMPLICIT_NULL, 1'b0), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0));
    probe_write("tunnel, swap out", MEMBER, 44, member_data(1'b1, 20'h50030, 20'h40040, 40, 8'h01),
                exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0), passing_member(20'h50030, 20'h40040, 1'b1));
    probe_write("implicit null back, swap out", MEMBER, 44, member_data(1'b1, 20'h50030, LABEL_IMPLICIT_NULL, 40, 8'h01),
                passing_member(20'h50030, 20'h40040, 1'b1), exception_result(EXCEPTION_LABEL_OUT_OF_RANGE, 1'b0));
  endtask

  // single and double errors planted in each table, in the shadow, the lanes or both
  typedef struct {
    int table_id;
    int entry;
    int fec;
    int where;
    int errors;
  } planted_t;

  planted_t planted [$];

  function automatic logic [63:0] error_mask(int table_id, int errors);
    logic [63:0] mask;
    int first;
    int second;
    first = $urandom_range(codeword_width[table_id] - 1);
    do
      second = $urandom_range(codeword_width[table_id] - 1);
    while (second == first);
    mask = 64'd1 << first;
    if (errors == 2)
      mask = mask | (64'd1 << second);
    return mask;
  endfunction

  function automatic void post_planted(int table_id, int entry, logic [56:0] data, int where, int errors);
    logic [63:0] mask;
    mask = error_mask(table_id, errors);
    void'(post_write(INJECT_MASK_LOW, mask[31:0]));
    void'(post_write(INJECT_MASK_HIGH, mask[63:32]));
    void'(post_write(INJECT_CONTROL, 32'(where)));
    post_entry(table_id, entry, data);
  endfunction

  task automatic plant(int table_id, int entry, logic [56:0] data, int where, int errors);
    post_planted(table_id, entry, data, where, errors);
    ahb_drain();
  endtask

  task automatic directed_drain();
    while (directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() > 0)
      wait_clk(1);
    wait_clk(LATENCY_BOUND + 2);
  endtask

  // each lane looks up every fec from first to last once, starting at its own point
  task automatic sweep_paths(int first, int last);
    int count;
    count = last - first + 1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < count; i++)
        direct(k, first + (i + 17 * k) % count, random_key());
    directed_drain();
  endtask

  // one lookup path per planted word: fec 600 + i -> member 700 + i -> next hop 200 + i
  task automatic plant_set();
    int wheres [6] = '{1, 2, 3, 1, 2, 3};
    int errors [6] = '{1, 1, 1, 2, 2, 2};
    for (int i = 0; i < 18; i++) begin
      logic [56:0] entries [3];
      planted_t record;
      record.fec = 600 + i;
      record.table_id = i % 3;
      record.where = wheres[i / 3];
      record.errors = errors[i / 3];
      entries[RANGE] = range_data(1'b1, 20'h1000 * (i + 1), 12);
      entries[MEMBER] = member_data(1'b1, 20'h1000 * (i + 1) + 5, 20'h1000 * (i + 1) + 9, 200 + i, 8'h5A | (i & 1));
      entries[DESCRIPTOR] = descriptor_data(1'b1, 700 + i, 0);
      range_plan[200 + i] = entries[RANGE];
      for (int t = 2; t >= 0; t--) begin
        int entry;
        entry = (t == DESCRIPTOR) ? 600 + i : (t == MEMBER) ? 700 + i : 200 + i;
        if (t == record.table_id) begin
          record.entry = entry;
          plant(t, entry, entries[t], record.where, record.errors);
          planted.push_back(record);
        end else
          post_entry(t, entry, entries[t]);
      end
      ahb_drain();
    end
  endtask

  task automatic check_planted_reads();
    int outcome;
    logic [56:0] data;
    foreach (planted[i])
      read_entry(planted[i].table_id, planted[i].entry, outcome, data);
  endtask

  // model of one scrub pass
  function automatic int scrub_settle(longint started, ref int uncorrectable, ref int last_table, ref int last_address);
    int corrected;
    corrected = 0;
    uncorrectable = 0;
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < table_entries[t]; a++) begin
        decoded_t word;
        logic [63:0] clean;
        word = decode(t, shadow[t][a]);
        if (word.uncorrectable) begin
          uncorrectable++;
          last_table = t;
          last_address = a;
          continue;
        end
        clean = encode(t, word.data);
        if (word.corrected) begin
          corrected++;
          shadow[t][a] = clean;
        end
        if (lane_word[t][a] != clean) begin
          int index;
          index = lane_commit(t, a, clean, started);
          history[index].ok_edge = clk_edges;
        end
      end
    return corrected;
  endfunction

  task automatic scrub_pass(int interval);
    logic [31:0] passes;
    logic [31:0] corrected_read;
    logic [31:0] uncorrectable_read;
    logic [31:0] last_read;
    longint started;
    int corrected;
    int uncorrectable;
    int last_table;
    int last_address;
    int polls;

    write_register(SCRUB_PASSES, 0);
    write_register(SCRUB_INTERVAL, 32'(interval));
    started = clk_edges;
    write_register(CONTROL, 1);
    polls = 0;
    do begin
      wait_clk(500);
      read_register(SCRUB_PASSES, passes);
      polls++;
    end while (passes == 0 && polls < 150);
    write_register(CONTROL, 0);
    wait_clk(40);
    $display("scrub pass with interval %0d took about %0d cycles", interval, clk_edges - started);
    if (passes == 0) begin
      fail("scrub never completed a pass");
      return;
    end

    // the whole walk enters the model at once, which would leave a lookup in flight
    // across it with every order of the walk's writes to try, so none is in flight
    traffic_held = 1'b1;
    wait_clk(LATENCY_BOUND + 2);
    last_table = -1;
    last_address = -1;
    corrected = scrub_settle(started, uncorrectable, last_table, last_address);
    wait_clk(VISIBLE_MARGIN + 1);
    traffic_held = 1'b0;
    read_register(SCRUB_PASSES, passes);
    read_register(CORRECTED_COUNT, corrected_read);
    read_register(UNCORRECTABLE_COUNT, uncorrectable_read);
    read_register(LAST_UNCORRECTABLE, last_read);
    if (corrected_read != corrected_count + corrected)
      fail($sformatf("CORRECTED_COUNT %0d after the pass, expected %0d", corrected_read, corrected_count + corrected));
    if (uncorrectable_read < uncorrectable_count + passes * uncorrectable ||
        uncorrectable_read > uncorrectable_count + (passes + 1) * uncorrectable)
      fail($sformatf("UNCORRECTABLE_COUNT %0d after %0d passes over %0d uncorrectable words", uncorrectable_read, passes, uncorrectable));
    if (uncorrectable == 0 && last_read != last_uncorrectable)
      fail($sformatf("LAST_UNCORRECTABLE %08h, expected %08h", last_read, last_uncorrectable));
    if (uncorrectable > 0) begin
      bit listed;
      listed = 1'b0;
      for (int t = 0; t < 3; t++)
        for (int a = 0; a < table_entries[t]; a++)
          if (decode(t, shadow[t][a]).uncorrectable && last_read == {1'b1, 17'd0, 2'(t), 2'd0, 10'(a)})
            listed = 1'b1;
      if (!listed)
        fail($sformatf("LAST_UNCORRECTABLE %08h names no uncorrectable word", last_read));
    end
    corrected_count = corrected_read[15:0];
    uncorrectable_count = uncorrectable_read[15:0];
    last_uncorrectable = last_read;
    scrub_passes = passes[15:0];
    counters_known = 1'b1;
  endtask

  task automatic test_secded();
    logic [31:0] data;

    power_up();
    program_scenario(8, 8);
    set_traffic(60);
    plant_set();
    wait_clk(40);

    // lookups see the lane copies, read-back sees the shadow
    fec_pool.delete();
    for (int i = 0; i < 18; i++)
      fec_pool.push_back(600 + i);
    foreach (scenario_fecs[i])
      fec_pool.push_back(scenario_fecs[i]);
    set_traffic(100);
    check_planted_reads();
    read_register(INJECT_CONTROL, data);
    read_register(CORRECTED_COUNT, data);
    read_register(UNCORRECTABLE_COUNT, data);
    wait_clk(300);

    // scrub with traffic kept off the planted paths
    fec_pool.delete();
    foreach (scenario_fecs[i])
      fec_pool.push_back(scenario_fecs[i]);
    set_traffic(50);
    wait_clk(LATENCY_BOUND + 2);
    scrub_pass(0);

    // repaired lane copies and the counters
    for (int i = 0; i < 18; i++)
      fec_pool.push_back(600 + i);
    set_traffic(100);
    check_planted_reads();
    wait_clk(300);
    write_register(CORRECTED_COUNT, 32'hFFFF_FFFF);
    write_register(UNCORRECTABLE_COUNT, 0);
    write_register(LAST_UNCORRECTABLE, 0);
    write_register(SCRUB_PASSES, 0);
    read_register(CORRECTED_COUNT, data);
    read_register(UNCORRECTABLE_COUNT, data);
    read_register(LAST_UNCORRECTABLE, data);
    read_register(SCRUB_PASSES, data);

    scrub_under_load();
  endtask

  // one path per range word: fec h -> member 768 + h -> next hop h. Words from
  // PLANTED_HOPS up carry a single error in the lanes alone, which only scrub repairs.
  localparam int PLANTED_HOPS = 64;
  localparam int PATH_MEMBERS = 768;
  bit rotating = 1'b0;

  task automatic program_paths();
    for (int h = 0; h < 256; h++) begin
      range_plan[h] = range_data(1'b1, (h << 12) + $urandom_range(255), 8);
      if (h >= PLANTED_HOPS)
        post_planted(RANGE, h, range_plan[h], 2, 1);
      else
        post_entry(RANGE, h, range_plan[h]);
      while (ahb_queue.size() > 8)
        @(negedge hclk);
    end
    for (int h = 0; h < 256; h++) begin
      int label;
      int flags;
      label = int'(range_plan[h][20:1]) + $urandom_range(255);
      flags = $urandom_range(255);
      if (flags[0])
        post_entry(MEMBER, PATH_MEMBERS + h, member_data(1'b1, $urandom_range(20'hFFFFF), label, h, flags));
      else
        post_entry(MEMBER, PATH_MEMBERS + h, member_data(1'b1, label, $urandom_range(20'hFFFFF), h, flags));
      post_entry(DESCRIPTOR, h, descriptor_data(1'b1, PATH_MEMBERS + h, 0));
      while (ahb_queue.size() > 8)
        @(negedge hclk);
    end
    ahb_drain();
  endtask

  task automatic replant_ranges();
    for (int h = PLANTED_HOPS; h < 256; h++) begin
      post_planted(RANGE, h, range_plan[h], 2, 1);
      while (ahb_queue.size() > 8)
        @(negedge hclk);
    end
    ahb_drain();
  endtask

  // one lane at full load and the others idle, so that only its credits hold the update back
  task automatic rotate_load(int period);
    int loaded;
    loaded = 3;
    while (rotating) begin
      for (int k = 0; k < 4; k++)
        traffic_percent[k] = (k == loaded) ? 100 : 0;
      wait_clk(period);
      loaded = (loaded + 1) % 4;
    end
  endtask

  // range words retire at full load only in bubbles, one in 16 cycles, while
  // scrub at interval 0 sends one about every 8, so the buffers fill and the
  // credits alone keep them from overflowing
  task automatic scrub_under_load();
    int outcome;
    logic [56:0] data;
    int refused_before [4];

    set_traffic(0);
    core_reset(16, 0.47);
    wait_clear_done();
    program_paths();
    wait_clk(40);
    fec_pool.delete();
    for (int f = 0; f < PLANTED_HOPS; f++)
      fec_pool.push_back(f);

    // the planted words are corrected by every lookup until scrub passes
    sweep_paths(0, 255);

    // all four lanes at full load
    set_traffic(100);
    wait_clk(LATENCY_BOUND + 2);
    for (int k = 0; k < 4; k++)
      refused_before[k] = refusals[k];
    scrub_pass(0);

    // up to 16 range words may still be buffered when the traffic pauses at the end of the pass
    for (int k = 0; k < 4; k++)
      if (refusals[k] - refused_before[k] < 256 - 16)
        fail($sformatf("lane %0d refused %0d requests during a scrub pass at full load, expected one for nearly every range word",
                       k, refusals[k] - refused_before[k]));
    sweep_paths(PLANTED_HOPS, 255);
    for (int h = PLANTED_HOPS; h < 256; h++)
      read_entry(RANGE, h, outcome, data);

    // one lane at a time at full load
    set_traffic(0);
    replant_ranges();
    wait_clk(40);
    sweep_paths(PLANTED_HOPS, 255);
    rotating = 1'b1;
    fork
      rotate_load(512);
    join_none
    scrub_pass(0);
    rotating = 1'b0;
    wait_clk(520);
    sweep_paths(PLANTED_HOPS, 255);
  endtask

  // make-before-break group replacement and next-hop retirement under full load
  int group_base [$];
  int group_count [$];
  int group_fec [$];
  int member_owner [1024];
  int member_next_hop [1024];
  int next_hop_users [256];

  function automatic int free_block(int count);
    for (int attempt = 0; attempt < 200; attempt++) begin
      int base;
      bit clear;
      base = $urandom_range(1023);
      clear = 1'b1;
      for (int m = 0; m < count; m++)
        if (member_owner[(base + m) % 1024] != -1)
          clear = 1'b0;
      if (clear)
        return base;
    end
    return -1;
  endfunction

  task automatic place_group(int group, int base, int count, int live_hops [$]);
    for (int m = 0; m < count; m++) begin
      int next_hop;
      logic [56:0] member_entry;
      next_hop = live_hops[$urandom_range(live_hops.size() - 1)];
      member_entry = random_member(1, 1'b1);
      member_entry[48:41] = 8'(next_hop);
      if (member_entry[49])
        member_entry[40:21] = 20'(range_plan[next_hop][20:1] + ($urandom % 16));
      else
        member_entry[20:1] = 20'(range_plan[next_hop][20:1] + ($urandom % 16));
      member_owner[(base + m) % 1024] = group;
      member_next_hop[(base + m) % 1024] = next_hop;
      next_hop_users[next_hop]++;
      post_entry(MEMBER, (base + m) % 1024, member_entry);
    end
  endtask

  task automatic test_replace();
    int live_hops [$];

    power_up();
    for (int m = 0; m < 1024; m++)
      member_owner[m] = -1;
    for (int h = 0; h < 256; h++) begin
      next_hop_users[h] = 0;
      range_plan[h] = range_data(1'b1, $urandom_range(20'hFFFF0), $urandom_range(4, 10));
    end
    for (int h = 0; h < 12; h++) begin
      live_hops.push_back(h);
      post_entry(RANGE, h, range_plan[h]);
    end

    // the reviewed case: fec 5 on member 100 with next hop 9
    range_plan[9] = range_data(1'b1, 20'h09000, 8);
    post_entry(RANGE, 9, range_plan[9]);
    group_fec.push_back(5);
    group_base.push_back(100);
    group_count.push_back(1);
    member_owner[100] = 0;
    member_next_hop[100] = 9;
    next_hop_users[9]++;
    post_entry(MEMBER, 100, member_data(1'b1, 20'h09010, 20'h09020, 9, 0));
    post_entry(DESCRIPTOR, 5, descriptor_data(1'b1, 100, 0));
    for (int g = 1; g < 12; g++) begin
      int base;
      int count;
      count = $urandom_range(1, 4);
      base = free_block(count);
      group_fec.push_back(g * 37 % 1024);
      group_base.push_back(base);
      group_count.push_back(count);
      place_group(g, base, count, live_hops);
      post_entry(DESCRIPTOR, group_fec[g], descriptor_data(1'b1, base, count - 1));
    end
    ahb_drain();
    fec_pool.delete();
    foreach (group_fec[g])
      fec_pool.push_back(group_fec[g]);
    wait_clk(60);
    consistent_check = 1'b1;
    set_traffic(100);
    wait_clk(60);

    // member 200 with next hop 10, then fec 5 moves, then range 9 goes to a new neighbour at once
    post_entry(MEMBER, 200, member_data(1'b1, 20'h0A010, 20'h0A020, 10, 0));
    range_plan[10] = range_data(1'b1, 20'h0A000, 8);
    post_entry(DESCRIPTOR, 5, descriptor_data(1'b1, 200, 0));
    range_plan[9] = range_data(1'b1, 20'h77000, 8);
    post_entry(RANGE, 9, range_plan[9]);
    ahb_drain();
    member_owner[100] = -1;
    member_owner[200] = 0;
    member_next_hop[200] = 10;
    group_base[0] = 200;
    next_hop_users[9]--;
    next_hop_users[10]++;
    wait_clk(40);

    for (int round = 0; round < 40; round++) begin
      int group;
      int count;
      int base;
      int old_base;
      int old_count;
      int fresh_hop;

      // a new neighbour before any member points at it
      fresh_hop = 12 + round;
      range_plan[fresh_hop] = range_data(1'b1, $urandom_range(20'hFFFF0), $urandom_range(4, 10));
      post_entry(RANGE, fresh_hop, range_plan[fresh_hop]);
      live_hops.push_back(fresh_hop);

      group = $urandom_range(group_fec.size() - 1);
      count = $urandom_range(1, 6);
      base = free_block(count);
      if (base < 0)
        continue;
      old_base = group_base[group];
      old_count = group_count[group];
      place_group(group, base, count, live_hops);
      post_entry(DESCRIPTOR, group_fec[group], descriptor_data(1'b1, base, count - 1));
      group_base[group] = base;
      group_count[group] = count;

      // break: the old members are reused as garbage, unused next hops are retired
      for (int m = 0; m < old_count; m++) begin
        int member;
        member = (old_base + m) % 1024;
        next_hop_users[member_next_hop[member]]--;
        member_owner[member] = -1;
        post_entry(MEMBER, member, random_member(256, $urandom_range(1)));
      end
      for (int i = live_hops.size() - 1; i >= 0; i--)
        if (next_hop_users[live_hops[i]] == 0 && live_hops.size() > 4) begin
          int retired;
          retired = live_hops[i];
          live_hops.delete(i);
          if ($urandom_range(1))
            range_plan[retired] = range_data(1'b0, 0, 0);
          else
            range_plan[retired] = range_data(1'b1, $urandom_range(20'hFFFF0), 3);
          post_entry(RANGE, retired, range_plan[retired]);
        end
      if ($urandom_range(2) == 0)
        ahb_drain();
      else
        while (ahb_queue.size() > 6)
          @(negedge hclk);
    end
    ahb_drain();
    wait_clk(60);
    consistent_check = 1'b0;
  endtask

  // keys for chosen hash values. The hash is affine in the key bits, and bytes 0
  // and 39 together reach every value, while two neighbouring bytes do not.
  logic [15:0]  hash_bytes [65536];
  logic [319:0] hash_base_key;

  function automatic void build_hash_keys();
    logic [15:0] base;
    logic [15:0] first [256];
    logic [15:0] last [256];
    hash_base_key = random_key();
    base = hash16(hash_base_key);
    for (int b = 0; b < 256; b++) begin
      logic [319:0] key;
      key = hash_base_key;
      key[7:0] = key[7:0] ^ 8'(b);
      first[b] = hash16(key) ^ base;
      key = hash_base_key;
      key[319:312] = key[319:312] ^ 8'(b);
      last[b] = hash16(key) ^ base;
    end
    for (int b0 = 0; b0 < 256; b0++)
      for (int b1 = 0; b1 < 256; b1++)
        hash_bytes[base ^ first[b0] ^ last[b1]] = {8'(b1), 8'(b0)};
  endfunction

  function automatic logic [319:0] key_for_hash(logic [15:0] hash);
    logic [319:0] key;
    key = hash_base_key;
    key[7:0] = key[7:0] ^ hash_bytes[hash][7:0];
    key[319:312] = key[319:312] ^ hash_bytes[hash][15:8];
    if (hash16(key) != hash)
      fail($sformatf("bench key for hash %04h hashes to %04h", hash, hash16(key)));
    return key;
  endfunction

  // for every count, the hashes whose product with it lies just below and just above a multiple of 2^16
  task automatic index_boundaries();
    range_plan[41] = range_data(1'b1, 20'h0A000, 8);
    post_entry(RANGE, 41, range_plan[41]);
    for (int m = 0; m < 64; m++)
      post_entry(MEMBER, 512 + m, member_data(1'b1, 20'h0A000 + m, 20'h0B000 + m, 41, 0));
    for (int count = 1; count <= 64; count++)
      post_entry(DESCRIPTOR, 199 + count, descriptor_data(1'b1, 512, count - 1));
    ahb_drain();
    wait_clk(40);

    build_hash_keys();
    for (int count = 1; count <= 64; count++) begin
      int below;
      int above;
      int below_rest;
      int above_rest;
      below = 0;
      above = -1;
      below_rest = -1;
      above_rest = 65536;
      for (int hash = 0; hash < 65536; hash++) begin
        int product;
        product = hash * count;
        if (product % 65536 > below_rest) begin
          below_rest = product % 65536;
          below = hash;
        end
        if (product >= 65536 && product % 65536 < above_rest) begin
          above_rest = product % 65536;
          above = hash;
        end
      end
      for (int k = 0; k < 4; k++) begin
        direct(k, 199 + count, key_for_hash(16'(below)));
        if (above >= 0)
          direct(k, 199 + count, key_for_hash(16'(above)));
      end
    end
    directed_drain();
  endtask

  // implicit null and its neighbours: next hop 58 holds labels 0 to 7, next hop 59 holds 100 to 10f
  typedef struct {
    logic [7:0]  flags;
    logic [19:0] swap_label;
    logic [19:0] tunnel_label;
    int          next_hop;
    int          exception;
    bit          push;
    bit          corrected;
    logic [63:0] error_mask;
    bit          member_valid;
    bit          descriptor_valid;
  } null_case_t;

  function automatic null_case_t null_case(int flags, int swap_label, int tunnel_label, int next_hop, int exception, bit push,
                                           logic [63:0] error_mask = 64'd0, bit member_valid = 1'b1, bit descriptor_valid = 1'b1);
    null_case_t entry;
    entry.flags = 8'(flags);
    entry.swap_label = 20'(swap_label);
    entry.tunnel_label = 20'(tunnel_label);
    entry.next_hop = next_hop;
    entry.exception = exception;
    entry.push = push;
    entry.corrected = $countones(error_mask) == 1 && descriptor_valid;
    entry.error_mask = error_mask;
    entry.member_valid = member_valid;
    entry.descriptor_valid = descriptor_valid;
    return entry;
  endfunction

  task automatic implicit_null_cases(ref int label_fec);
    null_case_t cases [$];
    int fecs [$];
    int error_fec;

    // push set with the implicit null label
    cases.push_back(null_case(8'h01, 20'h00105, 3, 59, 0, 1'b0));
    cases.push_back(null_case(8'h01, 20'h00008, 3, 58, 4, 1'b0));
    cases.push_back(null_case(8'h01, 20'h00200, 3, 59, 4, 1'b0));
    cases.push_back(null_case(8'h01, 3, 3, 58, 0, 1'b0));
    cases.push_back(null_case(8'hFF, 20'h0010A, 3, 59, 0, 1'b0));

    // push set with the neighbouring labels
    cases.push_back(null_case(8'h01, 20'h00105, 2, 58, 0, 1'b1));
    cases.push_back(null_case(8'h01, 20'h00105, 4, 58, 0, 1'b1));
    cases.push_back(null_case(8'h01, 20'h00105, 1, 58, 0, 1'b1));
    cases.push_back(null_case(8'h01, 20'h00105, 7, 58, 0, 1'b1));
    cases.push_back(null_case(8'h01, 20'h00105, 2, 59, 4, 1'b0));
    cases.push_back(null_case(8'h01, 20'h00105, 4, 59, 4, 1'b0));
    cases.push_back(null_case(8'h01, 20'h00105, 20'h80003, 59, 4, 1'b0));

    // push clear
    cases.push_back(null_case(8'h00, 20'h00106, 3, 59, 0, 1'b0));
    cases.push_back(null_case(8'h00, 20'h00008, 3, 58, 4, 1'b0));
    cases.push_back(null_case(8'hFE, 20'h0010B, 3, 59, 0, 1'b0));
    cases.push_back(null_case(8'h00, 3, 20'h00107, 58, 0, 1'b0));
    cases.push_back(null_case(8'h00, 3, 20'h00107, 59, 4, 1'b0));

    // earlier exceptions over a member with push and tunnel label 3
    cases.push_back(null_case(8'h01, 20'h00105, 3, 59, 1, 1'b0, 64'd0, 1'b1, 1'b0));
    cases.push_back(null_case(8'h01, 20'h00105, 3, 59, 2, 1'b0, 64'd0, 1'b0));

    // single and double errors in the lane copy: tunnel labels that read 3 before or after the correction, and the push flag
    cases.push_back(null_case(8'h01, 20'h00109, 3, 59, 0, 1'b0, 64'd1 << 21));
    cases.push_back(null_case(8'h01, 20'h00109, 3, 58, 4, 1'b0, 64'd1 << 22));
    cases.push_back(null_case(8'h01, 20'h00109, 7, 58, 0, 1'b1, 64'd1 << 23));
    cases.push_back(null_case(8'h01, 20'h00109, 1, 58, 0, 1'b1, 64'd1 << 22));
    cases.push_back(null_case(8'h01, 20'h00109, 2, 58, 0, 1'b1, 64'd1 << 21));
    cases.push_back(null_case(8'h01, 20'h00109, 3, 59, 0, 1'b0, 64'd1 << 49));
    cases.push_back(null_case(8'h00, 20'h0010A, 3, 59, 0, 1'b0, 64'd1 << 49));
    cases.push_back(null_case(8'h01, 20'h00200, 20'h00105, 59, 0, 1'b1, 64'd1 << 49));
    cases.push_back(null_case(8'h01, 20'h00109, 3, 59, 6, 1'b0, (64'd1 << 49) | (64'd1 << 22)));

    range_plan[58] = range_data(1'b1, 20'h00000, 3);
    range_plan[59] = range_data(1'b1, 20'h00100, 4);
    post_entry(RANGE, 58, range_plan[58]);
    post_entry(RANGE, 59, range_plan[59]);

    // errors sit at fecs from 10 and members from 302, away from the fecs looked up during the
    // scrub pass, because the scrub repairs the lane copies before the model knows
    error_fec = 10;
    foreach (cases[i]) begin
      int member;
      if (cases[i].error_mask != 0) begin
        fecs.push_back(error_fec);
        member = 292 + error_fec;
        error_fec++;
        void'(post_write(INJECT_MASK_LOW, cases[i].error_mask[31:0]));
        void'(post_write(INJECT_MASK_HIGH, cases[i].error_mask[63:32]));
        void'(post_write(INJECT_CONTROL, 32'd2));
      end else begin
        fecs.push_back(label_fec);
        member = 400 + label_fec - 100;
        label_fec++;
      end
      post_entry(MEMBER, member, member_data(cases[i].member_valid, cases[i].swap_label, cases[i].tunnel_label,
                                             cases[i].next_hop, cases[i].flags));
      post_entry(DESCRIPTOR, fecs[i], descriptor_data(cases[i].descriptor_valid, member, 0));
    end
    ahb_drain();
    wait_clk(40);

    foreach (cases[i]) begin
      lookup_result_t expected;
      expected = exception_result(cases[i].exception, cases[i].corrected);
      if (cases[i].exception == EXCEPTION_NONE) begin
        expected.push = cases[i].push;
        expected.next_hop = 8'(cases[i].next_hop);
        expected.swap_label = cases[i].swap_label;
        expected.push_label = cases[i].tunnel_label;
      end
      fixed_result[fecs[i]] = expected;
      fixed_seen[fecs[i]] = 0;
      fec_pool.push_back(fecs[i]);
      for (int k = 0; k < 4; k++)
        direct(k, fecs[i], random_key());
    end
    directed_drain();
    foreach (cases[i]) begin
      if (fixed_seen[fecs[i]] < 4)
        fail($sformatf("implicit null case %0d (fec %0d) answered %0d times, expected at least 4", i, fecs[i], fixed_seen[fecs[i]]));
      if (cases[i].error_mask != 0)
        fixed_result.delete(fecs[i]);
    end
  endtask

  task automatic test_corners();
    int outcome;
    logic [31:0] status;
    logic [31:0] data;
    bit done;
    int pairs;
    int label_fec;

    // requests are offered from the start, through the reset and the clear
    set_traffic(100);
    rst_n = 1'b0;
    core_reset_falls();
    fabric_reset_request = 6;
    wait_clk(20);
    #(0.61 * clock_period);
    rst_n = 1'b1;
    core_reset_rises();
    fork
      begin
        wait (clk_edges > forbid_start[3] + 2);
        start_monitors();
      end
    join_none

    // poll clear_done, each poll followed at once by a table read
    done = 1'b0;
    pairs = 0;
    while (!done && pairs < 400) begin
      int status_id;
      int table_id;
      status_id = post_read(STATUS);
      table_id = post_read(table_address(DESCRIPTOR, 7));
      ahb_wait(table_id);
      pairs++;
      if (ahb_outcome[status_id] != OKAY)
        fail("STATUS read during the clear got ERROR");
      if (ahb_read_data[status_id][0] !== 1'b1 && prediction[status_id].issue_edge >= reset_rise_edge + 272)
        fail($sformatf("STATUS.clear_done still 0 in a read issued %0d cycles after rst_n rose",
                       prediction[status_id].issue_edge - reset_rise_edge));
      if (ahb_read_data[status_id][0] === 1'b1) begin
        done = 1'b1;
        if (ahb_outcome[table_id] != OKAY || ahb_read_data[table_id] != 0)
          fail($sformatf("table read right after clear_done: %s %08h",
                         ahb_outcome[table_id] == OKAY ? "OKAY" : "ERROR", ahb_read_data[table_id]));
      end else if (ahb_outcome[table_id] == OKAY && ahb_read_data[table_id] != 0)
        fail($sformatf("table read during the clear returned %08h", ahb_read_data[table_id]));
    end
    if (!done)
      fail("clear_done never set");
    $display("clear_done seen after %0d polls, %0d cycles after rst_n", pairs, clk_edges - reset_rise_edge);
    clear_done_known = 1'b1;

    // a table write in the first cycle after, then range and label corner cases
    range_plan[40] = range_data(1'b1, 20'h00000, 0);
    post_entry(RANGE, 40, range_plan[40]);
    post_entry(MEMBER, 300, member_data(1'b1, 0, 0, 40, 0));
    post_entry(DESCRIPTOR, 7, descriptor_data(1'b1, 300, 0));
    ahb_drain();
    fec_pool.delete();
    fec_pool.push_back(7);
    wait_clk(100);

    begin
      logic [56:0] ranges [8];
      int labels [$];
      ranges[0] = range_data(1'b0, 0, 0);
      ranges[1] = range_data(1'b0, 0, 31);
      ranges[2] = range_data(1'b1, 0, 0);
      ranges[3] = range_data(1'b1, 20'hFFFFF, 31);
      ranges[4] = range_data(1'b1, 20'h80000, 20);
      ranges[5] = range_data(1'b1, 20'h00010, 4);
      ranges[6] = range_data(1'b1, 20'h00005, 0);
      ranges[7] = range_data(1'b1, 20'h7FFFF, 19);
      for (int h = 0; h < 8; h++) begin
        range_plan[50 + h] = ranges[h];
        if (h != 1)
          post_entry(RANGE, 50 + h, ranges[h]);
      end
      label_fec = 100;
      for (int h = 0; h < 8; h++) begin
        logic [19:0] base;
        longint span;
        base = ranges[h][20:1];
        span = longint'(1) << ranges[h][25:21];
        labels.delete();
        labels.push_back(0);
        labels.push_back(int'(base));
        labels.push_back(int'(base) - 1);
        labels.push_back(int'((longint'(base) + span - 1) & 64'hFFFFF));
        labels.push_back(int'((longint'(base) + span) & 64'hFFFFF));
        labels.push_back(20'hFFFFF);
        foreach (labels[i]) begin
          int member;
          bit push;
          member = 400 + label_fec - 100;
          push = i[0];
          if (push)
            post_entry(MEMBER, member, member_data(1'b1, 20'h12345, labels[i], 50 + h, 8'h01));
          else
            post_entry(MEMBER, member, member_data(1'b1, labels[i], 20'h54321, 50 + h, 8'h00));
          post_entry(DESCRIPTOR, label_fec, descriptor_data(1'b1, member, 0));
          fec_pool.push_back(label_fec);
          label_fec++;
        end
      end
      // a descriptor with the largest group over a sparse block
      post_entry(DESCRIPTOR, 900, descriptor_data(1'b1, 1000, 63));
      fec_pool.push_back(900);
      post_entry(MEMBER, 1023, member_data(1'b1, 20'h00020, 20'h00021, 55, 0));
      post_entry(MEMBER, 10, member_data(1'b1, 20'h00011, 20'h00022, 55, 0));
      ahb_drain();
    end
    implicit_null_cases(label_fec);
    wait_clk(800);
    index_boundaries();

    // a single error in the lane copies alone: lookups correct it, read-back stays clean
    fec_pool.delete();
    for (int f = 100; f < label_fec; f++)
      fec_pool.push_back(f);
    plant(MEMBER, 300, member_data(1'b1, 20'h00000, 20'h00000, 40, 0), 2, 1);
    plant(DESCRIPTOR, 8, descriptor_data(1'b1, 300, 0), 2, 1);
    plant(RANGE, 60, range_data(1'b1, 20'h00000, 0), 2, 1);
    post_entry(MEMBER, 301, member_data(1'b1, 0, 0, 60, 0));
    post_entry(DESCRIPTOR, 9, descriptor_data(1'b1, 301, 0));
    ahb_drain();
    fec_pool.push_back(7);
    fec_pool.push_back(8);
    fec_pool.push_back(9);
    wait_clk(400);
    read_entry(MEMBER, 300, outcome, data);
    read_entry(DESCRIPTOR, 8, outcome, data);
    read_entry(RANGE, 60, outcome, data);

    fec_pool.delete();
    for (int f = 100; f < label_fec; f++)
      fec_pool.push_back(f);
    set_traffic(50);
    wait_clk(LATENCY_BOUND + 2);
    scrub_pass(2);
    if (corrected_count != 0)
      fail("a lane-only error was counted by scrub");
    fec_pool.push_back(7);
    fec_pool.push_back(8);
    fec_pool.push_back(9);
    set_traffic(100);
    wait_clk(400);
  endtask

  // register write and read-back across a core reset
  task automatic reset_during_transfer(bit write, int delay, real phase);
    int transfer;
    int first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] marker;
    int outcome;

    old_value = 32'($urandom_range(17, 16'hFFFF));
    new_value = 32'($urandom_range(17, 16'hFFFF));
    marker = $urandom | 32'h1;
    write_register(SCRUB_INTERVAL, old_value);
    transfer = write ? post_write(SCRUB_INTERVAL, new_value) : post_read(SCRUB_INTERVAL);
    while (!ahb_issue_hclk.exists(transfer))
      @(negedge clk);
    wait_clk(delay);
    core_reset(16, phase);
    first = post_write(INJECT_MASK_LOW, marker);
    ahb_wait(transfer);
    ahb_wait(first);
    check_reset_lengths(16, 0);
    $display("rst_n %0d clk cycles into a register %s: %s, first access after it: %s", delay, write ? "write" : "read",
             ahb_outcome[transfer] == OKAY ? "OKAY" : "ERROR", ahb_outcome[first] == OKAY ? "OKAY" : "ERROR");

    outcome = ahb_outcome[transfer];
    if (!write && outcome == OKAY && ahb_read_data[transfer] != old_value && ahb_read_data[transfer] != 32'd16)
      fail($sformatf("read across core reset (delay %0d) returned %08h, expected %08h or 16", delay, ahb_read_data[transfer], old_value));
    if (write && outcome == OKAY)
      resync_register(SCRUB_INTERVAL, 32'd16, new_value);
    else
      resync_register(SCRUB_INTERVAL, 32'd16, 32'd16);
    if (ahb_outcome[first] == OKAY)
      resync_register(INJECT_MASK_LOW, marker, marker);
    else
      resync_register(INJECT_MASK_LOW, 32'd0, 32'd0);
  endtask

  task automatic measure_transfer(bit write, output int clk_cycles);
    int id;
    longint start;
    start = clk_edges;
    id = write ? post_write(SCRUB_INTERVAL, 32'h55) : post_read(SCRUB_INTERVAL);
    ahb_wait(id);
    clk_cycles = int'(clk_edges - start);
  endtask

  // the first table write after a core reset, retried from inside the clear, with lane 0 reading it
  task automatic write_after_clear(int fec, longint start_edge);
    logic [319:0] key;
    logic [56:0] data;
    longint send_edge;
    longint visible_edge;
    int record;
    int attempts;
    int id;

    // the update may send nothing until 16 cycles after clear_done, which rises at reset_rise_edge + 257
    // at the earliest, when a clear that starts two synchronizer edges after the release ends. Lane 0
    // samples a write two edges after it is sent.
    send_edge = reset_rise_edge + 273;
    visible_edge = send_edge + 2;

    key = random_key();
    wait (clk_edges >= start_edge);
    repeat (90)
      direct(0, fec, key);

    // recorded before the first attempt, because the attempt that will get OKAY is not known yet
    data = descriptor_data(1'b1, 0, 0);
    shadow[DESCRIPTOR][fec] = encode(DESCRIPTOR, data);
    record = lane_commit(DESCRIPTOR, fec, shadow[DESCRIPTOR][fec], visible_edge);
    attempts = 0;
    do begin
      id = post_write(table_address(DESCRIPTOR, fec), 32'(data));
      ahb_wait(id);
      attempts++;
    end while (ahb_outcome[id] != OKAY && attempts < 40);
    if (ahb_outcome[id] != OKAY) begin
      fail($sformatf("descriptor %0d written after the clear: still ERROR after %0d attempts", fec, attempts));
      return;
    end
    history[record].ok_edge = ahb_done_edge[id];
    clear_done_known = 1'b1;

    // the broadcast leaves before the OKAY, and the bench records an OKAY one clk edge after its hclk edge
    if (ahb_done_edge[id] <= send_edge)
      fail($sformatf("descriptor %0d written after the clear got OKAY at edge %0d, before the update may send it (%0d)",
                     fec, ahb_done_edge[id], send_edge));
    $display("descriptor %0d written after the clear: OKAY at attempt %0d, %0d edges after rst_n rose",
             fec, attempts, ahb_done_edge[id] - reset_rise_edge);
  endtask

  task automatic test_core_reset();
    int read_cycles;
    int write_cycles;
    real phases [4] = '{0.13, 0.37, 0.59, 0.83};

    power_up();
    program_scenario(16, 16);
    collect_update_targets();
    update_next_hops = 16;
    set_traffic(100);
    wait_clk(100);

    // in mid-traffic with table writes streaming
    updating = 1'b1;
    fork
      update_stream();
    join_none
    wait_clk($urandom_range(200, 400));
    core_reset(16, 0.29);
    wait_clk(120);
    check_reset_lengths(16, 0);
    updating = 1'b0;
    ahb_drain();
    wait_clear_done();
    check_reset_registers();
    check_tables_cleared(9);
    program_scenario(16, 16);
    wait_clk(300);

    // in each cycle of a read and of a write crossing between the clocks
    measure_transfer(1'b0, read_cycles);
    measure_transfer(1'b1, write_cycles);
    $display("register read takes %0d clk cycles, write %0d", read_cycles, write_cycles);
    for (int delay = 0; delay <= read_cycles + 2; delay++)
      reset_during_transfer(1'b0, delay, phases[delay % 4]);
    for (int delay = 0; delay <= write_cycles + 2; delay++)
      reset_during_transfer(1'b1, delay, phases[(delay + 1) % 4]);

    // every kind of transfer issued while the core is in reset gets ERROR and changes nothing
    fork
      core_reset(90, 0.53);
    join_none
    wait_clk(8);
    void'(post_write(SCRUB_INTERVAL, 32'h1234));
    void'(post_read(SCRUB_INTERVAL));
    void'(post_write(table_address(MEMBER, 3), 32'h5));
    void'(post_read(table_address(RANGE, 3)));
    ahb_drain();
    wait (rst_n == 1'b1);
    wait_clear_done();
    check_reset_registers();

    // a last one at the minimum length, then a full check
    core_reset(16, 0.71);
    wait_clear_done();
    check_reset_lengths(16, 0);
    check_reset_registers();
    check_tables_cleared(12);
    program_scenario(16, 16);
    wait_clk(500);

    // a descriptor write that meets the end of the clear, moved over more than one retry
    for (int offset = 0; offset < 8; offset++) begin
      core_reset(16, 0.29);
      write_after_clear(4 * offset, reset_rise_edge + 236 + 2 * offset);
      check_reset_lengths(16, 0);
      wait_clk(120);
    end
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_request = cycles;
    @(negedge hclk);
  endtask

  task automatic flush_ahb_queue();
    foreach (ahb_queue[i])
      ahb_abandon(ahb_queue[i]);
    ahb_queue.delete();
  endtask

  task automatic fabric_reset_during_transfer(bit write, int delay);
    int transfer;
    int first_write;
    int first_read;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] marker;

    old_value = 32'($urandom_range(17, 16'hFFFF));
    new_value = 32'($urandom_range(17, 16'hFFFF));
    marker = $urandom;
    write_register(SCRUB_INTERVAL, old_value);
    transfer = write ? post_write(SCRUB_INTERVAL, new_value) : post_read(SCRUB_INTERVAL);
    while (!ahb_issue_hclk.exists(transfer))
      @(negedge hclk);
    repeat (delay)
      @(negedge hclk);
    fabric_reset_request = 4;
    first_write = post_write(INJECT_MASK_LOW, marker);
    first_read = post_read(INJECT_MASK_LOW);
    ahb_wait(first_read);
    check_reset_lengths(0, 4);
    if (ahb_issue_hclk[first_write] != fabric_release_hclk + 1)
      fail($sformatf("the first write after hresetn had its address phase at hclk edge %0d, expected %0d",
                     ahb_issue_hclk[first_write], fabric_release_hclk + 1));
    if (ahb_outcome[first_write] != OKAY || ahb_outcome[first_read] != OKAY || ahb_read_data[first_read] != marker)
      fail($sformatf("first transfers after hresetn (delay %0d): write %0d, read %0d data %08h, expected OKAY %08h",
                     delay, ahb_outcome[first_write], ahb_outcome[first_read], ahb_read_data[first_read], marker));
    if (ahb_outcome.exists(transfer) && ahb_outcome[transfer] != ABANDONED)
      $display("note: transfer finished before hresetn at delay %0d", delay);
    if (write)
      resync_register(SCRUB_INTERVAL, old_value, new_value);
    else
      resync_register(SCRUB_INTERVAL, old_value, old_value);
  endtask

  task automatic test_fabric_reset();
    int write_cycles;
    int read_cycles;
    int outcome;
    logic [31:0] data;
    int long_write;
    int longest_wait = 0;
    int abandoned [$];

    power_up();
    program_scenario(16, 32);
    set_traffic(100);
    wait_clk(100);

    // hresetn in each hclk cycle of a transfer, lookups going on
    measure_transfer(1'b1, write_cycles);
    measure_transfer(1'b0, read_cycles);
    for (int delay = 0; delay <= write_cycles / 2 + 1; delay++)
      fabric_reset_during_transfer(1'b1, delay);
    for (int delay = 0; delay <= read_cycles / 2 + 1; delay++)
      fabric_reset_during_transfer(1'b0, delay);

    // hresetn between a member's low and high reads, and between its low and high writes
    void'(post_read(table_address(MEMBER, 24)));
    ahb_drain();
    fabric_reset(4);
    void'(post_read(table_address(MEMBER, 24) + 16'd4));
    ahb_drain();
    void'(post_write(table_address(MEMBER, 24), 32'hFFFF_FFFF));
    ahb_drain();
    fabric_reset(4);
    void'(post_write(table_address(MEMBER, 24) + 16'd4, 32'h01FF_FFFF));
    ahb_drain();
    read_entry(MEMBER, 24, outcome, data);

    // full buffers, a long write in flight, then hresetn and a read
    for (int i = 0; i < 16; i++)
      post_entry(DESCRIPTOR, 4 * i, descriptor_data(1'b1, (i * 41) % 1024, $urandom_range(3)));
    ahb_drain();
    fec_pool.delete();
    for (int i = 0; i < 16; i++)
      fec_pool.push_back(4 * i);
    write_register(INJECT_MASK_HIGH, 32'hBEEF_0123);
    write_register(SCRUB_INTERVAL, 2);
    write_register(CONTROL, 1);
    wait_clk(300);
    for (int i = 0; i < 40; i++) begin
      int next_hop;
      next_hop = 128 + i;
      range_plan[next_hop] = range_data(1'b1, $urandom_range(20'hFFFFF), $urandom_range(20));
      post_entry(RANGE, next_hop, range_plan[next_hop]);
    end
    long_write = 0;
    for (int i = 0; i < 4000 && long_write == 0; i++) begin
      @(negedge hclk);
      if (ahb_data_active && ahb_data_request.address >= 16'h4000 && ahb_data_cycles > longest_wait)
        longest_wait = ahb_data_cycles;
      if (ahb_data_active && ahb_data_request.address >= 16'h4000 && ahb_data_cycles > write_cycles / 2 + 1)
        long_write = ahb_data_request.id;
    end
    if (long_write == 0)
      fail($sformatf("no range write waited longer than an undisturbed one (%0d hclk cycles); longest %0d",
                     write_cycles / 2, longest_wait));
    else
      $display("range write %0d in flight for %0d hclk cycles when hresetn falls", long_write, ahb_data_cycles);
    if (ahb_data_active)
      abandoned.push_back(int'((ahb_data_request.address - 16'h4000) >> 2));
    flush_ahb_queue();
    fabric_reset_request = 4;
    begin
      int id;
      id = post_read(INJECT_MASK_HIGH);
      ahb_wait(id);
      if (ahb_outcome[id] != OKAY || ahb_read_data[id] != 32'hBEEF_0123)
        fail($sformatf("register read after hresetn with a write in flight: %s %08h, expected OKAY beef0123",
                       ahb_outcome[id] == OKAY ? "OKAY" : "ERROR", ahb_read_data[id]));
    end
    write_register(CONTROL, 0);
    foreach (abandoned[i])
      resync_entry(RANGE, abandoned[i]);
    wait_clk(400);
  endtask

  task automatic random_activity(int cycles);
    longint stop;
    stop = clk_edges + cycles;
    while (clk_edges < stop) begin
      int choice;
      for (int k = 0; k < 4; k++)
        traffic_percent[k] = $urandom_range(100);
      choice = $urandom_range(9);
      if (choice < 4)
        post_entry(DESCRIPTOR, scenario_fecs[$urandom_range(scenario_fecs.size() - 1)],
                   descriptor_data(1'b1, $urandom_range(200), $urandom_range(7)));
      else if (choice < 7)
        post_entry(MEMBER, $urandom_range(255), random_member(16, 1'b1));
      else if (choice < 8)
        void'(post_read(table_address($urandom_range(2), $urandom_range(255))));
      else if (choice < 9)
        void'(post_write(SCRUB_INTERVAL, $urandom_range(40)));
      else
        void'(post_write(CONTROL, $urandom_range(1)));
      while (ahb_queue.size() > 2)
        @(negedge hclk);
      wait_clk($urandom_range(8));
    end
  endtask

  task automatic test_both_resets();
    int lead;

    power_up();
    program_scenario($urandom_range(8, 24), 16);
    random_activity($urandom_range(300, 2500));

    // both at their minimum lengths, the fabric one up to 8 clk cycles before or after
    flush_ahb_queue();
    lead = $urandom_range(16) - 8;
    $display("both resets: hresetn %0d clk cycles after rst_n", lead);
    if (lead < 0) begin
      fabric_reset_request = 4;
      wait_clk(-lead);
      core_reset(16, 0.19 + 0.1 * (seed % 5));
    end else
      fork
        core_reset(16, 0.19 + 0.1 * (seed % 5));
        begin
          wait_clk(lead);
          fabric_reset_request = 4;
        end
      join
    set_traffic($urandom_range(100));
    ahb_drain();
    wait_clear_done();
    check_reset_lengths(16, 4);
    check_reset_registers();
    check_tables_cleared(18);
    program_scenario(16, 16);
    set_traffic(100);
    wait_clk(600);
  endtask

  // release rst_n after its next clk edge, while hclk is high and away from the clk
  // edges, so that a transfer posted at the release has its address phase at the
  // first hclk edge after it
  task automatic release_core_reset();
    realtime edge_time;
    realtime best_start;
    realtime best_stop;
    @(posedge clk);
    edge_time = $realtime;
    best_start = edge_time;
    best_stop = edge_time;
    for (int i = 0; i < 2; i++) begin
      realtime high_start;
      realtime start;
      realtime stop;
      high_start = hclk_rise_time + i * fabric_period;
      start = (high_start > edge_time) ? high_start : edge_time;
      stop = (high_start + fabric_period / 2.0 < edge_time + clock_period) ? high_start + fabric_period / 2.0 : edge_time + clock_period;
      if (stop - start > best_stop - best_start) begin
        best_start = start;
        best_stop = stop;
      end
    end
    if (best_stop - best_start < 0.01 * clock_period)
      fail("no high hclk phase between two clk edges to release rst_n in");
    #((best_start + best_stop) / 2.0 - edge_time);
    rst_n = 1'b1;
    core_reset_rises();
  endtask

  task automatic core_reset_for_access(int cycles, real phase);
    @(posedge clk);
    #(phase * clock_period);
    rst_n = 1'b0;
    core_reset_falls();
    repeat (cycles - 1)
      @(posedge clk);
    release_core_reset();
  endtask

  // a table write, a register write and its read-back, queued on an idle bus as a reset ends
  int first_table;
  int first_write;
  int first_read;
  int first_entry;
  logic [31:0] first_marker;

  function automatic void post_first_accesses();
    first_entry = $urandom_range(200, 255);
    first_marker = $urandom | 32'h1;
    first_table = post_write(table_address(RANGE, first_entry), 32'(range_data(1'b1, $urandom_range(20'hFFFFF), 4)));
    first_write = post_write(INJECT_MASK_LOW, first_marker);
    first_read = post_read(INJECT_MASK_LOW);
  endfunction

  task automatic check_first_accesses(longint release_hclk, string after);
    logic [31:0] expected;
    ahb_wait(first_read);
    $display("first transfers after %s: table write %s, register write %s, read-back %s",
             after, ahb_outcome[first_table] == OKAY ? "OKAY" : "ERROR",
             ahb_outcome[first_write] == OKAY ? "OKAY" : "ERROR", ahb_outcome[first_read] == OKAY ? "OKAY" : "ERROR");
    if (ahb_issue_hclk[first_table] != release_hclk + 1)
      fail($sformatf("the first transfer after %s had its address phase at hclk edge %0d, expected %0d",
                     after, ahb_issue_hclk[first_table], release_hclk + 1));
    if (ahb_outcome[first_table] != ERROR)
      fail($sformatf("range write in the first cycle after %s got OKAY, expected ERROR before the clear ends", after));
    expected = (ahb_outcome[first_write] == OKAY) ? first_marker : 32'd0;
    if (ahb_outcome[first_write] == OKAY && ahb_outcome[first_read] != OKAY)
      fail($sformatf("register read after %s got ERROR after the write before it got OKAY", after));
    if (ahb_outcome[first_read] == OKAY && ahb_read_data[first_read] != expected)
      fail($sformatf("register read after %s returned %08h, expected %08h", after, ahb_read_data[first_read], expected));

    // read back once the core is out of reset
    wait (rst_n == 1'b1);
    wait (clk_edges >= reset_rise_edge + 12);
    resync_register(INJECT_MASK_LOW, expected, expected);
  endtask

  task automatic check_first_entry();
    int outcome;
    logic [56:0] data;
    read_entry(RANGE, first_entry, outcome, data);
    if (outcome != OKAY || data != 0)
      fail($sformatf("range %0d written in the first cycle after a reset reads %s %015h, expected OKAY 0",
                     first_entry, outcome == OKAY ? "OKAY" : "ERROR", data));
  endtask

  task automatic test_power_on();
    longint release_hclk;
    logic [31:0] marker;
    logic [31:0] old_interval;
    logic [31:0] new_interval;
    int transfer;
    int fec;
    int first;
    bit register_write;
    string kind;
    string state;

    // flops and memories start random under +verilator+rand+reset+2 and all zero without it
    if (hdr_out == '0)
      fail("hdr_out is all zero before the first edge, so the run has no random start (+verilator+rand+reset+2)");

    // both resets low from time 0 for their minimum lengths; hresetn was low at one hclk edge already
    fabric_reset_request = 3;
    core_reset_falls();
    set_traffic(100);
    fork
      begin
        wait (clk_edges > forbid_start[3] + 2);
        start_monitors();
      end
    join_none
    if (seed % 2 == 1)
      post_first_accesses();
    repeat (14)
      @(posedge clk);
    release_core_reset();
    release_hclk = hclk_edges;
    if (seed % 2 == 0) begin
      post_first_accesses();
      check_first_accesses(release_hclk, "rst_n");
    end else
      check_first_accesses(fabric_release_hclk, "hresetn");
    check_reset_lengths(16, 4);
    wait_clear_done();
    check_first_entry();
    write_register(INJECT_MASK_LOW, 32'd0);
    check_reset_registers();
    check_tables_cleared(18);
    program_scenario(16, 16);
    wait_clk(300);

    // rst_n alone from a random state, with a transfer in flight
    random_activity($urandom_range(300, 1500));
    wait (ahb_queue.size() == 0);
    wait_clk($urandom_range(24));
    $display("rst_n alone at clk edge %0d, %s", clk_edges,
             ahb_data_active ? $sformatf("transfer %04h in its data phase", ahb_data_request.address) : "bus idle");
    core_reset(16, 0.1 + 0.008 * $urandom_range(100));
    wait_clear_done();
    check_reset_lengths(16, 0);
    check_reset_registers();
    check_tables_cleared(12);
    program_scenario(16, 16);
    wait_clk(300);

    // hresetn alone from a random state, cutting a register or descriptor write
    marker = $urandom;
    write_register(INJECT_MASK_HIGH, marker);
    random_activity($urandom_range(300, 1500));
    ahb_drain();
    old_interval = {16'd0, scrub_interval};
    new_interval = 32'($urandom_range(1, 40));
    fec = scenario_fecs[$urandom_range(scenario_fecs.size() - 1)];
    register_write = $urandom_range(1);
    if (register_write)
      transfer = post_write(SCRUB_INTERVAL, new_interval);
    else
      transfer = post_write(table_address(DESCRIPTOR, fec), 32'(descriptor_data(1'b1, $urandom_range(200), $urandom_range(7))));
    while (!ahb_issue_hclk.exists(transfer))
      @(negedge hclk);
    repeat ($urandom_range(10))
      @(negedge hclk);
    kind = register_write ? "register" : "descriptor";
    state = ahb_outcome.exists(transfer) ? "already answered" : "in flight";
    $display("hresetn alone at clk edge %0d, %s write %s", clk_edges, kind, state);
    fabric_reset_request = 4;
    first = post_read(INJECT_MASK_HIGH);
    ahb_wait(first);
    if (ahb_issue_hclk[first] != fabric_release_hclk + 1)
      fail($sformatf("the first read after hresetn had its address phase at hclk edge %0d, expected %0d",
                     ahb_issue_hclk[first], fabric_release_hclk + 1));
    if (ahb_outcome[first] != OKAY || ahb_read_data[first] != marker)
      fail($sformatf("register read in the first cycle after hresetn: %s %08h, expected OKAY %08h",
                     ahb_outcome[first] == OKAY ? "OKAY" : "ERROR", ahb_read_data[first], marker));
    check_reset_lengths(0, 4);
    if (register_write)
      resync_register(SCRUB_INTERVAL, old_interval, new_interval);
    else
      resync_entry(DESCRIPTOR, fec);
    wait_clk(300);
  endtask

  task automatic both_resets_at(int lead, real phase);
    if (lead < 0) begin
      fabric_reset_request = 4;
      wait_clk(-lead);
      core_reset(16, phase);
    end else
      fork
        core_reset(16, phase);
        begin
          wait_clk(lead);
          fabric_reset_request = 4;
        end
      join
  endtask

  task automatic both_resets_during_transfer(bit write, int delay, int lead, real phase);
    int transfer;
    int first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] marker;

    old_value = 32'($urandom_range(17, 16'hFFFF));
    new_value = 32'($urandom_range(17, 16'hFFFF));
    marker = $urandom | 32'h1;
    write_register(SCRUB_INTERVAL, old_value);
    transfer = write ? post_write(SCRUB_INTERVAL, new_value) : post_read(SCRUB_INTERVAL);
    while (!ahb_issue_hclk.exists(transfer))
      @(negedge clk);
    wait_clk(delay);
    both_resets_at(lead, phase);
    first = post_write(INJECT_MASK_LOW, marker);
    ahb_wait(first);
    check_reset_lengths(16, 4);
    $display("both resets %0d clk cycles into a register %s (hresetn %0d after rst_n): %s, first access after them: %s",
             delay, write ? "write" : " read", lead,
             ahb_outcome[transfer] == OKAY ? "OKAY" : ahb_outcome[transfer] == ERROR ? "ERROR" : "abandoned",
             ahb_outcome[first] == OKAY ? "OKAY" : "ERROR");

    if (!write && ahb_outcome[transfer] == OKAY && ahb_read_data[transfer] != old_value && ahb_read_data[transfer] != 32'd16)
      fail($sformatf("read across both resets (delay %0d) returned %08h, expected %08h or 16", delay, ahb_read_data[transfer], old_value));
    resync_register(SCRUB_INTERVAL, 32'd16, 32'd16);
    if (ahb_outcome[first] == OKAY)
      resync_register(INJECT_MASK_LOW, marker, marker);
    else
      resync_register(INJECT_MASK_LOW, 32'd0, 32'd0);
  endtask

  task automatic test_reset_sweep();
    int read_cycles;
    int write_cycles;
    longint release_hclk;
    real phases [4] = '{0.17, 0.41, 0.63, 0.89};
    int leads [3] = '{-3, 0, 3};

    power_up();
    program_scenario(16, 16);
    set_traffic(100);
    wait_clk(100);

    // rst_n alone at its minimum length, then transfers from the first hclk cycle after it
    void'(post_read(table_address(MEMBER, 3)));
    ahb_drain();
    core_reset_for_access(16, 0.41);
    release_hclk = hclk_edges;
    post_first_accesses();
    check_first_accesses(release_hclk, "rst_n");
    check_reset_lengths(16, 0);
    wait_clear_done();
    check_first_entry();

    // the snapshot taken before the reset is gone
    void'(post_read(table_address(MEMBER, 3) + 16'd4));
    write_register(INJECT_MASK_LOW, 32'd0);
    check_reset_registers();
    check_tables_cleared(9);
    program_scenario(16, 16);
    wait_clk(200);

    // both at their minimum lengths in each clk cycle of a read and of a write
    measure_transfer(1'b0, read_cycles);
    measure_transfer(1'b1, write_cycles);
    $display("register read takes %0d clk cycles, write %0d", read_cycles, write_cycles);
    for (int delay = 0; delay <= read_cycles + 2; delay++)
      both_resets_during_transfer(1'b0, delay, leads[delay % 3], phases[delay % 4]);
    for (int delay = 0; delay <= write_cycles + 2; delay++)
      both_resets_during_transfer(1'b1, delay, leads[(delay + 1) % 3], phases[(delay + 2) % 4]);
    wait_clear_done();
    write_register(INJECT_MASK_LOW, 32'd0);
    check_reset_registers();
    check_tables_cleared(12);
    program_scenario(16, 16);
    wait_clk(400);
  endtask

  task automatic test_staging();
    int outcome;
    logic [56:0] data;
    logic [31:0] value;
    logic [56:0] five;
    logic [56:0] six;

    power_up();
    program_scenario(8, 8);
    set_traffic(60);
    five = member_data(1'b1, 20'h11111, 20'h22222, 3, 8'h01);
    six = member_data(1'b1, 20'h33333, 20'h44444, 4, 8'h00);
    write_entry(MEMBER, 5, five);
    write_entry(MEMBER, 6, six);

    // low of member 6, high of member 5: ERROR and nothing changes
    void'(post_write(table_address(MEMBER, 6), 32'hDEAD_BEEF));
    void'(post_write(table_address(MEMBER, 5) + 16'd4, 32'h0000_1234));
    ahb_drain();
    read_entry(MEMBER, 5, outcome, data);
    read_entry(MEMBER, 6, outcome, data);

    // low then high of the same entry commits, also with a descriptor write between
    void'(post_write(table_address(MEMBER, 5), 32'h1357_9BDF));
    void'(post_write(table_address(DESCRIPTOR, 600), descriptor_data(1'b1, 5, 0)));
    void'(post_write(SCRUB_INTERVAL, 32'h77));
    void'(post_write(table_address(MEMBER, 5) + 16'd4, 32'hFE01_0203));
    ahb_drain();
    read_entry(MEMBER, 5, outcome, data);

    // a second low replaces the first, and a high commits only once
    void'(post_write(table_address(MEMBER, 6), 32'h0000_0001));
    void'(post_write(table_address(MEMBER, 7), 32'h0000_0003));
    void'(post_write(table_address(MEMBER, 6) + 16'd4, 32'h0000_0100));
    void'(post_write(table_address(MEMBER, 7) + 16'd4, 32'h0000_0200));
    void'(post_write(table_address(MEMBER, 7) + 16'd4, 32'h0000_0300));
    ahb_drain();
    read_entry(MEMBER, 6, outcome, data);
    read_entry(MEMBER, 7, outcome, data);
    fec_pool.push_back(600);
    wait_clk(200);

    // member read snapshots
    void'(post_read(table_address(MEMBER, 6) + 16'd4));
    void'(post_read(table_address(MEMBER, 5)));
    void'(post_read(table_address(MEMBER, 5) + 16'd4));
    void'(post_read(table_address(MEMBER, 5) + 16'd4));
    void'(post_read(table_address(MEMBER, 7) + 16'd4));
    void'(post_read(table_address(MEMBER, 7)));
    void'(post_read(table_address(MEMBER, 5) + 16'd4));
    void'(post_read(table_address(MEMBER, 7) + 16'd4));
    ahb_drain();

    // bits above each table's width are dropped
    void'(post_write(table_address(DESCRIPTOR, 601), 32'hFC00_0000 | descriptor_data(1'b1, 5, 0)));
    void'(post_write(table_address(RANGE, 3), 32'hF800_0000 | range_data(1'b1, 20'h11100, 12)));
    void'(post_write(table_address(MEMBER, 9), 32'hFFFF_FFFF));
    void'(post_write(table_address(MEMBER, 9) + 16'd4, 32'hFE00_0000));
    ahb_drain();
    read_entry(DESCRIPTOR, 601, outcome, data);
    read_entry(RANGE, 3, outcome, data);
    read_entry(MEMBER, 9, outcome, data);
    fec_pool.push_back(601);

    // decode errors at once, and IDLE, BUSY and unselected transfers
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(ahb_post(NORMAL, 1'b1, SCRUB_INTERVAL, 32'h99, 3'(size)));
        void'(ahb_post(NORMAL, 1'b0, table_address(RANGE, 3), 0, 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_post(NORMAL, 1'b1, INJECT_MASK_LOW + 16'(offset), 32'h99, 3'b010));
      void'(ahb_post(NORMAL, 1'b0, table_address(MEMBER, 5) + 16'(offset), 0, 3'b010));
    end
    for (int i = 0; i < 6; i++) begin
      logic [15:0] unmapped [6] = '{16'h0028, 16'h0FFC, 16'h0800, 16'h4400, 16'h8000, 16'hFFFC};
      void'(ahb_post(NORMAL, 1'b1, unmapped[i], 32'h1, 3'b010));
      void'(ahb_post(NORMAL, 1'b0, unmapped[i], 0, 3'b010));
    end
    void'(ahb_post(IDLE_SELECTED, 1'b1, INJECT_MASK_LOW, 32'h5, 3'b010));
    void'(ahb_post(BUSY_SELECTED, 1'b1, INJECT_MASK_LOW, 32'h6, 3'b010));
    void'(ahb_post(NOT_SELECTED, 1'b1, INJECT_MASK_LOW, 32'h7, 3'b010));
    void'(post_read(INJECT_MASK_LOW));
    ahb_drain();

    // register fields
    void'(post_write(CONTROL, 32'hFFFF_FFFE));
    void'(post_write(SCRUB_INTERVAL, 32'hFFFF_1234));
    void'(post_write(STATUS, 32'hFFFF_FFFF));
    void'(post_write(INJECT_MASK_LOW, 0));
    void'(post_write(INJECT_MASK_HIGH, 0));
    void'(post_write(INJECT_CONTROL, 32'hFFFF_FFFF));
    for (int r = 0; r < 10; r++)
      void'(post_read(16'(4 * r)));
    post_entry(RANGE, 4, range_data(1'b1, 20'h33300, 10));
    void'(post_read(INJECT_CONTROL));
    void'(post_write(CORRECTED_COUNT, 1));
    void'(post_write(SCRUB_PASSES, 1));
    for (int r = 0; r < 10; r++)
      void'(post_read(16'(4 * r)));
    ahb_drain();
    wait_clk(200);

    // a high write after a low write that got ERROR during the clear
    void'(post_write(table_address(MEMBER, 12), 32'h0000_0001));
    ahb_drain();
    set_traffic(100);
    core_reset(16, 0.43);
    wait_clk(30);
    begin
      int low;
      int high;
      low = post_write(table_address(MEMBER, 12), 32'h0000_0001);
      ahb_wait(low);
      wait_clear_done();
      high = post_write(table_address(MEMBER, 12) + 16'd4, 32'h0000_0001);
      ahb_wait(high);
      if (ahb_outcome[low] != ERROR || ahb_outcome[high] != ERROR)
        fail($sformatf("member writes across the clear: low %0d high %0d, expected ERROR ERROR", ahb_outcome[low], ahb_outcome[high]));
    end
    read_entry(MEMBER, 12, outcome, data);
    program_scenario(8, 8);
    wait_clk(300);
  endtask

  // model self-check on reference values
  function automatic void check_model();
    if (encode(DESCRIPTOR, 57'h1) != 64'h1C000001 || encode(DESCRIPTOR, 57'h3FF9) != 64'h3C003FF9 ||
        encode(MEMBER, 57'h1) != 64'h0E00000000000001 || encode(RANGE, 57'h1) != 64'h038000001)
      fail("bench SEC-DED encoder disagrees with the reference codewords");
    if (hash16('0) != 16'hD45D)
      fail("bench hash of the all-zero key is not d45d");
    if (member_index(descriptor_data(1'b1, 1020, 7), hash16('0)) != 2)
      fail("bench member index for base 1020, count 8 and the all-zero key is not 2");
    for (int t = 0; t < 3; t++)
      for (int bit_index = 0; bit_index < codeword_width[t]; bit_index++) begin
        decoded_t single;
        decoded_t double;
        logic [56:0] data;
        data = 57'({$urandom, $urandom}) & data_mask(t);
        single = decode(t, encode(t, data) ^ (64'd1 << bit_index));
        double = decode(t, encode(t, data) ^ (64'd1 << bit_index) ^ (64'd1 << ((bit_index + 1) % codeword_width[t])));
        if (single.data != data || !single.corrected || single.uncorrectable || !double.uncorrectable)
          fail($sformatf("bench decoder mishandles table %0d bit %0d", t, bit_index));
      end
  endfunction

  initial begin
    initialize();
    check_model();
    model_tables_clear();
    model_registers_reset();
    void'($urandom(seed * 7919 + test_name.len()));
    @(negedge clk);
    $display("run %s seed %0d clk %.3f ns hclk %.3f ns offset %.3f ns", test_name, seed, clock_period, fabric_period, fabric_offset);

    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "forwarding": test_forwarding();
      "secded": test_secded();
      "replace": test_replace();
      "corners": test_corners();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "power_on": test_power_on();
      "reset_sweep": test_reset_sweep();
      "staging": test_staging();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain_lanes();
    ahb_drain();
    $display("lookups checked %0d (optional %0d), transfers %0d (checked %0d, %0d during core reset), refusals %0d %0d %0d %0d, max latency %0d",
             results_checked, results_optional, ahb_completed, ahb_checked, ahb_reset_errors,
             refusals[0], refusals[1], refusals[2], refusals[3], max_latency);
    $display("results by exception code %0d %0d %0d %0d %0d %0d %0d %0d, corrected %0d",
             exceptions_seen[0], exceptions_seen[1], exceptions_seen[2], exceptions_seen[3],
             exceptions_seen[4], exceptions_seen[5], exceptions_seen[6], exceptions_seen[7], corrected_seen);
    $display("FIGURE cycles %0d", clk_edges);
    if (results_checked == 0)
      fail("no lookup result was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
