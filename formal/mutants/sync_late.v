// stands in for lfib_sync in the proofs: the first stage may resolve to the
// value its input had one step (0.5 ns) before the edge, which is how a
// metastable sample of a late transition settles
module lfib_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  // left undriven here, exposed as a port of the unit, shared by the original and the mutant
  wire late;

  reg d_before;
  reg stage_first;
  reg stage_second;

  always @($global_clock)
    d_before <= d;

  always @(posedge clk) begin
    stage_first <= late ? d_before : d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
