// Window reader: fetches the next four ring words in any bank order and returns them in order.
module sca_capture_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,
  input  logic [11:0]      open_word,
  input  logic [11:0]      open_words,
  input  logic             close,
  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic [11:0]      stored_words,
  input  logic             pack_held,
  input  logic [3:0]       feed_read,
  output logic [3:0]       read_bank,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][63:0] bank_data,
  output logic             head_valid,
  output logic [63:0]      head_data,
  input  logic             head_take,
  output logic             tail_valid,
  input  logic             tail_take,
  output logic             finished,
  output logic             overrun
);

  // Slot b holds the ring word of bank b among the four from the head on
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] INFLIGHT = 2'd2;
  localparam logic [1:0] LOADED = 2'd3;

  logic            reading;
  logic [9:0]      head;
  logic [11:0]     available;
  logic [11:0]     issue_left;
  logic [3:0][1:0] state;
  logic [3:0][63:0] slot_data;
  logic [1:0]      head_bank;
  logic            more;

  assign head_bank = head[1:0];
  assign more = (issue_left != 12'd0);

  // ISSUE
  // available counts the written words from the head on, modulo 4096. Only
  // values up to 1,028 matter: an overrun stops the reader before the writer
  // is further ahead, and once every word is fetched the count is unused.
  // The slot of the head word is given its next word, four on, in the cycle
  // it is taken, so every bank can be asked on three cycles in a row.
  logic [3:0] retarget;
  logic [3:0] wanted;
  logic [3:0] written;
  logic [3:0] busy;
  logic [7:0] head_row_next;

  assign head_row_next = head[9:2] + 8'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - head_bank;
      retarget[bank] = head_take & (head_bank == 2'(bank)) & more;
      wanted[bank] = (state[bank] == PENDING) | retarget[bank];
      written[bank] = retarget[bank] ? ($signed(available) > 12'sd4)
                                     : ($signed(available) > $signed({10'd0, offset}));
      busy[bank] = (write_valid & (write_bank == 2'(bank))) | feed_read[bank];
      read_bank[bank] = reading & ~overrun & wanted[bank] & written[bank] & ~busy[bank];
      read_address[bank] = ((2'(bank) < head_bank) | retarget[bank]) ? head_row_next : head[9:2];
    end
  end

  // SLOTS
  for (genvar bank = 0; bank < 4; bank++) begin : g_slot
    logic slot_clk;
    logic [63:0] content;

    sca_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((state[bank] == INFLIGHT) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      content <= bank_data[bank];
    end

    assign slot_data[bank] = content;
  end

  assign head_valid = reading & (state[head_bank] == LOADED);
  assign head_data = slot_data[head_bank];

  // TAIL
  // The head is the window's last word, not stored, and its first sample
  // waits in the packing register. A window with an odd first sample needs
  // only that half, so the packet takes it from there rather than wait for a
  // sample outside the window. Kept off head_take, which steers the bank
  // addresses.
  logic others_idle;

  always_comb begin
    others_idle = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if ((head_bank != 2'(bank)) & (state[bank] != IDLE)) begin
        others_idle = 1'b0;
      end
    end
  end

  assign tail_valid = reading & ~overrun & ~more & pack_held & (available == 12'd0)
                    & (state[head_bank] == PENDING) & others_idle;

  // STATE
  logic [11:0] first_issue_left;
  logic [3:0]  first_pending;

  assign first_issue_left = (open_words > 12'd4) ? open_words - 12'd4 : 12'd0;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - open_word[1:0];
      first_pending[bank] = ({10'd0, offset} < open_words);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      state <= {4{IDLE}};
    end else if (open) begin
      reading <= 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        state[bank] <= first_pending[bank] ? PENDING : IDLE;
      end
    end else if (close) begin
      reading <= 1'b0;
      state <= {4{IDLE}};
    end else if (reading) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_bank[bank]) begin
          state[bank] <= INFLIGHT;
        end else if (retarget[bank]) begin
          state[bank] <= PENDING;
        end else if ((head_take | tail_take) & (head_bank == 2'(bank))) begin
          state[bank] <= IDLE;
        end else if (state[bank] == INFLIGHT) begin
          state[bank] <= LOADED;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      head <= open_word[9:0];
      available <= stored_words + {11'd0, write_valid} - open_word;
      issue_left <= first_issue_left;
    end else begin
      head <= head + {9'd0, head_take | tail_take};
      available <= available + {11'd0, write_valid} - {11'd0, head_take | tail_take};
      issue_left <= issue_left - {11'd0, |retarget};
    end
  end

  // OVERRUN
  // In a write cycle available equals the written word minus the head, so the
  // word about to be overwritten lies available - 1,024 words from the head.
  // From 0 to 3 it is in a slot and lost if that slot has not been asked for.
  // At 4 it is the next word to be given a slot.
  logic lap_in_slot;
  logic lap_beyond;
  logic lap;

  assign lap_in_slot = (available[11:2] == 10'h100) & (state[write_bank] == PENDING);
  assign lap_beyond = (available[11:10] == 2'b01) & (available[9:2] != 8'd0) & more;
  assign lap = reading & write_valid & (lap_in_slot | lap_beyond);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (open) begin
      overrun <= 1'b0;
    end else if (lap) begin
      overrun <= 1'b1;
    end
  end

  // END
  // After an overrun no word is asked for, and the window ends at the first
  // word that was not fetched.
  assign finished = reading
                  & (((state == {4{IDLE}}) & ~more)
                  | (overrun & ((state[head_bank] == IDLE) | (state[head_bank] == PENDING))));

endmodule
