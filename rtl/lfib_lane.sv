module lfib_lane
  import lfib_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [FEC_BITS-1:0] req_fec,
  input  logic [KEY_BITS-1:0] req_key,
  input  logic [TAG_BITS-1:0] req_tag,

  output logic                res_valid,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [19:0]         res_swap_label,
  output logic [19:0]         res_push_label,
  output logic                res_push,
  output logic [7:0]          res_next_hop,
  output logic [2:0]          res_exception,
  output logic                res_corrected,

  input  logic                bc_valid,
  input  logic [1:0]          bc_table,
  input  logic [9:0]          bc_addr,
  input  logic [63:0]         bc_data,
  output logic                bc_credit,

  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  localparam logic [19:0] LABEL_IMPLICIT_NULL = 20'd3;

  assign scan_out = 2'b00;

  // reset copy for everything but req_ready
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // table clear
  logic       clear_active;
  logic [7:0] clear_row;

  lfib_table_clear u_table_clear (
    .clk(clk),
    .reset_n(reset_n),
    .clear_active(clear_active),
    .clear_row(clear_row)
  );

  // write buffer
  logic        descriptor_hit;
  logic [31:0] descriptor_forward;
  logic        member_hit;
  logic [63:0] member_forward;
  logic        range_hit;
  logic [33:0] range_forward;
  logic [3:0]  descriptor_read;
  logic [3:0]  member_read;
  logic        range_busy;
  logic [3:0]  retire_descriptor;
  logic [3:0]  retire_member;
  logic        retire_range;
  logic [7:0]  retire_row;
  logic [63:0] retire_data;
  logic        bubble_request;
  logic [9:0]  fec_r0;
  logic [9:0]  index_r4;
  logic [7:0]  next_hop_r7;

  lfib_write_buffer u_write_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bc_valid(bc_valid),
    .bc_table(bc_table),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .descriptor_fec(fec_r0),
    .descriptor_hit(descriptor_hit),
    .descriptor_word(descriptor_forward),
    .member_index(index_r4),
    .member_hit(member_hit),
    .member_word(member_forward),
    .next_hop(next_hop_r7),
    .range_hit(range_hit),
    .range_word(range_forward),
    .descriptor_busy(descriptor_read),
    .member_busy(member_read),
    .range_busy(range_busy),
    .retire_descriptor(retire_descriptor),
    .retire_member(retire_member),
    .retire_range(retire_range),
    .retire_row(retire_row),
    .retire_data(retire_data),
    .bubble_request(bubble_request)
  );

  // buffer occupancy is cleared by the reset, so no retirement or credit follows its first cycle
  always_ff @(posedge clk) begin
    bc_credit <= (|retire_descriptor) | (|retire_member) | retire_range;
  end

  // refusal limiter
  logic       grant;
  logic [3:0] holdoff;

  assign grant = bubble_request & (holdoff == 4'd0);

  // the holdoff needs no reset because no write reaches the lane until long after its clear
  always_ff @(posedge clk) begin
    if (grant) begin
      holdoff <= 4'd15;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~grant;
    end
  end

  // bank write port, shared by the clear and the retiring head
  // a bank address follows the read when there is one, so the retire decision stays off the address pins
  logic [7:0]  write_row;
  logic [63:0] write_data;

  assign write_row = clear_active ? clear_row : retire_row;
  assign write_data = retire_data & {64{~clear_active}};

  // r0: request
  logic                valid_r0;
  logic                in_clear_r0;
  logic [KEY_BITS-1:0] key_r0;
  logic [TAG_BITS-1:0] tag_r0;

  always_ff @(posedge clk) begin
    valid_r0 <= req_valid & req_ready;
    in_clear_r0 <= clear_active;
    fec_r0 <= req_fec;
    key_r0 <= req_key;
    tag_r0 <= req_tag;
  end

  // r1: hash, descriptor read, descriptor compare
  logic [15:0]         hash16;
  logic                valid_r1;
  logic [15:0]         hash_r1;
  logic [TAG_BITS-1:0] tag_r1;
  logic                descriptor_hit_r1;
  logic [31:0]         descriptor_forward_r1;
  logic [3:0]          descriptor_select_r1;
  logic [3:0][31:0]    descriptor_bank_data;

  lfib_crc_hash u_crc_hash (
    .key(key_r0),
    .hash16(hash16)
  );

  assign descriptor_read = (4'b0001 << fec_r0[1:0]) & {4{valid_r0 & ~in_clear_r0}};

  for (genvar b = 0; b < 4; b++) begin : descriptor_bank
    logic write;

    assign write = clear_active | retire_descriptor[b];

    lfib_sram_256x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write | descriptor_read[b]),
      .write(write),
      .address(descriptor_read[b] ? fec_r0[9:2] : write_row),
      .write_data(write_data[31:0]),
      .read_data(descriptor_bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    valid_r1 <= valid_r0;
    hash_r1 <= hash16;
    tag_r1 <= tag_r0;
    descriptor_hit_r1 <= descriptor_hit;
    descriptor_forward_r1 <= descriptor_forward;
    descriptor_select_r1 <= descriptor_read;
  end

  // r2: descriptor word
  logic                valid_r2;
  logic [31:0]         descriptor_word_r2;
  logic [15:0]         hash_r2;
  logic [TAG_BITS-1:0] tag_r2;
  logic [31:0]         descriptor_bank_word;

  always_comb begin
    descriptor_bank_word = '0;
    for (int b = 0; b < 4; b++) begin
      descriptor_bank_word = descriptor_bank_word | (descriptor_bank_data[b] & {32{descriptor_select_r1[b]}});
    end
  end

  always_ff @(posedge clk) begin
    valid_r2 <= valid_r1;
    descriptor_word_r2 <= descriptor_hit_r1 ? descriptor_forward_r1 : descriptor_bank_word;
    hash_r2 <= hash_r1;
    tag_r2 <= tag_r1;
  end

  // r3: descriptor decode
  logic [56:0]         descriptor_data;
  logic                descriptor_corrected;
  logic                descriptor_uncorrectable;
  logic                valid_r3;
  logic [2:0]          exception_r3;
  logic                corrected_r3;
  logic [TAG_BITS-1:0] tag_r3;

  lfib_secded_decode u_descriptor_decode (
    .table_select(TABLE_DESCRIPTOR),
    .codeword({32'b0, descriptor_word_r2}),
    .data(descriptor_data),
    .corrected(descriptor_corrected),
    .uncorrectable(descriptor_uncorrectable)
  );

  always_ff @(posedge clk) begin
    valid_r3 <= valid_r2;
    if (descriptor_uncorrectable) begin
      exception_r3 <= EXCEPTION_DESCRIPTOR_UNCORRECTABLE;
    end else if (!descriptor_data[0]) begin
      exception_r3 <= EXCEPTION_DESCRIPTOR_INVALID;
    end else begin
      exception_r3 <= EXCEPTION_NONE;
    end
    corrected_r3 <= descriptor_corrected;
    tag_r3 <= tag_r2;
  end

  // r4: member index, its partial products held in r3
  logic [9:0]          member_index;
  logic                valid_r4;
  logic [2:0]          exception_r4;
  logic                corrected_r4;
  logic [TAG_BITS-1:0] tag_r4;

  lfib_member_index u_member_index (
    .clk(clk),
    .hash16(hash_r2),
    .count_minus_one(descriptor_data[16:11]),
    .base(descriptor_data[10:1]),
    .index(member_index)
  );

  always_ff @(posedge clk) begin
    valid_r4 <= valid_r3;
    index_r4 <= member_index;
    exception_r4 <= exception_r3;
    corrected_r4 <= corrected_r3;
    tag_r4 <= tag_r3;
  end

  // r5: member read, member compare
  logic                valid_r5;
  logic                member_hit_r5;
  logic [63:0]         member_forward_r5;
  logic [3:0]          member_select_r5;
  logic [2:0]          exception_r5;
  logic                corrected_r5;
  logic [TAG_BITS-1:0] tag_r5;
  logic [3:0][63:0]    member_bank_data;

  assign member_read = (4'b0001 << index_r4[1:0]) & {4{valid_r4 && exception_r4 == EXCEPTION_NONE}};

  for (genvar b = 0; b < 4; b++) begin : member_bank
    logic write;

    assign write = clear_active | retire_member[b];

    lfib_sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write | member_read[b]),
      .write(write),
      .address(member_read[b] ? index_r4[9:2] : write_row),
      .write_data(write_data),
      .read_data(member_bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    valid_r5 <= valid_r4;
    member_hit_r5 <= member_hit;
    member_forward_r5 <= member_forward;
    member_select_r5 <= member_read;
    exception_r5 <= exception_r4;
    corrected_r5 <= corrected_r4;
    tag_r5 <= tag_r4;
  end

  // r6: member word
  logic                valid_r6;
  logic [63:0]         member_word_r6;
  logic [2:0]          exception_r6;
  logic                corrected_r6;
  logic [TAG_BITS-1:0] tag_r6;
  logic [63:0]         member_bank_word;

  always_comb begin
    member_bank_word = '0;
    for (int b = 0; b < 4; b++) begin
      member_bank_word = member_bank_word | (member_bank_data[b] & {64{member_select_r5[b]}});
    end
  end

  always_ff @(posedge clk) begin
    valid_r6 <= valid_r5;
    member_word_r6 <= member_hit_r5 ? member_forward_r5 : member_bank_word;
    exception_r6 <= exception_r5;
    corrected_r6 <= corrected_r5;
    tag_r6 <= tag_r5;
  end

  // r7: member decode
  logic [56:0]         member_data;
  logic                member_corrected;
  logic                member_uncorrectable;
  logic                valid_r7;
  logic [19:0]         swap_label_r7;
  logic [19:0]         tunnel_label_r7;
  logic                push_r7;
  logic [2:0]          exception_r7;
  logic                corrected_r7;
  logic [TAG_BITS-1:0] tag_r7;

  lfib_secded_decode u_member_decode (
    .table_select(TABLE_MEMBER),
    .codeword(member_word_r6),
    .data(member_data),
    .corrected(member_corrected),
    .uncorrectable(member_uncorrectable)
  );

  always_ff @(posedge clk) begin
    valid_r7 <= valid_r6;
    swap_label_r7 <= member_data[20:1];
    tunnel_label_r7 <= member_data[40:21];
    next_hop_r7 <= member_data[48:41];
    push_r7 <= member_data[49];
    if (exception_r6 != EXCEPTION_NONE) begin
      exception_r7 <= exception_r6;
    end else if (member_uncorrectable) begin
      exception_r7 <= EXCEPTION_MEMBER_UNCORRECTABLE;
    end else if (!member_data[0]) begin
      exception_r7 <= EXCEPTION_MEMBER_INVALID;
    end else begin
      exception_r7 <= EXCEPTION_NONE;
    end
    corrected_r7 <= corrected_r6 | (member_corrected & (exception_r6 == EXCEPTION_NONE));
    tag_r7 <= tag_r6;
  end

  // r8: range read, range compare
  logic                range_read;
  logic                valid_r8;
  logic                range_hit_r8;
  logic [33:0]         range_forward_r8;
  logic [19:0]         label_r8;
  logic [19:0]         swap_label_r8;
  logic [19:0]         tunnel_label_r8;
  logic                push_r8;
  logic [7:0]          next_hop_r8;
  logic [2:0]          exception_r8;
  logic                corrected_r8;
  logic [TAG_BITS-1:0] tag_r8;
  logic [33:0]         range_bank_data;
  logic                range_write;

  // every lookup at this stage holds the range bank, even one that skips the read
  // a skipped read leaves the word undefined, which is harmless because the lookup already carries an exception
  assign range_busy = valid_r7;
  assign range_read = valid_r7 && exception_r7 == EXCEPTION_NONE;
  assign range_write = clear_active | retire_range;

  lfib_sram_256x34 u_range_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(range_write | range_read),
    .write(range_write),
    .address(range_read ? next_hop_r7 : write_row),
    .write_data(write_data[33:0]),
    .read_data(range_bank_data)
  );

  // the implicit null label is never pushed, so such a member is looked up as one without the push flag
  logic                implicit_null_r7;
  logic                push_effective_r7;

  assign implicit_null_r7 = tunnel_label_r7 == LABEL_IMPLICIT_NULL;
  assign push_effective_r7 = push_r7 & ~implicit_null_r7;

  always_ff @(posedge clk) begin
    valid_r8 <= valid_r7;
    range_hit_r8 <= range_hit;
    range_forward_r8 <= range_forward;
    label_r8 <= push_effective_r7 ? tunnel_label_r7 : swap_label_r7;
    swap_label_r8 <= swap_label_r7;
    tunnel_label_r8 <= tunnel_label_r7;
    push_r8 <= push_effective_r7;
    next_hop_r8 <= next_hop_r7;
    exception_r8 <= exception_r7;
    corrected_r8 <= corrected_r7;
    tag_r8 <= tag_r7;
  end

  // r9: range word
  logic                valid_r9;
  logic [33:0]         range_word_r9;
  logic [19:0]         label_r9;
  logic [19:0]         swap_label_r9;
  logic [19:0]         tunnel_label_r9;
  logic                push_r9;
  logic [7:0]          next_hop_r9;
  logic [2:0]          exception_r9;
  logic                corrected_r9;
  logic [TAG_BITS-1:0] tag_r9;

  always_ff @(posedge clk) begin
    valid_r9 <= valid_r8;
    range_word_r9 <= range_hit_r8 ? range_forward_r8 : range_bank_data;
    label_r9 <= label_r8;
    swap_label_r9 <= swap_label_r8;
    tunnel_label_r9 <= tunnel_label_r8;
    push_r9 <= push_r8;
    next_hop_r9 <= next_hop_r8;
    exception_r9 <= exception_r8;
    corrected_r9 <= corrected_r8;
    tag_r9 <= tag_r8;
  end

  // r10: range decode
  logic [56:0]         range_data;
  logic                range_corrected;
  logic                range_uncorrectable;
  logic                valid_r10;
  logic [19:0]         swap_label_r10;
  logic [19:0]         tunnel_label_r10;
  logic                push_r10;
  logic [7:0]          next_hop_r10;
  logic [2:0]          exception_r10;
  logic                corrected_r10;
  logic [TAG_BITS-1:0] tag_r10;

  lfib_secded_decode u_range_decode (
    .table_select(TABLE_RANGE),
    .codeword({30'b0, range_word_r9}),
    .data(range_data),
    .corrected(range_corrected),
    .uncorrectable(range_uncorrectable)
  );

  always_ff @(posedge clk) begin
    valid_r10 <= valid_r9;
    if (exception_r9 != EXCEPTION_NONE) begin
      exception_r10 <= exception_r9;
    end else if (range_uncorrectable) begin
      exception_r10 <= EXCEPTION_RANGE_UNCORRECTABLE;
    end else if (!range_data[0]) begin
      exception_r10 <= EXCEPTION_RANGE_INVALID;
    end else begin
      exception_r10 <= EXCEPTION_NONE;
    end
    corrected_r10 <= corrected_r9 | (range_corrected & (exception_r9 == EXCEPTION_NONE));
    swap_label_r10 <= swap_label_r9;
    tunnel_label_r10 <= tunnel_label_r9;
    push_r10 <= push_r9;
    next_hop_r10 <= next_hop_r9;
    tag_r10 <= tag_r9;
  end

  // r11: range check, its size mask held in r10
  logic       within_range;
  logic [2:0] exception;
  logic       forward;

  lfib_range_check u_range_check (
    .clk(clk),
    .label(label_r9),
    .base(range_data[20:1]),
    .size_exponent(range_data[25:21]),
    .in_range(within_range)
  );

  assign exception = (exception_r10 != EXCEPTION_NONE) ? exception_r10
                   : within_range ? EXCEPTION_NONE
                   : EXCEPTION_LABEL_OUT_OF_RANGE;
  assign forward = (exception == EXCEPTION_NONE);

  // only res_valid resets, since the pipeline drains within the shortest reset and lookups in flight are dropped here
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_r10;
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= tag_r10;
    res_swap_label <= swap_label_r10 & {20{forward}};
    res_push_label <= tunnel_label_r10 & {20{forward}};
    res_push <= push_r10 & forward;
    res_next_hop <= next_hop_r10 & {8{forward}};
    res_exception <= exception;
    res_corrected <= corrected_r10;
  end

endmodule
