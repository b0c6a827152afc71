# Hard blockages taken off the margins

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    if {[$box dx] > [[$block getDieArea] dx] / 2} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
write_db $::env(TARGET_DB)
