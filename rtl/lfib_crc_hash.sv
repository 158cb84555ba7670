module lfib_crc_hash
  import lfib_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [15:0]         hash16
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // the crc is affine in the key, so each crc bit is tracked as a key mask plus a constant
  function automatic logic [15:0][KEY_BITS:0] hash_terms();
    logic [31:0][KEY_BITS:0] state;
    logic [KEY_BITS:0]       feedback;
    logic [15:0][KEY_BITS:0] terms;
    for (int i = 0; i < 32; i++) begin
      state[i] = '0;
      state[i][KEY_BITS] = 1'b1;
    end
    for (int k = 0; k < KEY_BITS; k++) begin
      feedback = state[0];
      feedback[k] = ~feedback[k];
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i + 1] ^ (CRC_POLYNOMIAL[i] ? feedback : '0);
      end
      state[31] = CRC_POLYNOMIAL[31] ? feedback : '0;
    end
    for (int i = 0; i < 16; i++) begin
      terms[i] = state[i] ^ state[i + 16];
    end
    return terms;
  endfunction

  localparam logic [15:0][KEY_BITS:0] HASH_TERMS = hash_terms();

  // the final xor of both crc halves cancels in the fold
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hash16[i] = HASH_TERMS[i][KEY_BITS] ^ (^(key & HASH_TERMS[i][KEY_BITS-1:0]));
    end
  end

endmodule
