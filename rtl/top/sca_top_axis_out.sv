// AXI4-Stream output stage at the east edge.
module sca_top_axis_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,      // synchronizer output, ahead of the pipeline
  // last merge stage
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [136:0] beat,            // {port, type, last, full, data}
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

  localparam int WIDTH = 137;

  logic                  stream_rst_n;
  logic [1:0]            occupied;      // one flag per entry
  logic                  write_select;
  logic                  read_select;
  logic                  write;
  logic                  read;
  logic [1:0][WIDTH-1:0] outgoing;
  logic [WIDTH-1:0]      head;
  logic                  head_full;

  // The stream stops at the first edge after the synchronizer asserts, ahead
  // of the pipeline. A beat handed over at that edge is lost with the reset.
  assign stream_rst_n = rst_n & sync_rst_n;

  // FLOW
  // Two entries, written and read in turn. axis_tready arrives late, so it
  // reaches only the read side's flags. The entries load on beat_valid and
  // registered flags, and the output select is a register (run
  // verden_sca-p8 missed setup by 244.5 ps with axis_tready on the enables of
  // all 274 data registers).
  assign beat_ready = ~(occupied[0] & occupied[1]);
  assign write = beat_valid & beat_ready;
  assign axis_tvalid = occupied[read_select];
  assign read = axis_tvalid & axis_tready;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      occupied <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      occupied[0] <= (occupied[0] & ~(read & ~read_select)) | (write & ~write_select);
      occupied[1] <= (occupied[1] & ~(read & read_select)) | (write & write_select);
      write_select <= write_select ^ write;
      read_select <= read_select ^ read;
      beat_taken <= read;
    end
  end

  // ENTRIES
  // A write always goes to a free entry. Both entries load during reset.
  always_ff @(posedge clk) begin
    if ((write && !write_select) || !rst_n) begin
      outgoing[0] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if ((write && write_select) || !rst_n) begin
      outgoing[1] <= beat;
    end
  end

  assign head = outgoing[read_select];
  assign axis_tdata = head[127:0];
  assign head_full = head[128];
  assign axis_tlast = head[129];
  assign axis_tuser = head[133:130];
  assign axis_tid = head[136:134];
  assign axis_tkeep = {{8{head_full}}, 8'hff};

endmodule
