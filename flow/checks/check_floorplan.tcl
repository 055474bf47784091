source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]
source flow/lib/scan.tcl
set stage $::env(CHECK_STAGE)
read_db $build_dir/$stage.odb
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc verdict {check faults} {
  if {[llength $faults]} {
    puts "check_floorplan: FAIL $check"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
    lappend ::failures $check
  } else {
    puts "check_floorplan: pass $check"
  }
}

# targets of the plan
set target_utilization 54.0
set utilization_band [expr {$stage eq "6_final" ? {51.0 57.0} : {40.0 60.0}}]
set target_chains 4
set top_routing_layer M6
set pin_layers {M4 M6}
set pin_groups {
  {rsp_*}
  {cnt_*}
  {core_clk}
  {rst_n scan_*}
  {cfg_* shard_ready}
  {req_*}
}

# utilization: cells, tree and repair buffers, taps and macros over the core, no fill
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "check_floorplan: utilization %.1f%% (plan %.0f%% on the routed shard, band %s here)" $utilization $target_utilization $utilization_band]
set faults {}
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($height - 2 * $width) > 0.02 * $height} {
  lappend faults [format "outline %.2f x %.2f um is not twice as tall as wide" $width $height]
}
verdict utilization $faults

# macros: slot2 and slot3 flush east (R0), slot0 and slot1 across the channel (MY), meta west of them, centred (R0)
set faults {}
if {[info exists macro_layout] && $macro_layout eq "pair"} {
  source flow/checks/check_pair_macros.tcl
} else {
set slots {}
set meta {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {slot\D*(\d+)} [$inst getName] -> index]} {
    dict set slots $index $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend meta $inst
  }
}
if {[dict size $slots] != 4 || [llength $meta] != 1} {
  lappend faults "found [dict size $slots] slot macros and [llength $meta] meta macros"
} else {
  set meta [lindex $meta 0]
  foreach {index orient} {0 MY 1 MY 2 R0 3 R0} {
    set inst [dict get $slots $index]
    if {[$inst getOrient] ne $orient} {
      lappend faults "slot$index is [$inst getOrient], not $orient"
    }
  }
  if {[$meta getOrient] ne "R0"} {
    lappend faults "meta is [$meta getOrient], not R0"
  }
  foreach index {2 3} {
    if {[[[dict get $slots $index] getBBox] xMax] != [$core xMax]} {
      lappend faults "slot$index is not flush with the east edge of the core"
    }
  }
  set channel [microns [expr {[[[dict get $slots 2] getBBox] xMin] - [[[dict get $slots 0] getBBox] xMax]}]]
  if {abs($channel - $channel_width) > 0.5 || abs($channel - 18.0) > 2.0} {
    lappend faults [format "datapath channel %.2f um, set %.2f, planned about 18" $channel $channel_width]
  }
  foreach {lower upper} {0 1 2 3} {
    if {[[[dict get $slots $lower] getBBox] xMin] != [[[dict get $slots $upper] getBBox] xMin]} {
      lappend faults "slot$lower and slot$upper are not one column"
    }
  }
  set meta_box [$meta getBBox]
  if {[$meta_box xMax] > [[[dict get $slots 0] getBBox] xMin]} {
    lappend faults "meta is not west of the slot0 column"
  }
  set centre_offset [microns [expr {abs(([$meta_box yMin] + [$meta_box yMax]) - ([$core yMin] + [$core yMax])) / 2}]]
  if {$centre_offset > 1.0} {
    lappend faults [format "meta is %.2f um off the centre" $centre_offset]
  }
}
}
verdict macros $faults

# keep-outs: no row and no cell in a macro's halo
set faults {}
set halo [dbu $macro_halo]
set margin [dbu 0.01]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo + $margin}] [expr {[$box yMin] - $halo + $margin}] \
                         [expr {[$box xMax] + $halo - $margin}] [expr {[$box yMax] + $halo - $margin}]]
}
proc overlaps {box keepout} {
  lassign $box x0 y0 x1 y1
  lassign $keepout name a0 b0 a1 b1
  expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      lappend faults "row [$row getName] enters the keep-out of [lindex $keepout 0]"
    }
  }
  if {[microns [$box dx]] < 14.0} {
    lappend faults [format "row %s is %.2f um long and gets no tap" [$row getName] [microns [$box dx]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      lappend faults "[$inst getName] stands in the keep-out of [lindex $keepout 0]"
    }
  }
}
verdict keepouts $faults

# pins: all on the west edge, on M4 or M6, groups in the spine's order from south to north
set faults {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend faults "$name is on $layer"
      }
      if {[$box xMin] != [$die xMin]} {
        lappend faults "$name is not on the west edge"
      }
      lappend pins [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {!$shapes} {
    lappend faults "$name has no pin"
  }
}
proc pin_group {name groups} {
  set index 0
  foreach patterns $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  return -1
}
set last_group 0
set last_bus {}
foreach pin [lsort -integer -index 1 $pins] {
  lassign $pin name y
  set group [pin_group $name $pin_groups]
  if {$group < 0} {
    lappend faults "$name belongs to no group"
    continue
  }
  if {$group < $last_group} {
    lappend faults "$name is north of a pin of a later group"
  }
  set last_group [expr {max($group, $last_group)}]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $last_bus $bus] && $bit < [dict get $last_bus $bus]} {
      lappend faults "$name is north of a higher bit of $bus"
    }
    dict set last_bus $bus $bit
  }
}
verdict pins $faults

# scan chains: count, balance, every scan flop once, ends on a port and never on a synchronizer's first stage
set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# scan inputs reached from a net, through buffers and inverter pairs that repair may add
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$term getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [reaches_port [$term getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}
set lengths {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks after [expr {$last eq {} ? {its port} : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    if {![dict exists $scan_flops $name]} {
      lappend faults "chain $chain passes $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      lappend faults "$name is in a chain twice"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last eq ""} {
    lappend faults "chain $chain is empty"
  } else {
    if {[matches_any [$last getName] $scan_excluded]} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
      lappend faults "chain $chain does not end on scan_out\[$chain\]"
    }
  }
  lappend lengths $length
  incr chain
}
puts "check_floorplan: chains of [join $lengths {, }] flip-flops"
if {$chain != $target_chains} {
  lappend faults "$chain chains, planned $target_chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chains differ by more than one flip-flop"
}
set unchained [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]
if {[llength $unchained]} {
  lappend faults "[llength $unchained] scan flops in no chain, such as [lindex $unchained 0]"
}
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $scan_excluded] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend faults "synchronizer stage [$inst getName] is scanned"
  }
}
verdict chains $faults

# routing layers: M1 to M6 for signals, supply pins on M6
set faults {}
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
if {[lindex [split $routing_layers -] end] ne $top_routing_layer} {
  lappend faults "the flow routes on $routing_layers"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "supply [$net getName] has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_routing_layer} {
        lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers $faults

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] checks failed: [join $failures {, }]"
}
puts "check_floorplan: all checks pass on $stage"
