source $::env(PROJECT_ROOT)/flow/sca_slice/setup.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set left [expr {[$core xMin] / double($unit)}]
set bottom [expr {[$core yMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]
set core_height [expr {[$core dy] / double($unit)}]
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
set die_top [expr {[$die yMax] / double($unit)}]

# CAPTURE BANKS
# Two mirrored pairs along the south edge, the pins of each pair facing the
# channel between them. The backs of the inner two meet in the middle.
set banks [sca_find_macros $::sca_bank_master]
sca_expect_count $banks 4 "capture banks"
lassign [sca_master_size $::sca_bank_master] bank_width bank_height
set channel [sca_snap [expr {($core_width - 4 * $bank_width) / 2}] 0.054]
set bank_y [sca_snap_up $bottom $::sca_macro_pitch]
sca_place_macro [lindex $banks 0] $left $bank_y MY
sca_place_macro [lindex $banks 1] [expr {$left + $bank_width + $channel}] $bank_y R0
sca_place_macro [lindex $banks 2] [expr {$left + 2 * $bank_width + $channel}] $bank_y MY
sca_place_macro [lindex $banks 3] [expr {$right - $bank_width}] $bank_y R0

# FFT DELAY MEMORIES
# Stacked on the west edge above the first bank, pins to the east
set stack_bottom [sca_snap_up [expr {$bank_y + $bank_height + $::sca_macro_gap}] $::sca_macro_pitch]
set delays [sca_find_macros $::sca_delay_master]
sca_expect_count $delays 2 "FFT delay memories"
lassign [sca_master_size $::sca_delay_master] delay_width delay_height
set y $stack_bottom
foreach memory $delays {
  sca_place_macro $memory $left $y MY
  set y [sca_snap_up [expr {$y + $delay_height + $::sca_macro_gap}] $::sca_macro_pitch]
}
set y_delays_top $y

# AVERAGE AND PEAK MEMORIES
# Stacked on the east edge above the last bank, pins to the west
set spectra [sca_find_macros $::sca_spectrum_master]
sca_expect_count $spectra 2 "spectrum memories"
lassign [sca_master_size $::sca_spectrum_master] spectrum_width spectrum_height
set y $stack_bottom
foreach memory $spectra {
  if {$y + $spectrum_height > $top} {
    utl::error FLW 921 "The spectrum memories do not fit on the east edge."
  }
  sca_place_macro $memory [expr {$right - $spectrum_width}] $y R0
  set y [sca_snap_up [expr {$y + $spectrum_height + $::sca_macro_gap}] $::sca_macro_pitch]
}

# READBACK MEMORY
# On the west edge above the FFT delay memories, pins to the east. In run
# slice-r12 it stood against the north edge in the east half, a wall of
# 42 um from the top edge through the region of u_burst/u_records, whose
# gated clock subtrees then ran round its south end (runs/slice-r12.rst).
set readback [sca_find_macros $::sca_readback_master]
sca_expect_count $readback 1 "readback memories"
lassign [sca_master_size $::sca_readback_master] readback_width readback_height
set readback_x $left
set readback_y [sca_snap [expr {$top - $readback_height}] $::sca_macro_pitch]
if {$readback_y < $y_delays_top} {
  utl::error FLW 922 "The readback memory does not fit above the FFT delay memories."
}
sca_place_macro [lindex $readback 0] $readback_x $readback_y MY

# PINS
# All pins on the north edge, on M5 tracks clear of the supply straps and of
# the readback memory. Register access, grants and test sit west of the clock,
# samples, symbols and readback east of it.
set blocked [list [list [expr {$readback_x - 1.0}] [expr {$readback_x + $readback_width + 1.0}]]]
# The grid centers the pair's first strap on the offset, so a pair spans
# from half a strap width before it. Run slice-r12 counted the span from the
# offset itself, and three pins stood 36 nm from a strap's edge, where
# detailed route left three spacing violations on M5.
for {set x [expr {$left + $::sca_strap_offset - $::sca_strap_width / 2}]} {$x < $right} {set x [expr {$x + $::sca_strap_pitch}]} {
  lappend blocked [list [expr {$x - $::sca_pin_clearance}] \
    [expr {$x + 2 * $::sca_strap_width + $::sca_strap_spacing + $::sca_pin_clearance}]]
}
set middle [expr {$left + $core_width / 2}]
set west_tracks [sca_pin_tracks [expr {$left + 1.0}] [expr {$middle - 1.0}] 0.012 0.048 $blocked]
set east_tracks [sca_pin_tracks [expr {$middle + 1.0}] [expr {$right - 1.0}] 0.012 0.048 $blocked]
set clock_tracks [sca_pin_tracks [expr {$middle - 1.0}] [expr {$middle + 1.0}] 0.012 0.048 $blocked]

set west_ports [sca_port_names {scan_en test_mode scan_in scan_out rst_n grant_valid grant_sync grant_data reg_req reg_write reg_addr reg_strb reg_wdata reg_ack reg_rdata}]
set east_ports [sca_port_names {smp_valid smp_data sym_valid sym_first sym_last sym_order sym_sid sym_data rb_valid rb_ready rb_last rb_user rb_data}]
sca_place_pin_row $west_ports $west_tracks $::sca_pin_layer $die_top $::sca_pin_size
sca_place_pin_row clk $clock_tracks $::sca_pin_layer $die_top $::sca_pin_size
sca_place_pin_row $east_ports $east_tracks $::sca_pin_layer $die_top $::sca_pin_size

set placed [expr {[llength $west_ports] + [llength $east_ports] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 922 "Placed $placed pins of [llength [$block getBTerms]] ports."
}

# SCAN FLOPS
sca_scan_swap $::sca_scan_enable $::sca_scan_exclude
