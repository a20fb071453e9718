set root [file normalize [file dirname [info script]]/../..]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out [file normalize $::env(FLAT_OUT)]
set slices $::env(FLAT_SLICES)
set allow_missing_spef [expr {[info exists ::env(FLAT_ALLOW_MISSING_SPEF)] && $::env(FLAT_ALLOW_MISSING_SPEF)}]
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 10}]
set corner_tag [dict get {slow SS fast FF} $corner]
set started [clock seconds]
file mkdir $out
set facts [open $out/facts.tsv w]
set failures 0

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc fail {message} {
  puts "FAIL: $message"
  fact fail $message
  incr ::failures
}

proc finish {} {
  fact status [expr {$::failures ? "fail" : "pass"}]
  fact seconds [expr {[clock seconds] - $::started}]
  close $::facts
  exit [expr {$::failures ? 1 : 0}]
}

proc step {name} {
  puts "\n[string toupper $name] ([expr {[clock seconds] - $::started}] s)"
}

proc name {object} {
  expr {$object in {NULL {}} ? "-" : [get_full_name $object]}
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 3}]
suppress_msg 1212

# INPUTS
step inputs
set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)]
set spefs [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)]
set missing_spefs [lmap spef $spefs { if {$spef ne "" && [file exists $spef]} continue; set spef }]
foreach file $inputs {
  if {![file exists $file]} { fail "missing netlist $file" }
}
if {[llength $missing_spefs] && !$allow_missing_spef} {
  foreach spef $missing_spefs { fail "missing parasitics [expr {$spef eq "" ? "(none given)" : $spef}]" }
}
if {$failures} finish

# LIBERTY
# The kit's RVT and LVT views of this corner, as the platform's lists with
# ASAP7_USE_VT = RVT LVT. The SRAMs have a typical view only.
step liberty
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $lib
}

# NETLIST
# The slice is read as a netlist, not as its Liberty view, so every copy is
# timed through its own cells.
step netlist
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch { link_design -no_black_boxes verden_sca } message] || ![sta::network_is_linked]} {
  fail "verden_sca does not link, see the warnings above in sta.log"
  finish
}
set found [lsort [lmap instance [get_cells -filter "ref_name == sca_slice" *] { get_full_name $instance }]]
if {$found ne [lsort $slices]} {
  fail "slice instances in the netlist ($found) differ from the RTL ($slices)"
  finish
}
fact cells [llength [sta::network_leaf_instances]]
puts "[llength [sta::network_leaf_instances]] cells, slices $found"

# PARASITICS
# The top goes first. Its read makes a new network for each top net, which
# would drop the parts that the slice files add below the slice pins.
step parasitics
if {[llength $missing_spefs]} {
  puts "\n*************************************************************************"
  puts "DEVELOPMENT RUN: no parasitics, every net is timed with its pin loads only"
  puts "*************************************************************************\n"
  fact parasitics missing
} else {
  if {[catch { read_spef $::env(FLAT_TOP_SPEF) } message]} {
    fail "parasitics $::env(FLAT_TOP_SPEF) could not be read: $message"
    finish
  }
  foreach instance $slices {
    if {[catch { read_spef -path $instance $::env(FLAT_SLICE_SPEF) } message]} {
      fail "parasitics $::env(FLAT_SLICE_SPEF) could not be read into $instance: $message"
      finish
    }
  }
  fact parasitics read

  # Drivers without a load (tie cells and SRAM outputs left open) have no net
  # in the SPEF and are not counted.
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set section ""
  set unannotated {}
  set partial 0
  set loadless 0
  set found_lines 0
  set file [open $out/annotation.rpt]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      incr found_lines
      if {$section eq "partial"} { set partial $count }
      continue
    }
    set name [string trim $line]
    if {$section ne "none" || $name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "unannotated driver $name not found in the netlist"
      continue
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
    }
    $iterator finish
    if {$loads} { lappend unannotated $name } else { incr loadless }
  }
  if {$found_lines != 2} { fail "report_parasitic_annotation could not be read" }
  puts "unannotated drivers with loads [llength $unannotated], partially annotated $partial, without loads $loadless"
  fact unannotated [llength $unannotated] $partial $loadless
  if {[llength $unannotated] + $partial > $unannotated_limit} {
    fail "[llength $unannotated] unannotated and $partial partially annotated drivers, more than $unannotated_limit (annotation.rpt)"
  }
  if {$failures} finish
}

