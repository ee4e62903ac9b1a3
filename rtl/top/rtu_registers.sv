// Control registers on the fabric clock.
// Writes to CTRL, INVALIDATE and BVH_BASE mark the settings as changed until a settings transfer that
// started after the write has landed in the compute domain (STATUS[3]). An invalidate stays pending until it
// has landed and a status snapshot taken after it shows the packet side idle again. Because one snapshot may
// already be on its way when the transfer lands, the second snapshot after that is the first to count.
module rtu_registers (
  input  logic             hclk,
  input  logic             reset_n,
  input  logic [9:0]       access_offset,
  input  logic             access_write,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  output logic             enable,
  output logic [31:7]      bvh_base,
  output logic             invalidate_request,
  input  logic             settings_load,
  input  logic             settings_done,
  input  logic             compute_in_reset,
  input  logic             status_capture,
  input  logic             status_busy,
  input  logic             status_invalidate,
  input  logic             status_fill,
  input  logic [8:0][31:0] counter_copies
);

  localparam logic [9:0] OFFSET_ID = 10'h000;
  localparam logic [9:0] OFFSET_CTRL = 10'h001;
  localparam logic [9:0] OFFSET_INVALIDATE = 10'h002;
  localparam logic [9:0] OFFSET_BVH_BASE = 10'h003;
  localparam logic [9:0] OFFSET_STATUS = 10'h004;
  localparam logic [9:0] OFFSET_DROP_DISP = 10'h005;
  localparam logic [9:0] OFFSET_DROP_TMAX = 10'h006;
  localparam logic [9:0] OFFSET_CYCLES = 10'h008;
  localparam logic [9:0] OFFSET_TESTS = 10'h009;
  localparam logic [9:0] OFFSET_PACKETS = 10'h00A;
  localparam logic [9:0] OFFSET_MISSES = 10'h00B;
  localparam logic [9:0] OFFSET_STALLS = 10'h00C;
  localparam logic [9:0] OFFSET_LEAVES = 10'h00D;
  localparam logic [9:0] OFFSET_DONES = 10'h00E;

  logic       write_ctrl;
  logic       write_base;
  logic       write_invalidate;
  logic       settings_write;
  logic       settings_changed;
  logic       settings_carried;
  logic       invalidate_carried;
  logic [1:0] snapshots_to_wait;
  logic       invalidate_pending;
  logic       settings_in_flight;
  logic [31:0] identification;

  assign write_ctrl = access_write & (access_offset == OFFSET_CTRL);
  assign write_base = access_write & (access_offset == OFFSET_BVH_BASE);
  assign write_invalidate = access_write & (access_offset == OFFSET_INVALIDATE) & write_data[0];
  assign settings_write = write_ctrl | write_base | write_invalidate;

  // Settings
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      bvh_base <= '0;
    end else begin
      if (write_ctrl) begin
        enable <= write_data[0];
      end
      if (write_base) begin
        bvh_base <= write_data[31:7];
      end
    end
  end

  // Settings transfer tracking
  // A transfer samples the registers on the edge of settings_load, so a write on that same edge waits for
  // the next transfer.
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      settings_changed <= 1'b0;
      settings_carried <= 1'b0;
      invalidate_request <= 1'b0;
      invalidate_carried <= 1'b0;
    end else begin
      settings_changed <= settings_write | (settings_changed & !settings_load);
      invalidate_request <= write_invalidate | (invalidate_request & !settings_load);
      if (settings_load) begin
        settings_carried <= settings_changed;
        invalidate_carried <= invalidate_request;
      end else if (settings_done) begin
        settings_carried <= 1'b0;
        invalidate_carried <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      snapshots_to_wait <= 2'd0;
    end else if (settings_done & invalidate_carried) begin
      snapshots_to_wait <= 2'd2;
    end else if (status_capture && snapshots_to_wait != 2'd0) begin
      snapshots_to_wait <= snapshots_to_wait - 2'd1;
    end
  end

  assign settings_in_flight = settings_changed | settings_carried;
  assign invalidate_pending = invalidate_request | invalidate_carried | (snapshots_to_wait != 2'd0) | status_invalidate;

  // Read data
  assign identification = {rtu_pkg::ID_CODE, rtu_pkg::ID_VERSION, 4'd0, 4'(rtu_pkg::CHILD_TESTERS)};

  always_comb begin
    case (access_offset)
      OFFSET_ID: read_data = identification;
      OFFSET_CTRL: read_data = {31'd0, enable};
      OFFSET_INVALIDATE: read_data = {31'd0, invalidate_pending};
      OFFSET_BVH_BASE: read_data = {bvh_base, 7'd0};
      OFFSET_STATUS: read_data = {27'd0, compute_in_reset, settings_in_flight, status_fill, invalidate_pending, status_busy};
      OFFSET_DROP_DISP: read_data = counter_copies[0];
      OFFSET_DROP_TMAX: read_data = counter_copies[1];
      OFFSET_CYCLES: read_data = counter_copies[2];
      OFFSET_TESTS: read_data = counter_copies[3];
      OFFSET_PACKETS: read_data = counter_copies[4];
      OFFSET_MISSES: read_data = counter_copies[5];
      OFFSET_STALLS: read_data = counter_copies[6];
      OFFSET_LEAVES: read_data = counter_copies[7];
      OFFSET_DONES: read_data = counter_copies[8];
      default: read_data = 32'd0;
    endcase
  end

endmodule
