# a copy of a database without its placement blockages
read_db $::env(DB)
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "removed $removed placement blockages"
write_db $::env(BAD_DB)
