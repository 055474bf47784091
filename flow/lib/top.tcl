proc read_shard_lef {} {
  read_lef $::shard_views/fte_shard.lef
}

# one view a corner, each written from a session of its own
proc read_shard_liberties {} {
  foreach corner {slow fast} {
    read_liberty -corner $corner $::shard_views/fte_shard_$corner.lib
  }
}

# from the clock tree on, the constraints propagate the clocks
proc load_top_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_liberties
  read_shard_liberties
  set_layer_values
  set_cell_limits
  set ::clock_tree_built [string match {[4-6]_*} $stage]
  read_constraints $::sdc_file
}

# The ports of each field in turn, a bus from its least significant bit up.
# A field that matches no port stops the run.
proc ordered_ports {fields} {
  set block [ord::get_db_block]
  set ordered {}
  foreach field $fields {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $field} {
        lappend bits [list 0 $bterm]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $field]\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} {
      error "pin field $field matches no port"
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $pair 1]
    }
  }
  return $ordered
}

# Spreads ports evenly from west to east along the south or north edge, on the
# given vertical layers in turn, each pin centred on a track of its layer.
proc place_edge_pins {ports edge layers west east} {
  set tracks {M3 {0.036 0.009 0.018} M5 {0.048 0.012 0.024} M7 {0.064 0.016 0.032}}
  set die [[ord::get_db_block] getDieArea]
  set depth 0.3
  if {$edge eq "south"} {
    set y [expr {$depth / 2}]
  } else {
    set y [expr {[microns [$die yMax]] - $depth / 2}]
  }
  set pitch [expr {($east - $west) / [llength $ports]}]
  set index 0
  foreach bterm $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] track_pitch track_offset width
    set x [expr {$west + ($index + 0.5) * $pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $depth]
    incr index
  }
}

# the clock port behind a register's clock pin, through gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Stitches the scan flip-flops of one clock into chains of equal length, cut
# into horizontal bands, one a chain, each walked in strips east and west in turn.
proc stitch_clock_chains {clock ports strip_height} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source $inst] ne $clock} continue
    lassign [instance_center $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set chain_count [expr {[llength $ports] / 2}]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flip-flops on $clock for $chain_count chains"
  }

  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set strip_dbu [dbu $strip_height]
  set start 0
  set chain 0
  foreach {input output} $ports {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set bottom [lindex $band 0 2]
    set top [lindex $band end 2]
    set strip_count [expr {max(2, 2 * int(ceil(double($top - $bottom + 1) / (2 * $strip_dbu))))}]
    set strip_span [expr {double($top - $bottom + 1) / $strip_count}]
    set strips [dict create]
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

    set previous [port_net $input]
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
    set output_net [port_net $output]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "$output is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
      }
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} $output]"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: $input to $output on $clock, $length flip-flops, [[lindex $order 0 0] getName] to [$last getName]"
    incr chain
  }
}

# the instance whose SI pin a scan net reaches, through buffers only
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[string match BUF* $master] && ![string match clk* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Reorders each chain after the clock tree so that flip-flops on one leaf of
# the tree follow each other. A shift path then crosses between leaves once a
# cluster, not at every other flip-flop, and needs far fewer hold buffers.
# Buffers that only carried the old scan connections are removed.
proc order_chains_by_leaf {inputs} {
  set block [ord::get_db_block]
  foreach input $inputs {
    set head_net [port_net $input]
    foreach iterm [$head_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set head_net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set flops {}
    set net $head_net
    while {[set inst [scan_successor $net]] ne ""} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {![llength $flops]} {
      error "no chain behind $input"
    }
    set tail_buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match scan_out_buffer* [[$iterm getInst] getName]]} {
        set tail_buffer [$iterm getInst]
      }
    }
    if {$tail_buffer eq ""} {
      error "chain behind $input ends without its output buffer"
    }

    set groups [dict create]
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf members} $groups {
      lappend order {*}$members
    }

    set previous $head_net
    foreach inst $order {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tail_pin [$tail_buffer findITerm A]
    $tail_pin disconnect
    $tail_pin connect $previous
    puts "scan: $input reordered, [llength $order] flip-flops on [dict size $groups] leaves"
  }

  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  puts "scan: $removed buffers left without loads removed"
}
