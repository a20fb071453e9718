{
  "top": "sca_slice",
  "files": [
    "rtl/lib/sca_clock_gate.sv",
    "rtl/lib/sca_regfile_128x64.sv",
    "rtl/lib/sca_regfile_64x64.sv",
    "rtl/lib/sca_reset_sync.sv",
    "rtl/lib/sca_sram_256x32.sv",
    "rtl/lib/sca_sram_256x64.sv",
    "rtl/lib/sca_sync.sv",
    "rtl/slice/sca_burst.sv",
    "rtl/slice/sca_burst_points.sv",
    "rtl/slice/sca_burst_power.sv",
    "rtl/slice/sca_burst_records.sv",
    "rtl/slice/sca_burst_sender.sv",
    "rtl/slice/sca_burst_square.sv",
    "rtl/slice/sca_burst_tracker.sv",
    "rtl/slice/sca_capture.sv",
    "rtl/slice/sca_capture_banks.sv",
    "rtl/slice/sca_capture_feed.sv",
    "rtl/slice/sca_capture_packet.sv",
    "rtl/slice/sca_capture_reader.sv",
    "rtl/slice/sca_capture_writer.sv",
    "rtl/slice/sca_fft_adder.sv",
    "rtl/slice/sca_fft_csa.sv",
    "rtl/slice/sca_fft_delay.sv",
    "rtl/slice/sca_fft_delay_pair.sv",
    "rtl/slice/sca_fft_delay_word.sv",
    "rtl/slice/sca_fft_product.sv",
    "rtl/slice/sca_fft_stage.sv",
    "rtl/slice/sca_fft_twiddle.sv",
    "rtl/slice/sca_fft_twiddle_rom_16.sv",
    "rtl/slice/sca_fft_twiddle_rom_256.sv",
    "rtl/slice/sca_fft_twiddle_rom_64.sv",
    "rtl/slice/sca_readback.sv",
    "rtl/slice/sca_slice.sv",
    "rtl/slice/sca_slice_registers.sv",
    "rtl/slice/sca_spectrum.sv",
    "rtl/slice/sca_spectrum_power.sv",
    "rtl/slice/sca_spectrum_snapshot.sv",
    "rtl/slice/sca_spectrum_update.sv",
    "rtl/slice/sca_spectrum_window.sv",
    "rtl/slice/sca_spectrum_window_rom.sv",
    "rtl/slice/sca_trigger.sv",
    "rtl/slice/sca_trigger_entries.sv",
    "rtl/slice/sca_trigger_match.sv",
    "rtl/slice/sca_trigger_queue.sv",
    "rtl/slice/sca_trigger_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "verden_sca_tb",
    "files": [
      "rtl/top/sca_top_apb.sv",
      "rtl/top/sca_top_apb_core.sv",
      "rtl/top/sca_top_axis_out.sv",
      "rtl/top/sca_top_gather.sv",
      "rtl/top/sca_top_grant_column.sv",
      "rtl/top/sca_top_grant_input.sv",
      "rtl/top/sca_top_merge_column.sv",
      "rtl/top/sca_top_merge_west.sv",
      "rtl/top/sca_top_pass_station.sv",
      "rtl/top/sca_top_reg_column.sv",
      "rtl/top/sca_top_reg_fabric.sv",
      "rtl/top/sca_top_reset_stage.sv",
      "rtl/top/sca_top_station.sv",
      "rtl/top/verden_sca.sv",
      "sim/models/fakeram_256x64.sv",
      "sim/models/fakeram7_256x32.sv",
      "sim/models/fakeregfile_64x64.sv",
      "sim/models/fakeregfile_128x64.sv",
      "tb/sca_tb_pkg.sv",
      "tb/sca_tb_apb_master.sv",
      "tb/sca_tb_stream_monitor.sv",
      "tb/sca_tb_passthrough.sv",
      "tb/verden_sca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=apb_resets +seed=3",
      "+test=trigger +seed=4",
      "+test=timebase +seed=5",
      "+test=burst +seed=6",
      "+test=spectrum +seed=7",
      "+test=registers +seed=8",
      "+test=readback +seed=9",
      "+test=spectrum_pause +seed=10",
      "+test=grant_reach +seed=11",
      "+test=window_pause +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/capture.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
