package lfib_tb_pkg;

  localparam int DESCRIPTOR = 0;
  localparam int MEMBER = 1;
  localparam int RANGE = 2;

  localparam int EXCEPTION_NONE = 0;
  localparam int EXCEPTION_DESCRIPTOR_INVALID = 1;
  localparam int EXCEPTION_MEMBER_INVALID = 2;
  localparam int EXCEPTION_RANGE_INVALID = 3;
  localparam int EXCEPTION_LABEL_OUT_OF_RANGE = 4;
  localparam int EXCEPTION_DESCRIPTOR_UNCORRECTABLE = 5;
  localparam int EXCEPTION_MEMBER_UNCORRECTABLE = 6;
  localparam int EXCEPTION_RANGE_UNCORRECTABLE = 7;

  localparam logic [19:0] LABEL_IMPLICIT_NULL = 20'd3;

  typedef struct packed {
    logic [2:0]  exception;
    logic        corrected;
    logic        push;
    logic [7:0]  next_hop;
    logic [19:0] swap_label;
    logic [19:0] push_label;
  } lookup_result_t;

  typedef struct packed {
    logic [56:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  int data_width [3] = '{26, 57, 27};
  int check_width [3] = '{6, 7, 7};
  int codeword_width [3] = '{32, 64, 34};
  int table_entries [3] = '{1024, 1024, 256};

  logic [56:0] check_mask [3][7];
  int syndrome_position [3][128];
  logic [31:0] crc_table [256];

  // hsiao columns: odd weight >= 3, by weight then by value
  function automatic void initialize();
    for (int t = 0; t < 3; t++) begin
      int r;
      int column;
      r = check_width[t];
      column = 0;
      for (int j = 0; j < 7; j++)
        check_mask[t][j] = '0;
      for (int s = 0; s < 128; s++)
        syndrome_position[t][s] = -2;
      syndrome_position[t][0] = -1;
      for (int weight = 3; weight <= r; weight += 2)
        for (int value = 0; value < (1 << r); value++)
          if ($countones(value) == weight && column < data_width[t]) begin
            for (int j = 0; j < r; j++)
              if (value[j])
                check_mask[t][j][column] = 1'b1;
            syndrome_position[t][value] = column;
            column++;
          end
      for (int j = 0; j < r; j++)
        syndrome_position[t][1 << j] = data_width[t] + j;
    end

    for (int i = 0; i < 256; i++) begin
      logic [31:0] crc;
      crc = 32'(i);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      crc_table[i] = crc;
    end
  endfunction

  function automatic logic [63:0] width_mask(int table_id);
    return (table_id == MEMBER) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << codeword_width[table_id]) - 64'd1);
  endfunction

  function automatic logic [56:0] data_mask(int table_id);
    return (table_id == MEMBER) ? {57{1'b1}} : ((57'd1 << data_width[table_id]) - 57'd1);
  endfunction

  function automatic logic [63:0] encode(int table_id, logic [56:0] data);
    logic [63:0] word;
    logic [56:0] kept;
    int k;
    k = data_width[table_id];
    kept = data & data_mask(table_id);
    word = 64'(kept);
    for (int j = 0; j < check_width[table_id]; j++)
      word[k + j] = ^(kept & check_mask[table_id][j]);
    return word;
  endfunction

  function automatic decoded_t decode(int table_id, logic [63:0] word);
    decoded_t result;
    logic [56:0] data;
    logic [6:0] stored;
    logic [6:0] syndrome;
    int k;
    int r;
    int position;
    k = data_width[table_id];
    r = check_width[table_id];
    data = 57'(word) & data_mask(table_id);
    stored = 7'((word >> k) & ((64'd1 << r) - 64'd1));
    syndrome = '0;
    for (int j = 0; j < r; j++)
      syndrome[j] = (^(data & check_mask[table_id][j])) ^ stored[j];
    position = syndrome_position[table_id][syndrome];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (position == -2)
      result.uncorrectable = 1'b1;
    else if (position >= 0) begin
      result.corrected = 1'b1;
      if (position < k)
        data[position] = ~data[position];
    end
    result.data = data;
    return result;
  endfunction

  function automatic logic [15:0] hash16(logic [319:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 40; i++)
      crc = crc_table[(crc[7:0] ^ key[8*i +: 8])] ^ (crc >> 8);
    crc = ~crc;
    return crc[31:16] ^ crc[15:0];
  endfunction

  function automatic logic [56:0] descriptor_data(bit valid, int base, int count_minus_one);
    logic [56:0] data;
    data = '0;
    data[0] = valid;
    data[10:1] = 10'(base);
    data[16:11] = 6'(count_minus_one);
    return data;
  endfunction

  function automatic logic [56:0] member_data(bit valid, int swap_label, int tunnel_label, int next_hop, int flags);
    logic [56:0] data;
    data = '0;
    data[0] = valid;
    data[20:1] = 20'(swap_label);
    data[40:21] = 20'(tunnel_label);
    data[48:41] = 8'(next_hop);
    data[56:49] = 8'(flags);
    return data;
  endfunction

  function automatic logic [56:0] range_data(bit valid, int base_label, int size_exponent);
    logic [56:0] data;
    data = '0;
    data[0] = valid;
    data[20:1] = 20'(base_label);
    data[25:21] = 5'(size_exponent);
    return data;
  endfunction

  // a push flag with the implicit null label pushes nothing
  function automatic bit member_pushes(logic [56:0] member);
    return member[49] && member[40:21] != LABEL_IMPLICIT_NULL;
  endfunction

  function automatic int member_index(logic [56:0] descriptor, logic [15:0] hash);
    longint product;
    product = longint'(hash) * (longint'(descriptor[16:11]) + 1);
    return int'((longint'(descriptor[10:1]) + (product >> 16)) % 1024);
  endfunction

  function automatic bit label_in_range(logic [56:0] range_entry, logic [19:0] label);
    longint base;
    longint size;
    base = longint'(range_entry[20:1]);
    size = longint'(range_entry[25:21]);
    if (longint'(label) < base)
      return 1'b0;
    if (size >= 20)
      return 1'b1;
    return (longint'(label) - base) < (longint'(1) << size);
  endfunction

  function automatic lookup_result_t exception_result(int code, bit corrected);
    lookup_result_t result;
    result = '0;
    result.exception = 3'(code);
    result.corrected = corrected;
    return result;
  endfunction

  function automatic string describe(lookup_result_t result);
    return $sformatf("exception %0d corrected %0d push %0d next_hop %0d swap %05h push_label %05h",
                     result.exception, result.corrected, result.push, result.next_hop,
                     result.swap_label, result.push_label);
  endfunction

endpackage
