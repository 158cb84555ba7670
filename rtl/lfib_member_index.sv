module lfib_member_index (
  input  logic        clk,
  input  logic [15:0] hash16,
  input  logic [5:0]  count_minus_one,
  input  logic [9:0]  base,
  output logic [9:0]  index
);

  // the multiply spans two stages: radix-4 partial products are registered here, so index follows the inputs by one cycle

  // radix-4 partial products
  logic [17:0] hash_triple;

  assign hash_triple = 18'(hash16) + {1'b0, hash16, 1'b0};

  function automatic logic [17:0] multiple(logic [1:0] digit, logic [15:0] hash, logic [17:0] triple);
    case (digit)
      2'd0: multiple = 18'd0;
      2'd1: multiple = 18'(hash);
      2'd2: multiple = {1'b0, hash, 1'b0};
      default: multiple = triple;
    endcase
  endfunction

  logic [2:0][17:0] partial_product;
  logic [15:0]      hash_held;
  logic [9:0]       base_held;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      partial_product[k] <= multiple(count_minus_one[2*k +: 2], hash16, hash_triple);
    end
    hash_held <= hash16;
    base_held <= base;
  end

  // base plus hash times count, at bit 16
  logic [25:0] sum;

  assign sum = 26'(partial_product[0])
             + (26'(partial_product[1]) << 2)
             + (26'(partial_product[2]) << 4)
             + 26'(hash_held)
             + {base_held, 16'b0};
  assign index = sum[25:16];

endmodule
