# pair 0 south and pair 1 north, one column flush east (R0); the meta macro
# west of the datapath region, centred (MY); no macro inside the region
set pairs {}
set meta {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [regexp {g_pair\D*(\d+)} [$inst getName] -> index]} {
    dict set pairs $index $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend meta $inst
  }
}
if {[dict size $pairs] != 2 || [llength $meta] != 1} {
  lappend faults "found [dict size $pairs] pair macros and [llength $meta] meta macros"
} else {
  set meta [lindex $meta 0]
  set south [[dict get $pairs 0] getBBox]
  set north [[dict get $pairs 1] getBBox]
  foreach index {0 1} {
    set inst [dict get $pairs $index]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "pair$index is [$inst getOrient], not R0"
    }
    if {[[$inst getBBox] xMax] != [$core xMax]} {
      lappend faults "pair$index is not flush with the east edge of the core"
    }
  }
  if {[$south xMin] != [$north xMin]} {
    lappend faults "pair0 and pair1 are not one column"
  }
  if {[$south yMax] > [$north yMin]} {
    lappend faults "pair0 is not south of pair1"
  }
  if {[$meta getOrient] ne "MY"} {
    lappend faults "meta is [$meta getOrient], not MY"
  }

  set meta_box [$meta getBBox]
  set region_west [expr {[$south xMin] - [dbu $channel_width]}]
  set width [microns [expr {[$south xMin] - [$meta_box xMax]}]]
  if {$width < 18.0 || abs($width - $channel_width) > 0.5} {
    lappend faults [format "datapath region %.2f um wide, set %.2f, at least 18" $width $channel_width]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $region_west && [$box xMin] < [$south xMin] \
        && [$box yMax] > [$south yMin] && [$box yMin] < [$north yMax]} {
      lappend faults "[$inst getName] stands inside the datapath region"
    }
  }
  set centre_offset [microns [expr {abs(([$meta_box yMin] + [$meta_box yMax]) - ([$core yMin] + [$core yMax])) / 2}]]
  if {$centre_offset > 1.0} {
    lappend faults [format "meta is %.2f um off the centre" $centre_offset]
  }
}
