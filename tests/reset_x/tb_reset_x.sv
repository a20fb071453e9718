`timescale 1ps/1ps
// Four-state reset testbench of verden_sca: control outputs must be known after the minimum resets.
module tb_reset_x;

  localparam int CLK_LOW = 470;
  localparam int CLK_HIGH = 471;
  localparam int CLK_PERIOD = CLK_LOW + CLK_HIGH;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int PCLK_OFFSET = 2300;          // first pclk rise, apart from any clk edge
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_PERIODS = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_TIMEOUT = 200;           // pclk periods
  localparam int TOP_SIGNALS = 7;             // on clk
  localparam int SLICE_SIGNALS = 4;           // per slice, on clk
  localparam int CORE_SIGNALS = TOP_SIGNALS + 8 * SLICE_SIGNALS;
  localparam int APB_SIGNALS = 2;             // on pclk
  localparam int SIGNALS = CORE_SIGNALS + APB_SIGNALS;
  localparam int READS = 9;

  // ==========================================================================
  // CLOCKS AND PINS
  // ==========================================================================
  // Every input is known from time 0, and both reset pins are low from time 0.

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #PCLK_OFFSET;
    forever begin
      pclk = ~pclk;
      #PCLK_HALF;
    end
  end

  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;

  // Outputs are nets, so that a bad input can force one at the pin
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [256:0] pt_out;
  wire         map_ready;
  wire         axis_tvalid;
  wire [127:0] axis_tdata;
  wire [15:0]  axis_tkeep;
  wire         axis_tlast;
  wire [2:0]   axis_tid;
  wire [3:0]   axis_tuser;
  wire [5:0]   scan_out;

  verden_sca dut (
    .clk (clk), .rst_n (rst_n),
    .smp0_valid (1'b0), .smp0_data ('0), .smp1_valid (1'b0), .smp1_data ('0),
    .smp2_valid (1'b0), .smp2_data ('0), .smp3_valid (1'b0), .smp3_data ('0),
    .smp4_valid (1'b0), .smp4_data ('0), .smp5_valid (1'b0), .smp5_data ('0),
    .smp6_valid (1'b0), .smp6_data ('0), .smp7_valid (1'b0), .smp7_data ('0),
    .sym0_valid (1'b0), .sym0_data ('0), .sym0_sid ('0), .sym0_first (1'b0), .sym0_last (1'b0), .sym0_order ('0),
    .sym1_valid (1'b0), .sym1_data ('0), .sym1_sid ('0), .sym1_first (1'b0), .sym1_last (1'b0), .sym1_order ('0),
    .sym2_valid (1'b0), .sym2_data ('0), .sym2_sid ('0), .sym2_first (1'b0), .sym2_last (1'b0), .sym2_order ('0),
    .sym3_valid (1'b0), .sym3_data ('0), .sym3_sid ('0), .sym3_first (1'b0), .sym3_last (1'b0), .sym3_order ('0),
    .sym4_valid (1'b0), .sym4_data ('0), .sym4_sid ('0), .sym4_first (1'b0), .sym4_last (1'b0), .sym4_order ('0),
    .sym5_valid (1'b0), .sym5_data ('0), .sym5_sid ('0), .sym5_first (1'b0), .sym5_last (1'b0), .sym5_order ('0),
    .sym6_valid (1'b0), .sym6_data ('0), .sym6_sid ('0), .sym6_first (1'b0), .sym6_last (1'b0), .sym6_order ('0),
    .sym7_valid (1'b0), .sym7_data ('0), .sym7_sid ('0), .sym7_first (1'b0), .sym7_last (1'b0), .sym7_order ('0),
    .pt_in ('0), .pt_out (pt_out),
    .map_valid (1'b0), .map_ready (map_ready), .map_data ('0), .map_sync (1'b0),
    .pclk (pclk), .presetn (presetn),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (1'b0),
    .apb_pwdata ('0), .apb_pstrb ('0),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .axis_tvalid (axis_tvalid), .axis_tready (1'b1), .axis_tdata (axis_tdata), .axis_tkeep (axis_tkeep),
    .axis_tlast (axis_tlast), .axis_tid (axis_tid), .axis_tuser (axis_tuser),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // ==========================================================================
  // SLICE PORTS
  // ==========================================================================

  logic [7:0]  slice_rb_valid;
  logic [7:0]  slice_rb_last;
  logic [31:0] slice_rb_user;                 // 4 bits per slice
  logic [7:0]  slice_reg_ack;

`define SLICE_TAP(s) \
  assign slice_rb_valid[s] = dut.u_slice``s.rb_valid; \
  assign slice_rb_last[s] = dut.u_slice``s.rb_last; \
  assign slice_rb_user[4 * s +: 4] = dut.u_slice``s.rb_user; \
  assign slice_reg_ack[s] = dut.u_slice``s.reg_ack;

  `SLICE_TAP(0)
  `SLICE_TAP(1)
  `SLICE_TAP(2)
  `SLICE_TAP(3)
  `SLICE_TAP(4)
  `SLICE_TAP(5)
  `SLICE_TAP(6)
  `SLICE_TAP(7)

  // ==========================================================================
  // X MONITOR
  // ==========================================================================
  // Every signal is looked at in the middle of each cycle of its clock from
  // time 0. Only unknowns after the reset pin of its domain rises count as
  // misses. Earlier ones only set the edge from which it is known.

  string names [SIGNALS];
  int checked [SIGNALS];
  int unknown [SIGNALS];
  int first_unknown_edge [SIGNALS];
  int last_unknown_edge [SIGNALS];
  int clk_edges = 0;
  int pclk_edges = 0;
  int core_release_edge = -1;
  int apb_release_edge = -1;
  int map_ready_rise_edge = -1;

  initial begin
    names[0] = "map_ready";
    names[1] = "axis_tvalid";
    names[2] = "axis_tlast";
    names[3] = "axis_tkeep";
    names[4] = "axis_tid";
    names[5] = "axis_tuser";
    names[6] = "scan_out";
    for (int slice = 0; slice < 8; slice++) begin
      names[TOP_SIGNALS + SLICE_SIGNALS * slice + 0] = $sformatf("slice%0d.rb_valid", slice);
      names[TOP_SIGNALS + SLICE_SIGNALS * slice + 1] = $sformatf("slice%0d.rb_last", slice);
      names[TOP_SIGNALS + SLICE_SIGNALS * slice + 2] = $sformatf("slice%0d.rb_user", slice);
      names[TOP_SIGNALS + SLICE_SIGNALS * slice + 3] = $sformatf("slice%0d.reg_ack", slice);
    end
    names[CORE_SIGNALS + 0] = "apb_pready";
    names[CORE_SIGNALS + 1] = "apb_pslverr";
    for (int index = 0; index < SIGNALS; index++) begin
      first_unknown_edge[index] = -1;
      last_unknown_edge[index] = -1;
    end
  end

  function automatic logic core_unknown(int index);
    int slice;
    case (index)
      0: return $isunknown(map_ready);
      1: return $isunknown(axis_tvalid);
      2: return $isunknown(axis_tlast);
      3: return $isunknown(axis_tkeep);
      4: return $isunknown(axis_tid);
      5: return $isunknown(axis_tuser);
      6: return $isunknown(scan_out);
      default: begin
        slice = (index - TOP_SIGNALS) / SLICE_SIGNALS;
        case ((index - TOP_SIGNALS) % SLICE_SIGNALS)
          0: return $isunknown(slice_rb_valid[slice]);
          1: return $isunknown(slice_rb_last[slice]);
          2: return $isunknown(slice_rb_user[4 * slice +: 4]);
          default: return $isunknown(slice_reg_ack[slice]);
        endcase
      end
    endcase
  endfunction

  task automatic note(int index, logic is_unknown, int edge_number, logic released);
    if (is_unknown) begin
      last_unknown_edge[index] = edge_number;
    end
    if (released) begin
      checked[index]++;
      if (is_unknown) begin
        unknown[index]++;
        if (first_unknown_edge[index] < 0) begin
          first_unknown_edge[index] = edge_number;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
  end

  always @(negedge clk) begin
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      note(index, core_unknown(index), clk_edges, core_release_edge >= 0);
    end
    if (map_ready === 1'b1 && map_ready_rise_edge < 0 && core_release_edge >= 0) begin
      map_ready_rise_edge = clk_edges;
    end
  end

  always @(negedge pclk) begin
    note(CORE_SIGNALS + 0, $isunknown(apb_pready), pclk_edges, apb_release_edge >= 0);
    note(CORE_SIGNALS + 1, $isunknown(apb_pslverr), pclk_edges, apb_release_edge >= 0);
  end

  // ==========================================================================
  // APB READ
  // ==========================================================================
  // Driven at the falling edge of pclk, so the slave sees stable pins.

  logic [15:0] read_address [READS];
  logic [31:0] read_expected [READS];

  task automatic apb_read(int number);
    int waited;
    logic [31:0] data;
    logic error;
    logic answered;
    @(negedge pclk);
    apb_paddr = read_address[number];
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    answered = 1'b0;
    while (!answered && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
      if (apb_pready === 1'b1) begin
        answered = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (answered) begin
      $display("read address=%h rdata=%h expected=%h pslverr=%b periods=%0d",
               read_address[number], data, read_expected[number], error, waited);
    end else begin
      $display("read address=%h timeout periods=%0d", read_address[number], waited);
    end
  endtask

  // ==========================================================================
  // FAULT INJECTION
  // ==========================================================================
  // run.py writes inject.svh: empty, or a force of one signal to X for two
  // pclk periods (the bad input that shows the check failing).

  task automatic inject();
`include "inject.svh"
  endtask

  // ==========================================================================
  // SEQUENCE
  // ==========================================================================

  initial begin
    read_address[0] = 16'h0000;
    read_expected[0] = 32'h5ca00100;         // ID
    for (int slice = 0; slice < 8; slice++) begin
      read_address[slice + 1] = 16'h1000 * (slice + 1) + 16'h000c;
      read_expected[slice + 1] = 32'd256;    // CAPTURE_LENGTH
    end

    // RESETS, EACH FOR ITS MINIMUM LENGTH
    fork
      begin
        #(APB_RESET_PERIODS * PCLK_PERIOD);
        presetn = 1'b1;
        apb_release_edge = pclk_edges;
      end
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_release_edge = clk_edges;
      end
    join
    $display("reset core_low_ps=%0d core_release_edge=%0d apb_low_ps=%0d apb_release_edge=%0d",
             CORE_RESET_CYCLES * CLK_PERIOD, core_release_edge, APB_RESET_PERIODS * PCLK_PERIOD, apb_release_edge);

    // IDLE
    repeat (IDLE_CYCLES / 4) @(negedge clk);
    inject();
    repeat (IDLE_CYCLES - IDLE_CYCLES / 4) @(negedge clk);

    // READS, THEN IDLE AGAIN
    for (int number = 0; number < READS; number++) begin
      apb_read(number);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    report();
    $finish;
  end

  // ==========================================================================
  // REPORT
  // ==========================================================================
  // One line per figure, read by run.py.

  task automatic report();
    $display("map_ready rise_edge=%0d", map_ready_rise_edge);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("signal name=%0s clock=%0s checked=%0d unknown=%0d first_unknown_edge=%0d last_unknown_edge=%0d",
               names[index], index < CORE_SIGNALS ? "clk" : "pclk", checked[index], unknown[index],
               first_unknown_edge[index], last_unknown_edge[index]);
    end
    $display("end clk_edges=%0d pclk_edges=%0d", clk_edges, pclk_edges);
  endtask

endmodule
