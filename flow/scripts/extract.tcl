# The kit's rules give the wire resistance too. The LEF's sheet resistances
# (-lef_res) are three to five times higher, which doubled the clock trunk's
# delay and gave hold checks up to 0.1 ns more reconvergence credit than
# sign-off allows. The cut resistances are those of the sign-off extraction.
set extract_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# one file a corner, capacitance scaled by the corner's spread
proc extract_corners {prefix corners} {
  global extract_cut_ohms rcx_rules rc_spread
  set tech [ord::get_db_tech]
  foreach {name ohms} $extract_cut_ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 40 "extraction: no cut layer $name"
    }
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  set files {}
  foreach corner $corners {
    set factor 1.0
    if {[info exists rc_spread($corner)]} {
      set factor $rc_spread($corner)
    }
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef ${prefix}_$corner.spef
    lappend files ${prefix}_$corner.spef
  }
  return $files
}
