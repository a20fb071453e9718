# Clock gates on a trunk of their own.
#
# flow/lib/clock_balance.tcl hangs each clock gate on a net of the register
# tree, so a gate can only start at the arrival of one of the tree's levels.
# On the slice of run slice-r16 (159 gates) those levels lay at 133, 230 to
# 238, 306 to 318 and 366 to 432 ps at SS, with placement parasitics, while
# the gates needed about 190 ps; the 172 hung buffers sat on the root's net
# and the four nets below it (27 to 30 each), and slowed the ungated
# registers from 307.8 to 392.6 ps. The registers then spread from 325.8 to
# 496.2 ps, 67 gates more than 20 ps late and 24 more than 20 ps early
# (make tree-balance-slice).
#
# Here the gates leave the register tree. The register tree moves behind
# three delay stages (BUFx12 beside the root buffer), since a gate's own clock
# pin and subtree take longer than the registers' last levels. The gates
# hang on a trunk from the root buffer's net: a buffer for each quadrant of
# the gates (halfway to their centroid) and a buffer for each cluster of
# about twelve gates within it. Each gate then gets a chain of BUFx2 delay
# buffers at its clock pin, set in passes so that the mean arrival at its
# registers meets the ungated registers' mean. The SRAM clock pins stay on
# the register tree, hung as before (sca_hang_loads, sca_refine_tree) ahead
# of the trunk. Timing must be loaded with propagated clocks.
#
# Trials on run slice-r16's placement, tree database before the repair, SS,
# placement parasitics:
# - clusters fed from the root buffer's net through long wires read 137 to
#   279 ps of slew at the cluster buffers, and the gates came up to 65 ps
#   late;
# - one delay stage before the register tree left 84 gates late by up to
#   61 ps after the first pass; moving late gates onto the trunk's or the
#   quadrant's net loaded those nets and made more gates late (up to 116
#   ps);
# - three stages: registers 407.7 to 463.0 ps from the 1st to the 99th
#   percentile (361.8 to 474.1 ps in all), gates -20.9 to +31.3 ps from the
#   ungated mean, 390 delay buffers.
set ::sca_trunk_master BUFx12_ASAP7_75t_R
set ::sca_trunk_delay_master BUFx2_ASAP7_75t_R
set ::sca_trunk_cluster_size 12
set ::sca_trunk_register_stages 3
set ::sca_trunk_step 20.0
# A gate within this much of the target is left alone.
set ::sca_trunk_tolerance 10.0
set ::sca_trunk_passes 6

proc sca_trunk_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Could not create $name."
  }
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

