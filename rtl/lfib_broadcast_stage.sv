module lfib_broadcast_stage (
  input  logic        clk,
  input  logic        reset_in_n,
  output logic        reset_out_n,
  input  logic        bc_valid_in,
  input  logic [1:0]  bc_table_in,
  input  logic [9:0]  bc_addr_in,
  input  logic [63:0] bc_data_in,
  output logic        bc_valid_out,
  output logic [1:0]  bc_table_out,
  output logic [9:0]  bc_addr_out,
  output logic [63:0] bc_data_out,
  input  logic        credit_in,
  output logic        credit_out
);

  // reset stage
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // control
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      bc_valid_out <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      bc_valid_out <= bc_valid_in;
      credit_out <= credit_in;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    bc_table_out <= bc_table_in;
    bc_addr_out <= bc_addr_in;
    bc_data_out <= bc_data_in;
  end

endmodule
