# hold repair on the routed chip, by a delay cell at each endpoint short of it
# Repair under incremental global routing placed about one buffer a minute
# here, single-threaded, against 135 endpoints (run f1).
set eco_hold_margin 0.06
set eco_hold_method delay
