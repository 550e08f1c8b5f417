# ===========================================================================
# panel_regions_release.tcl : drop the panel fences after placement
# ===========================================================================
# Legalization and every later step treat a fence as exclusive, so buffers
# from repair and the clock tree, which join no group, would be pushed out
# of the stripes. The cells keep their fenced positions.

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::report "Panel fences released: $released groups"
