# Sourced after initialize_floorplan, in the session that read setup.tcl.
set block [ord::get_db_block]
set die_width [lindex $::die_box 2]
set die_height [lindex $::die_box 3]
set centre_x [expr {$die_width / 2}]

# SLICES
# Column k holds slice 2k in the south row (R0) and slice 2k+1 in the north row
# (MX), so that every copy has its pin edge on the spine.
foreach inst $::slice_insts {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$::edge_x + ($index / 2) * $::column_pitch}]
  if {$index % 2 == 0} {
    sca_place_macro $inst $x $::south_y R0
  } else {
    sca_place_macro $inst $x $::north_y MX
  }
}

set column_x {}
foreach inst $::slice_insts {
  set box [$inst getBBox]
  puts [format "%-10s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  regexp {(\d+)$} [$inst getName] -> index
  if {$index % 2 == 0} {
    lappend column_x [ord::dbu_to_microns [$box xMin]]
  }
}
set column_x [lsort -real $column_x]
for {set k 1} {$k < 4} {incr k} {
  set gap [expr {[lindex $column_x $k] - [lindex $column_x [expr {$k - 1}]] - $::slice_width}]
  if {$gap > 12.0 + 1e-6} {
    utl::error FLW 953 "Channel [expr {$k - 1}] is [format %.3f $gap] um wide, above 12 um."
  }
}

# CHANNELS
# The channels are left to routing and the clock trunk: the row halo of the
# slices removes every row in them.
if {2 * $::env(MACRO_ROWS_HALO_X) < $::channel_width} {
  utl::error FLW 954 "MACRO_ROWS_HALO_X leaves rows in the [format %.3f $::channel_width] um channels."
}

# SCAN FLOPS
# Every flop becomes a scan flop but those of the reset synchronizers and the
# first stages of the clock-domain synchronizers.
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
sca_scan_swap scan_en {*/first_stage$* */second_stage$*}

# PINS
# South: the ports of column k below it, in port order, clk and rst_n in the
# middle channel, and pt_in under the pass-through span at the west end of
# column 2. North: pt_out above pt_in. West: grants, APB and scan. East: the
# readback stream. The side pins face the spine.

# Side pins in the order given, from first on at pitch, on M4 tracks
proc place_side_pins {names side first pitch} {
  set x [expr {$side eq "west" ? 0.096 : [lindex $::die_box 2] - 0.096}]
  set y $first
  foreach name $names {
    set y_track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y_track] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

sca_place_pin_row {rst_n clk} [sca_pin_tracks [expr {$centre_x - 0.192}] $centre_x 0.012 0.048 {}] \
  M5 0.096 {0.024 0.192}
set pass_tracks {}
for {set bit 0} {$bit < $::pass_bits} {incr bit} {
  set x [expr {$::pass_left + ($bit + 0.5) * $::pass_pitch}]
  lappend pass_tracks [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
sca_place_pin_row [sca_port_names {pt_in}] $pass_tracks M5 0.096 {0.024 0.192}
sca_place_pin_row [sca_port_names {pt_out}] $pass_tracks M5 [expr {$die_height - 0.096}] {0.024 0.192}

for {set k 0} {$k < 4} {incr k} {
  set names [sca_port_names [list smp[expr {2 * $k}]_* sym[expr {2 * $k}]_* \
    smp[expr {2 * $k + 1}]_* sym[expr {2 * $k + 1}]_*]]
  set left [expr {[lindex $column_x $k] + 1.0}]
  set right [expr {[lindex $column_x $k] + $::slice_width - 1.0}]
  if {$k == 2} {
    set left [expr {$::pass_right + 1.0}]
  }
  set pin_left($k) $left
  set pin_right($k) $right
  sca_place_pin_row $names [sca_pin_tracks $left $right 0.012 0.048 {}] M5 0.096 {0.024 0.192}
}

set side_pitch [expr {min(0.192, $::spine_height / 180.0)}]
set spine_middle [expr {$::spine_bottom + $::spine_height / 2}]
set west [sca_port_names {map_* pclk presetn apb_* scan_en test_mode scan_in scan_out}]
place_side_pins $west west [expr {$spine_middle - ([llength $west] - 1) * $side_pitch / 2}] $side_pitch
set east [sca_port_names {axis_*}]
place_side_pins $east east [expr {$spine_middle - ([llength $east] - 1) * $side_pitch / 2}] $side_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 955 "Ports without a place: $unplaced"
}

# STATION REGIONS
# Each region holds the cells of its instances at about a third of its area,
# which leaves room for repair buffers. Cells outside every region can't be
# placed in one, so the regions take only what they need of the strips and the
# spine, and the port buffers find room beside them.
set region_density $::region_density

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc snap_rows {value} {
  return [expr {$::edge_y + round(($value - $::edge_y) / $::row_height) * $::row_height}]
}

proc make_region {name insts x1 y1 x2 y2} {
  if {![llength $insts]} {
    utl::error FLW 956 "Region $name has no instances."
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set strip_bottom $::edge_y
set strip_top [expr {$die_height - $::edge_y}]
set north_strip_bottom [expr {$::north_y + $::slice_height}]

# The pass-through stations fill the span in each strip, so that every bit
# runs straight from its pin through its three registers to its pin. The
# spine station takes a band of the span in the middle of the spine, as tall
# as its cells need. The middle channel stays with the clock.
foreach {place bottom top} [list south $strip_bottom $::south_y north $north_strip_bottom $strip_top] {
  make_region passthrough_$place [instances_matching u_passthrough_$place/*] \
    $::pass_left $bottom $::pass_right $top
}
set insts [instances_matching u_passthrough_spine/*]
set band [expr {[cell_area $insts] / $region_density / ($::pass_right - $::pass_left)}]
set y1 [snap_rows [expr {$spine_middle - $band / 2}]]
set y2 [snap_rows [expr {$spine_middle + $band / 2}]]
make_region passthrough_spine $insts $::pass_left $y1 $::pass_right $y2
set pass_spine_top $y2

# The core reset synchronizer and the first pipeline stage sit below the
# spine's pass-through band at the middle channel, half the die from both
# ends that the synchronizer's output reaches in a cycle. Left to placement,
# the synchronizer lay at the west end in run verden_sca-p8, and its path to
# u_axis_out at the east end missed setup by 502.5 ps after the tree in
# run verden_sca-p9.
set insts [concat [instances_matching u_core_reset_sync/*] [instances_matching u_reset_spine/*]]
make_region reset_spine $insts $::pass_left [expr {$y1 - 6 * $::row_height}] \
  [expr {$::pass_left + 6.048}] $y1

# The APB slave, the crossing and the register fabric take the west end of the
# spine beside their pins, and the stream output the east end beside the
# axis_* pins. Both span the spine's height and are as wide as they need.
proc end_width {insts density} {
  set width [expr {[cell_area $insts] / $density / $::spine_height}]
  return [expr {ceil($width / $::x_grid) * $::x_grid}]
}

set core_left $::edge_x
set core_right [expr {$die_width - $::edge_x}]
set insts {}
foreach pattern {u_apb/* u_apb_core/* u_reg_fabric/* u_apb_reset_sync/* u_core_flag_sync/*} {
  lappend insts {*}[instances_matching $pattern]
}
set west_right [expr {$core_left + [end_width $insts $region_density]}]
make_region spine_west $insts $core_left $::spine_bottom $west_right $::north_y

set insts [instances_matching u_axis_out/*]
set east_left [expr {$core_right - [end_width $insts $region_density]}]
make_region spine_east $insts $east_left $::spine_bottom $core_right $::north_y

# The readback pins of both slices of a column lie at the same x. Between them
# the column's readback group fills the spine's height: the gather of the south
# port at the bottom, the merge stage in the middle and the gather of the north
# port at the top. The pop and the heads stay short, and the merge stages are
# one column pitch apart, so the beat bus never spans more than that in a
# cycle. The merge stage keeps a region of its own, because its selects fan
# out to every bit of the beat.
set master [[ord::get_db] findMaster $::slice_master]
set readback_left {}
set readback_right {}
foreach mterm [$master getMTerms] {
  if {![string match rb_* [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set readback_left [expr {$readback_left eq "" ? $x1 : min($readback_left, $x1)}]
  set readback_right [expr {$readback_right eq "" ? $x2 : max($readback_right, $x2)}]
}
if {$readback_left eq ""} {
  utl::error FLW 958 "The slice master $::slice_master has no rb_* pins."
}
set readback_centre [expr {($readback_left + $readback_right) / 2}]
set reset_pin [$master findMTerm rst_n]
if {$reset_pin eq "NULL"} {
  utl::error FLW 959 "The slice master $::slice_master has no rst_n pin."
}
set box [$reset_pin getBBox]
set reset_pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]

# A south station spans its column's pins, so that each bus bit goes up from
# its pin into its register and on north over the slice, instead of running
# along the strip. Run verden_sca-p4, with each station centred on its pins
# and only as wide as its area needed, failed global route with 62 gcells
# over capacity on M2, M4 and M6 in the strip, at the ends of the stations of
# columns 1, 2 and 3. The spine stations of a column fill a band in the
# middle of the spine, each as large as it needs.
for {set k 0} {$k < 4} {incr k} {
  set left [lindex $column_x $k]
  set right [expr {$left + $::slice_width}]
  if {$k == 2} {
    set left $::pass_right
  }
  set insts [instances_matching u_south_station_$k/*]
  set x1 [expr {max($left, floor($pin_left($k) / $::x_grid) * $::x_grid)}]
  set x2 [expr {min($right, ceil($pin_right($k) / $::x_grid) * $::x_grid)}]
  make_region south_station_$k $insts $x1 $strip_bottom $x2 $::south_y

  set left [expr {max([lindex $column_x $k], $west_right)}]
  set right [expr {min([lindex $column_x $k] + $::slice_width, $east_left)}]
  if {$k == 2} {
    set left $::pass_right
  }

  set south_gather [instances_matching u_gather_[expr {2 * $k}]/*]
  set north_gather [instances_matching u_gather_[expr {2 * $k + 1}]/*]
  set merge [instances_matching u_merge_column_$k/*]
  set area [cell_area [concat $south_gather $north_gather $merge]]
  set width [expr {ceil($area / $region_density / $::spine_height / $::x_grid) * $::x_grid}]
  set centre [expr {[lindex $column_x $k] + $readback_centre}]
  set x2 [expr {min($right, ceil(($centre + $width / 2) / $::x_grid) * $::x_grid)}]
  set x1 [expr {$x2 - $width}]
  set y1 [snap_rows [expr {$::spine_bottom + $::spine_height * [cell_area $south_gather] / $area}]]
  set y2 [snap_rows [expr {$::north_y - $::spine_height * [cell_area $north_gather] / $area}]]
  make_region gather_[expr {2 * $k}] $south_gather $x1 $::spine_bottom $x2 $y1
  make_region merge_column_$k $merge $x1 $y1 $x2 $y2
  make_region gather_[expr {2 * $k + 1}] $north_gather $x1 $y2 $x2 $::north_y

  # The band takes the rest of the column west of the readback group.
  set right $x1
  set insts {}
  foreach pattern [list u_spine_station_$k/* u_grant_column_$k/* u_register_column_$k/*] {
    lappend insts {*}[instances_matching $pattern]
  }
  set band [expr {min($::spine_height, [cell_area $insts] / $region_density / ($right - $left))}]
  set y1 [expr {max($::spine_bottom, [snap_rows [expr {$spine_middle - $band / 2}]])}]
  set y2 [expr {min($::north_y, [snap_rows [expr {$spine_middle + $band / 2}]])}]
  make_region spine_column_$k $insts $left $y1 $right $y2

  # The last reset stage of the column sits between the rst_n pins of its
  # two slices, just above the middle bands. Left to the band, it lay up to
  # 140 um from them and reached u_slice4 through 40 fF at 230 ps of slew
  # (run verden_sca-p6).
  set pin_x [expr {[lindex $column_x $k] + $reset_pin_x}]
  set x1 [expr {max($pin_x - 3.024, $west_right)}]
  set y1 [snap_rows [expr {max($y2, $pass_spine_top)}]]
  make_region reset_column_$k [instances_matching u_reset_column_$k/*] $x1 $y1 [expr {$x1 + 6.048}] \
    [expr {$y1 + 6 * $::row_height}]
}

foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  set area [cell_area [$group getInsts]]
  puts [format "Region %-18s %5d cells %7.1f um2  x %8.3f to %8.3f  y %8.3f to %8.3f  %5.1f%%" \
    [$group getName] [llength [$group getInsts]] $area $x1 $x2 $y1 $y2 \
    [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}
