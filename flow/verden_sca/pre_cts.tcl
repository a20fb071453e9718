source $::env(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl

# Clock nets are routed on M4 to M7, far below the platform's clock estimate
# of 51 ohm/um.
set_wire_rc -clock -layer M5

# STATION REGIONS
# The stations are placed. The tree and the repairs add buffers that join no
# group, and the legalizer keeps such cells out of every region (DPL-0036 on
# two clock buffers of u_axis_out), so the regions end here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# TIE CELLS
# Run verden_sca-p8 placed five ties 45 to 166 um from their loads, where they
# drove the reset synchronizers' and a merge stage's pins at up to 1.19 ns of
# slew. Each load gets a tie of its own beside it, which the tree stage's
# legalizer places. The stage has dropped the platform's tie settings, so the
# tie masters come from the design.
set tie_ports [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set tie_ports [$master getName] [$mterm getName]
    }
  }
}
dict for {cell_name port} $tie_ports {
  set library [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
  repair_tie_fanout $library/$cell_name/$port
}

# SLICE CLOCKS
source $::env(PROJECT_ROOT)/flow/verden_sca/slice_clock.tcl
sca_sram_clock_detach {clk}

# CLOCK TRUNK
# The plan's trunk along the spine, one tap a column (trunk.tcl). On the
# placement of run verden_sca-p5 (trial trees, SS, placement parasitics, with
# the gates hung at the mean), the top's registers on clk spread 842 to 930 ps
# from the 5th to the 95th percentile with the trunk against 682 to 820 ps
# without it, and the worst hold miss on clk read -169.5 ps against -243.1 ps.
source $::env(PROJECT_ROOT)/flow/verden_sca/trunk.tcl
sca_build_trunk clk

# TREE BELOW THE TAPS
# Without a list of nets the tree builder buffers the trunk's own branches
# again, about 60 ps at each of them in a trial of run verden_sca-p7. Listed,
# it builds below the taps and below every clock gate, which must be listed
# too or its registers get no tree. The names go as one string, since a Tcl
# list would escape their brackets.
set tree_nets {clk_trunk_north_out}
for {set k 0} {$k < 4} {incr k} {
  lappend tree_nets clk_trunk_tap_${k}_out clk_trunk_south_tap_${k}_out
}
# The APB clock has no trunk: its port's net is listed itself. Run
# verden_sca-p8 left it out, and 63 of pclk's 95 clock pins hung on the
# port's net without a buffer (make targets-top).
set pclk_net [[$block findBTerm pclk] getNet]
if {$pclk_net eq "NULL"} {
  utl::error FLW 918 "No net on the pclk port."
}
lappend tree_nets [$pclk_net getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
