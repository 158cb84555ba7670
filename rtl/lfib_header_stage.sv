module lfib_header_stage (
  input  logic         clk,
  input  logic [575:0] header_in,
  output logic [575:0] header_out
);

  always_ff @(posedge clk) begin
    header_out <= header_in;
  end

endmodule
