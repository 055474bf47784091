source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]
source flow/lib/checks.tcl
source flow/lib/spares.tcl
load_stage 3_place
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers, so their pins are taken off before the build and hung on the
# register tree after it.
# Where the SRAMs have clock gates, the gate's clock input comes off instead,
# and the gate later takes the place of the SRAM's own clock buffer.
set sram_clocks {}
foreach inst [block_instances $macro_masters] {
  set pin [$inst findITerm clk]
  set input $pin
  if {$sram_clock_gate_master ne ""} {
    set input [[[[$pin getNet] getFirstOutput] getInst] findITerm CLK]
    [$pin getNet] setSigType CLOCK
  }
  lappend sram_clocks [list $pin $input]
  $input disconnect
}

# tree
set spare_clocks [detach_spare_clocks]
clock_tree_synthesis {*}$::env(SHARD_CTS_ARGS) \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# free-running tree (never behind a clock gate) sram_clock_lead levels above
# the leaf nearest the pin. The earlier edge cuts the hold padding on the
# SRAM's 594 inputs and gives the read path more time, at the cost of setup
# into the SRAM, whose address and write-data registers stand beside it.
set block [ord::get_db_block]
set root [$block findNet core_clk]
set free_nets [list $root]
set parent [dict create]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  set net [lindex $free_nets $index]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [dict exists $parent [$output getName]]} continue
    dict set parent [$output getName] $net
    lappend free_nets $output
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach item $sram_clocks {
  lassign $item pin input
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach net $free_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $parent [$net getName]]} continue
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
    error "no leaf of the free-running tree for [[$pin getInst] getName]"
  }
  set source $best
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    if {![dict exists $parent [$source getName]]} break
    set source [dict get $parent [$source getName]]
  }

  set macro [$pin getInst]
  if {$sram_clock_gate_master ne ""} {
    set buffer [$input getInst]
    $buffer swapMaster [[ord::get_db] findMaster $sram_clock_gate_master]
    $input connect $source
  } else {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
  }
  set macro_box [$macro getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - [dbu 2.0] - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [dbu 2.0]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [$macro getName] by [$buffer getName] from [$source getName], $level levels above leaf [$best getName]"
  incr count
}
attach_spare_clocks $spare_clocks $free_nets
global_connect
detailed_placement

# timing by the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair at both corners
# Hold is padded 8 ps past zero, because flat timing at the top reads hold
# inside the shard 4 to 6 ps worse than the shard alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
report_clock_skew
report_clock_latency
check_port_latency 330
report_sram_hold
