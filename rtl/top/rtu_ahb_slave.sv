// AHB-Lite slave front end of the control registers.
// Word transfers complete without wait states. The address phase is registered, a write takes hwdata at the end
// of its data phase, and a read returns the register that the registered address selects. Other sizes get the
// two-cycle ERROR response. hreadyout is low while the synchronized reset is low, and a transfer that still
// reaches the slave in the last two cycles of that reset (the synchronizer's delay after hresetn rises)
// completes normally once the reset ends, while one taken earlier in reset completes with no effect.
module rtu_ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [9:0]  access_offset,
  output logic        access_write,
  input  logic [31:0] read_data
);

  logic transfer;
  logic size_word;
  logic [1:0] taken_in_reset;
  logic write_phase;
  logic size_held;
  logic data_phase;
  logic held;
  logic error_first;

  assign transfer = hsel & hready & htrans[1];
  assign size_word = (hsize == 3'b010);

  // Response state is kept in hreadyout and hresp
  assign held = !hreadyout & !hresp;
  assign error_first = !hreadyout & hresp;

  // Address phase
  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_offset <= haddr[11:2];
      write_phase <= hwrite;
      size_held <= size_word;
    end
  end

  // Transfers taken in the last two cycles of reset
  // Another slave's hready can let a master start a transfer here while this slave is still in reset. Only
  // one from the two cycles after hresetn rose is still wanted when the reset ends.
  always_ff @(posedge hclk) begin
    taken_in_reset <= {taken_in_reset[0], transfer & !reset_n};
  end

  // Response
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      data_phase <= 1'b0;
    end else if (held && taken_in_reset != 2'b00) begin
      hreadyout <= size_held;
      hresp <= !size_held;
      data_phase <= size_held;
    end else if (held) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      data_phase <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
      data_phase <= 1'b0;
    end else begin
      hreadyout <= !(transfer & !size_word);
      hresp <= transfer & !size_word;
      data_phase <= transfer & size_word;
    end
  end

  // Data phase
  assign access_write = data_phase & write_phase;
  assign hrdata = (data_phase & !write_phase) ? read_data : 32'd0;

endmodule
