`timescale 1ns/1ps
module sca_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import sca_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;

  int busy = 0;
  int last_wait = 0;
  realtime last_end = 0.0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
  end

  // Pins change at the falling edge of pclk. With start_now the setup phase
  // is driven at once, for an access right after a reset pin rises.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobe, input bit start_now,
                        output logic [31:0] rdata, output int outcome);
    int waited;
    if (busy != 0) begin
      fail($sformatf("bench: overlapping APB accesses at 0x%04h", address));
    end
    busy = 1;
    if (!start_now) begin
      @(negedge pclk);
    end
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    pstrb = write ? strobe : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    rdata = '0;
    outcome = APB_TIMEOUT;
    forever begin
      @(posedge pclk);
      waited++;
      if (!presetn) begin
        outcome = APB_ABANDONED;
        break;
      end
      if (pready) begin
        rdata = prdata;
        outcome = pslverr ? APB_ERROR : APB_OKAY;
        break;
      end
      if (waited >= WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%04h got no pready in %0d pclk cycles", address, waited));
        break;
      end
    end
    last_wait = waited;
    last_end = $realtime;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = 4'h0;
    busy = 0;
  endtask

endmodule
