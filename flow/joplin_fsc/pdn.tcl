# supplies of cells, macros and the partition; the pads were joined in the floorplan
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed by the core supply pads, rails, TopMetal1 and TopMetal2 straps.
# The ring's lines are 10 um wide and run the core's length, so the kit's
# TopMetal2 rule for lines over 5 um wide with a parallel run over 50 um
# (TM2.bR) wants 5 um between them; TopMetal2 draws the ring's south and north
# sides. The outer line lies over 7 um inside the pads' inner edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 3.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 stripes across the frame macros' Metal4 supply pins
define_pdn_grid -name frames -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid frames -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.0
add_pdn_connect -grid frames -layers {Metal4 Metal5}
add_pdn_connect -grid frames -layers {Metal5 TopMetal1}

# the partition's TopMetal1 pins, joined from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partitions
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
