module lfib_table_clear (
  input  logic       clk,
  input  logic       reset_n,
  output logic       clear_active,
  output logic [7:0] clear_row
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_active <= (clear_row != 8'd255);
      clear_row <= clear_row + 8'd1;
    end
  end

endmodule
