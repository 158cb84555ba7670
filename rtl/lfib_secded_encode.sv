module lfib_secded_encode
  import lfib_pkg::*;
(
  input  logic [1:0]  table_select,
  input  logic [56:0] data,
  output logic [63:0] codeword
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
  logic [56:0]      table_data;
  logic [6:0]       check;

  assign columns = (table_select == TABLE_DESCRIPTOR) ? DESCRIPTOR_COLUMNS
                 : (table_select == TABLE_RANGE) ? RANGE_COLUMNS
                 : MEMBER_COLUMNS;

  assign table_data = (table_select == TABLE_DESCRIPTOR) ? {31'b0, data[25:0]}
                    : (table_select == TABLE_RANGE) ? {30'b0, data[26:0]}
                    : data;

  // check bit j covers the data bits whose column has bit j set
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      check[j] = 1'b0;
      for (int i = 0; i < 57; i++) begin
        check[j] = check[j] ^ (table_data[i] & columns[i][j]);
      end
    end
  end

  assign codeword = (table_select == TABLE_DESCRIPTOR) ? {32'b0, check[5:0], table_data[25:0]}
                  : (table_select == TABLE_RANGE) ? {30'b0, check, table_data[26:0]}
                  : {check, table_data};

endmodule
