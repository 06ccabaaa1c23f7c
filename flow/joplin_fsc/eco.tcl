# hold repair on the routed chip; empty to skip
set eco_hold_margin 0.02
