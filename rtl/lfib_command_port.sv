module lfib_command_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic [15:2] start_address,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        start_ready,
  output logic        answer_valid,
  output logic        answer_error,
  output logic [31:0] answer_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        fabric_reset_n,
  output logic        command_valid,
  input  logic        command_ready,
  output logic [15:2] command_address,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic        command_error,
  input  logic [31:0] command_rdata
);

  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic core_side_ready;
  logic core_side_ready_synced;
  logic core_reset_seen;
  logic port_enabled;

  logic request_synced;
  logic command_taken;
  logic command_outstanding;
  logic request_pending;
  logic take;

  // hclk half

  lfib_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  lfib_sync u_ready_sync (
    .clk(hclk),
    .d(core_side_ready),
    .q(core_side_ready_synced)
  );

  // after hresetn, wait for the clk half to pass through its own reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_seen <= 1'b0;
      port_enabled <= 1'b0;
    end else begin
      if (!core_side_ready_synced) begin
        core_reset_seen <= 1'b1;
      end
      if (core_reset_seen && core_side_ready_synced) begin
        port_enabled <= 1'b1;
      end
    end
  end

  assign start_ready = port_enabled && !request && !acknowledge_synced;
  assign answer_valid = request && acknowledge_synced;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (answer_valid) begin
      request <= 1'b0;
    end
  end

  // command payload, stable while the request is up
  always_ff @(posedge hclk) begin
    if (start) begin
      command_address <= start_address;
      command_write <= start_write;
      command_wdata <= start_wdata;
    end
  end

  // fabric reset state, registered so that the crossing starts at an hclk flop and not at the port
  logic fabric_reset_hclk_n;

  always_ff @(posedge hclk) begin
    fabric_reset_hclk_n <= hresetn;
  end

  // clk half

  lfib_sync u_fabric_reset_sync (
    .clk(clk),
    .d(fabric_reset_hclk_n),
    .q(fabric_reset_n)
  );

  lfib_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  assign request_pending = request_synced && !acknowledge && !command_taken;
  assign command_valid = request_pending && !command_outstanding && rst_n && fabric_reset_n;
  assign take = command_valid && command_ready;

  always_ff @(posedge clk) begin
    if (!fabric_reset_n) begin
      core_side_ready <= 1'b0;
      acknowledge <= 1'b0;
      command_taken <= 1'b0;
    end else begin
      core_side_ready <= 1'b1;
      if (!rst_n && (request_pending || command_taken)) begin
        acknowledge <= 1'b1;
        command_taken <= 1'b0;
      end else if (command_taken && command_done) begin
        acknowledge <= 1'b1;
        command_taken <= 1'b0;
      end else if (take) begin
        command_taken <= 1'b1;
      end else if (acknowledge && !request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // response payload, held until the acknowledge drops
  always_ff @(posedge clk) begin
    if (!acknowledge) begin
      if (!rst_n) begin
        answer_error <= 1'b1;
        answer_rdata <= 32'd0;
      end else if (command_done) begin
        answer_error <= command_error;
        answer_rdata <= command_rdata;
      end
    end
  end

  // a completion with no taken command belongs to one abandoned by hresetn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_outstanding <= 1'b0;
    end else if (command_done) begin
      command_outstanding <= 1'b0;
    end else if (take) begin
      command_outstanding <= 1'b1;
    end
  end

endmodule
