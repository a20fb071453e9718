proc sca_um {value} {
  set block [ord::get_db_block]
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

proc sca_snap {value grid} {
  return [expr {round(floor($value / double($grid) + 1e-9) * $grid * 1000.0) / 1000.0}]
}

proc sca_snap_up {value grid} {
  return [expr {round(ceil($value / double($grid) - 1e-9) * $grid * 1000.0) / 1000.0}]
}

# Instances of one macro master, sorted by name so that the order follows the
# RTL's indices
proc sca_find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend result [lindex $item 1]
  }
  return $result
}

proc sca_master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "Macro master $master_name is not loaded."
  }
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Place a macro with its lower left corner at x y (um) and fix it there
proc sca_place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [sca_um $x] [sca_um $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 911 "Placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient."
}

proc sca_expect_count {insts count what} {
  if {[llength $insts] != $count} {
    utl::error FLW 912 "Expected $count $what, found [llength $insts]."
  }
}

# Free M5 tracks along the north edge between two x limits (um), leaving out
# the spans in blocked, a list of {from to} in um
proc sca_pin_tracks {from to offset pitch blocked} {
  set tracks {}
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  for {set i $first} {$offset + $i * $pitch <= $to} {incr i} {
    set x [expr {$offset + $i * $pitch}]
    set free 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [expr {round($x * 1000.0) / 1000.0}]
    }
  }
  return $tracks
}

# Place the ports in the order given on evenly spread tracks out of the list
proc sca_place_pin_row {ports tracks layer y size} {
  set count [llength $ports]
  set available [llength $tracks]
  if {$count > $available} {
    utl::error FLW 913 "$count pins need more than the $available free tracks."
  }
  set index 0
  foreach port $ports {
    set track [expr {$count == 1 ? $available / 2 : int($index * ($available - 1) / double($count - 1))}]
    place_pin -pin_name $port -layer $layer -location [list [lindex $tracks $track] $y] \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names of a group in the order written, buses from bit 0 up
proc sca_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        lappend matched $name
      }
    }
    if {$matched eq ""} {
      utl::error FLW 914 "No port matches $pattern."
    }
    set names [concat $names [lsort -dictionary $matched]]
  }
  return $names
}
