# Setup and hold repair, one after the other, each with its own bound. A hold
# buffer that lowers the design's worst setup slack below the margin is taken
# out again, so an endpoint whose pins also carry failing setup paths never
# gains (u_axis_out/beat_taken, -115.7 ps, in a trial of run verden_sca-p7),
# and the repair goes on with the others. On global-route parasitics a pass
# over all failing endpoints went at 20 to 40 iterations a minute, and
# -max_iterations did not end it (1,650 iterations against a bound of 1,500
# in a trial on run slice-r12's views), so there the repair is bounded by
# its passes and its buffers. A stop at the buffer limit (RSZ-0060) keeps
# what was done. The worst endpoints are listed afterwards, so that a repair
# that stops short shows where.
proc sca_repair_timing {setup_iterations hold_bounds} {
  set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_iterations $setup_iterations -verbose
  report_worst_slack -max
  if {[catch {log_cmd repair_timing -hold -hold_margin $hold_margin {*}$hold_bounds -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    utl::warn FLW 974 "Hold repair stopped at its buffer limit: $message"
  }
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}

# The clock network from the clk port down to the registers, gates and slice
# pins: every buffer, inverter and clock gate on it is marked not to be
# touched, so that no repair changes its size or threshold flavor after the
# slices and gates were hung. In a trial of run verden_sca-p7 the repair
# after the tree swapped the trunk's entry, root, west run and 8 of its 32
# tap and chain buffers to LVT, which moved the clock pin of u_slice0 from
# 530.0 to 440.4 ps at SS, and 304 registers that face u_slice0 and u_slice1
# ended 30.1 to 52.3 ps before their slice.
proc sca_clock_dont_touch {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 970 "No clock port $port_name."
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  set marked 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master] || [dict exists $seen [$inst getName]]} {
        continue
      }
      # Only a clock gate's clock input carries the clock on
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set seen [$inst getName] 1
      $inst setDoNotTouch 1
      incr marked
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  utl::info FLW 969 "Clock network of $port_name: $marked buffers, inverters and gates not to be touched."
  return $marked
}
