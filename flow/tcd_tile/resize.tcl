# ----------------------------------------------------------------------------
# resize.tcl : bank regions released after global placement
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_tile/place.sdc

# The region and the blockage have done their work once global placement has
# spread the banks. Kept, they left the repair buffers and the tree no use of
# their free sites, and in the wide outline the tree's legalization failed
# beside the region (DPL-0036).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "region [$group getName] released, [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    puts "partial blockage released"
    odb::dbBlockage_destroy $blockage
  }
}
