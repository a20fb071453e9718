// AXI4-Stream output stage at the east edge.
module sca_top_axis_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,      // synchronizer output, ahead of the pipeline
  input  logic         scan_en,
  // merge
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_full,
  input  logic         beat_last,
  input  logic [2:0]   beat_port,
  input  logic [3:0]   beat_user,
  output logic         beat_taken,
  // stream
  output logic         axis_tvalid,
  input  logic         axis_tready,
  output logic [127:0] axis_tdata,
  output logic [15:0]  axis_tkeep,
  output logic         axis_tlast,
  output logic [2:0]   axis_tid,
  output logic [3:0]   axis_tuser
);

  // Three slots and the output register make the four credits of the merge
  localparam logic [1:0] LAST_SLOT = 2'd2;
  localparam int WIDTH = 137;

  logic             stream_rst_n;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] outgoing;
  logic [2:0][WIDTH-1:0] slot_beat;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [1:0]       count;
  logic             output_free;
  logic             load_from_slot;
  logic             load_direct;
  logic             slot_write;
  logic             output_clk;
  logic             outgoing_full;

  // The stream stops as soon as the synchronizer asserts, ahead of the
  // pipeline, so no beat is handed over while the core is going into reset.
  assign stream_rst_n = rst_n & sync_rst_n;

  assign incoming = {beat_port, beat_user, beat_last, beat_full, beat_data};

  // FLOW
  assign output_free = ~axis_tvalid | axis_tready;
  assign load_from_slot = output_free & (count != 2'd0);
  assign load_direct = output_free & (count == 2'd0) & beat_valid;
  assign slot_write = beat_valid & ~load_direct;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      axis_tvalid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      if (output_free) begin
        axis_tvalid <= load_from_slot | load_direct;
      end
      beat_taken <= axis_tvalid & axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (slot_write) begin
        write_slot <= (write_slot == LAST_SLOT) ? 2'd0 : write_slot + 2'd1;
      end
      if (load_from_slot) begin
        read_slot <= (read_slot == LAST_SLOT) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count + {1'b0, slot_write} - {1'b0, load_from_slot};
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] beat_q;

    sca_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((slot_write && write_slot == 2'(slot)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat_q <= incoming;
    end

    assign slot_beat[slot] = beat_q;
  end

  // OUTPUT REGISTER
  sca_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_from_slot | load_direct | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // axis_tready arrives late, so it reaches only the clock gate and the
  // counters, and the data select depends on registers alone.
  always_ff @(posedge output_clk) begin
    outgoing <= (count != 2'd0) ? slot_beat[read_slot] : incoming;
  end

  assign axis_tdata = outgoing[127:0];
  assign outgoing_full = outgoing[128];
  assign axis_tlast = outgoing[129];
  assign axis_tuser = outgoing[133:130];
  assign axis_tid = outgoing[136:134];
  assign axis_tkeep = {{8{outgoing_full}}, 8'hff};

endmodule
