// Sample index, MAP time base and the lagging count used by the window-open checks.
module sca_trigger_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sync,
  output logic [31:0] sample_count,
  output logic [31:0] sync_index,
  output logic [31:0] map_count,
  output logic        base_valid,
  output logic [31:0] reference_count
);

  // SAMPLE INDEX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
    end else begin
      sample_count <= sample_count + {31'd0, sample_valid};
    end
  end

  // MAP TIME
  // The sample in the cycle of the pulse, or the next valid one, gets MAP time 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_index <= 32'd0;
      map_count <= 32'd0;
      base_valid <= 1'b0;
    end else if (sync) begin
      sync_index <= sample_count;
      map_count <= {31'd0, sample_valid};
      base_valid <= 1'b1;
    end else begin
      map_count <= map_count + {31'd0, sample_valid};
    end
  end

  // REFERENCE COUNT
  // Samples up to and including cycle X - 5 of an open decision X, so that
  // the queue's age refers to the newest sample that has arrived, also when
  // cycle X - 5 holds none.
  logic [2:0] valid_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= 3'd0;
      reference_count <= 32'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], sample_valid};
      reference_count <= reference_count + {31'd0, valid_delay[2]};
    end
  end

endmodule
