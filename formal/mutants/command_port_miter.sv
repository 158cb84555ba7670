`ifndef MIN_RESET
`define MIN_RESET 4
`endif

module command_port_miter (
  input  wire        hresetn,
  input  wire        start,
  input  wire [15:2] start_address,
  input  wire        start_write,
  input  wire [31:0] start_wdata,
  input  wire        rst_n,
  input  wire        command_ready,
  input  wire        command_done,
  input  wire        command_error,
  input  wire [31:0] command_rdata,
  input  wire        late_acknowledge,
  input  wire        late_ready,
  input  wire        late_fabric_reset,
  input  wire        late_request
);

  // clocks, one step is 0.5 ns: clk 1 ns, hclk 2 ns at any of four phases
  (* anyconst *) wire [1:0] hclk_phase;

  reg       clk = 1'b0;
  reg [1:0] step = 2'd0;

  always @($global_clock) begin
    clk <= !clk;
    step <= step + 2'd1;
  end

  wire [1:0] hclk_count = step + hclk_phase;
  wire       hclk = hclk_count[1];

  // hresetn moves only with an hclk edge and is sampled low by at least MIN_RESET edges
  reg       hclk_last = 1'b0;
  reg       hresetn_last = 1'b0;
  reg [2:0] low_edges = 3'd0;

  wire hclk_rise = hclk && !hclk_last;

  always @($global_clock) begin
    hclk_last <= hclk;
    hresetn_last <= hresetn;
    if (hclk_rise)
      low_edges <= hresetn_last ? 3'd0 : (low_edges == 3'd7) ? 3'd7 : low_edges + 3'd1;
  end

  initial assume (!hresetn);

`ifdef IDEAL_SYNC
  always @* assume (!late_acknowledge && !late_ready && !late_fabric_reset && !late_request);
`endif

  always @* begin
    if (hresetn != hresetn_last)
      assume (hclk_rise);
    if (hclk_rise && hresetn_last && low_edges != 3'd0)
      assume (low_edges >= `MIN_RESET);
  end

  // the original and the mutant on the same inputs
  wire        gold_start_ready, gate_start_ready;
  wire        gold_answer_valid, gate_answer_valid;
  wire        gold_answer_error, gate_answer_error;
  wire [31:0] gold_answer_rdata, gate_answer_rdata;
  wire        gold_fabric_reset_n, gate_fabric_reset_n;
  wire        gold_command_valid, gate_command_valid;
  wire [15:2] gold_command_address, gate_command_address;
  wire        gold_command_write, gate_command_write;
  wire [31:0] gold_command_wdata, gate_command_wdata;
  wire        gold_core_reset_seen, gate_core_reset_seen;
  wire        gold_port_enabled, gate_port_enabled;

  gold u_gold (
    .hclk(hclk), .hresetn(hresetn),
    .start(start), .start_address(start_address), .start_write(start_write), .start_wdata(start_wdata),
    .start_ready(gold_start_ready), .answer_valid(gold_answer_valid),
    .answer_error(gold_answer_error), .answer_rdata(gold_answer_rdata),
    .clk(clk), .rst_n(rst_n), .fabric_reset_n(gold_fabric_reset_n),
    .command_valid(gold_command_valid), .command_ready(command_ready),
    .command_address(gold_command_address), .command_write(gold_command_write),
    .command_wdata(gold_command_wdata), .command_done(command_done),
    .command_error(command_error), .command_rdata(command_rdata),
    .late_acknowledge(late_acknowledge), .late_ready(late_ready),
    .late_fabric_reset(late_fabric_reset), .late_request(late_request),
    .core_reset_seen(gold_core_reset_seen), .port_enabled(gold_port_enabled)
  );

  gate u_gate (
    .hclk(hclk), .hresetn(hresetn),
    .start(start), .start_address(start_address), .start_write(start_write), .start_wdata(start_wdata),
    .start_ready(gate_start_ready), .answer_valid(gate_answer_valid),
    .answer_error(gate_answer_error), .answer_rdata(gate_answer_rdata),
    .clk(clk), .rst_n(rst_n), .fabric_reset_n(gate_fabric_reset_n),
    .command_valid(gate_command_valid), .command_ready(command_ready),
    .command_address(gate_command_address), .command_write(gate_command_write),
    .command_wdata(gate_command_wdata), .command_done(command_done),
    .command_error(command_error), .command_rdata(command_rdata),
    .late_acknowledge(late_acknowledge), .late_ready(late_ready),
    .late_fabric_reset(late_fabric_reset), .late_request(late_request),
    .core_reset_seen(gate_core_reset_seen), .port_enabled(gate_port_enabled)
  );

  always @* begin
    assert (gold_start_ready == gate_start_ready);
    assert (gold_answer_valid == gate_answer_valid);
    assert (gold_answer_error == gate_answer_error);
    assert (gold_answer_rdata == gate_answer_rdata);
    assert (gold_fabric_reset_n == gate_fabric_reset_n);
    assert (gold_command_valid == gate_command_valid);
    assert (gold_command_address == gate_command_address);
    assert (gold_command_write == gate_command_write);
    assert (gold_command_wdata == gate_command_wdata);
  end

  // reachability: the mutated register does differ, and the port comes back after a second reset
  reg [1:0] releases = 2'd0;

  always @($global_clock)
    if (hclk_rise && hresetn_last && low_edges != 3'd0 && releases != 2'd3)
      releases <= releases + 2'd1;

  always @* begin
    cover (gold_core_reset_seen != gate_core_reset_seen);
    cover (releases == 2'd2 && gold_port_enabled);
  end

endmodule
