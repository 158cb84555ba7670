module lfib_write_buffer
  import lfib_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic [1:0]  bc_table,
  input  logic [9:0]  bc_addr,
  input  logic [63:0] bc_data,

  input  logic [9:0]  descriptor_fec,
  output logic        descriptor_hit,
  output logic [31:0] descriptor_word,
  input  logic [9:0]  member_index,
  output logic        member_hit,
  output logic [63:0] member_word,
  input  logic [7:0]  next_hop,
  output logic        range_hit,
  output logic [33:0] range_word,

  input  logic [3:0]  descriptor_busy,
  input  logic [3:0]  member_busy,
  input  logic        range_busy,
  output logic [3:0]  retire_descriptor,
  output logic [3:0]  retire_member,
  output logic        retire_range,
  output logic [7:0]  retire_row,
  output logic [63:0] retire_data,
  output logic        bubble_request
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;

  logic [DEPTH-1:0]       tail;
  logic [DEPTH-1:0]       head;
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       entry_clock;
  logic [DEPTH-1:0][1:0]  entry_table;
  logic [DEPTH-1:0][9:0]  entry_address;
  logic [DEPTH-1:0][63:0] entry_data;

  // entries
  assign load = tail & {DEPTH{bc_valid}};

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    lfib_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [1:0]  stored_table;
    logic [9:0]  stored_address;
    logic [63:0] stored_data;

    always_ff @(posedge entry_clock[i]) begin
      stored_table <= bc_table;
      stored_address <= bc_addr;
      stored_data <= bc_data;
    end

    assign entry_table[i] = stored_table;
    assign entry_address[i] = stored_address;
    assign entry_data[i] = stored_data;
  end

  // pointers and occupancy
  logic head_valid;
  logic retire;

  assign head_valid = |(head & occupied);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (bc_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (retire) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      occupied <= (occupied & ~(head & {DEPTH{retire}})) | load;
    end
  end

  // youngest match
  // entries below the head wrapped around and are younger than every entry at or above it
  logic [DEPTH-1:0] wrapped;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wrapped[i] = |(head >> (i + 1));
    end
  end

  function automatic logic [DEPTH-1:0] highest(logic [DEPTH-1:0] match);
    logic [DEPTH-1:0] above;
    above = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      highest[i] = match[i] & ~above[i];
      if (i > 0) begin
        above[i - 1] = above[i] | match[i];
      end
    end
  endfunction

  function automatic logic [DEPTH-1:0] youngest(logic [DEPTH-1:0] match, logic [DEPTH-1:0] wrapped_entries);
    logic [DEPTH-1:0] wrapped_match;
    wrapped_match = match & wrapped_entries;
    youngest = (|wrapped_match) ? highest(wrapped_match) : highest(match);
  endfunction

  function automatic logic [63:0] select_data(logic [DEPTH-1:0] select, logic [DEPTH-1:0][63:0] data);
    select_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      select_data = select_data | (data[i] & {64{select[i]}});
    end
  endfunction

  // forwarding compares
  logic [DEPTH-1:0] descriptor_match;
  logic [DEPTH-1:0] member_match;
  logic [DEPTH-1:0] range_match;
  logic [63:0]      descriptor_forward;
  logic [63:0]      member_forward;
  logic [63:0]      range_forward;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      descriptor_match[i] = occupied[i] && entry_table[i] == TABLE_DESCRIPTOR && entry_address[i] == descriptor_fec;
      member_match[i] = occupied[i] && entry_table[i] == TABLE_MEMBER && entry_address[i] == member_index;
      range_match[i] = occupied[i] && entry_table[i] == TABLE_RANGE && entry_address[i][7:0] == next_hop;
    end
  end

  assign descriptor_forward = select_data(youngest(descriptor_match, wrapped), entry_data);
  assign member_forward = select_data(youngest(member_match, wrapped), entry_data);
  assign range_forward = select_data(youngest(range_match, wrapped), entry_data);

  assign descriptor_hit = |descriptor_match;
  assign member_hit = |member_match;
  assign range_hit = |range_match;
  assign descriptor_word = descriptor_forward[31:0];
  assign member_word = member_forward;
  assign range_word = range_forward[33:0];

  // head retirement into an idle bank
  logic [1:0] head_table;
  logic [9:0] head_address;
  logic [3:0] head_bank;

  always_comb begin
    head_table = '0;
    head_address = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_table = head_table | (entry_table[i] & {2{head[i]}});
      head_address = head_address | (entry_address[i] & {10{head[i]}});
    end
  end

  assign head_bank = 4'b0001 << head_address[1:0];

  assign retire_descriptor = head_bank & ~descriptor_busy & {4{head_valid && head_table == TABLE_DESCRIPTOR}};
  assign retire_member = head_bank & ~member_busy & {4{head_valid && head_table == TABLE_MEMBER}};
  assign retire_range = ~range_busy & head_valid & (head_table == TABLE_RANGE);
  assign retire = (|retire_descriptor) | (|retire_member) | retire_range;

  assign retire_row = (head_table == TABLE_RANGE) ? head_address[7:0] : head_address[9:2];
  assign retire_data = select_data(head, entry_data);

  // head waiting time
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!head_valid || retire) begin
      wait_count <= 4'd0;
    end else if (!wait_count[3]) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign bubble_request = wait_count[3];

endmodule