# k-means on the gate locations; returns a list of {x y members}
proc sca_trunk_cluster {points k} {
  set n [llength $points]
  if {$n < $k} {
    set k $n
  }
  set centers {}
  for {set i 0} {$i < $k} {incr i} {
    lassign [lindex $points [expr {$i * $n / $k}]] x y
    lappend centers [list $x $y]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $k {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centers $i] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set new {}
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $members $i]
      if {![llength $group]} {
        lappend new [lindex $centers $i]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach m $group {
        lassign [lindex $points $m] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend new [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set centers $new
  }
  set clusters {}
  for {set i 0} {$i < $k} {incr i} {
    if {[llength [lindex $members $i]]} {
      lappend clusters [concat [lindex $centers $i] [list [lindex $members $i]]]
    }
  }
  return $clusters
}

# Mean arrival at the registers below a gate instance
proc sca_trunk_gate_arrival {gate corner} {
  return [sca_mean_arrival [sca_register_pins_below [[$gate findITerm GCLK] getNet]] $corner]
}

# The delay chain of a gate, input side first
proc sca_trunk_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "*_gate_delay*" [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc sca_trunk_balance {root_name corner} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 941 "No clock net $root_name."
  }
  set ungated [sca_register_pins_below $root]
  set target [sca_mean_arrival $ungated $corner]
  if {$target eq ""} {
    utl::error FLW 942 "No ungated register below $root_name has a clock arrival on $corner."
  }
  utl::info FLW 943 [format "Ungated registers below %s: %d, mean %.1f ps on %s." \
    $root_name [llength $ungated] $target $corner]

  # SRAM clock pins on the register tree, as before
  set srams {}
  set gates {}
  foreach item [sca_ungated_nets $root_name] {
    lassign $item net driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[sca_is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend gates $inst
        }
      } elseif {[$master isBlock]} {
        lappend srams [list $iterm 0.0]
      }
    }
  }
  sca_hang_loads $root_name $corner $srams $target "SRAM clock pins" 1
  global_connect
  detailed_placement
  for {set pass 1} {$pass <= 3} {incr pass} {
    sca_refine_tree $root_name $corner $pass
    detailed_placement
  }

  # The root's first buffer and its net
  set root_buffer ""
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && [sca_is_clock_buffer [[$iterm getInst] getMaster]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq ""} {
    utl::error FLW 944 "No buffer on $root_name to hang the trunk on."
  }
  lassign [$root_buffer getLocation] root_x root_y
  set trunk_net [[$root_buffer findITerm Y] getNet]

  # The register tree moves behind a delay stage of its own, so that the
  # gates, whose own clock pin and subtree take longer than the registers'
  # last levels, can meet it.
  set register_loads {}
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend register_loads $iterm
    }
  }
  set register_net $trunk_net
  for {set i 0} {$i < $::sca_trunk_register_stages} {incr i} {
    lassign [sca_trunk_buffer $block $::sca_trunk_master clk_register_delay_$i $register_net $root_x $root_y] \
      delay delay_net
    foreach iterm $register_loads {
      $iterm disconnect
      $iterm connect $delay_net
    }
    set register_net $delay_net
  }

  # Gates: a buffer for each quadrant (by the median of the gates' places),
  # and a buffer for each cluster within it
  set points {}
  foreach gate $gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    lappend points [list $x $y]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set mid_x [lindex $xs [expr {[llength $xs] / 2}]]
  set mid_y [lindex $ys [expr {[llength $ys] / 2}]]
  set quadrants [dict create]
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend quadrants [expr {($x >= $mid_x) + 2 * ($y >= $mid_y)}] $index
    incr index
  }
  set cluster_count 0
  dict for {quadrant members} $quadrants {
    set sub {}
    set sx 0.0
    set sy 0.0
    foreach m $members {
      lappend sub [lindex $points $m]
      set sx [expr {$sx + [lindex $points $m 0]}]
      set sy [expr {$sy + [lindex $points $m 1]}]
    }
    set qx [expr {($sx / [llength $members] + $root_x) / 2.0}]
    set qy [expr {($sy / [llength $members] + $root_y) / 2.0}]
    lassign [sca_trunk_buffer $block $::sca_trunk_master clk_gate_quadrant_$quadrant $trunk_net $qx $qy] \
      quadrant_inst quadrant_net
    set clusters [sca_trunk_cluster $sub [expr {max(1, int(ceil([llength $members] / double($::sca_trunk_cluster_size))))}]]
    foreach cluster $clusters {
      lassign $cluster cx cy local
      lassign [sca_trunk_buffer $block $::sca_trunk_master clk_gate_cluster_$cluster_count $quadrant_net $cx $cy] \
        cluster_inst cluster_net
      foreach l $local {
        set clock [[lindex $gates [lindex $members $l]] findITerm CLK]
        $clock disconnect
        $clock connect $cluster_net
      }
      incr cluster_count
    }
  }
  global_connect
  detailed_placement
  utl::info FLW 945 [format "%d clock gates on %d quadrants and %d clusters; %d delay stages before the register tree." \
    [llength $gates] [dict size $quadrants] $cluster_count $::sca_trunk_register_stages]

  # Delay chains, set in passes
  for {set pass 1} {$pass <= $::sca_trunk_passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [sca_mean_arrival [sca_register_pins_below $root] $corner]
    set added 0
    set removed 0
    set worst 0.0
    set late 0
    foreach gate $gates {
      set achieved [sca_trunk_gate_arrival $gate $corner]
      if {$achieved eq ""} {
        continue
      }
      set error [expr {$achieved - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $::sca_trunk_tolerance} {
        continue
      }
      set chain [sca_trunk_chain $gate]
      set clock [$gate findITerm CLK]
      lassign [$clock getAvgXY] found x y
      set name [regsub -all {\W} [$gate getName] _]
      if {$error < 0} {
        set count [expr {max(1, int(round(-$error / $::sca_trunk_step)))}]
        for {set i 0} {$i < $count} {incr i} {
          set input [$clock getNet]
          set k [llength $chain]
          while {[$block findInst ${name}_gate_delay$k] ne "NULL"} {
            incr k
          }
          $clock disconnect
          lassign [sca_trunk_buffer $block $::sca_trunk_delay_master ${name}_gate_delay$k $input $x $y] delay delay_net
          $clock connect $delay_net
          lappend chain $delay
          incr added
        }
      } elseif {![llength $chain]} {
        incr late
      } else {
        set count [expr {int(round($error / $::sca_trunk_step))}]
        for {set i 0} {$i < $count && [llength $chain] > 0} {incr i} {
          set last [lindex $chain end]
          set input [[$last findITerm A] getNet]
          set output [[$last findITerm Y] getNet]
          $clock disconnect
          odb::dbInst_destroy $last
          odb::dbNet_destroy $output
          $clock connect $input
          set chain [lrange $chain 0 end-1]
          incr removed
        }
      }
    }
    global_connect
    detailed_placement
    utl::info FLW 946 [format "Trunk pass %d: target %.1f ps, largest miss %.1f ps, %d delay buffers added, %d removed, %d gates late with no delay to take out." \
      $pass $target $worst $added $removed $late]
  }
  estimate_parasitics -placement
}
