module lfib_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // chip enable is held off during scan shift
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram7_256x34 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
