# a copy of a database with its core a fifth narrower and lower, its north-east corner kept
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
$core init [expr {[$core xMin] + [$core dx] / 5}] [expr {[$core yMin] + [$core dy] / 5}] [$core xMax] [$core yMax]
$block setCoreArea $core
set core [$block getCoreArea]
puts "core now [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um"
write_db $::env(BAD_DB)
