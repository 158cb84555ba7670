// the sequencer, with its address output masked by bc_valid
module sequencer_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        scan_en,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [15:2] command_address,
  input  logic        command_write,
  input  logic [31:0] command_wdata,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_rdata,
  output logic        register_write,
  output logic [3:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        scrub_enable,
  input  logic [15:0] scrub_interval,
  input  logic [1:0]  inject_control,
  input  logic [63:0] inject_mask,
  output logic        clear_done,
  output logic        inject_consumed,
  output logic        corrected_event,
  output logic        uncorrectable_event,
  output logic [1:0]  uncorrectable_table,
  output logic [9:0]  uncorrectable_index,
  output logic        pass_event,
  output logic        bc_valid,
  output logic [1:0]  bc_table,
  output logic [9:0]  bc_addr_seen,
  output logic [63:0] bc_data,
  input  logic [3:0]  bc_credit
);

  logic [9:0] bc_addr;

  lfib_update_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_reset_n(fabric_reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_address(command_address),
    .command_write(command_write),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .command_error(command_error),
    .command_rdata(command_rdata),
    .register_write(register_write),
    .register_index(register_index),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .scrub_enable(scrub_enable),
    .scrub_interval(scrub_interval),
    .inject_control(inject_control),
    .inject_mask(inject_mask),
    .clear_done(clear_done),
    .inject_consumed(inject_consumed),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event),
    .uncorrectable_table(uncorrectable_table),
    .uncorrectable_index(uncorrectable_index),
    .pass_event(pass_event),
    .bc_valid(bc_valid),
    .bc_table(bc_table),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .bc_credit(bc_credit)
  );

`ifdef UNMASKED
  assign bc_addr_seen = bc_addr;
`else
  assign bc_addr_seen = bc_valid ? bc_addr : 10'd0;
`endif

endmodule

// one broadcast stage, whose address input may differ while bc_valid_in is 0
module stage_view (
  input  logic        clk,
  input  logic        reset_in_n,
  output logic        reset_out_n,
  input  logic        bc_valid_in,
  input  logic [1:0]  bc_table_in,
  input  logic [9:0]  bc_addr_in,
  input  logic [9:0]  bc_addr_other,
  input  logic [63:0] bc_data_in,
  output logic        bc_valid_out,
  output logic [1:0]  bc_table_out,
  output logic [9:0]  bc_addr_seen,
  output logic [63:0] bc_data_out,
  input  logic        credit_in,
  output logic        credit_out
);

  logic [9:0] address_used;
  logic [9:0] bc_addr_out;

`ifdef GATE
`ifdef UNRELATED
  assign address_used = bc_addr_other;
`else
  assign address_used = bc_valid_in ? bc_addr_in : bc_addr_other;
`endif
`else
  assign address_used = bc_addr_in;
`endif

  lfib_broadcast_stage u_stage (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .reset_out_n(reset_out_n),
    .bc_valid_in(bc_valid_in),
    .bc_table_in(bc_table_in),
    .bc_addr_in(address_used),
    .bc_data_in(bc_data_in),
    .bc_valid_out(bc_valid_out),
    .bc_table_out(bc_table_out),
    .bc_addr_out(bc_addr_out),
    .bc_data_out(bc_data_out),
    .credit_in(credit_in),
    .credit_out(credit_out)
  );

  assign bc_addr_seen = bc_valid_out ? bc_addr_out : 10'd0;

endmodule

// the lane's write buffer in functional mode, whose address input may differ while bc_valid is 0
module write_buffer_view (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bc_valid,
  input  logic [1:0]  bc_table,
  input  logic [9:0]  bc_addr,
  input  logic [9:0]  bc_addr_other,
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

  logic [9:0] address_used;

`ifdef GATE
`ifdef UNRELATED
  assign address_used = bc_addr_other;
`else
  assign address_used = bc_valid ? bc_addr : bc_addr_other;
`endif
`else
  assign address_used = bc_addr;
`endif

  lfib_write_buffer u_write_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .bc_valid(bc_valid),
    .bc_table(bc_table),
    .bc_addr(address_used),
    .bc_data(bc_data),
    .descriptor_fec(descriptor_fec),
    .descriptor_hit(descriptor_hit),
    .descriptor_word(descriptor_word),
    .member_index(member_index),
    .member_hit(member_hit),
    .member_word(member_word),
    .next_hop(next_hop),
    .range_hit(range_hit),
    .range_word(range_word),
    .descriptor_busy(descriptor_busy),
    .member_busy(member_busy),
    .range_busy(range_busy),
    .retire_descriptor(retire_descriptor),
    .retire_member(retire_member),
    .retire_range(retire_range),
    .retire_row(retire_row),
    .retire_data(retire_data),
    .bubble_request(bubble_request)
  );

endmodule
