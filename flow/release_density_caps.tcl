# Density caps become soft before detailed placement. The detailed placer takes
# a partial blockage for a full one and stalls on the cells that global
# placement put inside it, which already honours the cap.

foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { $blockage setSoft }
}
