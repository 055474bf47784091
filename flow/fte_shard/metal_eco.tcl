source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard_spare/setup.tcl"}]
source flow/lib/checks.tcl
source flow/lib/scan.tcl
set base_dir $::env(ECO_BASE)
file mkdir $build_dir

read_db $base_dir/6_final.odb
read_liberties
set_layer_values
set_cell_limits
set ::clock_tree_built 1
read_constraints $sdc_file
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
puts "base: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set design [ord::get_db_block]
set db [ord::get_db]

# the base as it stands: every instance's master, place and orientation
proc instance_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $record
}
set base_record [instance_record]

# a master's kind: function and size, either threshold voltage
proc spare_kind {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

# spare gates by kind, with their places; the tie net of each cluster
set free_spares [dict create]
set tie_nets {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  lassign [instance_center $inst] x y
  if {[string match TIELO* $master]} {
    lappend tie_nets [list [[$inst findITerm L] getNet] $x $y]
  } elseif {![string match SDFH* $master]} {
    dict lappend free_spares [spare_kind $master] [list $inst $x $y]
  }
}
puts "eco: [llength $tie_nets] spare clusters"

proc nearest_tie {x y} {
  set best {}
  foreach item $::tie_nets {
    lassign $item net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lindex $best 0
}

# how each master of the change is built from the spare kinds: a list of
# gates whose last one drives the output, each gate a list of alternatives
# {spare kind, pin -> input or gate}; an input named 0 stays on the cluster's
# tie-low net, and gate:N names the output of the N-th gate of the list
proc realization {master} {
  regexp {^([A-Z0-9a-z]+?)x[0-9p]+_ASAP7_75t_[A-Z]+$} $master -> function
  set or3 {{AO221x1 {A1 A A2 A B1 B B2 B C C}}}
  switch $function {
    AO221 {list {{AO221x1 {A1 A1 A2 A2 B1 B1 B2 B2 C C}}}}
    AO32 {list {{AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}}}}
    AO22 {list {{AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2}} {AO221x1 {A1 A1 A2 A2 B1 B1 B2 B2}}}}
    OA211 {list {{OA211x2 {A1 A1 A2 A2 B B C C}}}}
    NAND2 {list {{NAND2x1 {A A B B}}}}
    NOR2 {list {{NOR2x1 {A A B B}}}}
    INV {list {{INVx1 {A A}} {NAND2x1 {A A B A}} {NOR2x1 {A A B A}}}}
    XOR2 {list {{XOR2x1 {A A B B}}}}
    BUF {list {{BUFx2 {A A}}}}
    AND2 {list {{AO22x1 {A1 A A2 B}} {AO32x1 {A1 A A2 B A3 B}} {OA211x2 {A1 A A2 A B B C B}} {AO221x1 {A1 A A2 B}}}}
    AND3 {list {{AO32x1 {A1 A A2 B A3 C}} {OA211x2 {A1 A A2 A B B C C}}}}
    OR2 {list {{AO22x1 {A1 A A2 A B1 B B2 B}} {AO221x1 {A1 A A2 A B1 B B2 B}} {AO32x1 {A1 A A2 A A3 A B1 B B2 B}}}}
    OR3 {list $or3}
    OR5 {list $or3 {{AO221x1 {A1 D A2 D B1 E B2 E C gate:0}}}}
    default {error "eco: no spare realization of $master"}
  }
}

# the change: cells of the new cones and the registers that take them
source $build_dir/eco_changes.tcl

