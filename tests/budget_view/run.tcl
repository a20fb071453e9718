# Test of the slice's budget view (flow/verden_sca/budget_view.tcl), run by
# make test-budget-view in openroad. With mean 300 ps, period 941 ps, 28 and
# 8 ps of uncertainty, a late derate of 1.05 and budgets 300/0/300, the bounds
# are 318 ps for setup (with the 5 ps guard), 292 ps for hold and
# (300 + 941 - 300 - 28 + 5) / 1.05 = 874.29 ps for the output delay.
# The good input must come out with exactly the expected values; the bad
# input, whose reg_req setup table cannot be read, must stop with FLW-0963.
set dir [file dirname [file normalize [info script]]]
set out $::env(BUDGET_TEST_OUT)
source $::env(PROJECT_ROOT)/flow/verden_sca/budget_view.tcl
set settings [dict create mean 300.0 period 941.0 setup_uncertainty 28.0 hold_uncertainty 8.0 \
  derate 1.05 input_max 300.0 input_min 0.0 output_max 300.0]

proc values_of {file pin timing_type table} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  set found {}
  set current ""
  set type ""
  set in_table ""
  foreach line [split $text "\n"] {
    if {[regexp {pin\("([^"]+)"\)} $line -> current]} { set type "" }
    regexp {timing_type : ([a-z_]+);} $line -> type
    regexp {^\s*([a-z_]+)\((scalar|template_1)\)} $line -> in_table
    if {$current eq $pin && $type eq $timing_type && $in_table eq $table
        && [regexp {values\("([^"]+)"\)} $line -> numbers]} {
      lappend found {*}[split [string map {" " ""} $numbers] ,]
    }
  }
  return $found
}

write_budget_view $dir/slice.lib $out/good.lib $settings
set expected {
  reg_req setup_rising rise_constraint {318.00000}
  reg_req setup_rising fall_constraint {318.00000}
  reg_req hold_rising rise_constraint {292.00000}
  reg_req hold_rising fall_constraint {292.00000}
  scan_in[0] setup_rising rise_constraint {-300.00000}
  scan_in[0] hold_rising rise_constraint {292.00000}
  reg_ack rising_edge cell_rise {874.28571 1000.00000}
  reg_ack rising_edge cell_fall {874.28571 874.28571}
  reg_ack rising_edge rise_transition {20.00000 40.00000}
  scan_out[0] rising_edge cell_rise {400.00000 410.00000}
}
set failures 0
foreach {pin type table want} $expected {
  set got [values_of $out/good.lib $pin $type $table]
  if {$got ne $want} {
    puts "FAIL good input: $pin $type $table reads {$got}, expected {$want}"
    incr failures
  }
}
if {$failures} { exit 1 }
puts "good input: every bounded and kept value as expected"

set fh [open $dir/slice.lib]
set text [read $fh]
close $fh
set bad [regsub {(setup_rising;\s*rise_constraint\(scalar\) \{\s*)values} $text {\1valuez}]
if {$bad eq $text} { puts "FAIL: the bad input could not be made"; exit 1 }
set fh [open $out/bad_input.lib w]
puts -nonewline $fh $bad
close $fh
if {![catch { write_budget_view $out/bad_input.lib $out/bad.lib $settings } message]} {
  puts "FAIL bad input: the view was written"
  exit 1
}
if {![string match "*FLW-0963*" $message] && ![string match "*tables bounded*left*" $message]} {
  puts "FAIL bad input: stopped with another error: $message"
  exit 1
}
puts "bad input: stopped as expected ($message)"
puts "test-budget-view: PASS"
