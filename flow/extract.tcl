# PARASITIC CORNERS
# One extraction with the platform's nominal rules. The slow corner takes its
# capacitance 12% higher and the fast corner 12% lower, the rules' spread, and every
# corner reads its own SPEF: $flow_dir/NAME_CORNER.spef.
set rc_corner_scale(typ)  1.00
set rc_corner_scale(slow) 1.12
set rc_corner_scale(fast) 0.88

proc extract_corners {name} {
  global flow_dir platform_dir corners rc_corner_scale
  if {![info exists ::rc_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::rc_process_corner X
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set scale 1.0
  foreach corner {typ slow fast} {
    set factor [expr {$rc_corner_scale($corner) / $scale}]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set scale $rc_corner_scale($corner)
    write_spef $flow_dir/${name}_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}
