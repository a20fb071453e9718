# Budget view of the slice for the top's flow (Slice port budgets).
#
# The slice's timing view carries the slice's own side of every port path, so
# that a flow timing the top through it repairs only whole paths, and leaves
# the top's side of a pin anywhere that the slice's slack allows. The budget
# view is the same Liberty with each budgeted port's arc made no looser than
# the budget:
#
# - an input's setup check requires the pin to settle input_max after the
#   mean register clock, and its hold check holds it until input_min after it;
# - an output's clock-to-pin delay is the latest that the budget lets the
#   slice change the pin, period - output_max - setup uncertainty after the
#   mean register clock.
#
# An arc of the slice that is tighter than its budget keeps its value, so the
# view never times a path looser than the slice as built. The top's flow
# (floorplan to finish) reads this view; its sign-off, flat timing and every
# check outside the flow read the slice's own view.
#
# An output's arc serves the early analysis as well, where its bound reads as
# a hold that the top's side always meets. The slice holds its outputs to the
# early budget by its own hold repair (Slice port budgets), and sign-off and
# the flat run time those paths through the slice's own view.
#
# The scan groups keep the slice's own arcs but for the early input budget of
# scan_in. Their budgets cannot both hold on a hop between two slices: the
# late output budget leaves the top 300 ps after scan_out, while the next
# slice's scan_in may take 613 ps of the same cycle (Slice port budgets,
# Inside and outside shares), and the chip's scan_in pins arrive 470 ps after
# the mean edge by the top's own constraints. The functional mode holds
# scan_en and test_mode, so they keep the slice's arcs as well.
#
# Called in the view session of one corner after write_timing_model, with the
# slice's SDC read and the clocks propagated, so that mean_clock_arrival gives
# the slice's own mean register latency at this corner (0 before the tree).

namespace eval budget_view {
  variable late_and_early {smp_valid smp_data sym_valid sym_data sym_sid sym_first sym_last sym_order
    grant_valid grant_data grant_sync reg_req reg_write reg_addr reg_wdata reg_strb rb_ready rst_n}
  variable early_only {scan_in}
  variable outputs {reg_ack reg_rdata rb_valid rb_data rb_last rb_user}
  # A little of the pin's net lies inside the slice, before its port buffer
  # or after its output driver, where the flat run reads the budgets.
  variable guard 5.0
  # The tables bounded, by kind of pin and check; each one met must be bounded.
  variable tables {late_and_early,setup_rising,rise_constraint late_and_early,setup_rising,fall_constraint
    late_and_early,hold_rising,rise_constraint late_and_early,hold_rising,fall_constraint
    early_only,hold_rising,rise_constraint early_only,hold_rising,fall_constraint
    output,rising_edge,cell_rise output,rising_edge,cell_fall}
}

proc budget_view::bound_values {line bound} {
  set out ""
  set rest $line
  while {[regexp -indices {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $rest range]} {
    lassign $range from to
    set number [string range $rest $from $to]
    append out [string range $rest 0 [expr {$from - 1}]]
    append out [format %.5f [expr {max($number, $bound)}]]
    set rest [string range $rest [expr {$to + 1}] end]
  }
  return "$out$rest"
}

# settings: a dict of mean (the slice's mean register latency), period,
# setup_uncertainty, hold_uncertainty, derate (late, cell delays), input_max,
# input_min and output_max, in the Liberty's time unit (ps)
proc write_budget_view {source target settings} {
  dict with settings {}
  set guard $budget_view::guard

  # Setup check at the pin: the top requires the pin at the clock pin's
  # arrival + period - setup uncertainty - the check's value.
  set setup_bound [expr {$period - $setup_uncertainty - ($mean + $input_max) + $guard}]
  # Hold check: the top requires the pin held to the clock pin's arrival +
  # hold uncertainty + the check's value.
  set hold_bound [expr {$mean + $input_min - $hold_uncertainty}]
  # Clock-to-pin delay, which the top derates late
  set output_bound [expr {($mean + $period - $output_max - $setup_uncertainty + $guard) / $derate}]
  utl::info FLW 962 [format "Budget view: mean register latency %.1f ps; input setup at least %.1f ps, hold at least %.1f ps; output delay at least %.1f ps" \
    $mean $setup_bound $hold_bound $output_bound]

  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set kind ""
  set timing_type ""
  set table ""
  set in_values 0
  array set bounded {}
  array set seen {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([A-Za-z_0-9]+)(\[[0-9]+\])?"?\)\s*\{} $line -> base bit]} {
      set pin $base$bit
      if {$base in $budget_view::late_and_early} {
        set kind late_and_early
      } elseif {$base in $budget_view::early_only} {
        set kind early_only
      } elseif {$base in $budget_view::outputs} {
        set kind output
      } else {
        set kind ""
      }
      set timing_type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> timing_type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
      if {"$kind,$timing_type,$table" in $budget_view::tables} {
        set seen($pin,$timing_type,$table) 1
      }
    }
    set bound ""
    if {$kind ne "" && [regexp {values\s*\(} $line]} {
      set in_values 1
    }
    if {$in_values} {
      switch -- "$kind,$timing_type,$table" {
        late_and_early,setup_rising,rise_constraint -
        late_and_early,setup_rising,fall_constraint { set bound $setup_bound }
        late_and_early,hold_rising,rise_constraint -
        late_and_early,hold_rising,fall_constraint -
        early_only,hold_rising,rise_constraint -
        early_only,hold_rising,fall_constraint { set bound $hold_bound }
        output,rising_edge,cell_rise -
        output,rising_edge,cell_fall { set bound $output_bound }
      }
      if {$bound ne ""} {
        set line [budget_view::bound_values $line $bound]
        set bounded($pin,$timing_type,$table) 1
      }
      if {[string match "*)*" $line]} { set in_values 0 }
    }
    lappend out $line
  }

  # Every arc of a budgeted pin must have been bounded. A pin that the slice
  # leaves without an arc (an input that reaches no register, an output tied
  # to a constant) has nothing to bound, and is named in the log.
  set missing {}
  set unbound {}
  set count 0
  foreach key [array names seen] {
    if {[info exists bounded($key)]} { incr count } else { lappend missing $key }
  }
  foreach line $lines {
    if {![regexp {^\s*pin\("?([A-Za-z_0-9]+)(\[[0-9]+\])?"?\)\s*\{} $line -> base bit]} continue
    set checks {}
    if {$base in $budget_view::late_and_early} { set checks {setup_rising hold_rising} }
    if {$base in $budget_view::early_only} { set checks {hold_rising} }
    if {$base in $budget_view::outputs} { set checks {rising_edge} }
    foreach check $checks {
      set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $base$bit],$check,*
      if {![llength [array names seen $pattern]]} { lappend unbound $base$bit/$check }
    }
  }
  if {[llength $missing] || !$count} {
    utl::error FLW 963 "Budget view: $count tables bounded, [llength $missing] left: [lrange [lsort $missing] 0 9]"
  }
  if {[llength $unbound]} {
    utl::info FLW 965 "Budget view: no arc in the slice's view at [llength $unbound] budgeted checks of pins: [lsort $unbound]"
  }
  set text [join $out "\n"]
  set text [regsub {library\s*\(\s*"?([A-Za-z_0-9]+)"?\s*\)} $text {library (\1_budget)}]
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 964 "Budget view: $count tables bounded, written to $target"
}
