source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]
source flow/lib/scan.tcl
source flow/lib/checks.tcl
load_top_stage 2_3_scan
set_routing_layers -signal M2-M7 -clock M4-M7

# reset synchronizers
# Each stands in a small region at its reset port. Left to the placer, the
# core synchronizer went to the middle of its fanout, half the die from
# core_rst_n, and the port's paths through the scan bypass missed their bound.
set block [ord::get_db_block]
set core [$block getCoreArea]
set region_width [dbu 8.0]
set region_height [dbu 2.16]
foreach {port pattern} {core_rst_n u_core_reset.* hresetn u_ahb_reset.*} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set left [expr {max([$core xMin], $x - $region_width / 2)}]
  set right [expr {min([$core xMax], $left + $region_width)}]
  if {[$pin yMin] < [$core yMin]} {
    set bottom [$core yMin]
    set top [expr {$bottom + $region_height}]
  } else {
    set top [$core yMax]
    set bottom [expr {$top - $region_height}]
  }
  set region [odb::dbRegion_create $block ${port}_sync]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no cell matches $pattern"
  }
}

# first placement, then chains stitched by place, one clock to a chain
global_placement -timing_driven -density $place_density -random_seed 1
dict for {clock ports} $scan_chains {
  stitch_clock_chains $clock $ports $scan_strip_height
}
global_connect
estimate_parasitics -placement

if {$hold_chain_tails} {
  set_dont_touch [get_cells scan_out_buffer*]
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Setup repair rebuilt the buffers of req0_valid and req1_valid into the gates
# behind them, which left the ports without a buffer. The net between each port
# and its buffer is held, so that the buffer can be sized but not absorbed.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "ports: $held port nets held to their buffers"

# limits
# scan_en and scan_mode are held by case analysis, and the estimates give a held
# net no wire, so repair left scan_mode one wire over the die, with 0.8 ns of
# slew at the shards. Limits are repaired with that case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_constraints $sdc_file
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v

check_macros
check_supplies
check_constraints