# the change's gates, each built from spares: {net name of its output,
# alternatives {spare kind, pin -> net name}}
set gates {}
set functions [dict create]
foreach item $eco_cells {
  lassign $item name master connections
  regexp {^([A-Z0-9a-z]+?)x[0-9p]+_} $master -> function
  dict set functions [dict get $connections Y] [list $function $connections]
}
foreach item $eco_cells {
  lassign $item name master connections
  set output [dict get $connections Y]
  set parts [realization $master]
  set index 0
  foreach part $parts {
    set part_output [expr {$index == [llength $parts] - 1 ? $output : "${output}_part$index"}]
    set alternatives {}
    foreach alternative $part {
      lassign $alternative spare_kind pins
      set nets {}
      dict for {pin source} $pins {
        if {$source eq "0"} continue
        if {[string match gate:* $source]} {
          dict set nets $pin "${output}_part[string range $source 5 end]"
        } else {
          dict set nets $pin [dict get $connections $source]
        }
      }
      lappend alternatives [list $spare_kind $nets]
    }
    lappend gates [list $part_output $alternatives]
    incr index
  }

  # An AND of an OR of the change that has other loads too is one OR-AND
  # gate, a level less on its path.
  lassign [dict get $functions $output] function
  if {$function ni {AND2 AND3}} continue
  set inputs [lmap pin {A B C} {expr {[dict exists $connections $pin] ? [dict get $connections $pin] : [dict get $connections B]}}]
  foreach input $inputs {
    if {![dict exists $functions $input] || [lindex [dict get $functions $input] 0] ne "OR2"} continue
    set readers 0
    foreach other $eco_cells {
      if {[lsearch -exact [dict values [lindex $other 2]] $input] >= 0} {
        incr readers
      }
    }
    foreach endpoint $eco_endpoints {
      if {[lindex $endpoint 2] eq $input} {
        incr readers
      }
    }
    set or_pins [lindex [dict get $functions $input] 1]
    set others [lsearch -all -inline -not -exact $inputs $input]
    if {$readers < 2 || ![llength $others]} continue
    set fused [list OA211x2 [list A1 [dict get $or_pins A] A2 [dict get $or_pins B] B [lindex $others 0] C [lindex $others end]]]
    lset gates end 1 [linsert [lindex $gates end 1] 0 $fused]
    puts "eco: $output as an OR-AND gate of [dict get $or_pins A] or [dict get $or_pins B], and [lindex $others 0] and [lindex $others end]"
    break
  }
}

# the place that each gate's pins pull towards: the existing pins of its input
# nets and of the registers that it feeds; gates fed only by other gates of
# the change take their places from them in a second pass
set endpoint_places [dict create]
foreach item $eco_endpoints {
  lassign $item inst_name pin net_name
  set inst [$design findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  dict lappend endpoint_places $net_name [instance_center $inst]
}
# an existing net's place is its driver's
proc net_places {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set places {}
  if {$net eq "NULL"} {
    return $places
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend places [instance_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
  return $places
}
proc mean_place {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Each gate's ideal place is the mean of its pins' places, the places of the
# other gates of the change taken as they settle; then spares go to gates
# pair by pair, the nearest pair first.
set ideal [dict create]
set gate_outputs [lmap gate $gates {lindex $gate 0}]
foreach round {1 2 3 4 5 6} {
  foreach gate $gates {
    lassign $gate output alternatives
    set nets [lindex $alternatives 0 1]
    set places {}
    dict for {pin net_name} $nets {
      if {[lsearch -exact $gate_outputs $net_name] >= 0} {
        if {[dict exists $ideal $net_name]} {
          lappend places [dict get $ideal $net_name]
        }
      } else {
        lappend places {*}[net_places $net_name]
      }
    }
    if {[dict exists $endpoint_places $output]} {
      lappend places {*}[dict get $endpoint_places $output]
    }
    foreach other $gates {
      if {[lsearch -exact [dict values [lindex $other 1 0 1]] $output] >= 0 && [dict exists $ideal [lindex $other 0]]} {
        lappend places [dict get $ideal [lindex $other 0]]
      }
    }
    if {[llength $places]} {
      dict set ideal $output [mean_place $places]
    }
  }
}
set pairs {}
foreach gate $gates {
  lassign $gate output alternatives
  if {![dict exists $ideal $output]} {
    error "eco: no place for the gate driving $output"
  }
  lassign [dict get $ideal $output] x y
  # a gate of another kind than the change's stands in only 4 um nearer
  set penalty 0
  foreach alternative $alternatives {
    lassign $alternative spare_kind nets
    if {![dict exists $free_spares $spare_kind]} {
      error "eco: no spare $spare_kind"
    }
    foreach candidate [dict get $free_spares $spare_kind] {
      lassign $candidate inst sx sy
      lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y) + $penalty}] $output $inst $nets]
    }
    set penalty [dbu 4.0]
  }
}
set chosen [dict create]
set chosen_nets [dict create]
set used [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance output inst nets
  if {[dict exists $chosen $output] || [dict exists $used $inst]} continue
  dict set chosen $output $inst
  dict set chosen_nets $output $nets
  dict set used $inst 1
  puts "eco: $output from [$inst getName] [[$inst getMaster] getName], [format %.1f [microns $distance]] um from its pins' mean"
}
foreach output $gate_outputs {
  if {![dict exists $chosen $output]} {
    error "eco: no free spare left for the gate driving $output"
  }
}

