# SRAM clock pins hang on the register tree, not on a macro tree of their own.
# Before the tree is built they are taken off the clock net, and the net's
# name is kept on the instance so that a later session can find it. After the
# tree, each pin joins the leaf net whose driver is nearest.

proc sca_sram_clock_detach {{pins {clk rclk wclk}}} {
  set block [ord::get_db_block]
  set detached 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      odb::dbStringProperty_create $inst "sca_clock_$pin" [[$iterm getNet] getName]
      $iterm disconnect
      incr detached
    }
  }
  utl::info FLW 930 "Took $detached SRAM clock pins off the clock net."
  return $detached
}

# Nets of the ungated tree below a root net, reached through buffers and
# inverters only, that clock flops. Nets behind a clock gate are left out.
proc sca_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    return {}
  }
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
        incr sinks
      }
      if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc sca_sram_clock_attach {{pins {clk rclk wclk}}} {
  set block [ord::get_db_block]
  set attached 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $pins {
      set property [odb::dbStringProperty_find $inst "sca_clock_$pin"]
      if {$property eq "NULL"} {
        continue
      }
      set root [$property getValue]
      set leaves [sca_leaf_nets $root]
      if {$leaves eq ""} {
        utl::error FLW 931 "No register clock net for [$inst getName]/$pin."
      }
      set iterm [$inst findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf net driver
        if {$driver eq ""} {
          set best $net
          break
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      $iterm connect $best
      odb::dbProperty_destroy $property
      incr attached
    }
  }
  utl::info FLW 932 "Hung $attached SRAM clock pins on the register tree."
  return $attached
}
