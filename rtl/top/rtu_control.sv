// Control slave, clock-domain crossings and resets.
// The AHB-Lite slave and its registers run on hclk, the counters on clk. Settings travel to the compute
// domain and status with all counters travel back through repeating four-phase handshakes. Both resets are
// released through synchronizers, and the tiles get the compute reset one register later.
module rtu_control (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        rst_clk_n,
  output logic        rst_tile_n,
  output logic        cfg_enable,
  output logic [31:7] cfg_bvh_base,
  output logic        cfg_invalidate,
  input  logic        busy,
  input  logic        inval_pending,
  input  logic        fill_outstanding,
  input  logic        ev_packet,
  input  logic [3:0]  ev_tests,
  input  logic        ev_miss,
  input  logic        ev_stall,
  input  logic        ev_leaf,
  input  logic        ev_done,
  input  logic        ev_drop_disp,
  input  logic        ev_drop_tmax
);

  logic             rst_hclk_n;
  logic             compute_running;
  logic             compute_in_reset;
  logic [9:0]       access_offset;
  logic             access_write;
  logic [31:0]      read_data;
  logic             enable;
  logic [31:7]      bvh_base;
  logic             invalidate_request;
  logic             settings_load;
  logic             settings_done;
  logic             status_capture;
  logic             status_busy;
  logic             status_invalidate;
  logic             status_fill;
  logic [8:0][31:0] counter_values;
  logic [8:0][31:0] counter_copies;

  // Resets
  rtu_reset_sync u_compute_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(rst_clk_n)
  );

  rtu_reset_sync u_fabric_reset (
    .clk(hclk),
    .reset_in_n(hresetn),
    .reset_out_n(rst_hclk_n)
  );

  // The tiles take the compute reset from a synchronizer of their own and register it once more, so they
  // enter and leave reset one clk edge after the top's logic
  rtu_reset_sync u_tile_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(rst_tile_n)
  );

  rtu_sync u_compute_running (
    .clk(hclk),
    .async_in(rst_clk_n),
    .sync_out(compute_running)
  );

  assign compute_in_reset = !compute_running;

  // Fabric side
  rtu_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .reset_n(rst_hclk_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .access_offset(access_offset),
    .access_write(access_write),
    .read_data(read_data)
  );

  rtu_registers u_registers (
    .hclk(hclk),
    .reset_n(rst_hclk_n),
    .access_offset(access_offset),
    .access_write(access_write),
    .write_data(hwdata),
    .read_data(read_data),
    .enable(enable),
    .bvh_base(bvh_base),
    .invalidate_request(invalidate_request),
    .settings_load(settings_load),
    .settings_done(settings_done),
    .compute_in_reset(compute_in_reset),
    .status_capture(status_capture),
    .status_busy(status_busy),
    .status_invalidate(status_invalidate),
    .status_fill(status_fill),
    .counter_copies(counter_copies)
  );

  // Crossings
  rtu_settings u_settings (
    .hclk(hclk),
    .hreset_n(rst_hclk_n),
    .enable(enable),
    .bvh_base(bvh_base),
    .invalidate_request(invalidate_request),
    .settings_load(settings_load),
    .settings_done(settings_done),
    .clk(clk),
    .reset_n(rst_clk_n),
    .cfg_enable(cfg_enable),
    .cfg_bvh_base(cfg_bvh_base),
    .cfg_invalidate(cfg_invalidate)
  );

  rtu_status u_status (
    .clk(clk),
    .reset_n(rst_clk_n),
    .busy(busy),
    .inval_pending(inval_pending),
    .fill_outstanding(fill_outstanding),
    .invalidate(cfg_invalidate),
    .counter_values(counter_values),
    .hclk(hclk),
    .hreset_n(rst_hclk_n),
    .compute_in_reset(compute_in_reset),
    .status_capture(status_capture),
    .status_busy(status_busy),
    .status_invalidate(status_invalidate),
    .status_fill(status_fill),
    .counter_copies(counter_copies)
  );

  // Compute side
  rtu_counters u_counters (
    .clk(clk),
    .reset_n(rst_clk_n),
    .ev_drop_disp(ev_drop_disp),
    .ev_drop_tmax(ev_drop_tmax),
    .ev_tests(ev_tests),
    .ev_packet(ev_packet),
    .ev_miss(ev_miss),
    .ev_stall(ev_stall),
    .ev_leaf(ev_leaf),
    .ev_done(ev_done),
    .counter_values(counter_values)
  );

endmodule
