# hold repair on the routed partition; empty to skip
set eco_hold_margin 0.02
