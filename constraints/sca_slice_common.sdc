# Read alone by the flow, this file times the functional clock with scan_en
# and test_mode free, so that the flow also repairs hold on the shift paths.
if {![info exists mode_period]} {
  set mode_period 941
}

# CLOCK
create_clock -name clk -period $mode_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical Liberty view, so their arcs get 10%.
# Checks are derated too: the early factor scales the hold checks, so it is
# 1.10 like the late one for setup.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port is registered in the spine a short distance away. The
# budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set spine_clock [at_mean_arrival clk]
set input_max 300
set input_min 0
set output_max 300
# The top's capture stations need the outputs held 50 ps past the mean edge
set output_min -50

# Samples and symbols
set stream_inputs [get_ports {smp_valid smp_data* sym_valid sym_data* sym_sid* sym_first sym_last sym_order*}]
set_input_delay {*}$spine_clock -max $input_max $stream_inputs
set_input_delay {*}$spine_clock -min $input_min $stream_inputs

# Grants and the time-base pulse
set grant_inputs [get_ports {grant_valid grant_data* grant_sync}]
set_input_delay {*}$spine_clock -max $input_max $grant_inputs
set_input_delay {*}$spine_clock -min $input_min $grant_inputs

# Register access
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_strb*}]
set_input_delay {*}$spine_clock -max $input_max $register_inputs
set_input_delay {*}$spine_clock -min $input_min $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$spine_clock -max $output_max $register_outputs
set_output_delay {*}$spine_clock -min $output_min $register_outputs

# Readback stream
set_input_delay {*}$spine_clock -max $input_max [get_ports rb_ready]
set_input_delay {*}$spine_clock -min $input_min [get_ports rb_ready]
set readback_outputs [get_ports {rb_valid rb_data* rb_last rb_user*}]
set_output_delay {*}$spine_clock -max $output_max $readback_outputs
set_output_delay {*}$spine_clock -min $output_min $readback_outputs

# Reset from the top's reset pipeline
set_input_delay {*}$spine_clock -max $input_max [get_ports rst_n]
set_input_delay {*}$spine_clock -min $input_min [get_ports rst_n]

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$spine_clock -max $input_max $test_inputs
set_input_delay {*}$spine_clock -min $input_min $test_inputs
set_output_delay {*}$spine_clock -max $output_max [get_ports scan_out*]
set_output_delay {*}$spine_clock -min $output_min [get_ports scan_out*]
