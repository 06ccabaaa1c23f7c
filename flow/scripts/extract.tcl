# Parasitic extraction of a routed database, shared by the route, ECO and
# final stages.
#
# The kit's extraction rules give both the capacitance and the wire
# resistance. The technology LEF's sheet resistances (read by -lef_res) are
# three to five times the rules' on Metal1 to Metal5, which put 0.6 ns on the
# chip's clock trunk where the rules give 0.3 ns; the larger common path then
# gave the hold checks up to 0.1 ns more reconvergence credit than sign-off
# allows (run f2: +0.090 ns in the final stage against -0.006 ns at sign-off
# at one frame-macro input). The cut resistances are those that the sign-off
# extraction sets, so that both read the same parasitics: on the f2 chip the
# slow-corner file written here gave the same slack at that input as the
# sign-off's own file, in one sta session (-0.028 ns with each).
set extract_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# extracts at the rules' nominal and writes PREFIX_CORNER.spef for each corner,
# with capacitance scaled by the corner's spread (typ stays nominal)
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
