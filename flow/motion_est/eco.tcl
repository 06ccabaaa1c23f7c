# hold repair on the routed partition; empty to skip
# Sign-off read 0.05 ns less hold slack at the slow corner than this flow
# on the same layout (run s1), so the margin covers that.
set eco_hold_margin 0.08
set eco_hold_method repair
set eco_repair_design 0
