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
  logic macro_clk;

  assign macro_enable = enable & ~scan_en;

  // The macro is clocked only in a cycle that reads or writes it: its clock pin draws its energy on every edge,
  // enabled or not. The gate's test enable is tied off, so the macro stays unclocked in scan shift, as its chip
  // enable already holds it.
  lfib_clock_gate u_clock_gate (
    .clk(clk),
    .enable(macro_enable),
    .scan_en(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk(macro_clk),
    .ce_in(macro_enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
