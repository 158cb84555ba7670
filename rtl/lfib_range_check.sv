module lfib_range_check (
  input  logic        clk,
  input  logic [19:0] label,
  input  logic [19:0] base,
  input  logic [4:0]  size_exponent,
  output logic        in_range
);

  // the size mask is formed and registered here, so in_range follows the inputs by one cycle
  logic [19:0] label_held;
  logic [19:0] base_held;
  logic [19:0] outside_mask;

  always_ff @(posedge clk) begin
    label_held <= label;
    base_held <= base;
    outside_mask <= 20'hFFFFF << size_exponent;
  end

  logic [20:0] offset;

  assign offset = {1'b0, label_held} - {1'b0, base_held};
  assign in_range = ~offset[20] & ((offset[19:0] & outside_mask) == 20'b0);

endmodule
