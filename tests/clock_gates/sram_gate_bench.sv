module sram_gate_bench;

  logic  clk = 1'b0;
  string wrapper_name = "";
  logic  stuck_enable = 1'b0;
  int    cycles = 4000;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("wrapper=%s", wrapper_name)) wrapper_name = "";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    stuck_enable = $test$plusargs("stuck_enable");
  end

  logic [2:0] active;
  logic [2:0] done;
  int         errors [3];

  assign active[0] = wrapper_name == "lfib_sram_256x32";
  assign active[1] = wrapper_name == "lfib_sram_256x34";
  assign active[2] = wrapper_name == "lfib_sram_256x64";

  sram_gate_check #(.WIDTH(32), .NAME("lfib_sram_256x32")) check_256x32 (
    .clk(clk),
    .active(active[0]),
    .stuck_enable(stuck_enable & active[0]),
    .cycles(cycles),
    .done(done[0]),
    .errors(errors[0])
  );

  sram_gate_check #(.WIDTH(34), .NAME("lfib_sram_256x34")) check_256x34 (
    .clk(clk),
    .active(active[1]),
    .stuck_enable(stuck_enable & active[1]),
    .cycles(cycles),
    .done(done[1]),
    .errors(errors[1])
  );

  sram_gate_check #(.WIDTH(64), .NAME("lfib_sram_256x64")) check_256x64 (
    .clk(clk),
    .active(active[2]),
    .stuck_enable(stuck_enable & active[2]),
    .cycles(cycles),
    .done(done[2]),
    .errors(errors[2])
  );

  // an unknown wrapper name fails rather than checking nothing
  initial begin
    #2;
    if (active == 3'b000) begin
      $display("RESULT FAIL unknown wrapper '%s'", wrapper_name);
      $finish;
    end
    wait (&done);
    if (errors[0] + errors[1] + errors[2] == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
