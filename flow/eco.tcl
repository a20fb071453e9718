# ECO on the routed database, run after detailed route and fill at either
# level: timing repair on extracted parasitics, the new cells placed, the
# changed nets routed again, and detailed route run once more over the whole
# block, which also takes up the violations that the first detailed route
# left after its last iteration. Reads 5_3_fillcell.odb and writes
# 5_route.odb and 5_route.sdc for the finish stage.
#
# The stage runs in up to four sessions (SCA_ECO_STEP):
# - extract: extracts the routed wires into 5_4_eco_in.spef;
# - repair: reads that SPEF for each corner, repairs, places the new cells,
#   routes the changed nets globally and writes 5_4_eco_repaired.odb;
# - shift: repairs hold once more in the shift mode, when SCA_ECO_SHIFT_SDC
#   names its constraints, and writes 5_4_eco_repaired.odb again (below);
# - route: reads 5_4_eco_repaired.odb and runs detailed route.
# extract_parasitics drops the router's patches from the database in memory
# (below), so no session extracts before it writes. The detailed router runs
# in a session of its own: in run slice-r10, run in the repair session, it
# stopped on pins without access point (DRT-1231) on nets that the repair
# had not touched.
# With SCA_ECO_INPUT, the stage's first two sessions read that database in
# place of 5_3_fillcell.odb: a later round of the stage starts from the route
# of the round before it (SCA_ECO_ROUNDS in the make recipe).
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[env_var_exists_and_non_empty SCA_ECO_INPUT] ? $::env(SCA_ECO_INPUT) : "5_3_fillcell.odb"}]
set repair [expr {![info exists ::env(SCA_ECO_NO_REPAIR)] || !$::env(SCA_ECO_NO_REPAIR)}]
set eco_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
set eco_repaired $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set step [expr {[info exists ::env(SCA_ECO_STEP)] ? $::env(SCA_ECO_STEP) : "repair"}]
if {$step ni {extract repair shift route routed_extract vt}} {
  utl::error FLW 985 "ECO: unknown step $step (extract, repair, shift, route, routed_extract or vt)."
}
set vt_swap [expr {$repair && [env_var_exists_and_non_empty SCA_ECO_VT_SWAP] && $::env(SCA_ECO_VT_SWAP)}]
set routed_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set pass_through [expr {[info exists ::env(SCA_ECO_ROUTE)] && !$::env(SCA_ECO_ROUTE) && !$repair}]
if {$step eq "extract"} {
  file delete -force $eco_spef
  if {$repair} {
    load_design $eco_input 5_1_grt.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_spef
  } else {
    utl::info FLW 996 "ECO without repair: no extraction."
  }
  exit
}
# - routed_extract and vt (SCA_ECO_VT_SWAP): after the route, its wires are
#   extracted in a session of their own, and the next session reads that
#   SPEF for each corner and swaps each cell that drives a net over the
#   slew limit, or has an output pin over it, to the LVT flavor of the same
#   cell. The flavors share their layout, so no wire changes. In run
#   slice-r14 the route from the guides left two pins of
#   u_capture/u_reader over the limit at SS (345.0 and 332.8 ps against 320)
#   on nets that the repair before it had not seen over.
if {$step eq "routed_extract"} {
  file delete -force $routed_spef
  if {$vt_swap} {
    load_design 5_route.odb 5_route.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $routed_spef
  } else {
    utl::info FLW 956 "ECO: no flavor swap after the route."
  }
  exit
}
if {$step eq "vt" && !$vt_swap} {
  utl::info FLW 956 "ECO: no flavor swap after the route."
  exit
}
# - shift (SCA_ECO_SHIFT_SDC): a hold repair of the repaired database in the
#   shift mode, in a session of its own with only the shift constraints
#   read, as sign-off reads each mode. In run verden_sca-p9 sign-off read
#   -33.9 ps of removal in shift from presetn to the APB reset synchronizer,
#   which the functional constraints leave out (their input delay on the
#   reset ports counts from the ideal edge).
if {$step eq "shift"} {
  if {!$repair || ![env_var_exists_and_non_empty SCA_ECO_SHIFT_SDC]} {
    utl::info FLW 957 "ECO: no repair in the shift mode."
    exit
  }
  file copy -force $::env(SCA_ECO_SHIFT_SDC) $::env(RESULTS_DIR)/5_4_eco_shift.sdc
  load_design 5_4_eco_repaired.odb 5_4_eco_shift.sdc
} elseif {$step eq "vt"} {
  load_design 5_route.odb 5_route.sdc
} elseif {$step eq "route"} {
  if {$pass_through} {
    utl::info FLW 984 "ECO without repair and detailed route: nothing to route."
    exit
  }
  load_design 5_4_eco_repaired.odb 5_1_grt.sdc
} else {
  load_design $eco_input 5_1_grt.sdc
}
# The flow's own stages bar DONT_USE_CELLS each in their session. This one
# did not before: run slice-r14's hold repair took 59
# HB4xp67 cells and the top's ECO on run verden_sca-p9 1,076, a flavor that
# the list bars, and one of the top's DRT-1231 pins
# (u_gather_5/g_entry[2].high_q[16]/SE) abutted one of them.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[info exists ::env(SCA_ECO_PRE_TCL)] && $::env(SCA_ECO_PRE_TCL) ne ""} {
  source $::env(SCA_ECO_PRE_TCL)
}
set_propagated_clock [all_clocks]

