# Fence each bank column's logic into its own channel. The fence binds only
# its members (INCLUSIVE): global placement cannot take channel fences, so
# other cells settle in the channels and an exclusive fence would make the
# legalizer evict thousands of them.
foreach column $columns {
  lassign $column prefix x1 y1 x2 y2
  if {$prefix eq "u_deferred_ack"} {
    continue
  }
  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [microns $x1] [microns $y1] [microns $x2] [microns $y2]
  set group [odb::dbGroup_create $region $prefix]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string first "$prefix." [plain_name $inst]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 20 "fence $prefix has no cells"
  }
  utl::report "fence $prefix: $members cells"
}
