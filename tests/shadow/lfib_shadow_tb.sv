`timescale 1ns/1ps

// Extra bench of the update partition's shadow tables, run by the sign-off beside the testbench.
// 1. Every codeword bit of every shadow bank is stored as 1 and as 0, read back and scrubbed: the error counts stay 0.
// 2. A single error planted in the shadow at every codeword bit of each table reads back corrected, and one scrub
//    pass counts each once.
// 3. A scrub pass at interval 1 with member and range writes beside it: the broadcast fences hold at the update
//    partition's output, and are met at their first allowed cycle.
module lfib_shadow_tb;
  import lfib_pkg::*;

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
  localparam logic [31:0] INJECT_SHADOW = 32'd1;

  localparam logic [15:0] DESCRIPTOR_BASE = 16'h1000;
  localparam logic [15:0] MEMBER_BASE = 16'h2000;
  localparam logic [15:0] RANGE_BASE = 16'h4000;

  localparam int TRANSFER_LIMIT = 128;
  localparam int CLEAR_POLL_LIMIT = 100;
  localparam int SCRUB_POLL_INTERVAL = 2000;
  localparam int SCRUB_POLL_LIMIT = 40;
  localparam int REPORT_LIMIT = 20;
  localparam real WATCHDOG_NS = 2_000_000.0;

  // table shapes, indexed by the broadcast table code
  int data_bits [3] = '{DESCRIPTOR_DATA_BITS, MEMBER_DATA_BITS, RANGE_DATA_BITS};
  int check_bits [3] = '{DESCRIPTOR_CHECK_BITS, MEMBER_CHECK_BITS, RANGE_CHECK_BITS};
  int code_bits [3] = '{DESCRIPTOR_CODE_BITS, MEMBER_CODE_BITS, RANGE_CODE_BITS};
  int bank_count [3] = '{4, 4, 1};
  string table_name [3] = '{"descriptor", "member", "range"};

  // clocks, with hclk edges kept clear of clk edges
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint clk_edges = 0;

  initial forever #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  // design under test
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  logic         request_ready [4];
  logic         result_valid [4];
  logic [15:0]  result_tag [4];
  logic [19:0]  result_swap_label [4];
  logic [19:0]  result_push_label [4];
  logic         result_push [4];
  logic [7:0]   result_next_hop [4];
  logic [2:0]   result_exception [4];
  logic         result_corrected [4];
  logic [575:0] header_out;
  logic [12:0]  scan_out;

  lfib_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),

    .req0_valid(1'b0),
    .req0_ready(request_ready[0]),
    .req0_fec(10'd0),
    .req0_key(320'd0),
    .req0_tag(16'd0),
    .res0_valid(result_valid[0]),
    .res0_tag(result_tag[0]),
    .res0_swap_label(result_swap_label[0]),
    .res0_push_label(result_push_label[0]),
    .res0_push(result_push[0]),
    .res0_next_hop(result_next_hop[0]),
    .res0_exception(result_exception[0]),
    .res0_corrected(result_corrected[0]),

    .req1_valid(1'b0),
    .req1_ready(request_ready[1]),
    .req1_fec(10'd0),
    .req1_key(320'd0),
    .req1_tag(16'd0),
    .res1_valid(result_valid[1]),
    .res1_tag(result_tag[1]),
    .res1_swap_label(result_swap_label[1]),
    .res1_push_label(result_push_label[1]),
    .res1_push(result_push[1]),
    .res1_next_hop(result_next_hop[1]),
    .res1_exception(result_exception[1]),
    .res1_corrected(result_corrected[1]),

    .req2_valid(1'b0),
    .req2_ready(request_ready[2]),
    .req2_fec(10'd0),
    .req2_key(320'd0),
    .req2_tag(16'd0),
    .res2_valid(result_valid[2]),
    .res2_tag(result_tag[2]),
    .res2_swap_label(result_swap_label[2]),
    .res2_push_label(result_push_label[2]),
    .res2_push(result_push[2]),
    .res2_next_hop(result_next_hop[2]),
    .res2_exception(result_exception[2]),
    .res2_corrected(result_corrected[2]),

    .req3_valid(1'b0),
    .req3_ready(request_ready[3]),
    .req3_fec(10'd0),
    .req3_key(320'd0),
    .req3_tag(16'd0),
    .res3_valid(result_valid[3]),
    .res3_tag(result_tag[3]),
    .res3_swap_label(result_swap_label[3]),
    .res3_push_label(result_push_label[3]),
    .res3_push(result_push[3]),
    .res3_next_hop(result_next_hop[3]),
    .res3_exception(result_exception[3]),
    .res3_corrected(result_corrected[3]),

    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(3'b010),
    .ahb_burst(3'b000),
    .ahb_prot(4'b0011),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),

    .hdr_in(576'd0),
    .hdr_out(header_out),

    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("check failed: %s", reason);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d failed checks)", first_failure, failures);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Broadcast fences at the update partition's output (specification, section Write ordering): after a descriptor
  // broadcast at cycle n, no member or range broadcast before n + 9; after a member broadcast at n, no range
  // broadcast before n + 5. Scrub steps count as broadcasts. Each broadcast that comes at its fence's first allowed
  // cycle is counted, so that a run shows the fences were met at their limit and not only by slack.
  localparam longint NEVER = -1000;
  longint last_descriptor_broadcast = NEVER;
  longint last_member_broadcast = NEVER;
  int member_at_fence = 0;
  int range_at_descriptor_fence = 0;
  int range_at_member_fence = 0;
  int fence_violations = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_update.bc_valid) begin
      case (dut.u_update.bc_table)
        TABLE_DESCRIPTOR:
          last_descriptor_broadcast <= clk_edges;
        TABLE_MEMBER: begin
          if (clk_edges < last_descriptor_broadcast + 9) begin
            fence_violations++;
            fail($sformatf("member broadcast at clk edge %0d, %0d cycles after a descriptor broadcast (at least 9)",
                           clk_edges, clk_edges - last_descriptor_broadcast));
          end
          if (clk_edges == last_descriptor_broadcast + 9)
            member_at_fence++;
          last_member_broadcast <= clk_edges;
        end
        TABLE_RANGE: begin
          if (clk_edges < last_descriptor_broadcast + 9) begin
            fence_violations++;
            fail($sformatf("range broadcast at clk edge %0d, %0d cycles after a descriptor broadcast (at least 9)",
                           clk_edges, clk_edges - last_descriptor_broadcast));
          end
          if (clk_edges < last_member_broadcast + 5) begin
            fence_violations++;
            fail($sformatf("range broadcast at clk edge %0d, %0d cycles after a member broadcast (at least 5)",
                           clk_edges, clk_edges - last_member_broadcast));
          end
          if (clk_edges == last_descriptor_broadcast + 9)
            range_at_descriptor_fence++;
          if (clk_edges == last_member_broadcast + 5)
            range_at_member_fence++;
        end
        default:
          fail($sformatf("broadcast of table code %0d at clk edge %0d", dut.u_update.bc_table, clk_edges));
      endcase
    end
  end

  // ahb master, one transfer at a time, driving and sampling at falling hclk edges
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                          output bit error, output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    ahb_write = write;

    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write_data;

    waits = 0;
    while (ahb_readyout !== 1'b1) begin
      if (waits == TRANSFER_LIMIT) begin
        fail($sformatf("%s of %04h not answered within %0d hclk cycles", write ? "write" : "read", address,
                       TRANSFER_LIMIT));
        finish_run();
      end
      @(negedge hclk);
      waits++;
    end
    error = ahb_resp;
    read_data = ahb_rdata;
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    bit error;
    logic [31:0] ignored;
    transfer(1'b1, address, data, error, ignored);
    if (error)
      fail($sformatf("write of %08h to %04h answered ERROR", data, address));
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'd0, error, data);
    if (error) begin
      fail($sformatf("read of %04h answered ERROR", address));
      data = 'x;
    end
  endtask

  task automatic expect_word(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: %04h read %08h, expected %08h", what, address, data, expected));
  endtask

  // codeword model, built from the parity-check matrix definition
  logic [6:0] columns [3][57];

  function automatic void build_columns();
    for (int t = 0; t < 3; t++) begin
      int position;
      position = 0;
      for (int weight = 3; weight <= check_bits[t]; weight += 2)
        for (int value = 0; value < (1 << check_bits[t]); value++)
          if ($countones(value) == weight && position < data_bits[t]) begin
            columns[t][position] = 7'(value);
            position++;
          end
    end
  endfunction

  function automatic logic [63:0] encode(int table_id, logic [56:0] data);
    logic [6:0] check;
    logic [63:0] codeword;
    check = '0;
    codeword = '0;
    for (int i = 0; i < data_bits[table_id]; i++)
      if (data[i]) begin
        check ^= columns[table_id][i];
        codeword[i] = 1'b1;
      end
    for (int j = 0; j < check_bits[table_id]; j++)
      codeword[data_bits[table_id] + j] = check[j];
    return codeword;
  endfunction

  // entries written
  typedef struct packed {
    logic [1:0]  table_id;
    logic [9:0]  index;
    logic [56:0] data;
  } entry_t;

  entry_t entries [$];
  int entry_count [3] = '{0, 0, 0};
  bit stored_one [3][4][64];
  bit stored_zero [3][4][64];

  // Walking one and walking zero over the data bits of every bank. Pattern p of a bank goes to row 53p + 29b + 7
  // (mod 256), an odd stride so that the rows of one bank never collide and the row address bits all toggle.
  function automatic void build_entries();
    for (int t = 0; t < 3; t++)
      for (int bank = 0; bank < bank_count[t]; bank++)
        for (int pattern = 0; pattern < 2 * data_bits[t]; pattern++) begin
          entry_t entry;
          logic [56:0] mask;
          int row;
          mask = (57'd1 << data_bits[t]) - 57'd1;
          row = (pattern * 53 + bank * 29 + 7) % BANK_ROWS;
          entry.table_id = 2'(t);
          entry.index = (t == int'(TABLE_RANGE)) ? 10'(row) : 10'(row * 4 + bank);
          if (pattern < data_bits[t])
            entry.data = 57'd1 << pattern;
          else
            entry.data = mask & ~(57'd1 << (pattern - data_bits[t]));
          entries.push_back(entry);
          entry_count[t]++;
        end
  endfunction

  function automatic int bank_of(entry_t entry);
    return (entry.table_id == TABLE_RANGE) ? 0 : int'(entry.index[1:0]);
  endfunction

  // every codeword bit of every bank must be stored once as 1 and once as 0
  function automatic void check_coverage();
    int both;
    int total;
    foreach (entries[i]) begin
      logic [63:0] codeword;
      int t;
      t = int'(entries[i].table_id);
      codeword = encode(t, entries[i].data);
      for (int b = 0; b < code_bits[t]; b++)
        if (codeword[b])
          stored_one[t][bank_of(entries[i])][b] = 1'b1;
        else
          stored_zero[t][bank_of(entries[i])][b] = 1'b1;
    end
    both = 0;
    total = 0;
    for (int t = 0; t < 3; t++)
      for (int bank = 0; bank < bank_count[t]; bank++)
        for (int b = 0; b < code_bits[t]; b++) begin
          total++;
          if (stored_one[t][bank][b] && stored_zero[t][bank][b])
            both++;
          else
            fail($sformatf("pattern set leaves %s bank %0d codeword bit %0d at one value", table_name[t], bank, b));
        end
    $display("codeword bits stored as both 1 and 0: %0d of %0d", both, total);
  endfunction

  // table access
  task automatic write_entry(entry_t entry);
    case (entry.table_id)
      TABLE_DESCRIPTOR: write_word(DESCRIPTOR_BASE + 16'(entry.index) * 4, 32'(entry.data[25:0]));
      TABLE_MEMBER: begin
        write_word(MEMBER_BASE + 16'(entry.index) * 8, entry.data[31:0]);
        write_word(MEMBER_BASE + 16'(entry.index) * 8 + 4, 32'(entry.data[56:32]));
      end
      default: write_word(RANGE_BASE + 16'(entry.index) * 4, 32'(entry.data[26:0]));
    endcase
  endtask

  task automatic check_entry(entry_t entry, string when);
    string what;
    what = $sformatf("%s %s %0d", when, table_name[entry.table_id], entry.index);
    case (entry.table_id)
      TABLE_DESCRIPTOR: expect_word(DESCRIPTOR_BASE + 16'(entry.index) * 4, 32'(entry.data[25:0]), what);
      TABLE_MEMBER: begin
        expect_word(MEMBER_BASE + 16'(entry.index) * 8, entry.data[31:0], {what, " low"});
        expect_word(MEMBER_BASE + 16'(entry.index) * 8 + 4, 32'(entry.data[56:32]), {what, " high"});
      end
      default: expect_word(RANGE_BASE + 16'(entry.index) * 4, 32'(entry.data[26:0]), what);
    endcase
  endtask

  task automatic check_counters(string when);
    expect_word(CORRECTED_COUNT, 32'd0, {"CORRECTED_COUNT ", when});
    expect_word(UNCORRECTABLE_COUNT, 32'd0, {"UNCORRECTABLE_COUNT ", when});
    expect_word(LAST_UNCORRECTABLE, 32'd0, {"LAST_UNCORRECTABLE ", when});
  endtask

  // resets and clear
  task automatic power_up();
    logic [31:0] status;
    int polls;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    polls = 0;
    do begin
      read_word(STATUS, status);
      polls++;
      if (polls == CLEAR_POLL_LIMIT) begin
        fail("STATUS.clear_done never set");
        finish_run();
      end
    end while (status[0] !== 1'b1);
    $display("clear done at clk edge %0d", clk_edges);
  endtask

  // one scrub pass at the shortest interval
  task automatic scrub_pass();
    logic [31:0] passes;
    logic [31:0] status;
    longint started;
    int polls;
    write_word(SCRUB_INTERVAL, 32'd1);
    write_word(SCRUB_PASSES, 32'd0);
    started = clk_edges;
    write_word(CONTROL, 32'd1);
    expect_word(STATUS, 32'h3, "STATUS with scrub on");

    polls = 0;
    do begin
      repeat (SCRUB_POLL_INTERVAL) @(negedge clk);
      read_word(SCRUB_PASSES, passes);
      polls++;
    end while (passes[15:0] == 16'd0 && polls < SCRUB_POLL_LIMIT);
    write_word(CONTROL, 32'd0);
    read_word(STATUS, status);

    if (passes[15:0] == 16'd0)
      fail($sformatf("no scrub pass completed in %0d clk cycles", clk_edges - started));
    else
      $display("scrub pass seen after %0d clk cycles", clk_edges - started);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %08h after scrub was turned off", status));
  endtask

  // A single error planted in the shadow alone at every codeword bit of every table, one entry a bit, over the
  // entries already written. A read returns the corrected word with OKAY and counts nothing; a scrub pass corrects
  // and counts each of them once, and a second pass finds nothing (Kowloon-LFIB Interface, section Registers).
  int planted [3];

  task automatic plant_single_errors();
    int table_entry [3] = '{0, 0, 0};
    foreach (entries[i]) begin
      int t;
      int b;
      logic [63:0] mask;
      t = int'(entries[i].table_id);
      b = table_entry[t];
      table_entry[t]++;
      if (b >= code_bits[t])
        continue;
      mask = 64'd1 << b;
      write_word(INJECT_MASK_LOW, mask[31:0]);
      write_word(INJECT_MASK_HIGH, mask[63:32]);
      write_word(INJECT_CONTROL, INJECT_SHADOW);
      write_entry(entries[i]);
      planted[t]++;
    end
    $display("single errors planted in the shadow: descriptor %0d, member %0d, range %0d",
             planted[TABLE_DESCRIPTOR], planted[TABLE_MEMBER], planted[TABLE_RANGE]);
  endtask

  task automatic check_scrub_counts(int corrected, string when);
    expect_word(CORRECTED_COUNT, 32'(corrected), {"CORRECTED_COUNT ", when});
    expect_word(UNCORRECTABLE_COUNT, 32'd0, {"UNCORRECTABLE_COUNT ", when});
    expect_word(LAST_UNCORRECTABLE, 32'd0, {"LAST_UNCORRECTABLE ", when});
  endtask

  // Scrub at interval 1 while member and range entries are written again with their own data, so that software
  // commands wait behind scrub steps and meet the fences at their first allowed cycle, during a whole pass.
  task automatic fences_under_scrub();
    logic [31:0] passes;
    int rounds;
    write_word(SCRUB_INTERVAL, 32'd1);
    write_word(SCRUB_PASSES, 32'd0);
    write_word(CONTROL, 32'd1);
    rounds = 0;
    do begin
      foreach (entries[i])
        if (entries[i].table_id != TABLE_DESCRIPTOR && (i % 8 == rounds % 8))
          write_entry(entries[i]);
      read_word(SCRUB_PASSES, passes);
      rounds++;
    end while (passes[15:0] == 16'd0 && rounds < 4 * SCRUB_POLL_LIMIT);
    write_word(CONTROL, 32'd0);
    if (passes[15:0] == 16'd0)
      fail("no scrub pass completed while entries were written");
    $display("fences: member at the descriptor fence %0d, range at the descriptor fence %0d, range at the member fence %0d",
             member_at_fence, range_at_descriptor_fence, range_at_member_fence);
    if (member_at_fence == 0 || range_at_member_fence == 0)
      fail("the fences were never met at their first allowed cycle, so the fence checks saw no limit case");
  endtask

  initial begin
    build_columns();
    build_entries();
    $display("entries: descriptor %0d, member %0d, range %0d", entry_count[TABLE_DESCRIPTOR],
             entry_count[TABLE_MEMBER], entry_count[TABLE_RANGE]);
    check_coverage();

    power_up();
    check_counters("after the clear");

    foreach (entries[i])
      write_entry(entries[i]);
    foreach (entries[i])
      check_entry(entries[i], "read-back");
    check_counters("after the read-back");

    scrub_pass();
    check_counters("after the scrub pass");
    foreach (entries[i])
      check_entry(entries[i], "after scrub");

    plant_single_errors();
    foreach (entries[i])
      check_entry(entries[i], "read with a single error");
    check_counters("after the reads with single errors");
    scrub_pass();
    check_scrub_counts(planted[TABLE_DESCRIPTOR] + planted[TABLE_MEMBER] + planted[TABLE_RANGE],
                       "after the pass over single errors");
    write_word(CORRECTED_COUNT, 32'd0);
    scrub_pass();
    check_counters("after a second pass");
    foreach (entries[i])
      check_entry(entries[i], "after the passes over single errors");

    fences_under_scrub();
    check_counters("after the pass with writes");
    foreach (entries[i])
      check_entry(entries[i], "after the pass with writes");

    $display("done at %0.0f ns, clk edge %0d", $realtime, clk_edges);
    finish_run();
  end

endmodule
