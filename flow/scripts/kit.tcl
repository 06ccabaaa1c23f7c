set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set io_lefs [list $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]

set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ) typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C
set io_suffix(slow) slow_1p08V_3p0V_125C
set io_suffix(typ) typ_1p2V_3p3V_25C
set io_suffix(fast) fast_1p32V_3p6V_m40C

proc cell_lib {corner} {
  return $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$::corner_suffix($corner).lib
}

proc io_lib {corner} {
  return $::kit_ref/sg13g2_io/lib/sg13g2_io_$::io_suffix($corner).lib
}

proc sram_lib {name corner} {
  return $::kit_ref/sg13g2_sram/lib/${name}_$::sram_suffix($corner).lib
}

proc sram_lef {name} {
  return $::kit_ref/sg13g2_sram/lef/$name.lef
}

# pads would otherwise serve abc as buffers, and the clock gates are kept for
# the RTL's own instances
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# synthesis maps every flop to the Q-only reset flop, whose scan twin is
# sg13g2_sdfrbpq_1, and leaves delay cells to hold repair
set synth_dont_use_cells [concat $dont_use_cells {
  sg13g2_dfrbp_1 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}]

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# routing: antenna diode, and plain fill cells, since the decap cells break M1.b
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/rcx_patterns.rules

# capacitance of the slow and fast corners against the extraction rules'
# nominal, as sign-off scales the kit's nominal rules; resistance stays
array set rc_spread {slow 1.12 fast 0.88}
