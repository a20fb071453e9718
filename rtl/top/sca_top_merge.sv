// Readback merge: round robin over the gathers, one beat per cycle toward the east edge.
module sca_top_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        port_enable,
  // gathers
  input  logic [7:0]        beat_committed,
  output logic [7:0]        pop,
  input  logic [7:0][127:0] head_data,
  input  logic [7:0]        head_full,
  input  logic [7:0]        head_last,
  input  logic [7:0][3:0]   head_user,
  // output stage
  input  logic              beat_taken,
  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic              beat_full,
  output logic              beat_last,
  output logic [2:0]        beat_port,
  output logic [3:0]        beat_user,
  output logic              beat_sent
);

  // Beats the output stage can hold, its output register included
  localparam logic [2:0] CREDITS = 3'd4;

  logic [7:0]       enabled;
  logic [7:0][2:0]  available;       // beats committed in each gather and not yet granted
  logic [7:0]       has_beat;        // available is not zero
  logic [7:0]       has_two;         // available is two or more
  logic [2:0]       outstanding;     // credits in use
  logic             credit_free;     // outstanding below CREDITS
  logic             credit_ok;
  logic [7:0]       request;
  logic             grant_any;
  logic [7:0]       priority_mask;   // ports after the last one served
  logic [15:0]      doubled;
  logic [15:0]      first_set;
  logic [7:0]       choice;
  logic [2:0]       outstanding_next;
  logic [7:0]       two_if_kept;     // has_two after this cycle, port not chosen
  logic [7:0]       two_if_chosen;   // has_two after this cycle, port chosen
  logic [127:0]     selected_data;
  logic             selected_full;
  logic             selected_last;
  logic [3:0]       selected_user;
  logic [2:0]       selected_port;
  logic             beat_clk;

  // REQUESTS
  // The merge keeps its own count of each gather's beats, so a request is
  // made from local registers only. A beat taken at the output in the last
  // cycle frees its credit at once.
  assign credit_ok = credit_free | beat_taken;
  assign request = has_beat & enabled & {8{credit_ok}};
  assign grant_any = |request;

  // ROUND ROBIN
  // Ports after the last one served come first, lowest number first, and
  // then all ports from port 0. One search over the doubled vector covers
  // both.
  assign doubled = {request, request & priority_mask};
  assign first_set = doubled & ~(doubled - 16'd1);
  assign choice = first_set[15:8] | first_set[7:0];

  assign outstanding_next = outstanding + {2'b00, grant_any} - {2'b00, beat_taken};

  // COUNT UPDATE
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      two_if_kept[port] = available[port] >= 3'd2 || (available[port] == 3'd1 && beat_committed[port]);
      two_if_chosen[port] = available[port] >= 3'd3 || (available[port] == 3'd2 && beat_committed[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 8'hff;
      available <= '0;
      has_beat <= '0;
      has_two <= '0;
      outstanding <= '0;
      credit_free <= 1'b1;
      pop <= '0;
      priority_mask <= 8'hff;
      beat_sent <= 1'b0;
    end else begin
      enabled <= port_enable;
      for (int port = 0; port < 8; port++) begin
        available[port] <= available[port] + {2'b00, beat_committed[port]} - {2'b00, choice[port]};
        has_beat[port] <= choice[port] ? (has_two[port] | beat_committed[port])
                                       : (has_beat[port] | beat_committed[port]);
        has_two[port] <= choice[port] ? two_if_chosen[port] : two_if_kept[port];
      end
      outstanding <= outstanding_next;
      credit_free <= outstanding_next != CREDITS;
      pop <= choice;
      if (grant_any) begin
        priority_mask <= ~((choice << 1) - 8'd1);
      end
      beat_sent <= beat_taken;
    end
  end

  // BEAT SELECT
  always_comb begin
    selected_data = '0;
    selected_full = 1'b0;
    selected_last = 1'b0;
    selected_user = '0;
    selected_port = '0;
    for (int port = 0; port < 8; port++) begin
      selected_data = selected_data | (head_data[port] & {128{pop[port]}});
      selected_full = selected_full | (head_full[port] & pop[port]);
      selected_last = selected_last | (head_last[port] & pop[port]);
      selected_user = selected_user | (head_user[port] & {4{pop[port]}});
      selected_port = selected_port | (3'(port) & {3{pop[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |pop;
    end
  end

  sca_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((|pop) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= selected_data;
    beat_full <= selected_full;
    beat_last <= selected_last;
    beat_user <= selected_user;
    beat_port <= selected_port;
  end

endmodule
