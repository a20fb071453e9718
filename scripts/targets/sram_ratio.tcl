source $::env(PROJECT_ROOT)/flow/verden_sca/libraries.tcl

set database $::env(TARGETS_DB)
foreach file [list $database $::env(TARGETS_SPEF) {*}$::env(TARGETS_LIBERTY)] {
  if {![file exists $file]} {
    puts stderr "ERROR: no file $file"
    exit 1
  }
}

# LIBRARIES AND LAYOUT
read_kit_liberty SS
foreach file $::env(TARGETS_LIBERTY) {
  read_liberty $file
}
read_db $database

# CONSTRAINTS
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
source $::env(TARGETS_RC)
read_spef $::env(TARGETS_SPEF)

# SRAM ARCS AT THE SS TO TT RATIO
# The macros have typical views only. Their delays and checks are scaled by
# 1.5 in place of the sign-off derate, with the 5% of OCV on top.
set ratio 1.5
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay [expr {$ratio * 0.95}] $sram_cells
set_timing_derate -late -cell_delay [expr {$ratio * 1.05}] $sram_cells
set_timing_derate -early -cell_check $ratio $sram_cells
set_timing_derate -late -cell_check $ratio $sram_cells

set srams [get_cells -filter "ref_name =~ fake*" *]

# SLACK THROUGH THE SRAMS
set out [open $::env(TARGETS_RECORD) w]
puts $out "session sram_ratio SS ratio $ratio"
puts $out "database $database"
puts $out "srams [llength $srams]"
set failed [expr {[llength $srams] != 9}]
foreach {side check} {max setup min hold} {
  foreach {direction option} {read -from write -to} {
    set ends [find_timing_paths $option $srams -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $out "$check $direction none"
      set failed 1
      continue
    }
    set end [lindex $ends 0]
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    puts $out "$check $direction $slack [get_full_name [get_property $end startpoint]] [get_full_name [[$end path] pin]]"
    if {$slack < 0} { set failed 1 }
    report_checks $option $srams -path_delay $side -format full_clock_expanded -digits 1 \
      > [file rootname $::env(TARGETS_RECORD)]_${check}_$direction.rpt
  }
}
puts $out "result [expr {$failed ? "FAIL" : "PASS"}]"
close $out
exit $failed
