set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# A spine station drives the slice pin over 150 um of M5. The wire is an
# Elmore delay from the platform's M5 resistance and capacitance.
set wire_um 150
set m5_ohm_per_um 19.3005
set m5_ff_per_um 0.171593

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
}

set netlist $::env(SCA_BUDGET_DIR)/station.v
file mkdir $::env(SCA_BUDGET_DIR)
set out [open $netlist w]
puts $out "module station (input clk, input d, input from_slice, output pin, output q_capture);
  wire q;
  SDFHx2_ASAP7_75t_R u_station (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
  BUFx4_ASAP7_75t_R u_driver (.A(q), .Y(pin));
  SDFHx2_ASAP7_75t_R u_capture (.CLK(clk), .D(from_slice), .SE(1'b0), .SI(1'b0), .QN(q_capture));
endmodule"
close $out
read_verilog $netlist
link_design station

create_clock -name clk -period 941 [get_ports clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_input_delay 0 -clock clk [get_ports {d from_slice}]
set port_buffer_ff [get_property [lindex [get_lib_pins */BUFx4_ASAP7_75t_R/A] 0] capacitance]
set wire_ff [expr {$wire_um * $m5_ff_per_um}]
set_load [expr {$wire_ff + $port_buffer_ff}] [get_ports pin]
set_output_delay 0 -clock clk [get_ports pin]

# Elmore delay of the wire in ps (kohm x fF), with the late derate
set wire_ps [expr {1.05 * $wire_um * $m5_ohm_per_um / 1000.0 * ($wire_ff / 2.0 + $port_buffer_ff)}]

foreach {corner side} {slow max fast min} {
  set path [find_timing_paths -to [get_ports pin] -path_delay $side -corner $corner]
  set slack [get_property $path slack]
  # The output delay is 0, so the arrival is the period less the setup slack, or the hold slack
  set gates_ps [expr {$side eq "max" ? 941 - $slack : $slack}]
  puts [format "station %s %s gates_ps %.1f wire_ps %.1f total_ps %.1f" $corner $side $gates_ps $wire_ps \
    [expr {$gates_ps + ($side eq "max" ? $wire_ps : 0.0)}]]
}
# Setup of a station that captures a slice output
foreach {corner side} {slow max fast min} {
  set path [find_timing_paths -from [get_ports from_slice] -path_delay $side -corner $corner]
  set slack [get_property $path slack]
  # The input arrives at 0, so the setup is the period less the slack, the hold the negated slack
  set check [expr {$side eq "max" ? 941 - $slack : -$slack}]
  puts [format "capture %s %s %s_ps %.1f" $corner $side [expr {$side eq "max" ? "setup" : "hold"}] $check]
}
puts [format "wire_um %d wire_ff %.2f port_buffer_ff %.3f" $wire_um $wire_ff $port_buffer_ff]
