# Die at release 1.3's height, 3042.24 x 1906.38 um (1.596:1)

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1906.38 * $dbu)}]]
write_db $::env(TARGET_DB)
