module lfib_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        bc_valid,
  output logic [1:0]  bc_table,
  output logic [9:0]  bc_addr,
  output logic [63:0] bc_data,
  input  logic [3:0]  bc_credit,

  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // slave to port
  logic        start;
  logic [15:2] start_address;
  logic        start_write;
  logic        start_ready;
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // port to sequencer
  logic        fabric_reset_n;
  logic        command_valid;
  logic        command_ready;
  logic [15:2] command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_done;
  logic        command_error;
  logic [31:0] command_rdata;

  // sequencer to registers
  logic        register_write;
  logic [3:0]  register_index;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        scrub_enable;
  logic [15:0] scrub_interval;
  logic [1:0]  inject_control;
  logic [63:0] inject_mask;
  logic        clear_done;
  logic        inject_consumed;
  logic        corrected_event;
  logic        uncorrectable_event;
  logic [1:0]  uncorrectable_table;
  logic [9:0]  uncorrectable_index;
  logic        pass_event;

  lfib_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .command_start(start),
    .command_address(start_address),
    .command_write(start_write),
    .port_ready(start_ready),
    .response_valid(answer_valid),
    .response_error(answer_error),
    .response_rdata(answer_rdata)
  );

  lfib_command_port u_command_port (
    .hclk(hclk),
    .hresetn(hresetn),
    .start(start),
    .start_address(start_address),
    .start_write(start_write),
    .start_wdata(ahb_wdata),
    .start_ready(start_ready),
    .answer_valid(answer_valid),
    .answer_error(answer_error),
    .answer_rdata(answer_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .fabric_reset_n(fabric_reset_n),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_address(command_address),
    .command_write(command_write),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .command_error(command_error),
    .command_rdata(command_rdata)
  );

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

  lfib_update_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(register_write),
    .index(register_index),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .clear_done(clear_done),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event),
    .uncorrectable_table(uncorrectable_table),
    .uncorrectable_index(uncorrectable_index),
    .pass_event(pass_event),
    .inject_consumed(inject_consumed),
    .scrub_enable(scrub_enable),
    .scrub_interval(scrub_interval),
    .inject_control(inject_control),
    .inject_mask(inject_mask)
  );

  // chains are stitched after synthesis
  assign scan_out = 3'b000;

endmodule
