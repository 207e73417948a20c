# Strip fences released for legalization

# Global placement keeps each strip's flops in front of its macro. Left fenced, the
# detailed placer evicts every other cell from a strip, and a gate or buffer that placement
# or a repair put there lands beyond the next macro row: on run 17 the last gates in front
# of u_pay5.din_q[13] stood 480 um from the strip behind a 618 fF net, and scan-enable and
# reset tree leaves drove 0.8 pF. With the fences gone, legalization moves every cell only
# locally, and the strips' flops stay where global placement put them.
set block [ord::get_db_block]
set fences 0
set members 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr members
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr fences
}
utl::info FLW 945 "Strips: $fences fences released, $members cells left where global placement put them."
