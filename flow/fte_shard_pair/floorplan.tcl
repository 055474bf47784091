source $::env(FLOW_SETUP)

read_libraries
read_verilog $build_dir/1_synth.v
link_design $block
set_layer_values
set_cell_limits
read_constraints $sdc_file

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# pair 0 south and pair 1 north in one column flush with the east edge, pins
# facing west; the meta macro west of the datapath region at mid-height, pins
# facing east toward it (MY)
set core [[ord::get_db_block] getCoreArea]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

set pairs {}
foreach inst [block_instances fakeram7_256x256] {
  if {![regexp {g_pair\D*(\d+)} [$inst getName] -> index]} {
    error "no pair number in [$inst getName]"
  }
  dict set pairs $index $inst
}
set metas [block_instances fakeram7_256x32]
if {[dict size $pairs] != 2 || [llength $metas] != 1} {
  error "expected two pair macros and one meta macro, found [dict size $pairs] and [llength $metas]"
}
set meta [lindex $metas 0]

set pair_width [microns [[[dict get $pairs 0] getMaster] getWidth]]
set pair_height [microns [[[dict get $pairs 0] getMaster] getHeight]]
set meta_width [microns [[$meta getMaster] getWidth]]
set meta_height [microns [[$meta getMaster] getHeight]]

# The lowest read-data pin of a pair macro lies 48 nm above its edge, too close
# to an abutting macro below for the router to enter, so the two stand apart.
set stack_gap [expr {2 * $macro_halo}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - 2 * $pair_height - $stack_gap) / 2}]
set column_upper [expr {$column_bottom + $pair_height + $stack_gap}]
set pair_x [expr {$core_right - $pair_width}]
set meta_x [expr {$pair_x - $channel_width - $meta_width}]
set meta_y [expr {($core_bottom + $core_top - $meta_height) / 2}]

place_macro -macro_name [[dict get $pairs 0] getName] -location [list $pair_x $column_bottom] -orientation R0
place_macro -macro_name [[dict get $pairs 1] getName] -location [list $pair_x $column_upper] -orientation R0
place_macro -macro_name [$meta getName] -location [list $meta_x $meta_y] -orientation MY
foreach inst [concat [dict values $pairs] $meta] {
  $inst setPlacementStatus FIRM
}

# rows and taps
# rows under 14 um would get no tap, so they are dropped
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
# pins
# every pin on the west edge, spine field order from south to north,
# alternating M4 and M6
set pin_groups {
  response {rsp_valid rsp_credit rsp_tag rsp_status rsp_value rsp_lane}
  counters {cnt_sel cnt_data}
  clock {core_clk}
  reset_scan {rst_n scan_en scan_mode scan_in scan_out}
  configuration {cfg_valid cfg_start_level cfg_mover_en cfg_load shard_ready}
  request {req_valid req_credit req_op req_key req_value req_tag req_hash req_lane}
}
set ordered {}
set placed_names {}
foreach {group fields} $pin_groups {
  foreach field $fields {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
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
      lappend placed_names [[lindex $pair 1] getName]
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_names} {
    error "port [$bterm getName] is in no pin group"
  }
}

set pin_count [llength $ordered]
set pin_pitch [expr {($core_top - $core_bottom) / $pin_count}]
set pin_depth 0.3
set index 0
foreach bterm $ordered {
  set y [expr {$core_bottom + ($index + 0.5) * $pin_pitch}]
  if {$index % 2} {
    set layer M6
    set track_pitch 0.064
    set track_offset 0.016
    set width 0.032
  } else {
    set layer M4
    set track_pitch 0.048
    set track_offset 0.012
    set width 0.024
  }
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth $width]
  incr index
}

save_stage 2_1_floorplan
