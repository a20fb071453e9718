# Flop names of the kit: the plain flop and its scan twin of the same drive
proc sca_scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc sca_is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc sca_is_flop {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return [regexp {^(DFF|SDF)} [$master getName]]
    }
  }
  return 0
}

# Swap every plain flop for its scan twin and tie its scan enable to the
# enable port. odb refuses swapMaster between cells with different pin counts,
# so each flop is rebuilt under its own name with the same connections.
proc sca_scan_swap {enable_port {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    utl::error FLW 901 "Scan enable port $enable_port is missing or unconnected."
  }
  set enable_net [$enable_term getNet]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![sca_is_flop $master]} {
      continue
    }
    set name [$inst getName]
    if {[sca_is_excluded $name $exclude]} {
      incr kept
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      continue
    }
    set twin_name [sca_scan_twin [$master getName]]
    if {$twin_name eq ""} {
      utl::error FLW 902 "Flop $name is a [$master getName], which has no scan twin."
    }
    set twin [$db findMaster $twin_name]

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placement [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$placement ne "NONE" && $placement ne "UNPLACED"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $placement
    }
    incr swapped
  }
  utl::info FLW 903 "Swapped $swapped flops for scan flops, left $kept out."
  return $swapped
}

proc sca_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine over horizontal bands, from the north edge down
# (descending) or from the south edge up (ascending).
proc sca_serpentine {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign [sca_center $flop] x y
    set row [expr {$y / $band}]
    if {$descending} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $flop]
  }
  set ordered {}
  set previous ""
  set run {}
  foreach item [lsort -integer -index 0 $keyed] {
    set row [lindex $item 0]
    if {$row ne $previous && $run ne ""} {
      lappend ordered $run
      set run {}
    }
    set previous $row
    lappend run $item
  }
  if {$run ne ""} {
    lappend ordered $run
  }
  set result {}
  set eastward 1
  foreach run $ordered {
    set sorted [lsort -integer -index 1 -[expr {$eastward ? "increasing" : "decreasing"}] $run]
    foreach item $sorted {
      lappend result [lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $result
}

proc sca_port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 905 "Scan port $name is missing."
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc sca_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hand an output port that the RTL ties low over to a new driver, and remove
# the tie cell once it drives nothing else.
proc sca_move_output {block port net} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    utl::error FLW 906 "Scan port $port is missing."
  }
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old
  }
}

# Stitch the placed scan flops into chains by location. The core is cut into
# one vertical stripe a chain with equal flop counts. Each chain starts at the
# north edge, runs down the west half of its stripe and back up the east
# half, so that both ends lie near the pins. Stripes go to the chains west to
# east.
proc sca_scan_stitch {chains in_bus out_bus band_um {exclude {}}} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]

  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[sca_is_excluded [$inst getName] $exclude]} {
      continue
    }
    if {![$inst isPlaced]} {
      utl::error FLW 904 "Scan flop [$inst getName] is not placed."
    }
    lappend keyed [list [lindex [sca_center $inst] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  if {$total < 2 * $chains} {
    utl::error FLW 907 "Only $total scan flops for $chains chains."
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west {}
    foreach item [lrange $keyed $first [expr {$middle - 1}]] {
      lappend west [lindex $item 1]
    }
    set east {}
    foreach item [lrange $keyed $middle $last] {
      lappend east [lindex $item 1]
    }
    set order [concat [sca_serpentine $west $band 1] [sca_serpentine $east $band 0]]

    # A chain must not end on a flop whose output already drives a port
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [llength [[sca_output_net $block [lindex $order $end] QN] getBTerms]] > 0} {
      incr end -1
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

    set previous [sca_port_net $block "$in_bus\[$chain\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [sca_output_net $block $flop QN]
    }
    sca_move_output $block "$out_bus\[$chain\]" $previous
    lappend lengths [llength $order]
  }
  utl::info FLW 908 "Stitched $total scan flops into $chains chains of [join $lengths {, }]."
  return $lengths
}
