module lfib_update_sequencer
  import lfib_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        scan_en,

  input  logic        command_valid,
  output logic        command_ready,
  input  logic [15:2] command_address,
  input  logic        command_write,
  input  logic [31:0] command_wdata,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_rdata,

  output logic        register_write,
  output logic [3:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        scrub_enable,
  input  logic [15:0] scrub_interval,
  input  logic [1:0]  inject_control,
  input  logic [63:0] inject_mask,
  output logic        clear_done,
  output logic        inject_consumed,
  output logic        corrected_event,
  output logic        uncorrectable_event,
  output logic [1:0]  uncorrectable_table,
  output logic [9:0]  uncorrectable_index,
  output logic        pass_event,

  output logic        bc_valid,
  output logic [1:0]  bc_table,
  output logic [9:0]  bc_addr,
  output logic [63:0] bc_data,
  input  logic [3:0]  bc_credit
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_READ_ISSUE,
    STATE_READ_CAPTURE,
    STATE_READ_DECODE,
    STATE_READ_FINISH,
    STATE_ENCODE,
    STATE_COMMIT
  } state_t;

  state_t state;

  // operation
  logic        operation_scrub;
  logic [1:0]  operation_table;
  logic [9:0]  operation_index;
  logic [15:2] operation_address;
  logic        operation_write;
  logic [31:0] operation_wdata;

  // command target
  logic        target_register;
  logic        target_descriptor;
  logic        target_member;
  logic [1:0]  target_table;
  logic [9:0]  target_index;
  logic        target_high;
  logic        staging_match;
  logic        snapshot_match;
  logic        dispatch_done;

  // member staging and read snapshot
  logic        staging_valid;
  logic [9:0]  staging_index;
  logic [31:0] staging_low;
  logic        snapshot_valid;
  logic [9:0]  snapshot_index;
  logic [24:0] snapshot_high;
  logic        snapshot_correctable;

  // clear and broadcast holdoff
  logic        clear_active;
  logic [7:0]  clear_row;
  logic [3:0]  holdoff_count;
  logic        broadcast_enabled;

  // credits and fences
  logic [3:0][4:0] credit_count;
  logic        credits_available;
  logic [3:0]  descriptor_fence;
  logic [2:0]  member_fence;
  logic        fence_clear;
  logic        broadcast_fire;

  // scrub
  logic [15:0] scrub_wait;
  logic        scrub_due;
  logic        scrub_start;
  logic        scrub_step_done;
  logic [1:0]  scrub_table;
  logic [9:0]  scrub_index;
  logic        scrub_last;

  // shadow datapath
  logic [63:0] raw_codeword;
  logic [56:0] operation_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic [63:0] encoded_codeword;
  logic [63:0] table_mask;
  logic [63:0] shadow_codeword;
  logic [63:0] broadcast_codeword;
  logic        shadow_write;

  // shadow banks
  logic [3:0]  descriptor_enable;
  logic        descriptor_write;
  logic [7:0]  descriptor_row;
  logic [31:0] descriptor_write_data;
  logic [31:0] descriptor_read_data [4];
  logic [3:0]  member_enable;
  logic        member_write;
  logic [7:0]  member_row;
  logic [63:0] member_write_data;
  logic [63:0] member_read_data [4];
  logic        range_enable;
  logic        range_write;
  logic [7:0]  range_row;
  logic [33:0] range_write_data;
  logic [33:0] range_read_data;
  logic [3:0]  bank_select;
  logic        read_issue;

  // secded units
  logic [63:0] descriptor_encoded;
  logic [63:0] member_encoded;
  logic [63:0] range_encoded;
  logic [56:0] descriptor_decoded;
  logic [56:0] member_decoded;
  logic [56:0] range_decoded;
  logic [2:0]  decode_corrected;
  logic [2:0]  decode_uncorrectable;

  // command decode
  assign target_register = operation_address[15:12] == 4'h0;
  assign target_descriptor = operation_address[15:12] == 4'h1;
  assign target_member = operation_address[15:13] == 3'b001;
  assign target_high = operation_address[2];

  always_comb begin
    if (target_descriptor) begin
      target_table = TABLE_DESCRIPTOR;
      target_index = operation_address[11:2];
    end else if (target_member) begin
      target_table = TABLE_MEMBER;
      target_index = operation_address[12:3];
    end else begin
      target_table = TABLE_RANGE;
      target_index = {2'b00, operation_address[9:2]};
    end
  end

  assign staging_match = staging_valid && (staging_index == target_index);
  assign snapshot_match = snapshot_valid && snapshot_correctable && (snapshot_index == target_index);

  // commands answered without a table access
  assign dispatch_done = target_register || !clear_done || (target_member && (operation_write ? !(target_high && staging_match) : target_high));

  // register access
  assign register_index = operation_address[5:2];
  assign register_write_data = operation_wdata;
  assign register_write = (state == STATE_DISPATCH) && target_register && operation_write;

  // commands go first, and the handshake spaces them out enough for scrub steps
  assign command_ready = state == STATE_IDLE;
  assign scrub_start = (state == STATE_IDLE) && !command_valid && scrub_enable && scrub_due && broadcast_enabled;

  always_comb begin
    credits_available = 1'b1;
    for (int k = 0; k < 4; k++) begin
      credits_available = credits_available && (credit_count[k] != 5'd0);
    end
  end

  always_comb begin
    case (operation_table)
      TABLE_DESCRIPTOR: fence_clear = 1'b1;
      TABLE_MEMBER: fence_clear = descriptor_fence == 4'd0;
      default: fence_clear = (descriptor_fence == 4'd0) && (member_fence == 3'd0);
    endcase
  end

  assign broadcast_fire = (state == STATE_COMMIT) && broadcast_enabled && credits_available && fence_clear;
  assign shadow_write = broadcast_fire && (!operation_scrub || decoded_corrected);
  assign scrub_step_done = operation_scrub && (broadcast_fire || ((state == STATE_READ_FINISH) && decoded_uncorrectable));

  // state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      operation_scrub <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            operation_scrub <= 1'b0;
            state <= STATE_DISPATCH;
          end else if (scrub_start) begin
            operation_scrub <= 1'b1;
            state <= STATE_READ_ISSUE;
          end
        end
        STATE_DISPATCH: begin
          if (dispatch_done) begin
            state <= STATE_IDLE;
          end else if (operation_write) begin
            state <= STATE_ENCODE;
          end else begin
            state <= STATE_READ_ISSUE;
          end
        end
        STATE_READ_ISSUE: state <= STATE_READ_CAPTURE;
        STATE_READ_CAPTURE: state <= STATE_READ_DECODE;
        STATE_READ_DECODE: state <= STATE_READ_FINISH;
        STATE_READ_FINISH: begin
          if (operation_scrub && !decoded_uncorrectable) begin
            state <= STATE_ENCODE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_ENCODE: state <= STATE_COMMIT;
        STATE_COMMIT: begin
          if (broadcast_fire) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      if (command_valid) begin
        operation_address <= command_address;
        operation_write <= command_write;
        operation_wdata <= command_wdata;
      end else if (scrub_start) begin
        operation_table <= scrub_table;
        operation_index <= scrub_index;
      end
    end else if (state == STATE_DISPATCH) begin
      operation_table <= target_table;
      operation_index <= target_index;
    end
  end

  // command completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
    end else begin
      command_done <= 1'b0;
      if (state == STATE_DISPATCH) begin
        command_done <= dispatch_done;
      end else if (state == STATE_READ_FINISH) begin
        command_done <= !operation_scrub;
      end else if (state == STATE_COMMIT) begin
        command_done <= broadcast_fire && !operation_scrub;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DISPATCH) begin
      if (target_register) begin
        command_error <= 1'b0;
        command_rdata <= register_read_data;
      end else if (!clear_done) begin
        command_error <= 1'b1;
        command_rdata <= 32'd0;
      end else if (operation_write) begin
        command_error <= target_member && target_high && !staging_match;
        command_rdata <= 32'd0;
      end else begin
        command_error <= !snapshot_match;
        command_rdata <= {7'd0, snapshot_high};
      end
    end else if (state == STATE_READ_FINISH) begin
      command_error <= decoded_uncorrectable;
      command_rdata <= operation_data[31:0];
    end else if (state == STATE_COMMIT) begin
      command_error <= 1'b0;
      command_rdata <= 32'd0;
    end
  end

  // member staging, cleared by either reset
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_n) begin
      staging_valid <= 1'b0;
    end else if ((state == STATE_DISPATCH) && target_member && !target_high && operation_write) begin
      staging_valid <= clear_done;
    end else if (broadcast_fire && !operation_scrub && (operation_table == TABLE_MEMBER)) begin
      staging_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_DISPATCH) && target_member && !target_high && operation_write) begin
      staging_index <= target_index;
      staging_low <= operation_wdata;
    end
  end

  // member read snapshot, cleared by either reset
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_n) begin
      snapshot_valid <= 1'b0;
    end else if ((state == STATE_READ_FINISH) && !operation_scrub && (operation_table == TABLE_MEMBER)) begin
      snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_READ_FINISH) && !operation_scrub && (operation_table == TABLE_MEMBER)) begin
      snapshot_index <= operation_index;
      snapshot_high <= operation_data[56:32];
      snapshot_correctable <= !decoded_uncorrectable;
    end
  end

  // table clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // lanes clear a few cycles later than the shadow, so hold broadcasts off for 16 more cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= 4'd0;
      broadcast_enabled <= 1'b0;
    end else if (clear_done && !broadcast_enabled) begin
      holdoff_count <= holdoff_count + 4'd1;
      if (holdoff_count == 4'hF) begin
        broadcast_enabled <= 1'b1;
      end
    end
  end

  // lane credits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credit_count[k] <= 5'(WRITE_BUFFER_DEPTH);
      end else if (bc_credit[k] && !broadcast_fire) begin
        credit_count[k] <= credit_count[k] + 5'd1;
      end else if (!bc_credit[k] && broadcast_fire) begin
        credit_count[k] <= credit_count[k] - 5'd1;
      end
    end
  end

  // ordering fences
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_fence <= 4'd0;
      member_fence <= 3'd0;
    end else begin
      if (broadcast_fire && (operation_table == TABLE_DESCRIPTOR)) begin
        descriptor_fence <= 4'd8;
      end else if (descriptor_fence != 4'd0) begin
        descriptor_fence <= descriptor_fence - 4'd1;
      end
      if (broadcast_fire && (operation_table == TABLE_MEMBER)) begin
        member_fence <= 3'd4;
      end else if (member_fence != 3'd0) begin
        member_fence <= member_fence - 3'd1;
      end
    end
  end

  // broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= broadcast_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_fire) begin
      bc_table <= operation_table;
      bc_addr <= operation_index;
      bc_data <= broadcast_codeword;
    end
  end

  // scrub interval, a value of 0 acts as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_wait <= 16'd0;
    end else if (!scrub_enable || scrub_step_done) begin
      scrub_wait <= scrub_interval;
    end else if (scrub_wait != 16'd0) begin
      scrub_wait <= scrub_wait - 16'd1;
    end
  end

  assign scrub_due = scrub_wait[15:1] == 15'd0;

  // scrub walk
  assign scrub_last = (scrub_table == TABLE_RANGE) ? (scrub_index[7:0] == 8'hFF) : (scrub_index == 10'h3FF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_table <= TABLE_DESCRIPTOR;
      scrub_index <= 10'd0;
    end else if (scrub_step_done) begin
      scrub_index <= scrub_last ? 10'd0 : scrub_index + 10'd1;
      if (scrub_last) begin
        case (scrub_table)
          TABLE_DESCRIPTOR: scrub_table <= TABLE_MEMBER;
          TABLE_MEMBER: scrub_table <= TABLE_RANGE;
          default: scrub_table <= TABLE_DESCRIPTOR;
        endcase
      end
    end
  end

  // scrub and injection events, a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_event <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      inject_consumed <= 1'b0;
    end else begin
      pass_event <= scrub_step_done && scrub_last && (scrub_table == TABLE_RANGE);
      corrected_event <= operation_scrub && broadcast_fire && decoded_corrected;
      uncorrectable_event <= operation_scrub && (state == STATE_READ_FINISH) && decoded_uncorrectable;
      inject_consumed <= broadcast_fire && !operation_scrub;
    end
  end

  always_ff @(posedge clk) begin
    uncorrectable_table <= operation_table;
    uncorrectable_index <= operation_index;
  end

  // shadow bank controls
  assign read_issue = state == STATE_READ_ISSUE;

  always_comb begin
    bank_select = 4'd0;
    bank_select[operation_index[1:0]] = 1'b1;
  end

  assign descriptor_enable = clear_active ? 4'hF : ({4{(read_issue || shadow_write) && (operation_table == TABLE_DESCRIPTOR)}} & bank_select);
  assign descriptor_write = clear_active || shadow_write;
  assign descriptor_row = clear_active ? clear_row : operation_index[9:2];
  assign descriptor_write_data = shadow_codeword[31:0];

  assign member_enable = clear_active ? 4'hF : ({4{(read_issue || shadow_write) && (operation_table == TABLE_MEMBER)}} & bank_select);
  assign member_write = clear_active || shadow_write;
  assign member_row = clear_active ? clear_row : operation_index[9:2];
  assign member_write_data = shadow_codeword;

  assign range_enable = clear_active || ((read_issue || shadow_write) && (operation_table == TABLE_RANGE));
  assign range_write = clear_active || shadow_write;
  assign range_row = clear_active ? clear_row : operation_index[7:0];
  assign range_write_data = shadow_codeword[33:0];

  // shadow banks
  lfib_sram_256x32 u_descriptor_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(descriptor_enable[0]),
    .write(descriptor_write),
    .address(descriptor_row),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[0])
  );

  lfib_sram_256x32 u_descriptor_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(descriptor_enable[1]),
    .write(descriptor_write),
    .address(descriptor_row),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[1])
  );

  lfib_sram_256x32 u_descriptor_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(descriptor_enable[2]),
    .write(descriptor_write),
    .address(descriptor_row),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[2])
  );

  lfib_sram_256x32 u_descriptor_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(descriptor_enable[3]),
    .write(descriptor_write),
    .address(descriptor_row),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data[3])
  );

  lfib_sram_256x64 u_member_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(member_enable[0]),
    .write(member_write),
    .address(member_row),
    .write_data(member_write_data),
    .read_data(member_read_data[0])
  );

  lfib_sram_256x64 u_member_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(member_enable[1]),
    .write(member_write),
    .address(member_row),
    .write_data(member_write_data),
    .read_data(member_read_data[1])
  );

  lfib_sram_256x64 u_member_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(member_enable[2]),
    .write(member_write),
    .address(member_row),
    .write_data(member_write_data),
    .read_data(member_read_data[2])
  );

  lfib_sram_256x64 u_member_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(member_enable[3]),
    .write(member_write),
    .address(member_row),
    .write_data(member_write_data),
    .read_data(member_read_data[3])
  );

  lfib_sram_256x34 u_range_bank (
    .clk(clk),
    .scan_en(scan_en),
    .enable(range_enable),
    .write(range_write),
    .address(range_row),
    .write_data(range_write_data),
    .read_data(range_read_data)
  );

  // read word, registered straight from the banks
  always_ff @(posedge clk) begin
    if (state == STATE_READ_CAPTURE) begin
      case (operation_table)
        TABLE_DESCRIPTOR: raw_codeword <= {32'd0, descriptor_read_data[operation_index[1:0]]};
        TABLE_MEMBER: raw_codeword <= member_read_data[operation_index[1:0]];
        default: raw_codeword <= {30'd0, range_read_data};
      endcase
    end
  end

  // decode
  lfib_secded_decode u_descriptor_decode (
    .table_select(TABLE_DESCRIPTOR),
    .codeword(raw_codeword),
    .data(descriptor_decoded),
    .corrected(decode_corrected[0]),
    .uncorrectable(decode_uncorrectable[0])
  );

  lfib_secded_decode u_member_decode (
    .table_select(TABLE_MEMBER),
    .codeword(raw_codeword),
    .data(member_decoded),
    .corrected(decode_corrected[1]),
    .uncorrectable(decode_uncorrectable[1])
  );

  lfib_secded_decode u_range_decode (
    .table_select(TABLE_RANGE),
    .codeword(raw_codeword),
    .data(range_decoded),
    .corrected(decode_corrected[2]),
    .uncorrectable(decode_uncorrectable[2])
  );

  // operation data, from the command or from the decoded shadow word
  always_ff @(posedge clk) begin
    if (state == STATE_DISPATCH) begin
      operation_data <= {operation_wdata[24:0], target_member ? staging_low : operation_wdata};
    end else if (state == STATE_READ_DECODE) begin
      case (operation_table)
        TABLE_DESCRIPTOR: operation_data <= descriptor_decoded;
        TABLE_MEMBER: operation_data <= member_decoded;
        default: operation_data <= range_decoded;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_READ_DECODE) begin
      case (operation_table)
        TABLE_DESCRIPTOR: begin
          decoded_corrected <= decode_corrected[0];
          decoded_uncorrectable <= decode_uncorrectable[0];
        end
        TABLE_MEMBER: begin
          decoded_corrected <= decode_corrected[1];
          decoded_uncorrectable <= decode_uncorrectable[1];
        end
        default: begin
          decoded_corrected <= decode_corrected[2];
          decoded_uncorrectable <= decode_uncorrectable[2];
        end
      endcase
    end
  end

  // encode, scrub steps are never injected
  lfib_secded_encode u_descriptor_encode (
    .table_select(TABLE_DESCRIPTOR),
    .data(operation_data),
    .codeword(descriptor_encoded)
  );

  lfib_secded_encode u_member_encode (
    .table_select(TABLE_MEMBER),
    .data(operation_data),
    .codeword(member_encoded)
  );

  lfib_secded_encode u_range_encode (
    .table_select(TABLE_RANGE),
    .data(operation_data),
    .codeword(range_encoded)
  );

  always_comb begin
    case (operation_table)
      TABLE_DESCRIPTOR: begin
        encoded_codeword = descriptor_encoded;
        table_mask = {32'd0, inject_mask[31:0]};
      end
      TABLE_MEMBER: begin
        encoded_codeword = member_encoded;
        table_mask = inject_mask;
      end
      default: begin
        encoded_codeword = range_encoded;
        table_mask = {30'd0, inject_mask[33:0]};
      end
    endcase
  end

  // the shadow codeword stays zero through the clear, which writes it to every row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_codeword <= 64'd0;
    end else if (state == STATE_ENCODE) begin
      shadow_codeword <= encoded_codeword ^ (table_mask & {64{inject_control[0] && !operation_scrub}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ENCODE) begin
      broadcast_codeword <= encoded_codeword ^ (table_mask & {64{inject_control[1] && !operation_scrub}});
    end
  end

endmodule
