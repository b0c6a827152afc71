# Delay bank 0 turned back to R0

read_db $::env(SOURCE_DB)
set bank [[ord::get_db_block] findInst u_delay_line.u_bank_0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
write_db $::env(TARGET_DB)
