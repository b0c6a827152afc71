# Die widened by a fifth, past the partition's 4:3

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dx] * 6 / 5}] [$die yMax]]
write_db $::env(TARGET_DB)
