// AHB-Lite master, one transfer at a time
module rtu_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned errors;
  int unsigned transfers;
  int wait_limit;

  initial begin
    errors = 0;
    transfers = 0;
    wait_limit = 200;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns AHB: %s", $realtime, text);
  endfunction

  // The caller starts on an hclk edge. Outputs are sampled at edges and driven just after
  // them, so no input changes in the same instant as the edge that samples it.
  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, output logic [31:0] read_data, output logic error);
    int waited;
    logic two_cycles;
    #0.1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'b000;
    waited = 0;
    @(posedge hclk);
    while (!hready) begin
      waited++;
      if (waited > wait_limit) begin
        report($sformatf("address phase at %h never taken", address));
        break;
      end
      @(posedge hclk);
    end

    // Data phase
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'h0;
    waited = 0;
    two_cycles = 1'b0;
    @(posedge hclk);
    while (!hready) begin
      if (hresp) begin
        two_cycles = 1'b1;
        @(posedge hclk);
        if (!hready || !hresp) begin
          report($sformatf("error response at %h is not two cycles (hready %b hresp %b)", address,
                           hready, hresp));
        end
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        report($sformatf("data phase at %h never completes", address));
        break;
      end
      @(posedge hclk);
    end
    read_data = hrdata;
    error = hresp;
    if (hresp && !two_cycles) begin
      report($sformatf("one-cycle error response at %h", address));
    end
    transfers++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, 3'b010, 32'h0, data, error);
    if (error) begin
      report($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, 3'b010, data, unused, error);
    if (error) begin
      report($sformatf("write of %h answered ERROR", address));
    end
  endtask

endmodule
