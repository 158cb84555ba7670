module lfib_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [9:0]   req0_fec,
  input  logic [319:0] req0_key,
  input  logic [15:0]  req0_tag,
  output logic         res0_valid,
  output logic [15:0]  res0_tag,
  output logic [19:0]  res0_swap_label,
  output logic [19:0]  res0_push_label,
  output logic         res0_push,
  output logic [7:0]   res0_next_hop,
  output logic [2:0]   res0_exception,
  output logic         res0_corrected,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [9:0]   req1_fec,
  input  logic [319:0] req1_key,
  input  logic [15:0]  req1_tag,
  output logic         res1_valid,
  output logic [15:0]  res1_tag,
  output logic [19:0]  res1_swap_label,
  output logic [19:0]  res1_push_label,
  output logic         res1_push,
  output logic [7:0]   res1_next_hop,
  output logic [2:0]   res1_exception,
  output logic         res1_corrected,

  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [9:0]   req2_fec,
  input  logic [319:0] req2_key,
  input  logic [15:0]  req2_tag,
  output logic         res2_valid,
  output logic [15:0]  res2_tag,
  output logic [19:0]  res2_swap_label,
  output logic [19:0]  res2_push_label,
  output logic         res2_push,
  output logic [7:0]   res2_next_hop,
  output logic [2:0]   res2_exception,
  output logic         res2_corrected,

  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [9:0]   req3_fec,
  input  logic [319:0] req3_key,
  input  logic [15:0]  req3_tag,
  output logic         res3_valid,
  output logic [15:0]  res3_tag,
  output logic [19:0]  res3_swap_label,
  output logic [19:0]  res3_push_label,
  output logic         res3_push,
  output logic [7:0]   res3_next_hop,
  output logic [2:0]   res3_exception,
  output logic         res3_corrected,

  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic [575:0] hdr_in,
  output logic [575:0] hdr_out,

  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  logic core_reset_n;

  logic        update_bc_valid;
  logic [1:0]  update_bc_table;
  logic [9:0]  update_bc_addr;
  logic [63:0] update_bc_data;
  logic [3:0]  update_bc_credit;

  logic [3:0]  lane_reset_n;
  logic [3:0]  lane_bc_valid;
  logic [1:0]  lane_bc_table [4];
  logic [9:0]  lane_bc_addr [4];
  logic [63:0] lane_bc_data [4];
  logic [3:0]  lane_bc_credit;

  logic [575:0] header_middle;

  // core reset synchronizer
  lfib_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_n)
  );

  lfib_update u_update (
    .clk(clk),
    .rst_n(core_reset_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .bc_valid(update_bc_valid),
    .bc_table(update_bc_table),
    .bc_addr(update_bc_addr),
    .bc_data(update_bc_data),
    .bc_credit(update_bc_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[10:8]),
    .scan_out(scan_out[10:8])
  );

  lfib_broadcast_stage u_broadcast_stage0 (
    .clk(clk),
    .reset_in_n(core_reset_n),
    .reset_out_n(lane_reset_n[0]),
    .bc_valid_in(update_bc_valid),
    .bc_table_in(update_bc_table),
    .bc_addr_in(update_bc_addr),
    .bc_data_in(update_bc_data),
    .bc_valid_out(lane_bc_valid[0]),
    .bc_table_out(lane_bc_table[0]),
    .bc_addr_out(lane_bc_addr[0]),
    .bc_data_out(lane_bc_data[0]),
    .credit_in(lane_bc_credit[0]),
    .credit_out(update_bc_credit[0])
  );

  lfib_broadcast_stage u_broadcast_stage1 (
    .clk(clk),
    .reset_in_n(lane_reset_n[0]),
    .reset_out_n(lane_reset_n[1]),
    .bc_valid_in(lane_bc_valid[0]),
    .bc_table_in(lane_bc_table[0]),
    .bc_addr_in(lane_bc_addr[0]),
    .bc_data_in(lane_bc_data[0]),
    .bc_valid_out(lane_bc_valid[1]),
    .bc_table_out(lane_bc_table[1]),
    .bc_addr_out(lane_bc_addr[1]),
    .bc_data_out(lane_bc_data[1]),
    .credit_in(lane_bc_credit[1]),
    .credit_out(update_bc_credit[1])
  );

  lfib_broadcast_stage u_broadcast_stage2 (
    .clk(clk),
    .reset_in_n(lane_reset_n[1]),
    .reset_out_n(lane_reset_n[2]),
    .bc_valid_in(lane_bc_valid[1]),
    .bc_table_in(lane_bc_table[1]),
    .bc_addr_in(lane_bc_addr[1]),
    .bc_data_in(lane_bc_data[1]),
    .bc_valid_out(lane_bc_valid[2]),
    .bc_table_out(lane_bc_table[2]),
    .bc_addr_out(lane_bc_addr[2]),
    .bc_data_out(lane_bc_data[2]),
    .credit_in(lane_bc_credit[2]),
    .credit_out(update_bc_credit[2])
  );

  lfib_broadcast_stage u_broadcast_stage3 (
    .clk(clk),
    .reset_in_n(lane_reset_n[2]),
    .reset_out_n(lane_reset_n[3]),
    .bc_valid_in(lane_bc_valid[2]),
    .bc_table_in(lane_bc_table[2]),
    .bc_addr_in(lane_bc_addr[2]),
    .bc_data_in(lane_bc_data[2]),
    .bc_valid_out(lane_bc_valid[3]),
    .bc_table_out(lane_bc_table[3]),
    .bc_addr_out(lane_bc_addr[3]),
    .bc_data_out(lane_bc_data[3]),
    .credit_in(lane_bc_credit[3]),
    .credit_out(update_bc_credit[3])
  );

  lfib_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_reset_n[0]),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_fec(req0_fec),
    .req_key(req0_key),
    .req_tag(req0_tag),
    .res_valid(res0_valid),
    .res_tag(res0_tag),
    .res_swap_label(res0_swap_label),
    .res_push_label(res0_push_label),
    .res_push(res0_push),
    .res_next_hop(res0_next_hop),
    .res_exception(res0_exception),
    .res_corrected(res0_corrected),
    .bc_valid(lane_bc_valid[0]),
    .bc_table(lane_bc_table[0]),
    .bc_addr(lane_bc_addr[0]),
    .bc_data(lane_bc_data[0]),
    .bc_credit(lane_bc_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  lfib_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_reset_n[1]),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_fec(req1_fec),
    .req_key(req1_key),
    .req_tag(req1_tag),
    .res_valid(res1_valid),
    .res_tag(res1_tag),
    .res_swap_label(res1_swap_label),
    .res_push_label(res1_push_label),
    .res_push(res1_push),
    .res_next_hop(res1_next_hop),
    .res_exception(res1_exception),
    .res_corrected(res1_corrected),
    .bc_valid(lane_bc_valid[1]),
    .bc_table(lane_bc_table[1]),
    .bc_addr(lane_bc_addr[1]),
    .bc_data(lane_bc_data[1]),
    .bc_credit(lane_bc_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  lfib_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_reset_n[2]),
    .req_valid(req2_valid),
    .req_ready(req2_ready),
    .req_fec(req2_fec),
    .req_key(req2_key),
    .req_tag(req2_tag),
    .res_valid(res2_valid),
    .res_tag(res2_tag),
    .res_swap_label(res2_swap_label),
    .res_push_label(res2_push_label),
    .res_push(res2_push),
    .res_next_hop(res2_next_hop),
    .res_exception(res2_exception),
    .res_corrected(res2_corrected),
    .bc_valid(lane_bc_valid[2]),
    .bc_table(lane_bc_table[2]),
    .bc_addr(lane_bc_addr[2]),
    .bc_data(lane_bc_data[2]),
    .bc_credit(lane_bc_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  lfib_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_reset_n[3]),
    .req_valid(req3_valid),
    .req_ready(req3_ready),
    .req_fec(req3_fec),
    .req_key(req3_key),
    .req_tag(req3_tag),
    .res_valid(res3_valid),
    .res_tag(res3_tag),
    .res_swap_label(res3_swap_label),
    .res_push_label(res3_push_label),
    .res_push(res3_push),
    .res_next_hop(res3_next_hop),
    .res_exception(res3_exception),
    .res_corrected(res3_corrected),
    .bc_valid(lane_bc_valid[3]),
    .bc_table(lane_bc_table[3]),
    .bc_addr(lane_bc_addr[3]),
    .bc_data(lane_bc_data[3]),
    .bc_credit(lane_bc_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // header bus
  lfib_header_stage u_header_stage_a (
    .clk(clk),
    .header_in(hdr_in),
    .header_out(header_middle)
  );

  lfib_header_stage u_header_stage_b (
    .clk(clk),
    .header_in(header_middle),
    .header_out(hdr_out)
  );

  // top chains are stitched after synthesis
  assign scan_out[12:11] = 2'b00;

endmodule
