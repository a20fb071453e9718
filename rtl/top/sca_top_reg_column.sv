// Register bus stage of one column, between the fabric and the column's two slices.
module sca_top_reg_column (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  // from the fabric
  input  logic [1:0]      request_in,
  input  logic            write_in,
  input  logic [9:0]      address_in,
  input  logic [31:0]     wdata_in,
  input  logic [3:0]      strb_in,
  output logic            ack_out,
  output logic [31:0]     rdata_out,
  // to the slices
  output logic [1:0]      reg_req,
  output logic            reg_write,
  output logic [9:0]      reg_addr,
  output logic [31:0]     reg_wdata,
  output logic [3:0]      reg_strb,
  input  logic [1:0]      reg_ack,
  input  logic [1:0][31:0] reg_rdata
);

  logic request_clk;
  logic answer_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
      ack_out <= 1'b0;
    end else begin
      reg_req <= request_in;
      ack_out <= |reg_ack;
    end
  end

  // REQUEST FIELDS
  sca_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((|request_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write <= write_in;
    reg_addr <= address_in;
    reg_wdata <= wdata_in;
    reg_strb <= strb_in;
  end

  // ANSWER
  sca_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      ((|reg_ack) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rdata_out <= reg_ack[1] ? reg_rdata[1] : reg_rdata[0];
  end

endmodule