# spares onto the change's nets, the router following each change
global_route -start_incremental
set touched [dict create]
foreach gate $gates {
  set output [lindex $gate 0]
  set nets [dict get $chosen_nets $output]
  set inst [dict get $chosen $output]
  $inst setDoNotTouch 0
  dict for {pin net_name} $nets {
    set net [$design findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $design $net_name]
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
  }
  set net [$design findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design $output]
  }
  [$inst findITerm Y] connect $net
  dict set touched $output 1
}

# registers onto their new next state
set dead_nets {}
foreach item $eco_endpoints {
  lassign $item inst_name pin net_name
  set inst [$design findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$design findNet $net_name]
  lappend dead_nets [$old getName]
  dict set touched [$old getName] 1
  dict set touched $net_name 1
  puts "eco: $inst_name/$pin from [$old getName] to $net_name"
}

# gates left without a load: output open, inputs on the nearest tie net, in place
set kept_masters {DFF* SDF* ICG* DHL* DLL* TAPCELL* FILLER* TIE*}
set disconnected {}
while {[llength $dead_nets]} {
  set net [$design findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [lsearch -glob $kept_masters $master_name] >= 0} continue
  lassign [instance_center $inst] x y
  set tie [nearest_tie $x $y]
  $tie setDoNotTouch 0
  dict set touched [$tie getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie
    dict set touched [$input getName] 1
    lappend dead_nets [$input getName]
  }
  $driver disconnect
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  lappend disconnected "[$inst getName] $master_name"
}
puts "eco: [llength $gates] spare gates used, [llength $disconnected] gates disconnected"
foreach line $disconnected {
  puts "eco: disconnected $line"
}

# nothing added, removed, moved or resized
if {[instance_record] ne $base_record} {
  error "eco: the instances differ from the base's"
}

# wires of every net whose pins changed
set rerouted 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$design findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts "eco: route $net_name"
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco at global route: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -or_seed 1 \
  -droute_time_limit 2400 -output_drc $build_dir/6_final.drc.rpt -verbose 1
set channel [open $build_dir/6_final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations"
if {$violations} {
  error "detailed route: $violations violations left, see 6_final.drc.rpt"
}
global_connect
check_placement
check_macros
check_supplies
check_antennas
if {[instance_record] ne $base_record} {
  error "eco: the instances differ from the base's after routing"
}

save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

# GDS, as the base's
set platform $::env(PLATFORM_DIR)
set lef_arguments [list --lef $platform/lef/asap7_tech_1x_201209.lef]
set gds_arguments {}
foreach vt $layout_vts {
  lappend lef_arguments --lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_arguments --gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $macro_masters {
  lappend lef_arguments --lef $platform/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds_merge.py --def $build_dir/6_final.def {*}$lef_arguments {*}$gds_arguments \
  --tech $platform/KLayout/asap7.lyt --top $block --allow-empty fakeram* \
  --output $build_dir/6_final.gds >@ stdout 2>@ stderr

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_clock_skew
report_clock_latency
check_port_latency 330
report_sram_hold
