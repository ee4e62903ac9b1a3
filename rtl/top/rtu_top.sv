// Muscovite-RTU top level: control, packet and lane units, and the eight tiles
module rtu_top
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Ray dispatch, done, t_max update and leaf
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [255:0] disp_data,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [31:0]  done_data,
  input  logic         tmax_valid,
  output logic         tmax_ready,
  input  logic [47:0]  tmax_data,
  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data,

  // L1 node fill
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [31:0]  l1_req_addr,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [255:0] l1_rsp_data,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                             rst_clk_n;
  logic                             rst_tile_n;
  logic                             cfg_enable;
  logic [31:7]                      cfg_bvh_base;
  logic                             cfg_invalidate;
  logic                             busy;
  logic                             inval_pending;
  logic                             fill_outstanding;
  logic                             ev_packet;
  logic [3:0]                       ev_tests;
  logic                             ev_miss;
  logic                             ev_stall;
  logic                             ev_leaf;
  logic                             ev_done;
  logic                             ev_drop_disp;
  logic                             ev_drop_tmax;
  logic                             stall;
  logic [LANES/2-1:0]               tile_stall;
  logic                             stall_request;
  logic [LANES-1:0]                 q_push_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] q_push_entry;
  logic [LANES-1:0][NODE_BITS-1:0]  q_push_node;
  logic [LANES-1:0]                 pkt_read;
  logic [LANES-1:0][ENTRY_BITS-1:0] pkt_entry;
  logic [LANES-1:0]                 beat_valid;
  logic                             beat_second;
  logic [511:0]                     beat_data;
  logic                             ret_valid;
  logic [7:0]                       ret_leaf_mask;
  logic [LANES-1:0]                 frame_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] frame_entry;
  logic [LANES-1:0][63:0]           frame_data;
  logic [LANES-1:0]                 rw_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] rw_entry;
  logic [LANES-1:0][1:0]            rw_word;
  logic [LANES-1:0]                 rw_tmax;
  logic [LANES-1:0][63:0]           rw_data;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  rtu_control u_control (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .rst_clk_n(rst_clk_n),
    .rst_tile_n(rst_tile_n),
    .cfg_enable(cfg_enable),
    .cfg_bvh_base(cfg_bvh_base),
    .cfg_invalidate(cfg_invalidate),
    .busy(busy),
    .inval_pending(inval_pending),
    .fill_outstanding(fill_outstanding),
    .ev_packet(ev_packet),
    .ev_tests(ev_tests),
    .ev_miss(ev_miss),
    .ev_stall(ev_stall),
    .ev_leaf(ev_leaf),
    .ev_done(ev_done),
    .ev_drop_disp(ev_drop_disp),
    .ev_drop_tmax(ev_drop_tmax)
  );

  rtu_packet_unit u_packet_unit (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .q_push_valid(q_push_valid),
    .q_push_entry(q_push_entry),
    .q_push_node(q_push_node),
    .stall_request(stall_request),
    .stall(stall),
    .tile_stall(tile_stall),
    .pkt_read(pkt_read),
    .pkt_entry(pkt_entry),
    .beat_valid(beat_valid),
    .beat_second(beat_second),
    .beat_data(beat_data),
    .ret_valid(ret_valid),
    .ret_leaf_mask(ret_leaf_mask),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_data(l1_rsp_data),
    .cfg_bvh_base(cfg_bvh_base),
    .cfg_invalidate(cfg_invalidate),
    .inval_pending(inval_pending),
    .fill_outstanding(fill_outstanding),
    .ev_packet(ev_packet),
    .ev_tests(ev_tests),
    .ev_miss(ev_miss),
    .ev_stall(ev_stall)
  );

  rtu_lane_unit u_lane_unit (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall),
    .cfg_enable(cfg_enable),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_data(tmax_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data),
    .q_push_valid(q_push_valid),
    .q_push_entry(q_push_entry),
    .q_push_node(q_push_node),
    .stall_request(stall_request),
    .frame_valid(frame_valid),
    .frame_entry(frame_entry),
    .frame_data(frame_data),
    .ret_valid(ret_valid),
    .ret_leaf_mask(ret_leaf_mask),
    .rw_valid(rw_valid),
    .rw_entry(rw_entry),
    .rw_word(rw_word),
    .rw_tmax(rw_tmax),
    .rw_data(rw_data),
    .busy(busy),
    .ev_drop_disp(ev_drop_disp),
    .ev_drop_tmax(ev_drop_tmax),
    .ev_leaf(ev_leaf),
    .ev_done(ev_done)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tile
    rtu_tile u_tile (
      .clk(clk),
      .rst_n(rst_tile_n),
      .stall(tile_stall[lane % (LANES / 2)]),
      .pkt_read(pkt_read[lane]),
      .pkt_entry(pkt_entry[lane]),
      .beat_valid(beat_valid[lane]),
      .beat_second(beat_second),
      .beat_data(beat_data),
      .rw_valid(rw_valid[lane]),
      .rw_entry(rw_entry[lane]),
      .rw_word(rw_word[lane]),
      .rw_tmax(rw_tmax[lane]),
      .rw_data(rw_data[lane]),
      .frame_valid(frame_valid[lane]),
      .frame_entry(frame_entry[lane]),
      .frame_data(frame_data[lane]),
      .scan_en(scan_en),
      .scan_in(8'd0),
      .scan_out()
    );
  end

endmodule