# CONSTRAINTS
# The top's SDC of the mode as sign-off reads it: from the project's root,
# after the clock tree, so that the port budgets take their reference pin.
# SCAN_EN_FREE belongs to the flow and must not leak in from the environment.
step constraints
unset -nocomplain ::env(SCAN_EN_FREE)
foreach {name value} [list SIGNOFF_CORNER $corner_tag SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
cd $root
if {[catch { uplevel #0 [list source constraints/verden_sca_$mode.sdc] } message]} {
  fail "constraints/verden_sca_$mode.sdc: $message"
  finish
}
if {$ideal_clocks} {
  puts "\n*************************************************************************"
  puts "DEVELOPMENT RUN: ideal clocks, and port budgets from the clock edge"
  puts "*************************************************************************\n"
  fact clocks ideal
} else {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  fact clocks propagated
}
# Sign-off reads its SPEF again at this point, for loads set after an
# arrival was asked for. Both SDCs set their loads first, and a second read of
# the top file would drop the slice parts, so the files are read once.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# The top's SDC has no SRAM, so the slices' SRAM derates are set here as the
# slice's own constraints set them.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
sta::set_gated_clk_checks_enabled 1

# The budgets count from the register nearest the mean clock arrival, which
# flat is taken over the slices' registers as well as the top's.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  puts "budget reference of $clock: $pin_name"
  fact reference $clock $pin_name
}

# SLACK
# The ten worst paths come from one search and are reported in the form of
# report_checks -format full_clock_expanded -fields {slew cap fanout}.
step slack
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 1
sta::set_report_path_no_split 0
foreach {side check} {max setup min hold} {
  set wns [sta::worst_slack_cmd $side]
  if {$wns > 1e10} {
    fail "no constrained $check path"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  puts [format "%-5s WNS %9s ps  TNS %12s ps  %6d violating endpoints" $check [ps $wns] [ps $total] $count]
  fact $check [ps $wns] [ps $total] $count
  if {$wns < 0} { fail "$check slack [ps $wns] ps" }

  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
  foreach end $ends {
    fact path $check [ps [$end slack]] [name [get_property $end startpoint]] [name [[$end path] pin]] \
      [name [get_property $end endpoint_clock]]
  }
  sta::redirect_file_begin $out/$check.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
}

# SLICE BOUNDARY
# Port groups of the slice's own constraints. Every path through a slice pin
# passes the pin's net on the side away from its driver, so the worst slack
# at those leaf pins is the worst slack across the boundary.
step boundary
set groups {
  stream {smp_valid smp_data* sym_valid sym_data* sym_sid* sym_first sym_last sym_order*}
  grant {grant_valid grant_data* grant_sync}
  register_request {reg_req reg_write reg_addr* reg_wdata* reg_strb*}
  register_answer {reg_ack reg_rdata*}
  readback_ready {rb_ready}
  readback {rb_valid rb_data* rb_last rb_user*}
  reset {rst_n}
  test {scan_en test_mode scan_in*}
  scan_out {scan_out*}
}

proc port_group {port} {
  dict for {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $group }
    }
  }
  return ""
}

proc far_pins {instance pin} {
  set inward [expr {[sta::pin_direction $pin] eq "input"}]
  set far {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_load] || [$other is_hierarchical]} continue
    set inside [string match $instance/* [get_full_name $other]]
    if {$inside == $inward} { lappend far $other }
  }
  $iterator finish
  return $far
}

set members {}
foreach instance $slices {
  foreach pin [get_pins $instance/*] {
    set port [$pin port_name]
    if {$port eq "clk"} continue
    set group [port_group $port]
    if {$group eq ""} {
      fail "slice port $instance/$port is in no port group"
      continue
    }
    dict lappend members $instance,$group $pin
  }
}

set crossings [open $out/boundary.rpt w]
puts $crossings [format "%-10s %-17s %10s %10s" instance group setup_ps hold_ps]
foreach side {max min} { set boundary_worst($side) [list 1e30 ""] }
foreach instance $slices {
  foreach side {max min} { set instance_worst($side) [list 1e30 ""] }
  foreach group [dict keys $groups] {
    foreach side {max min} { set group_worst($side) [list 1e30 ""] }
    set pins [expr {[dict exists $members $instance,$group] ? [dict get $members $instance,$group] : {}}]
    foreach pin $pins {
      foreach leaf [far_pins $instance $pin] {
        foreach side {max min} {
          set slack [get_property $leaf slack_$side]
          if {[string is double -strict $slack] && $slack < [lindex $group_worst($side) 0]} {
            set group_worst($side) [list $slack [get_full_name $leaf]]
          }
        }
      }
    }
    foreach side {max min} check {setup hold} {
      lassign $group_worst($side) slack leaf
      if {$leaf eq ""} {
        set column($side) none
        continue
      }
      set column($side) [format %.1f $slack]
      fact boundary $instance $group $check $column($side) $leaf
      if {$slack < [lindex $instance_worst($side) 0]} { set instance_worst($side) $group_worst($side) }
    }
    puts $crossings [format "%-10s %-17s %10s %10s" $instance $group $column(max) $column(min)]
  }
  foreach side {max min} check {setup hold} {
    lassign $instance_worst($side) slack leaf
    if {$leaf eq ""} {
      fail "no constrained $check path across the boundary of $instance"
      continue
    }
    puts [format "%-10s worst %-5s across the boundary %8.1f ps at %s" $instance $check $slack $leaf]
    if {$slack < [lindex $boundary_worst($side) 0]} { set boundary_worst($side) $instance_worst($side) }
  }
}
close $crossings

foreach side {max min} check {setup hold} {
  set leaf [lindex $boundary_worst($side) 1]
  if {$leaf eq ""} continue
  report_checks -path_delay $side -through [get_pins $leaf] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/boundary_$check.rpt
}

# PORT BUDGETS
# The top's side of each slice pin against the slice's budgets, from the mean
# clock arrival over that copy's own registers (Slice port budgets). Inputs
# are read at their loads inside the slice, outputs at their drivers, so the
# short net inside the slice counts on the top's side.
step budgets
set budget_input_late 300.0
set budget_input_early 0.0
set budget_output_late 300.0
set budget_output_early 50.0
set clock [get_clocks clk]
set period [sta::time_sta_ui [$clock period]]
set setup_uncertainty 28.0
set hold_uncertainty 8.0
if {$ideal_clocks} {
  set latencies {}
} else {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
}

proc driver_pin {pin} {
  set iterator [$pin connected_pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && [$other is_leaf]} { set found $other }
  }
  $iterator finish
  return $found
}

proc pin_times {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} { return {} }
    dict set times $property $value
  }
  return $times
}

set budgets [open $out/budgets.rpt w]
puts $budgets [format "%-10s %-17s %8s %12s %12s %12s %12s" instance group mean_ps input_late input_early output_late output_early]
foreach instance $slices {
  set sum 0.0
  set count 0
  if {[dict exists $latencies clk]} {
    dict for {pin corners} [dict get $latencies clk] {
      if {![string match $instance/* [get_full_name $pin]]} continue
      dict for {key seconds} $corners {
        set sum [expr {$sum + [sta::time_sta_ui $seconds]}]
        incr count
      }
    }
  }
  if {!$count} {
    fail "no register clock arrival in $instance for the budgets"
    continue
  }
  set mean [expr {$sum / $count}]
  fact mean $instance [format %.1f $mean]
  foreach group [dict keys $groups] {
    set pins [expr {[dict exists $members $instance,$group] ? [dict get $members $instance,$group] : {}}]
    set worst {}
    foreach pin $pins {
      if {[sta::pin_direction $pin] eq "input"} {
        set leaves [far_pins $instance $pin]
      } else {
        set leaves [driver_pin $pin]
      }
      foreach leaf $leaves {
        set times [pin_times $leaf]
        if {$times eq ""} continue
        dict with times {}
        if {[sta::pin_direction $pin] eq "input"} {
          set arrival_late [expr {max($arrival_max_rise, $arrival_max_fall)}]
          set arrival_early [expr {min($arrival_min_rise, $arrival_min_fall)}]
          set margins [list input_late [expr {$mean + $budget_input_late - $arrival_late}] \
                            input_early [expr {$arrival_early - ($mean + $budget_input_early)}]]
        } else {
          set required_late [expr {min($arrival_max_rise + $slack_max_rise, $arrival_max_fall + $slack_max_fall)}]
          set required_early [expr {max($arrival_min_rise - $slack_min_rise, $arrival_min_fall - $slack_min_fall)}]
          set margins [list output_late [expr {$required_late - ($mean + $period - $budget_output_late - $setup_uncertainty)}] \
                            output_early [expr {$mean + $budget_output_early + $hold_uncertainty - $required_early}]]
        }
        foreach {check margin} $margins {
          if {![dict exists $worst $check] || $margin < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $margin [get_full_name $leaf]]
          }
        }
      }
    }
    set row [format "%-10s %-17s %8.1f" $instance $group $mean]
    foreach check {input_late input_early output_late output_early} {
      if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] margin leaf
        fact budget $instance $group $check [format %.1f $margin] $leaf
        append row [format " %12.1f" $margin]
      } else {
        append row [format " %12s" -]
      }
    }
    puts $budgets $row
  }
}
close $budgets

finish
