# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BANDS FROM THE PLACED SLICES
# M8 straps are laid out band by band, so that each strip and the spine get
# their own pair and the slice rows an even pitch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set south_bottom {}
set north_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_bottom [ord::dbu_to_microns [$box yMin]]
    set south_top [ord::dbu_to_microns [$box yMax]]
  } else {
    set north_bottom [ord::dbu_to_microns [$box yMin]]
    set north_top [ord::dbu_to_microns [$box yMax]]
  }
}
if {$south_bottom eq "" || $north_top eq ""} {
  utl::error FLW 957 "The slices are not placed in two rows."
}

# TOP GRID
# Rails on M1 and M2, M5 straps over the rows, and a mesh of M8 and M9 over the
# whole die. The M9 straps carry the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set strap_pitch 10.8
set strip_width 1.2
set strip_spacing 0.6
set mesh_width 1.6
set mesh_spacing 0.8

# One pair in the middle of each strip
foreach {bottom top} [list $core_bottom $south_bottom $north_top $core_top] {
  set offset [expr {($bottom + $top) / 2 - $strip_width - $strip_spacing / 2 - $core_bottom}]
  add_pdn_stripe -grid top -layer M8 -width $strip_width -spacing $strip_spacing \
    -pitch $strap_pitch -offset $offset -number_of_straps 1
}

# Even pairs over the slice rows and the spine
foreach {bottom top} [list $south_bottom $south_top $south_top $north_bottom $north_bottom $north_top] {
  set count [expr {max(1, int(($top - $bottom) / $strap_pitch))}]
  set pitch [expr {($top - $bottom) / $count}]
  set offset [expr {$bottom + $pitch / 2 - $mesh_width - $mesh_spacing / 2 - $core_bottom}]
  add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $pitch -offset $offset -number_of_straps $count
}

add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $strap_pitch -offset 2.0

# The default via arrays break the cut spacing above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Each stack from M5 to M8 leaves M6 and M7 pads as tall as the M8 strap
# (1.514 to 1.592 um under the mesh, 1.124 to 1.146 um under the strips),
# and the deck allows M6 shapes at most 640 nm tall (M6.W.2): run
# verden_sca-p5's sign-off found 2,118 of them. Eight rows of cuts leave pads
# of 0.578 to 0.6 um (a trial on the floorplan, not committed).
set stack_rows 8
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice's M5 supply straps are its pins. The top reaches them with via
# stacks from its M8 straps.
set slice_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name slices -macro -cells $slice_masters -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
