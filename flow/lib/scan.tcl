proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# DFFHQN becomes the mux-D SDFH of the same size and threshold; the instance keeps its
# name, place and connections. SDFH has no reset pin, and only QN.
proc swap_scan_flops {scan_enable excluded} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set name [$inst getName]
    if {[matches_any $name $excluded]} {
      lappend skipped $name
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped, [llength $skipped] left out"

  # the clock gates pass the clock while scan_en is high
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne $enable_net} {
      if {$net ne "NULL"} {
        $test_pin disconnect
      }
      $test_pin connect $enable_net
      puts "scan: test enable of [$inst getName] joined to $scan_enable"
    }
  }
  return $swapped
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches the scan flip-flops into chains of equal length by place. The flops
# are cut into horizontal bands, one a chain, and each band into an even number
# of strips walked east and west in turn, so a chain starts and ends at the west
# edge beside its ports.
# the flops of ORDER regrouped by the net on their clock pin, each group in
# its first member's place and in the order that it had
proc scan_order_by_clock {order} {
  set groups [dict create]
  foreach flop $order {
    set clock [[[lindex $flop 0] findITerm CLK] getNet]
    set name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    dict lappend groups $name $flop
  }
  set grouped {}
  dict for {name members} $groups {
    lappend grouped {*}$members
  }
  return $grouped
}

proc stitch_scan_chains {inputs outputs strip_height} {
  set block [ord::get_db_block]
  set chain_count [llength $inputs]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [instance_center $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flip-flops for $chain_count chains"
  }

  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set strip_dbu [dbu $strip_height]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set bottom [lindex $band 0 2]
    set top [lindex $band end 2]
    set strip_count [expr {max(2, 2 * int(ceil(double($top - $bottom + 1) / (2 * $strip_dbu))))}]
    set strip_span [expr {double($top - $bottom + 1) / $strip_count}]
    set strips {}
    for {set strip 0} {$strip < $strip_count} {incr strip} {
      dict set strips $strip {}
    }
    foreach flop $band {
      set strip [expr {min($strip_count - 1, int(([lindex $flop 2] - $bottom) / $strip_span))}]
      dict lappend strips $strip $flop
    }
    set order {}
    dict for {strip members} $strips {
      if {$strip % 2} {
        lappend order {*}[lsort -integer -decreasing -index 1 $members]
      } else {
        lappend order {*}[lsort -integer -index 1 $members]
      }
    }

    # A setup may ask for the flops behind one clock gate to follow each other.
    # A chain that hops between gated branches needs hold padding at each hop,
    # because the tree builder balances those branches only coarsely.
    if {[info exists ::scan_group_by_clock] && $::scan_group_by_clock} {
      set order [scan_order_by_clock $order]
    }

    set previous [port_net [lindex $inputs $chain]]
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_pin [$inst findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the port leaves its tie cell and takes a buffer after the last flop
    set output_net [port_net [lindex $outputs $chain]]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "[lindex $outputs $chain] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
      }
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain of $length flip-flops, [[lindex $order 0 0] getName] to [$last getName]"
  }
}
