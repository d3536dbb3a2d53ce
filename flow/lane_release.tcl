# Lane guidance release

# Drop the lane regions once global placement is done, so that repair and
# tree buffers can legalize anywhere.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {[string match lane_group_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr released
  }
}
foreach region [$block getRegions] {
  if {[string match lane_region_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "Lane guide: $released lane regions released"