# extract_parasitics drops the router's patches (minimum-area and end-of-line
# fills) from the database in memory: run slice-r9's sign-off found 15,043
# M2 minimum-area violations and 19 shapes missing from the GDS after this
# stage had written the database after extracting. Every database is
# written here before any extraction.
if {$step eq "repair" && $pass_through} {
  utl::warn FLW 995 "ECO without repair and detailed route: the routed database goes on as it is."
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# PARASITICS FROM THE ROUTED WIRES
# extract_parasitics alone left the worst setup of run slice-r9's final
# database at +99.76 ps, its value without wires: the timer takes the
# extraction only once the SPEF is read back, here for each corner.
proc sca_eco_read_spef {file} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}
# The constraints of the session's mode
set mode_sdc [expr {$step eq "shift" ? $::env(SCA_ECO_SHIFT_SDC) : ([env_var_exists_and_non_empty SCA_FLOW_SDC] ? $::env(SCA_FLOW_SDC) : "")}]
proc sca_eco_read_sdc {} {
  if {$::mode_sdc ne ""} {
    set ::clock_tree_built 1
    source $::mode_sdc
    set_propagated_clock [all_clocks]
  }
}
proc sca_eco_find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set term [string range $name [expr {$split + 1}] end]
  # The timer prints bus brackets bare, and the database may hold them
  # escaped (u_passthrough_north/data_out\[23\]$_DFF_P_ in the top)
  foreach variant [list $inst_name [string map {\\[ [ \\] ]} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $variant]
    if {$inst ne "NULL"} {
      return [$inst findITerm $term]
    }
  }
  return "NULL"
}
proc sca_eco_vt_swap {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [sca_eco_find_iterm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 955 "ECO: no pin $pin in the database."
    }
    if {![$iterm isOutputSignal]} {
      set driver "NULL"
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        utl::warn FLW 954 "ECO: no driver of $pin."
        continue
      }
      set iterm $driver
    }
    dict set drivers [[$iterm getInst] getName] $pin
  }
  set swapped 0
  dict for {name pin} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} flavor]} {
      utl::warn FLW 953 "ECO: $name ($master, over the slew limit at $pin) has no LVT flavor to take."
      continue
    }
    set new [[ord::get_db] findMaster $flavor]
    if {$new eq "NULL" || [$inst isDoNotTouch]} {
      utl::warn FLW 952 "ECO: $name ($master) is not swapped."
      continue
    }
    $inst swapMaster $new
    utl::info FLW 951 "ECO: $name $master to $flavor (slew at $pin)."
    incr swapped
  }
  return $swapped
}
if {$step eq "vt"} {
  if {![file exists $routed_spef]} {
    utl::error FLW 950 "ECO: no extraction $routed_spef of the route."
  }
  sca_eco_read_spef $routed_spef
  sca_eco_read_sdc
  utl::info FLW 949 "ECO: the routed database before the flavor swap"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  set swapped [sca_eco_vt_swap]
  utl::info FLW 948 "ECO: $swapped cells swapped to LVT."
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  # Written before any extraction in this session, with the route's SDC
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$step in {repair shift} && $repair} {
  if {![file exists $eco_spef]} {
    utl::error FLW 997 "ECO: no extraction $eco_spef (the stage's first session writes it)."
  }
  sca_eco_read_spef $eco_spef
  # The port budgets count from the mean register arrival (the project's
  # SDC), which the stage's SDC holds as it was at global route. Read again
  # on the routed clock, as sign-off reads it: on run slice-r13's routed
  # slice the stage's SDC put the worst hold at -0.4 ps, where the SDC read
  # again put it at -12.9 ps (sign-off -8.4 ps), on the sample inputs.
  sca_eco_read_sdc
  utl::info FLW 998 "ECO: timing before repair in the $step session, routed parasitics"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_check_types -max_slew -max_capacitance
}

