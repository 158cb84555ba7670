module sram_gate_check #(
  parameter int    WIDTH = 32,
  parameter string NAME = "lfib_sram_256x32"
) (
  input  logic clk,
  input  logic active,
  input  logic stuck_enable,
  input  int   cycles,
  output logic done,
  output int   errors
);

  logic             scan_en;
  logic             enable;
  logic             write;
  logic [7:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;
  logic             macro_clock;
  int               macro_edges;

  // wrapper under test
  if (WIDTH == 32) begin : wrapper
    lfib_sram_256x32 dut (.*);
    assign macro_clock = dut.u_macro.clk;
    initial begin
      #1;
      if (stuck_enable) force dut.u_clock_gate.enable = 1'b1;
    end
  end else if (WIDTH == 34) begin : wrapper
    lfib_sram_256x34 dut (.*);
    assign macro_clock = dut.u_macro.clk;
    initial begin
      #1;
      if (stuck_enable) force dut.u_clock_gate.enable = 1'b1;
    end
  end else begin : wrapper
    lfib_sram_256x64 dut (.*);
    assign macro_clock = dut.u_macro.clk;
    initial begin
      #1;
      if (stuck_enable) force dut.u_clock_gate.enable = 1'b1;
    end
  end

  always @(posedge macro_clock) begin
    macro_edges++;
  end

  // reference contents, learned on the first read of a row that was never written
  logic [WIDTH-1:0] contents [256];
  logic             known [256];
  logic [WIDTH-1:0] expected_read;
  logic             read_known;
  logic             access;

  int edge_errors;
  int read_errors;
  int accesses;
  int writes;
  int checked_reads;
  int blocked_by_scan;

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom});
  endfunction

  function automatic logic [7:0] random_address();
    // most accesses go to a few rows, so rows are read back after they are written
    return ($urandom_range(3) != 0) ? 8'($urandom_range(15)) * 8'd17 : 8'($urandom);
  endfunction

  initial begin
    done = 1'b0;
    errors = 0;
    scan_en = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    macro_edges = 0;
    edge_errors = 0;
    read_errors = 0;
    accesses = 0;
    writes = 0;
    checked_reads = 0;
    blocked_by_scan = 0;
    read_known = 1'b0;
    expected_read = '0;
    access = 1'b0;
    for (int row = 0; row < 256; row++) known[row] = 1'b0;

    @(negedge clk);
    macro_edges = 0;

    if (active) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        // stimulus for the next rising edge
        enable = $urandom_range(1);
        write = $urandom_range(4) < 2;
        scan_en = $urandom_range(6) == 0;
        address = random_address();
        write_data = random_word();

        // the macro is clocked for an access outside scan shift, and for nothing else
        access = enable && !scan_en;
        if (enable && scan_en) blocked_by_scan++;
        if (access) begin
          accesses++;
          read_known = known[address];
          expected_read = contents[address];
          if (write) begin
            writes++;
            contents[address] = write_data;
            known[address] = 1'b1;
          end
        end

        @(negedge clk);

        // edge count and read port
        if (macro_edges != int'(access)) begin
          edge_errors++;
          if (edge_errors <= 5)
            $display("%s cycle %0d: %0d macro clock edges, expected %0d (enable %b scan_en %b)",
                     NAME, cycle, macro_edges, int'(access), enable, scan_en);
        end
        macro_edges = 0;

        if (access && !read_known) begin
          expected_read = read_data;
          read_known = 1'b1;
          if (!write) begin
            contents[address] = read_data;
            known[address] = 1'b1;
          end
        end else if (read_known) begin
          checked_reads++;
          if (read_data !== expected_read) begin
            read_errors++;
            if (read_errors <= 5)
              $display("%s cycle %0d: read %h, expected %h (address %0d)", NAME, cycle, read_data, expected_read,
                       address);
          end
        end
      end

      errors = edge_errors + read_errors;
      $display("%s: %0d cycles, %0d accesses, %0d writes, %0d blocked by scan_en, %0d read checks, %0d edge errors, %0d read errors",
               NAME, cycles, accesses, writes, blocked_by_scan, checked_reads, edge_errors, read_errors);
    end

    done = 1'b1;
  end

endmodule
