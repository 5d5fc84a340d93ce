# After each placement step: the SAD regions go once global placement is done, and every cell joins the supplies

# The regions only guide global placement. Legalization would treat them as
# fences, keeping repair buffers and tap cells out and failing on them
# (DPL-0033, DPL-0036), so they are removed before it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Regions: [$region getName] removed"
  odb::dbRegion_destroy $region
}

global_connect