# REPAIR
# What each net connects and where each cell stands, so that the nets which
# the repair or the legalizer touches lose their old wires and are routed
# again from new guides.
proc sca_eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc sca_eco_unroute_touched {before} {
  lassign $before cells nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      dict set touched $name 1
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $touched $inst_name]} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  utl::info FLW 992 "ECO: [dict size $touched] cells new, moved or resized; wires of $unrouted nets removed."
}

if {$step in {repair shift} && $repair} {
remove_fillers
set before [sca_eco_snapshot]
global_route -start_incremental
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# The ECO's own margins, where the stage should touch fewer endpoints than
# the repairs before routing
if {[env_var_exists_and_non_empty SCA_ECO_SETUP_MARGIN]} {
  set setup_margin $::env(SCA_ECO_SETUP_MARGIN)
}
if {[env_var_exists_and_non_empty SCA_ECO_HOLD_MARGIN]} {
  set hold_margin $::env(SCA_ECO_HOLD_MARGIN)
}
utl::info FLW 964 "ECO margins: setup $setup_margin, hold $hold_margin."
# Clock nets over the slew limit: their drivers go to their loads
# (flow/clock_eco.tcl)
if {$step eq "repair" && [env_var_exists_and_non_empty SCA_ECO_CLOCK_SLEW]} {
  source $::env(PROJECT_ROOT)/flow/lib/clock_balance.tcl
  source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
  sca_clock_slew_move $::env(SCA_ECO_CLOCK_SLEW)
}
# Port registers to the mean register latency (flow/clock_eco.tcl), with
# SCA_PORT_REGISTERS their instance names and SCA_ECO_PORT_LATENCY the
# target's offset before the mean, the tolerance and the window (ps). The
# port budgets count from the mean, so the constraints are read again.
if {$step eq "repair" && [env_var_exists_and_non_empty SCA_ECO_PORT_LATENCY]} {
  source $::env(PROJECT_ROOT)/flow/lib/clock_balance.tcl
  source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
  set stages [sca_port_latency $::env(SCA_PORT_REGISTERS) {*}$::env(SCA_ECO_PORT_LATENCY)]
  utl::info FLW 917 "ECO: $stages delay stages on the clock of the port registers."
  sca_eco_read_sdc
  report_worst_slack -max
  report_worst_slack -min
}
# Slew, capacitance and fanout first: in run slice-r9, 894 pins were over the
# slew limit at SS, and the worst setup path (-709 ps) ran through four nets
# of about 31 fF with slews of 250 to 590 ps.
# Ports that the flow's constraints hold constant (SCA_ECO_FREE_CASE) are
# freed for repair_design, which leaves a constant net unbuffered: in run
# verden_sca-p9 test_mode reached the core reset synchronizer at the middle
# of the spine at 1.101 ns of slew, which sign-off reads. The constraints
# are read again afterwards.
if {$step eq "repair" && (![info exists ::env(SCA_ECO_SETUP_ONLY)] || !$::env(SCA_ECO_SETUP_ONLY))} {
  if {[env_var_exists_and_non_empty SCA_ECO_FREE_CASE]} {
    foreach port $::env(SCA_ECO_FREE_CASE) {
      unset_case_analysis [get_ports $port]
    }
    utl::info FLW 963 "ECO: case analysis off on $::env(SCA_ECO_FREE_CASE) for repair_design."
  }
  # SCA_ECO_SLEW_MARGIN (percent): the repair aims under the limit by that
  # much, since the nets that it splits are timed on estimated wires until
  # they are routed. In the top's second round on run verden_sca-p10's
  # route, nets that the repair had split read up to 497 ps once routed
  # (limit 320 ps), pass-through nets of 150 to 170 um on M3 in the middle
  # channel driven by BUFx2 wire buffers.
  set design_args {}
  if {[env_var_exists_and_non_empty SCA_ECO_SLEW_MARGIN]} {
    lappend design_args -slew_margin $::env(SCA_ECO_SLEW_MARGIN)
  }
  repair_design -verbose {*}$design_args
  if {[env_var_exists_and_non_empty SCA_ECO_FREE_CASE]} {
    sca_eco_read_sdc
  }
}
if {$step eq "repair" && [catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 1000 -verbose} message]} {
  utl::warn FLW 990 "Setup repair stopped: $message"
}
if {![info exists ::env(SCA_ECO_SETUP_ONLY)] || !$::env(SCA_ECO_SETUP_ONLY)} {
  # The hold repair can go on without gain: at global route in run slice-r9
  # it added and removed buffers for over 1,000 of its passes at -70.4 ps,
  # and in that run's first ECO it held at -19.5 ps on one scan input from
  # its 1,000th pass to its 1,730th, when it was stopped; -max_iterations did
  # not bound it. -max_passes bounds it here, and it may not trade setup
  # slack for hold.
  set buffer_percent [expr {[env_var_exists_and_non_empty SCA_ECO_HOLD_BUFFER_PERCENT] ? $::env(SCA_ECO_HOLD_BUFFER_PERCENT) : 5}]
  # SCA_ECO_HOLD_ROUNDS calls of the repair. On run verden_sca-p10's route
  # with the port registers' clocks delayed, the first call stood at -15.9
  # ps on one port input from its 270th iteration on (RSZ-0064, three
  # buffers on the path and 260 ps of setup slack left); a second call
  # from the database that it left took every endpoint to the margin with
  # 424 buffers more (runs/verden_sca-p10-port-latency.rst).
  set rounds [expr {[env_var_exists_and_non_empty SCA_ECO_HOLD_ROUNDS] ? $::env(SCA_ECO_HOLD_ROUNDS) : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -max_passes 100 -verbose} message]} {
      utl::warn FLW 991 "Hold repair stopped: $message"
    }
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 919 [format "ECO: hold after call %d of the repair: %.2f" $round $worst_hold]
    if {$worst_hold >= $hold_margin} {
      break
    }
  }
  utl::info FLW 961 "ECO: timing after repair"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance
}
detailed_placement
sca_eco_unroute_touched $before
global_route -end_incremental
check_placement
# Access points again for the changed placement, as the flow's global route
# stage computes them before it routes. On run slice-r12's and run
# slice-r13's repaired slices the detailed route stopped in its second
# iteration on the scan enable of a flop beside the new cells (DRT-1231),
# with the access points of the first global route still in the database.
set pin_access_args {}
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend pin_access_args -db_process_node $::env(dbProcessNode)
}
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend pin_access_args $option $::env($variable)
  }
}
log_cmd pin_access {*}$pin_access_args
} elseif {$step eq "repair"} {
  utl::warn FLW 994 "ECO without repair (SCA_ECO_NO_REPAIR): detailed route only."
}

