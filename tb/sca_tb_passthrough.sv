`timescale 1ns/1ps
module sca_tb_passthrough (
  input  logic         clk,
  output logic [256:0] pt_in,
  input  logic [256:0] pt_out
);

  import sca_tb_pkg::*;

  logic [256:0] sent [3];
  longint edges = 0;
  longint compared = 0;
  longint mismatches = 0;

  function automatic logic [256:0] random_word();
    logic [256:0] word;
    for (int part = 0; part < 9; part++) begin
      word[part * 32 +: 32] = (part == 8) ? {31'd0, 1'($urandom)} : $urandom;
    end
    return word;
  endfunction

  initial begin
    pt_in = random_word();
    for (int stage = 0; stage < 3; stage++) begin
      sent[stage] = '0;
    end
  end

  // Unknown for the first three cycles after power-up, then exact
  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= 3) begin
      compared <= compared + 1;
      if (pt_out !== sent[2]) begin
        mismatches <= mismatches + 1;
        if (mismatches < 4) begin
          fail($sformatf("pt_out at edge %0d differs from pt_in three cycles earlier (bits %0d)",
                         edges + 1, $countones(pt_out ^ sent[2])));
        end
      end
    end
    sent[2] <= sent[1];
    sent[1] <= sent[0];
    sent[0] <= pt_in;
  end

  always @(negedge clk) begin
    pt_in = random_word();
  end

endmodule
