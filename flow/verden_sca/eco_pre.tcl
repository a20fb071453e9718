# Sourced at the start of each session of the top's ECO (SCA_ECO_PRE_TCL in
# flow/verden_sca/config.mk).
source $::env(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl

# HOLD MARGIN OF THE PORT INPUTS
# The registers that the top's data input ports reach get
# SCA_ECO_PORT_HOLD_EXTRA ps more hold uncertainty in the repair and shift
# sessions, so that the hold repair buys that much more on them than the
# ECO's margin elsewhere. Their hold buffers are timed on estimated wires
# until routed, and once routed the port inputs of the south stations lost
# 29 ps (run verden_sca-p10's port latency trial: +8 ps on the flow's timer,
# -21.1 ps at SS on its routed extraction) and 19 ps (run verden_sca-p11:
# -10.9 ps at SS in sign-off on sym6_data[1] into u_south_station_3) against
# the 8 ps margin. A margin of 20 ps on every endpoint instead (run
# verden_sca-p12's first ECO session) reached its buffer limit twice, 6,241
# buffers, at -27.1 ps. A pin's uncertainty replaces the clock's in the
# timer, so both are set: the SDC's 28 ps setup and 8 ps hold
# (SCA_ECO_PORT_SETUP_UNCERTAINTY, SCA_ECO_PORT_HOLD_UNCERTAINTY), the hold
# plus the extra. Other steps (the route, which writes the SDC) leave it out.
# Reset, test and scan ports are not data inputs.
if {[env_var_exists_and_non_empty SCA_ECO_PORT_HOLD_EXTRA] && $::env(SCA_ECO_STEP) in {repair shift}} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|presetn|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  set clock_pins {}
  set seen [dict create]
  set endpoints {}
  foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach pin $endpoints {
    foreach cell [get_cells -of_objects $pin] {
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
          lappend clock_pins $cell_pin
        }
      }
    }
  }
  if {![llength $clock_pins]} {
    utl::error FLW 939 "No register clock pin behind the data input ports."
  }
  set ::sca_port_hold_pins $clock_pins
  proc sca_port_hold_uncertainty {} {
    set_clock_uncertainty -setup $::env(SCA_ECO_PORT_SETUP_UNCERTAINTY) $::sca_port_hold_pins
    set_clock_uncertainty -hold [expr {$::env(SCA_ECO_PORT_HOLD_UNCERTAINTY) + $::env(SCA_ECO_PORT_HOLD_EXTRA)}] \
      $::sca_port_hold_pins
  }
  sca_port_hold_uncertainty
  utl::info FLW 938 [format "ECO: %d register clock pins behind %d data input ports take %s ps more hold uncertainty." \
    [llength $clock_pins] [llength $ports] $::env(SCA_ECO_PORT_HOLD_EXTRA)]
}
