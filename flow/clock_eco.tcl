# Clock-net slew repair on a routed database, for the ECO stage.
#
# In run slice-r9's sign-off, 150 clock pins read more than the 60 ps
# clock-slew limit at TT (up to 190 ps), all on leaf nets of gated subtrees
# and on the single-load nets from a gate's own buffer to the gate. Their
# drivers stood up to 25 um beside the sinks' box (a column of leaf buffers
# at x = 138.3 um for the gated trees of u_burst, a row at the die's south
# edge for u_capture/u_reader), so each net ran a long wire from one side.
# Here the buffer that drives such a net moves to the centroid of its loads;
# the legalizer then places it, and the ECO routes both its nets again.
#
# Timing must be loaded with propagated clocks and the routed parasitics, and
# flow/lib/clock_balance.tcl sourced (sca_sta_pin).

# Largest slew over the loads of a database net, over the loaded corners, in
# the session's time unit.
proc sca_clock_net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sca_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Move every clock buffer whose output net has a load over limit (in the
# session's time unit) to the centroid of the net's loads, if that lies more
# than min_move um away. Returns the number of buffers moved.
proc sca_clock_slew_move {limit {min_move 3.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set slew [sca_clock_net_load_slew $net]
    if {$slew <= $limit} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $loads]
    set master [$inst getMaster]
    set cx [expr {round($sx / $n - [$master getWidth] / 2.0)}]
    set cy [expr {round($sy / $n - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] ox oy
    set distance [expr {(abs($cx - $ox) + abs($cy - $oy)) / double($dbu)}]
    if {$distance < $min_move} {
      continue
    }
    utl::info FLW 980 [format "clock slew: %s (%s, %d loads, %.1f ps) moved %.1f um to its loads" \
      [$inst getName] [$net getName] $n $slew $distance]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 981 "clock slew: $moved clock buffers moved to their loads."
  return $moved
}
