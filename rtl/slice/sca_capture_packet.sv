// Capture-window packet: header, realigned payload and trailer of the open window.
module sca_capture_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open_valid,
  input  logic        window_odd,
  input  logic [31:0] window_time,
  input  logic [13:0] window_sid,
  input  logic [3:0]  window_iuc,
  input  logic [2:0]  window_entry,
  input  logic [10:0] window_length,
  input  logic [11:1] capture_words,
  input  logic [31:0] dropped_grants,
  output logic [11:0] ring_words,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_take,
  input  logic        tail_valid,
  input  logic [31:0] tail_data,
  output logic        tail_take,
  input  logic        finished,
  input  logic        overrun,
  output logic        close,
  output logic        window_busy,
  output logic        overrun_event,
  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [63:0] packet_data,
  output logic        packet_last
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;

  logic [1:0]  phase;
  logic        odd;
  logic        skip_first;
  logic [31:0] carry;
  logic [10:0] sent;
  logic        room;
  logic        send_header;
  logic        send_payload;
  logic        send_trailer;

  // WINDOW SIZE
  // Length 0 is taken as 2, and an odd first sample needs one ring word more
  logic [10:0] payload_words;

  assign payload_words = (capture_words == 11'd0) ? 11'd1 : capture_words;
  assign ring_words = {1'b0, payload_words} + {11'd0, window_odd};

  // FLOW
  assign room = ~packet_valid | packet_ready;
  assign send_header = (phase == HEADER) & room;
  assign head_take = (phase == PAYLOAD) & head_valid & (skip_first | room);
  assign tail_take = (phase == PAYLOAD) & odd & ~skip_first & tail_valid & room;
  assign send_payload = (head_take & ~skip_first) | tail_take;
  assign send_trailer = (phase == PAYLOAD) & finished & room;
  assign close = send_trailer;
  assign window_busy = (phase != IDLE);
  assign overrun_event = send_trailer & overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (open_valid) begin
      phase <= HEADER;
    end else if (send_header) begin
      phase <= PAYLOAD;
    end else if (send_trailer) begin
      phase <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      odd <= window_odd;
      skip_first <= window_odd;
      sent <= 11'd0;
    end else if (head_take | tail_take) begin
      skip_first <= 1'b0;
      sent <= sent + {10'd0, ~skip_first};
    end
    if (head_take) begin
      carry <= head_data[63:32];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else if (send_header | send_payload | send_trailer) begin
      packet_valid <= 1'b1;
    end else if (packet_ready) begin
      packet_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      packet_data <= {window_length, window_entry, window_iuc, window_sid, window_time};
      packet_last <= 1'b0;
    end else if (send_payload) begin
      packet_data <= odd ? {tail_take ? tail_data : head_data[31:0], carry} : head_data;
      packet_last <= 1'b0;
    end else if (send_trailer) begin
      packet_data <= {dropped_grants, 15'd0, overrun, 5'd0, sent};
      packet_last <= 1'b1;
    end
  end

endmodule
