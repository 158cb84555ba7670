module lfib_update_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [3:0]  index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        clear_done,
  input  logic        corrected_event,
  input  logic        uncorrectable_event,
  input  logic [1:0]  uncorrectable_table,
  input  logic [9:0]  uncorrectable_index,
  input  logic        pass_event,
  input  logic        inject_consumed,

  output logic        scrub_enable,
  output logic [15:0] scrub_interval,
  output logic [1:0]  inject_control,
  output logic [63:0] inject_mask
);

  localparam logic [3:0] INDEX_CONTROL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_SCRUB_INTERVAL = 4'd2;
  localparam logic [3:0] INDEX_CORRECTED_COUNT = 4'd3;
  localparam logic [3:0] INDEX_UNCORRECTABLE_COUNT = 4'd4;
  localparam logic [3:0] INDEX_LAST_UNCORRECTABLE = 4'd5;
  localparam logic [3:0] INDEX_INJECT_CONTROL = 4'd6;
  localparam logic [3:0] INDEX_INJECT_MASK_LOW = 4'd7;
  localparam logic [3:0] INDEX_INJECT_MASK_HIGH = 4'd8;
  localparam logic [3:0] INDEX_SCRUB_PASSES = 4'd9;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        last_valid;
  logic [1:0]  last_table;
  logic [9:0]  last_index;
  logic [15:0] scrub_passes;

  // writable fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_enable <= 1'b0;
      scrub_interval <= 16'd16;
      inject_control <= 2'b00;
      inject_mask <= 64'd0;
    end else if (write_enable) begin
      case (index)
        INDEX_CONTROL: scrub_enable <= write_data[0];
        INDEX_SCRUB_INTERVAL: scrub_interval <= write_data[15:0];
        INDEX_INJECT_CONTROL: inject_control <= write_data[1:0];
        INDEX_INJECT_MASK_LOW: inject_mask[31:0] <= write_data;
        INDEX_INJECT_MASK_HIGH: inject_mask[63:32] <= write_data;
        default: ;
      endcase
    end else if (inject_consumed) begin
      inject_control <= 2'b00;
    end
  end

  // error counters, any write clears
  always_ff @(posedge clk) begin
    if (!rst_n || (write_enable && (index == INDEX_CORRECTED_COUNT))) begin
      corrected_count <= 16'd0;
    end else if (corrected_event && (corrected_count != 16'hFFFF)) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_enable && (index == INDEX_UNCORRECTABLE_COUNT))) begin
      uncorrectable_count <= 16'd0;
    end else if (uncorrectable_event && (uncorrectable_count != 16'hFFFF)) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_enable && (index == INDEX_LAST_UNCORRECTABLE))) begin
      last_valid <= 1'b0;
      last_table <= 2'd0;
      last_index <= 10'd0;
    end else if (uncorrectable_event) begin
      last_valid <= 1'b1;
      last_table <= uncorrectable_table;
      last_index <= uncorrectable_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_enable && (index == INDEX_SCRUB_PASSES))) begin
      scrub_passes <= 16'd0;
    end else if (pass_event && (scrub_passes != 16'hFFFF)) begin
      scrub_passes <= scrub_passes + 16'd1;
    end
  end

  // read mux
  always_comb begin
    case (index)
      INDEX_CONTROL: read_data = {31'd0, scrub_enable};
      INDEX_STATUS: read_data = {30'd0, scrub_enable, clear_done};
      INDEX_SCRUB_INTERVAL: read_data = {16'd0, scrub_interval};
      INDEX_CORRECTED_COUNT: read_data = {16'd0, corrected_count};
      INDEX_UNCORRECTABLE_COUNT: read_data = {16'd0, uncorrectable_count};
      INDEX_LAST_UNCORRECTABLE: read_data = {last_valid, 17'd0, last_table, 2'd0, last_index};
      INDEX_INJECT_CONTROL: read_data = {30'd0, inject_control};
      INDEX_INJECT_MASK_LOW: read_data = inject_mask[31:0];
      INDEX_INJECT_MASK_HIGH: read_data = inject_mask[63:32];
      INDEX_SCRUB_PASSES: read_data = {16'd0, scrub_passes};
      default: read_data = 32'd0;
    endcase
  end

endmodule
