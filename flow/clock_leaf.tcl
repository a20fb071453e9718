# Registers hung on a branch net of the clock tree go to the nearest leaf net.
#
# The tree builder can hang a register on a net that drives leaf buffers, so
# that the register's clock arrives one buffer stage before the others and
# at the end of a branch wire. In run slice-r20, u_readback/rb_data[30]
# (a readback port register) sat on clknet_3_7__leaf_clk, among fifteen leaf
# buffers, 18 um from its driver: sign-off read its clock 50.0 ps before
# the mean register arrival at SS (port skew 49.94 ps against 47.05 ps) and
# 72.8 ps of slew at its clock pin at TT (limit 60 ps).
#
# Sourced as the ECO stage's SCA_ECO_PRE_TCL in rounds after the first (make
# recipe of the ECO stage); it acts in the repair session only, before the
# repair snapshots the nets, and the round then routes every signal net
# again from the guides. A branch net is a clock net whose loads include a
# buffer that itself drives register clock pins. Each register on a branch
# net moves to the output net of the nearest such buffer on the same net.

proc sca_leaf_drives_registers {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isClocked] && [[[$load getInst] getMaster] isSequential]} {
        return $net
      }
    }
  }
  return ""
}

proc sca_leaf_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isClocked] && [$master isSequential]} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set leaf_net [sca_leaf_drives_registers $inst]
        if {$leaf_net ne ""} {
          lappend leaves [list $inst $leaf_net]
        }
      }
    }
    if {[llength $leaves] == 0 || [llength $registers] == 0} {
      continue
    }
    foreach iterm $registers {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net [lindex $best 1]
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
      utl::info FLW 931 [format "clock leaf: %s/%s moved from %s to %s (leaf buffer %s, %.1f um away)" \
        [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$leaf_net getName] \
        [[lindex $best 0] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
  utl::info FLW 932 "clock leaf: $moved register clock pins moved from branch nets to leaf nets."
  return $moved
}

if {$::step eq "repair"} {
  sca_leaf_sinks
}
