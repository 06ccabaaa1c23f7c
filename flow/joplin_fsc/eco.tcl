# hold repair on the routed chip; empty to skip
# Repair under incremental global routing placed about one buffer a minute
# here, single-threaded, against 135 endpoints (run f1), so the chip's round
# is left out until the buffers can be inserted without it.
set eco_hold_margin ""
