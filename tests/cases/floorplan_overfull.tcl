# Add 800 unplaced BUFx24 cells, about 1.2 points of the frozen core, as a larger synthesis would
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set index 0} {$index < 800} {incr index} {
  odb::dbInst_create $block $master overfull_$index
}
puts "added 800 [$master getName] cells"
