source flow/fte_shard/setup.tcl
source flow/lib/checks.tcl
set frozen_dir $::env(ECO_FROZEN)
file mkdir $build_dir

# the routed frozen shard with its extracted wires
read_db $frozen_dir/6_final.odb
read_liberties
set_layer_values
set_cell_limits
set ::clock_tree_built 1
read_constraints $sdc_file
foreach corner {slow fast} {
  read_spef -corner $corner $frozen_dir/6_final.spef
}
puts "frozen: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set design [ord::get_db_block]
remove_fillers
global_route -start_incremental

# new cells from the compared netlists
source $build_dir/eco_changes.tcl
set touched [dict create]
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $design $master $name]
  foreach {pin net_name} $connections {
    set net [$design findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $design $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
  lappend new_cells $inst
}

# registers onto their new next state
set dead_nets {}
foreach item $eco_endpoints {
  lassign $item inst_name pin net_name
  set inst [$design findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$design findNet $net_name]
  lappend dead_nets [$old getName]
  dict set touched [$old getName] 1
  dict set touched $net_name 1
  puts "eco: $inst_name/$pin from [$old getName] to $net_name"
}

# sweep of the logic that no longer drives anything
set kept_masters {DFF* SDF* ICG* DHL* DLL* TAPCELL* FILLER*}
set removed_cells {}
while {[llength $dead_nets]} {
  set net [$design findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set master_name [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [lsearch -glob $kept_masters $master_name] >= 0} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed_cells "[$driver getName] $master_name"
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched $input 1
    lappend dead_nets $input
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"
foreach line $removed_cells {
  puts "eco: removed $line"
}

# new cells at the centre of what they connect to, then legalized with every other cell locked
foreach pass {1 2} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_cells $other_inst] >= 0 && $pass == 1} continue
        set box [$other_inst getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
set placed_cells {}
foreach inst [$design getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    lappend placed_cells $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach {inst status} $placed_cells {
  $inst setPlacementStatus $status
}
check_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [format %.3f [microns $x]] [format %.3f [microns $y]]"
}

# wires of every net whose pins changed
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$design findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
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

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_macros
check_supplies
check_antennas

save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

# GDS, as the frozen shard's
set platform $::env(PLATFORM_DIR)
set lef_arguments [list --lef $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L} {
  lappend lef_arguments --lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_arguments --lef $platform/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds_merge.py --def $build_dir/6_final.def {*}$lef_arguments \
  --gds $platform/gds/asap7sc7p5t_28_R_220121a.gds --gds $platform/gds/asap7sc7p5t_28_L_220121a.gds \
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
