module lfib_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        command_start,
  output logic [15:2] command_address,
  output logic        command_write,
  input  logic        port_ready,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic accept;
  logic legal;
  logic register_hit;
  logic descriptor_hit;
  logic member_hit;
  logic range_hit;
  logic start_pending;

  // address decode
  assign register_hit = (ahb_addr[15:6] == 10'd0) && (ahb_addr[5:2] <= 4'd9);
  assign descriptor_hit = ahb_addr[15:12] == 4'h1;
  assign member_hit = ahb_addr[15:13] == 3'b001;
  assign range_hit = ahb_addr[15:10] == 6'b010000;
  assign legal = (ahb_size == 3'b010) && (ahb_addr[1:0] == 2'b00) && (register_hit || descriptor_hit || member_hit || range_hit);

  assign accept = ahb_sel && ahb_trans[1] && ahb_ready;

  // address phase
  always_ff @(posedge hclk) begin
    if (accept) begin
      command_address <= ahb_addr[15:2];
      command_write <= ahb_write;
    end
  end

  // data phase, the outputs double as the state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      start_pending <= 1'b0;
    end else if (accept) begin
      ahb_readyout <= 1'b0;
      ahb_resp <= !legal;
      start_pending <= legal;
    end else if (!ahb_readyout) begin
      if (ahb_resp) begin
        ahb_readyout <= 1'b1;
      end else if (start_pending) begin
        start_pending <= !port_ready;
      end else if (response_valid) begin
        ahb_readyout <= !response_error;
        ahb_resp <= response_error;
      end
    end else begin
      ahb_resp <= 1'b0;
    end
  end

  assign command_start = start_pending && port_ready;

  // read data
  always_ff @(posedge hclk) begin
    if (response_valid) begin
      ahb_rdata <= response_rdata;
    end
  end

endmodule
