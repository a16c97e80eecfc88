# swp_port before detailed placement: the channel blockages have done their part
# The detailed placer treats a partial blockage as a hard one and then fails on the
# cells that global placement put in the pair channels (DPL-0036), so they are removed.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
