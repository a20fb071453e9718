# Views of the slice for the top, from its routed database and parasitics, or
# from its placed database with placement parasitics.
# One session writes one corner's Liberty, so that no corner's delays leak into
# another's view. The slow session also writes the LEF.
set corner $::env(SLICE_VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(SLICE_DB)

# LIBERTY OF THIS CORNER
source $::env(PROJECT_ROOT)/flow/verden_sca/libraries.tcl
read_kit_liberty $corner_tag

# The SRAMs have a typical view only, which every corner reads.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINTS
# The views are written without the ports' driving cell, which would otherwise
# count into every arc. The slice's own SDC is read with it set aside.
# Once the slice has its tree, the port budgets count from the mean register
# arrival. Routed parasitics are read again after the constraints, since the
# port loads that they set are otherwise timed wrongly.
set spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : ""}]
set ::clock_tree_built $::env(SLICE_TREE)
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
# The budget view below takes the clock uncertainty and the late cell derate
# from the same file.
rename set_clock_uncertainty set_clock_uncertainty_kept
proc set_clock_uncertainty {args} {
  foreach side {setup hold} {
    set at [lsearch -exact $args -$side]
    if {$at >= 0} { set ::budget_uncertainty($side) [lindex $args [expr {$at + 1}]] }
  }
  uplevel 1 [list set_clock_uncertainty_kept {*}$args]
}
rename set_timing_derate set_timing_derate_kept
proc set_timing_derate {args} {
  if {[lsearch -exact $args -late] >= 0 && [lsearch -exact $args -cell_delay] >= 0
      && [string is double -strict [lindex $args end]]} {
    set ::budget_late_derate [lindex $args end]
  }
  uplevel 1 [list set_timing_derate_kept {*}$args]
}
source $::env(SLICE_SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell
rename set_clock_uncertainty {}
rename set_clock_uncertainty_kept set_clock_uncertainty
rename set_timing_derate {}
rename set_timing_derate_kept set_timing_derate

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $views
write_timing_model -library_name sca_slice_$corner $views/sca_slice_$corner.lib
source $::env(PROJECT_ROOT)/flow/verden_sca/budget_view.tcl
write_budget_view $views/sca_slice_$corner.lib $views/sca_slice_${corner}_budget.lib \
  [dict create mean [mean_clock_arrival clk] period $mode_period \
     setup_uncertainty $budget_uncertainty(setup) hold_uncertainty $budget_uncertainty(hold) \
     derate $budget_late_derate input_max $input_max input_min $input_min output_max $output_max]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sca_slice.lef

  # The bloated obstructions follow the routed wires, whose lowest edge moved
  # with each route of the slice (0.247, 0.067 and 0.031 um in runs
  # slice-r8, slice-r9 and slice-r11), so that a top built on one route failed
  # the macro check against the next. Every obstruction covers the die.
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($unit)}] \
    [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
  set file [open $views/sca_slice.lef]
  set lines [split [read $file] "\n"]
  close $file
  set in_obs 0
  set rects 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr rects
    }
    lappend out $line
  }
  if {!$rects} {
    utl::error FLW 960 "The slice abstract has no obstruction to set to the die."
  }
  set file [open $views/sca_slice.lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  utl::info FLW 961 "$rects obstructions of the slice abstract set to the die, $outline"
}
