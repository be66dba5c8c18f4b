# the partial blockages over the SRAM pin channels hold the global placement
# to a low density there; the detailed placer takes every blockage as hard
# and would empty the channels, so they go before it
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "partial blockages removed before detailed placement: $removed"
