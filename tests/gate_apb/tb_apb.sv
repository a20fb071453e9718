// APB accesses to the chip's gate-level netlist (the top's and the slice's
// final netlists under the kit's cell models), after both resets. Reset
// values and a write come from the Interface specification, section APB and
// registers. Pins change at the falling edge of pclk; the answer is read at
// its rising edge.
`timescale 1ns/10ps

module tb_apb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         map_ready;

  apb_dut dut (.*);

  int failures = 0;
  int checks = 0;

  always #1 clk = ~clk;
  always #5 pclk = ~pclk;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit answered);
    int waited = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    pstrb = write ? 4'hf : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    answered = 1'b0;
    rdata = '0;
    error = 1'b0;
    while (waited < 400) begin
      @(posedge pclk);
      waited++;
      if (pready === 1'b1) begin
        answered = 1'b1;
        rdata = prdata;
        error = pslverr;
        break;
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = '0;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit error, answered;
    access(1'b0, address, '0, rdata, error, answered);
    checks++;
    if (!answered) begin
      failures++;
      $display("FAIL read %s (0x%04h): no pready in 400 pclk cycles", name, address);
    end else if (error || rdata !== expected) begin
      failures++;
      $display("FAIL read %s (0x%04h): 0x%08h, pslverr %b; expected 0x%08h, pslverr 0", name, address, rdata, error,
               expected);
    end else begin
      $display("PASS read %s (0x%04h): 0x%08h", name, address, rdata);
    end
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] wdata, input string name);
    logic [31:0] rdata;
    bit error, answered;
    access(1'b1, address, wdata, rdata, error, answered);
    checks++;
    if (!answered || error) begin
      failures++;
      $display("FAIL write %s (0x%04h): answered %b, pslverr %b", name, address, answered, error);
    end else begin
      $display("PASS write %s (0x%04h): 0x%08h", name, address, wdata);
    end
  endtask

  initial begin
    int waited = 0;
    repeat (20) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    while (map_ready !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (map_ready !== 1'b1) begin
      failures++;
      $display("FAIL map_ready after reset: %b after %0d clk cycles", map_ready, waited);
    end else begin
      $display("PASS map_ready after reset: high after %0d clk cycles", waited);
    end
    check_read(16'h0000, 32'h5ca00100, "ID");
    check_read(16'h0004, 32'h000000ff, "PORT_ENABLE");
    check_write(16'h0010, 32'ha5c31e96, "SCRATCH");
    check_read(16'h0010, 32'ha5c31e96, "SCRATCH");
    check_read(16'h100c, 32'h00000100, "CAPTURE_LENGTH of port 0");
    $display("end checks=%0d failures=%0d", checks, failures);
    $finish;
  end

endmodule
