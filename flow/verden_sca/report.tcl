# Cells, utilization and slack of a placed top, with the functional
# constraints as sign-off reads them.
source $::env(PROJECT_ROOT)/flow/verden_sca/libraries.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
define_corners slow fast
read_kit_liberty SS slow
read_kit_liberty FF fast
read_liberty -corner slow $::env(SLICE_VIEWS)/sca_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/sca_slice_fast.lib
read_db $::env(TOP_DB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(PROJECT_ROOT)/flow/verden_sca/rc.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/verden_sca_func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# CELLS
puts "\nCELLS"
sca_report_cells

# UTILIZATION
# Standard cells by the zone that holds their centre, against the rows there
set south_top 0
set north_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] eq "R0"} {
      set south_bottom [[$inst getBBox] yMin]
      set south_top [[$inst getBBox] yMax]
    } else {
      set north_bottom [[$inst getBBox] yMin]
      set north_top [[$inst getBBox] yMax]
    }
  }
}
set core [$block getCoreArea]
set zones [list south_strip [$core yMin] $south_bottom south_row $south_bottom $south_top \
  spine $south_top $north_bottom north_row $north_bottom $north_top north_strip $north_top [$core yMax]]

foreach {zone bottom top} $zones {
  set row_area($zone) 0.0
  set cell_area($zone) 0.0
  set cell_count($zone) 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {zone bottom top} $zones {
    set overlap [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
    if {$overlap > 0} {
      set row_area($zone) [expr {$row_area($zone) + [um [$box dx]] * [um $overlap]}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {zone bottom top} $zones {
    if {$y >= $bottom && $y < $top} {
      set cell_area($zone) [expr {$cell_area($zone) + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cell_count($zone)
    }
  }
}
puts "\nUTILIZATION"
puts [format "%-12s %7s %10s %10s %6s" zone cells cell_um2 row_um2 util]
foreach {zone bottom top} $zones {
  set utilization [expr {$row_area($zone) > 0 ? 100.0 * $cell_area($zone) / $row_area($zone) : 0.0}]
  puts [format "%-12s %7d %10.1f %10.1f %5.1f%%" $zone $cell_count($zone) $cell_area($zone) \
    $row_area($zone) $utilization]
}

puts "\nREGIONS"
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  set outside 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      incr outside
    }
  }
  set box_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  puts [format "%-22s %6d cells %8.1f um2 in %8.1f um2 %5.1f%%  outside %d" [$group getName] \
    [llength [$group getInsts]] $area $box_area [expr {100.0 * $area / $box_area}] $outside]
}

# SCAN HOPS
# Distance from each scan flop to the cell that drives its scan input
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lassign [$inst getLocation] flop_x flop_y
      lappend hops [um [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
    }
  }
}
set hops [lsort -real -decreasing $hops]
set long 0
foreach hop $hops {
  if {$hop > 100} {
    incr long
  }
}
puts "\nSCAN HOPS"
puts [format "%d hops, longest %.1f um, %d over 100 um" [llength $hops] [lindex $hops 0] $long]

# TIMING
puts "\nTIMING (estimated placement parasitics, ideal clocks)"
sca_report_timing stdout func
report_checks -path_delay max -corner slow -format end -group_path_count 20
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
