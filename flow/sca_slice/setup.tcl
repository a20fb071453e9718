foreach script [lsort [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl]] {
  source $script
}

# SCAN
set ::sca_scan_chains 4
set ::sca_scan_enable scan_en
set ::sca_scan_in scan_in
set ::sca_scan_out scan_out
set ::sca_scan_exclude {}
set ::sca_scan_band 2.16

# MACROS
set ::sca_bank_master fakeram_256x64
set ::sca_delay_master fakeregfile_64x64
set ::sca_spectrum_master fakeregfile_128x64
set ::sca_readback_master fakeram7_256x32
# Macros sit on the M4 pitch, so that their pins meet the M4 tracks
set ::sca_macro_pitch 0.048
set ::sca_macro_gap 2.0

# GRID
# M5 strap pairs (VSS, then VDD, the first centered on the offset); pins
# keep clear of them
set ::sca_strap_width 0.12
set ::sca_strap_spacing 0.072
set ::sca_strap_pitch 5.4
set ::sca_strap_offset 1.2

# PINS
set ::sca_pin_layer M5
set ::sca_pin_size {0.024 0.192}
set ::sca_pin_clearance 0.1