# The repaired database, before detailed route, for the next session
if {$step in {repair shift}} {
  orfs_write_db $eco_repaired
  exit
}

# DETAILED ROUTE
# With SCA_ECO_REROUTE_ALL, every signal net loses its wires and the router
# routes the whole block again from the global route's guides, as the first
# detailed route did. In run slice-r10 the router's first iteration after the
# repair worked over the whole slice anyway (13,029 violations, as many as
# the first detailed route's), so routing from the guides costs about the
# same and starts from no wire that the repair left out of step.
if {[env_var_exists_and_non_empty SCA_ECO_REROUTE_ALL] && $::env(SCA_ECO_REROUTE_ALL)} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 983 "ECO: wires of all $unrouted routed signal nets removed; detailed route from the guides."
}

# With SCA_ECO_CLEAR_NDR, the clock nets lose the tree's non-default rules
# before the route, and the router holds them to the LEF's spacing, as
# sign-off's routing check does. On run slice-r13's repaired slice the
# router, reading the routed clock wires with their rules, found 731 metal
# spacing violations between clock nets and the rails on M1 and M2 where
# the first route had left none, and held them from its fourth iteration to
# its twentieth (runs/slice-r13.rst). The wires stay where they were.
if {$step eq "route" && [env_var_exists_and_non_empty SCA_ECO_CLEAR_NDR] && $::env(SCA_ECO_CLEAR_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 960 "ECO: non-default rules taken off $cleared nets before detailed route."
}

# Nets named in SCA_ECO_UNROUTE_NETS lose their wires and are routed again:
# sign-off's routing check found one M3 corner spacing between two nets of
# run verden_sca-p9 that the detailed router had not reported.
if {$step eq "route" && [env_var_exists_and_non_empty SCA_ECO_UNROUTE_NETS]} {
  foreach name $::env(SCA_ECO_UNROUTE_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 959 "ECO: no net $name to route again."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 958 "ECO: wires of $::env(SCA_ECO_UNROUTE_NETS) removed."
}

# In run slice-r10 the first detailed route after the repair stopped eight
# minutes in with DRT-1231 on one pin that had no access point
# (u_spectrum/u_twiddle2/u_real/stored[29]/SE). Each such stop is read from
# this session's log; the wires of every net on the instances named there
# are removed, and detailed route runs again, at most SCA_ECO_RETRIES times.
proc sca_eco_no_access_instances {log offset} {
  set found {}
  if {![file exists $log]} {
    return $found
  }
  set channel [open $log r]
  seek $channel $offset
  foreach line [split [read $channel] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend found [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
  }
  close $channel
  return [lsort -unique $found]
}

proc sca_eco_unroute_instances {names} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach name $names {
    set inst "NULL"
    foreach variant [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
      set inst [$block findInst $variant]
      if {$inst ne "NULL"} {
        break
      }
    }
    if {$inst eq "NULL"} {
      utl::error FLW 988 "ECO: no instance $name in the database."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  utl::info FLW 987 "ECO: wires of $unrouted nets on [llength $names] instances without pin access removed."
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty SCA_ECO_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(SCA_ECO_END_ITERATION)
}
set retries [expr {[env_var_exists_and_non_empty SCA_ECO_RETRIES] ? $::env(SCA_ECO_RETRIES) : 0}]
set session_log $::env(LOG_DIR)/[expr {[env_var_exists_and_non_empty RUN_LOG_NAME_STEM] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco_route"}].log
# The loop ends on a flag: with a break in it, this session's script ended
# with "invoked break outside of a loop" once its database was written
# (run slice-r14).
set attempt 0
set routed 0
while {!$routed} {
  set offset [expr {[file exists $session_log] ? [file size $session_log] : 0}]
  if {![catch {log_cmd detailed_route {*}$arguments} message]} {
    set routed 1
  } else {
    set names [sca_eco_no_access_instances $session_log $offset]
    if {$attempt >= $retries || ![llength $names]} {
      error "ECO detailed route stopped: $message"
    }
    utl::warn FLW 986 "ECO: detailed route stopped ($message) on [llength $names] instances without pin access; attempt [expr {$attempt + 2}] follows."
    sca_eco_unroute_instances $names
    incr attempt
  }
}
if {![design_is_routed]} {
  error "Design has unrouted nets after the ECO."
}

# Fill goes in after detailed route, as in the flow's own route stage.
if {$repair && [env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE ECO (after the database is written)
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
