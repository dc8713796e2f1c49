# Region membership before legalizing
# Repair adds and rebuilds cells on the nets of a region's members and gives them the region,
# wherever the net runs, and it leaves buffers of other nets inside regions. Legalizing would
# move each such cell into or out of its region, up to a region's length away, and undo the
# repair. So a member whose centre lies outside its region leaves the group, and a cell of no
# group whose centre lies in a region that is not exclusive joins that region's group. Every
# cell is then legalized where it stands.
set block [ord::get_db_block]

proc region_at {regions x y} {
  foreach region $regions {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && \
          $y <= [$boundary yMax]} {
        return $region
      }
    }
  }
  return "NULL"
}

set regions [$block getRegions]
set released 0
set joined 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set here [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL" && [$group getRegion] ne $here} {
    $group removeInst $inst
    set group "NULL"
    incr released
  }
  if {$group eq "NULL" && $here ne "NULL" && [$here getRegionType] ne "EXCLUSIVE"} {
    set groups [$here getGroups]
    if {[llength $groups] > 0} {
      [lindex $groups 0] addInst $inst
      incr joined
    }
  }
}
utl::info FLW 940 "region_members.tcl: $released cells left a region they lay outside, $joined joined the region they lay in"
