package lfib_pkg;

  // write buffer
  localparam int WRITE_BUFFER_DEPTH = 16;

  // broadcast table codes
  localparam logic [1:0] TABLE_DESCRIPTOR = 2'd0;
  localparam logic [1:0] TABLE_MEMBER = 2'd1;
  localparam logic [1:0] TABLE_RANGE = 2'd2;

  // result exception codes
  localparam logic [2:0] EXCEPTION_NONE = 3'd0;
  localparam logic [2:0] EXCEPTION_DESCRIPTOR_INVALID = 3'd1;
  localparam logic [2:0] EXCEPTION_MEMBER_INVALID = 3'd2;
  localparam logic [2:0] EXCEPTION_RANGE_INVALID = 3'd3;
  localparam logic [2:0] EXCEPTION_LABEL_OUT_OF_RANGE = 3'd4;
  localparam logic [2:0] EXCEPTION_DESCRIPTOR_UNCORRECTABLE = 3'd5;
  localparam logic [2:0] EXCEPTION_MEMBER_UNCORRECTABLE = 3'd6;
  localparam logic [2:0] EXCEPTION_RANGE_UNCORRECTABLE = 3'd7;

  // codeword and data widths
  localparam int DESCRIPTOR_DATA_BITS = 26;
  localparam int DESCRIPTOR_CHECK_BITS = 6;
  localparam int DESCRIPTOR_CODE_BITS = 32;
  localparam int MEMBER_DATA_BITS = 57;
  localparam int MEMBER_CHECK_BITS = 7;
  localparam int MEMBER_CODE_BITS = 64;
  localparam int RANGE_DATA_BITS = 27;
  localparam int RANGE_CHECK_BITS = 7;
  localparam int RANGE_CODE_BITS = 34;

  // table geometry
  localparam int BANK_ROWS = 256;
  localparam int FEC_BITS = 10;
  localparam int KEY_BITS = 320;
  localparam int TAG_BITS = 16;
  localparam int LABEL_BITS = 20;
  localparam int NEXT_HOP_BITS = 8;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int UPDATE_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 13;

endpackage
