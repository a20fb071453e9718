# The kit's Liberty of one corner (SS, TT or FF) for every threshold flavor,
# into a named corner of the session if one is given
proc read_kit_liberty {corner_tag {corner ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
}
