# hold repair on the routed chip, by a delay cell at each endpoint short of it
# Repair under incremental global routing placed about one buffer a minute
# here, single-threaded, against 135 endpoints (run f1).
set eco_hold_margin 0.06
set eco_hold_method delay

# Routed wires came out up to 20% over the global route's capacitance (run
# e1), so the ECO round also repairs slew and capacitance.
set eco_repair_design 1
