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
proc sca_clock_net_load_slew {net {clock_pins_only 0}} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]
        || ($clock_pins_only && [[$iterm getMTerm] getSigType] ne "CLOCK")} {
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

# Drive strengths of the kit's buffers, weakest first, for the upsizing below
set ::sca_clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# The buffer of the same flavor whose drive is at least twice that of master,
# or "" if there is none
proc sca_clock_stronger_buffer {master} {
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[RLS]+)$} $master -> size suffix]} {
    return ""
  }
  set index [lsearch -exact $::sca_clock_buffer_sizes $size]
  if {$index < 0} {
    return ""
  }
  regexp {x([0-9]+)} $size -> strength
  foreach candidate [lrange $::sca_clock_buffer_sizes [expr {$index + 1}] end] {
    regexp {x([0-9]+)} $candidate -> candidate_strength
    if {$candidate_strength >= 2 * $strength && [[ord::get_db] findMaster $candidate$suffix] ne "NULL"} {
      return $candidate$suffix
    }
  }
  return ""
}

# Move every clock buffer whose output net has a load over limit (in the
# session's time unit) on a clock pin (registers, clock gates, macros) to the
# centroid of the net's loads, if that lies more than min_move um away and
# the net has more than one load. A buffer that stays takes the
# next buffer of at least twice its drive: on the top of run verden_sca-p10
# with the port latency step, the BUFx4 stages that drove 20 port registers
# each from their centroid read 101 ps at SS and 70 ps at TT on those
# registers' clock pins, where sign-off's limit at TT is 60 ps. Returns the
# number of buffers moved or resized.
#
# The tree builder's dummy loads (cells whose output drives nothing) stay out
# of the centroid and move with the buffer. In run slice-r19 a leaf buffer of
# the capture reader's slot-1 gate went 54.8 um to its five registers while
# its dummy load stayed behind, and the routed wire to that load read 555.8
# ps of slew at SS.
proc sca_clock_dummy_load {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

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
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [sca_clock_dummy_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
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
    set slew [sca_clock_net_load_slew $net 1]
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
    # A driver of one load would only take the wire to its own input.
    if {$distance < $min_move || $n < 2} {
      set stronger [sca_clock_stronger_buffer [$master getName]]
      if {$stronger eq "" || [$inst isDoNotTouch]} {
        utl::warn FLW 923 [format "clock slew: %s (%s, %d loads, %.1f ps) stays (one load or at its loads) and has no stronger buffer" \
          [$inst getName] [$net getName] $n $slew]
        continue
      }
      utl::info FLW 924 [format "clock slew: %s (%s, %d loads, %.1f ps) %s to %s" \
        [$inst getName] [$net getName] $n $slew [$master getName] $stronger]
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr moved
      continue
    }
    utl::info FLW 980 [format "clock slew: %s (%s, %d loads, %.1f ps) moved %.1f um to its loads" \
      [$inst getName] [$net getName] $n $slew $distance]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation $cx $cy
      $dummy setPlacementStatus PLACED
    }
    incr moved
  }
  utl::info FLW 981 "clock slew: $moved clock buffers moved to their loads or resized."
  return $moved
}

# PORT REGISTER LATENCY
# Sign-off holds the registers on port paths within 5% of the period of the
# mean register latency at every corner. On run verden_sca-p10 the strip
# stations came 40 to 136 ps before the mean at SS (the strips' trees were
# set SCA_STRIP_LEAD before the spine, and the routed tree came earlier than
# its placement estimate): 965 of 1,554 port registers were outside. Here the
# port registers of each clock net that come early get a chain of buffer
# stages of their own, driven from that net, one stage at a time until their
# mean latency reaches the target. Timing must be loaded with propagated
# clocks and the routed parasitics.

# Latency of the clock (clk) at a pin on a corner, midway between the earliest and
# the latest arrival so that the derates cancel; "" when the pin has none.
proc sca_port_pin_latency {pin corner {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set times {}
  foreach min_max {max min} {
    set paths [$vertex path_iterator rise $min_max]
    set found ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
          || $path_corner ne $corner || $path_clock ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($min_max eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      return ""
    }
    lappend times $found
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc sca_port_mean_latency {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [sca_port_pin_latency $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Clock pins of the flops (clock gates and macros left out), as timer pins
proc sca_port_register_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [sca_is_gate $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sca_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc sca_port_report {label all port corner window} {
  set mean [sca_port_mean_latency $all $corner]
  set low ""
  set high ""
  set over 0
  foreach pin $port {
    set time [sca_port_pin_latency $pin $corner]
    if {$time eq ""} {
      continue
    }
    if {abs($time - $mean) > $window} {
      incr over
    }
    set low [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
  }
  utl::info FLW 915 [format "port latency %s, %s: mean %.1f, port registers %.1f to %.1f, %d of %d over %.1f" \
    $label $corner $mean $low $high $over [llength $port] $window]
}

# pattern: regular expression on the flop instance names of the port
# registers. offset: how far before the mean (first corner) the target lies;
# tolerance: a group is left alone within it of the target. The stage that
# drives the registers is a load_cell, the stages in front of it are cells:
# BUFx4 stages that drove 20 registers each read 70 ps at TT on their clock
# pins on run verden_sca-p10's route, over sign-off's 60 ps. Returns the
# number of stages inserted.
proc sca_port_latency {pattern offset tolerance window {cell BUFx4_ASAP7_75t_R} {max_stages 8}
                       {load_cell BUFx8_ASAP7_75t_R}} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  sta::worst_slack_cmd max
  set all [sca_port_register_pins]
  set port {}
  foreach pin $all {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend port $pin
    }
  }
  foreach c $corners {
    sca_port_report before $all $port $c $window
  }
  set target [expr {[sca_port_mean_latency $all $corner] - $offset}]
  set groups [dict create]
  foreach pin $port {
    set time [sca_port_pin_latency $pin $corner]
    if {$time eq "" || $time >= $target - $tolerance} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set index 0
  dict for {net_name iterms} $groups {
    set pins [lmap iterm $iterms {sca_sta_pin $iterm}]
    set loads $pins
    set stages 0
    while {$stages < $max_stages && [sca_port_mean_latency $pins $corner] < $target - $tolerance} {
      set sx 0.0
      set sy 0.0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $loads]
      set location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
      # insert_buffer crashed in run verden_sca-p10's trial when it had to
      # name the buffer itself (odb::_dbBlock::makeNewName).
      while {[$block findInst "clk_port_delay_$index"] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell [expr {$stages ? $cell : $load_cell}] -net [get_nets -of_objects [lindex $loads 0]] \
        -load_pins $loads -location $location -buffer_name "clk_port_delay_$index" \
        -net_name "clk_port_delay_${index}_out"
      # The new stage drives the loads; the next one goes in front of it.
      set driver ""
      foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      [$driver getNet] setSigType CLOCK
      set loads [list [sca_sta_pin [[$driver getInst] findITerm A]]]
      incr stages
      incr inserted
      sta::worst_slack_cmd max
    }
    utl::info FLW 916 [format "port latency: %s, %d port registers, %d stages, %.1f ps" \
      $net_name [llength $pins] $stages [sca_port_mean_latency $pins $corner]]
  }
  foreach c $corners {
    sca_port_report after $all $port $c $window
  }
  return $inserted
}
