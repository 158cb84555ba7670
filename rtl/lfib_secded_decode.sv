module lfib_secded_decode
  import lfib_pkg::*;
(
  input  logic [1:0]  table_select,
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // hsiao columns: odd weight >= 3, by weight then value
  function automatic logic [56:0][6:0] hsiao_columns(int check_bits, int data_bits);
    logic [56:0][6:0] columns;
    int count;
    int ones;
    columns = '0;
    count = 0;
    for (int weight = 3; weight <= check_bits; weight += 2) begin
      for (int value = 0; value < (1 << check_bits); value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < check_bits; bit_index++) begin
          ones += (value >> bit_index) & 1;
        end
        if (ones == weight && count < data_bits) begin
          columns[count] = 7'(value);
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [56:0][6:0] DESCRIPTOR_COLUMNS = hsiao_columns(DESCRIPTOR_CHECK_BITS, DESCRIPTOR_DATA_BITS);
  localparam logic [56:0][6:0] MEMBER_COLUMNS = hsiao_columns(MEMBER_CHECK_BITS, MEMBER_DATA_BITS);
  localparam logic [56:0][6:0] RANGE_COLUMNS = hsiao_columns(RANGE_CHECK_BITS, RANGE_DATA_BITS);

  logic [56:0][6:0] columns;
  logic [56:0]      stored_data;
  logic [6:0]       stored_check;
  logic [6:0]       syndrome;
  logic [56:0]      data_error;
  logic             check_error;

  assign columns = (table_select == TABLE_DESCRIPTOR) ? DESCRIPTOR_COLUMNS
                 : (table_select == TABLE_RANGE) ? RANGE_COLUMNS
                 : MEMBER_COLUMNS;

  // split the codeword
  assign stored_data = (table_select == TABLE_DESCRIPTOR) ? {31'b0, codeword[25:0]}
                     : (table_select == TABLE_RANGE) ? {30'b0, codeword[26:0]}
                     : codeword[56:0];

  assign stored_check = (table_select == TABLE_DESCRIPTOR) ? {1'b0, codeword[31:26]}
                      : (table_select == TABLE_RANGE) ? codeword[33:27]
                      : codeword[63:57];

  // syndrome
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      syndrome[j] = stored_check[j];
      for (int i = 0; i < 57; i++) begin
        syndrome[j] = syndrome[j] ^ (stored_data[i] & columns[i][j]);
      end
    end
  end

  // locate a single error
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data_error[i] = (columns[i] != 7'b0) && (syndrome == columns[i]);
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int j = 0; j < 7; j++) begin
      check_error = check_error | (syndrome == 7'(1 << j));
    end
  end

  assign data = stored_data ^ data_error;
  assign corrected = (|data_error) | check_error;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
