proc sca_box_um {box unit} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc sca_cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  if {[string match TIE* $name]} {
    return tie
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return flop
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return logic
}

# Box (um) around the macro's signal pins as placed. The kit's macros are
# only placed upright or mirrored, so other orientations are refused.
proc sca_macro_pin_box {inst unit} {
  set master [$inst getMaster]
  set first 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {$first} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set first 0
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set placed [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {
      set box [list $x0 $y0 $x1 $y1]
    }
    MY {
      set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1]
    }
    MX {
      set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]
    }
    R180 {
      set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]]
    }
    default {
      return "unsupported"
    }
  }
  lassign $box x0 y0 x1 y1
  return [format "%.3f %.3f %.3f %.3f" [expr {([$placed xMin] + $x0) / double($unit)}] [expr {([$placed yMin] + $y0) / double($unit)}] \
    [expr {([$placed xMin] + $x1) / double($unit)}] [expr {([$placed yMin] + $y1) / double($unit)}]]
}

# Write the placed design as plain records for scripts/check_floorplan.py:
# one line each, the kind first, lengths in um.
proc sca_write_floorplan_report {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  set out [open $path w]

  puts $out "design [$block getName]"
  puts $out "dbu_per_um $unit"
  puts $out "manufacturing_grid [expr {[$tech getManufacturingGrid] / double($unit)}]"
  puts $out "die [sca_box_um [$block getDieArea] $unit]"
  puts $out "core [sca_box_um [$block getCoreArea] $unit]"

  set area [dict create std 0.0 tap 0.0 macro 0.0 fill 0.0]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [sca_cell_kind $master]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    dict incr counts $kind
    switch $kind {
      macro {
        dict set area macro [expr {[dict get $area macro] + $size}]
        set placed_pins [sca_macro_pin_box $inst $unit]
        puts $out "macro [$inst getName] [$master getName] [sca_box_um [$inst getBBox] $unit] [$inst getOrient] [$inst getPlacementStatus] pins $placed_pins"
      }
      tap {
        dict set area tap [expr {[dict get $area tap] + $size}]
      }
      fill {
        dict set area fill [expr {[dict get $area fill] + $size}]
      }
      default {
        dict set area std [expr {[dict get $area std] + $size}]
      }
    }
    if {$kind ne "macro" && $kind ne "fill"} {
      puts $out "cell [$inst getName] [$master getName] [sca_box_um [$inst getBBox] $unit] [$inst getPlacementStatus]"
    }
  }
  dict for {kind value} $area {
    puts $out "area $kind [format %.3f $value]"
  }
  dict for {kind value} $counts {
    puts $out "count $kind $value"
  }

  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [sca_box_um $box $unit] [$pin getPlacementStatus]"
      }
    }
    if {[$term getBPins] eq ""} {
      puts $out "pin [$term getName] [$term getIoType] [$term getSigType] none 0 0 0 0 NONE"
    }
  }

  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            continue
          }
          puts $out "supply [$net getName] [[$wire getTechLayer] getName] [sca_box_um $wire $unit]"
        }
      }
    }
  }

  # Scan connectivity, so that the chains can be traced from the ports
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set names {}
    foreach pin {SI QN SE} {
      set net [[$inst findITerm $pin] getNet]
      lappend names [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $out "scan [$inst getName] [join $names]"
  }
  foreach inst [$block getInsts] {
    if {[sca_cell_kind [$inst getMaster]] ne "buffer"} {
      continue
    }
    set input -
    set output -
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set input [$net getName]
      } elseif {[$iterm isOutputSignal]} {
        set output [$net getName]
      }
    }
    puts $out "buffer [$inst getName] $input $output"
  }
  foreach term [$block getBTerms] {
    if {[regexp {^scan_(in|out|en)} [$term getName]]} {
      set net [$term getNet]
      puts $out "scan_port [$term getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }

  puts $out "end"
  close $out
}

# Cell counts of a netlist in the session: all cells, and logic cells without
# buffers, ties, taps and fill
proc sca_report_cells {} {
  set counts [dict create]
  set vt [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [sca_cell_kind $master]
    dict incr counts $kind
    if {$kind in {logic flop buffer gate}} {
      regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
      dict incr vt $flavor
    }
  }
  set all 0
  dict for {kind count} $counts {
    incr all $count
    puts "cells $kind $count"
  }
  set logic 0
  foreach kind {logic flop gate} {
    if {[dict exists $counts $kind]} {
      incr logic [dict get $counts $kind]
    }
  }
  puts "cells all $all"
  puts "cells logic_cells $logic"
  dict for {flavor count} $vt {
    puts "vt $flavor $count"
  }
}

# Module path of a pin's instance, cut to depth levels
proc sca_module_of {pin depth} {
  set name [get_full_name $pin]
  set parts [split [string map {\\ ""} $name] "/."]
  if {[llength $parts] <= 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 2) - 1}]] /]
}

# Setup and hold summary of the session's mode, and the worst setup
# endpoints, failing or not, grouped by the modules they start and end in
proc sca_report_timing {out label {endpoints 200}} {
  foreach {side corner} {max slow min slow min fast} {
    set worst [worst_slack -corner $corner -$side]
    set total [total_negative_slack -corner $corner -$side]
    set failing 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      incr failing
    }
    puts $out [format "timing %s %s %s wns_ps %.1f tns_ps %.1f failing %d" $label [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
  }

  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set key "[sca_module_of [get_property $path startpoint] 2] -> [sca_module_of [get_property $path endpoint] 2]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  dict for {key value} $groups {
    lassign $value count slack start end
    puts $out [format "group %s %s worst_ps %.1f paths %d example %s to %s" $label [string map {" " ""} $key] $slack $count $start $end]
  }
}

# Latest input arrival at its register and the earliest and latest output
# arrivals at the ports, against the ideal clock edge
proc sca_report_ports {out label} {
  foreach {what pins side corner} {
    input_setup_slack_ps inputs max slow
    output_latest_ps outputs max slow
    output_earliest_ps outputs min fast
  } {
    if {$pins eq "inputs"} {
      set path [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -corner $corner]
      set value [get_property $path slack]
    } else {
      set path [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner]
      set value [get_property [lindex [get_property $path points] end] arrival]
    }
    puts $out [format "port %s %s %.1f at %s" $label $what $value [get_full_name [get_property $path endpoint]]]
  }
}
