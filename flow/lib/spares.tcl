# the free sites of a row as {start end} pairs in database units, taps and
# cells already placed aside
proc spare_row_gaps {row} {
  set box [$row getBBox]
  set gaps [list [list [$box xMin] [$box xMax]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    set next {}
    foreach gap $gaps {
      lassign $gap start end
      if {[$cell xMax] <= $start || [$cell xMin] >= $end} {
        lappend next $gap
        continue
      }
      if {[$cell xMin] > $start} {
        lappend next [list $start [$cell xMin]]
      }
      if {[$cell xMax] < $end} {
        lappend next [list [$cell xMax] $end]
      }
    }
    set gaps $next
  }
  return $gaps
}

# the rows ordered by distance from y (database units)
proc spare_rows_near {y} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  }
  lmap item [lsort -integer -index 1 $rows] {lindex $item 0}
}

# places INST at the first free site at or east of x on the rows nearest y,
# within reach (database units) of x
proc spare_place {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  foreach row [spare_rows_near $y] {
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach gap [spare_row_gaps $row] {
      lassign $gap start end
      set left [expr {max($start, $x)}]
      set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
      if {$left + $width <= $end && $left - $x <= $reach} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "spares: no free site for [$inst getName] within [microns $reach] um of [microns $x] [microns $y]"
}

# insert_spares SITES CELLS TIE FLOP CLOCK ENABLE: a cluster at each {x y} of
# SITES (um); CELLS lists the gates' masters, TIE the tie-low master and FLOP
# the scan flip-flop's; CLOCK and ENABLE are port names
proc insert_spares {sites cells tie flop clock enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [port_net $clock]
  set enable_net [port_net $enable]
  set reach [dbu 12.0]
  set count 0
  set cluster 0
  foreach site $sites {
    lassign $site x y
    set x [dbu $x]
    set y [dbu $y]
    set prefix spare_$cluster

    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie_inst findITerm L] connect $tie_net
    spare_place $tie_inst $x $y $reach
    set members [list $tie_inst]

    set index 0
    foreach master_name [concat $cells [list $flop]] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        # the spare flip-flop is stitched into a chain like the others
        if {$master_name eq $flop} {
          switch $pin {
            CLK {$iterm connect $clock_net}
            SE {$iterm connect $enable_net}
            SI {}
            default {$iterm connect $tie_net}
          }
        } else {
          $iterm connect $tie_net
        }
      }
      spare_place $inst $x $y $reach
      lappend members $inst
      incr index
    }

    incr count [llength $members]
    lassign [$tie_inst getLocation] px py
    puts "spares: cluster $cluster of [llength $members] cells at [format %.3f [microns $px]] [format %.3f [microns $py]]"
    incr cluster
  }
  puts "spares: $count cells in $cluster clusters"
  return $count
}

# holds every spare cell and tie net, found by name
# Called once the chains are stitched, so that repair leaves the spares as
# they are.
proc hold_spares {} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr cells
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  if {$cells} {
    puts "spares: $cells cells held"
  }
}

# the spare flip-flops' clock pins, taken off the clock net before the tree
# As sinks of their own they changed the tree's clustering, which took 480
# more hold buffers, so they join the nearest leaf after the build.
proc detach_spare_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $pin disconnect
    lappend pins $pin
  }
  return $pins
}

# each pin onto the nearest of NETS that clocks flip-flops, by its driver
proc attach_spare_clocks {pins nets} {
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance inf
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set clocks_registers 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
          set clocks_registers 1
          break
        }
      }
      if {!$clocks_registers} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no leaf for [[$pin getInst] getName]"
    }
    $pin connect $best
    [$pin getInst] setDoNotTouch 1
    puts "spares: [[$pin getInst] getName] clocked from [$best getName], [format %.1f [microns $best_distance]] um from its driver"
  }
}
