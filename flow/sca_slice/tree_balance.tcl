# Report of the clock balance on the slice's tree database (4_1_cts_tree.odb,
# after the balance and before the repair), at SS with placement parasitics:
# the spread of all register clock pins, and for each clock gate the arrival
# at its clock pin and the mean at its registers against the ungated
# registers' mean. Writes SCA_TREE_REPORT.
# SCA_TREE_STAGE names another database (5_1_grt: its SDC and global-route
# parasitics are read).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SCA_TREE_STAGE)] ? $::env(SCA_TREE_STAGE) : "4_1_cts_tree"}]
load_design $stage.odb $stage.sdc
source $::env(PROJECT_ROOT)/flow/sca_slice/setup.tcl
set_propagated_clock [all_clocks]
if {$stage eq "5_1_grt"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set corner slow
set target [sca_mean_arrival [sca_register_pins_below [$block findNet clk]] $corner]
if {$target eq ""} {
  utl::error FLW 970 "No ungated register arrival on $corner."
}
set report [open $::env(SCA_TREE_REPORT) w]
puts $report [format "target %.1f ps (mean of the ungated registers at SS, %s)" $target $stage]
set times {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [sca_is_gate $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set time [sca_tree_arrival [sca_sta_pin $clock] $corner]
  if {$time ne ""} { lappend times $time }
}
set times [lsort -real $times]
set n [llength $times]
if {!$n} {
  utl::error FLW 973 "No register clock arrival on $corner."
}
set sum 0.0
foreach t $times { set sum [expr {$sum + $t}] }
puts $report [format "registers %d: min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f ps" $n [lindex $times 0] \
  [lindex $times [expr {$n / 100}]] [expr {$sum / $n}] [lindex $times [expr {$n - 1 - $n / 100}]] [lindex $times end]]
puts $report [format "%-72s %5s %7s %7s %7s" gate registers own below miss]
set count 0
set late 0
set early 0
foreach inst [$block getInsts] {
  if {![sca_is_gate [$inst getMaster]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set registers [sca_register_pins_below $output]
  set own [sca_tree_arrival [sca_sta_pin [$inst findITerm CLK]] $corner]
  set below [sca_mean_arrival $registers $corner]
  if {$own eq "" || $below eq ""} {
    utl::error FLW 972 "No clock arrival at [$inst getName]."
  }
  set miss [expr {$below - $target}]
  if {$miss > 20} { incr late }
  if {$miss < -20} { incr early }
  puts $report [format "%-72s %5d %7.1f %7.1f %7.1f" [$inst getName] [llength $registers] $own $below $miss]
  incr count
}
puts $report "gates $count, $late more than 20 ps late, $early more than 20 ps early"
close $report
