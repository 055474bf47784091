source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]

read_libraries
read_shard_lef
read_shard_liberties
read_verilog $build_dir/1_synth.v
link_design $block
set_layer_values
set_cell_limits
read_constraints $sdc_file

# outline from the shard's abstract
set master [[ord::get_db] findMaster $shard_master]
if {$master eq "NULL"} {
  error "no LEF view of $shard_master"
}
set shard_width [microns [$master getWidth]]
set shard_height [microns [$master getHeight]]
set site_width 0.054
set row_height 0.27
set die_width [expr {ceil((2 * $shard_width + $spine_width) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_band + 2 * $shard_height + $shard_channel + $north_band) / $row_height) * $row_height}]
puts "floorplan: shard $shard_width x $shard_height um, die $die_width x $die_height um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# shards
# The west pair is mirrored so that every pin edge faces the spine. Shard s
# serves crc[1:0] = s: 0 and 2 stand south, 1 and 3 north.
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

set shards {}
foreach inst [block_instances $shard_master] {
  if {![regexp {^u_shard(\d)$} [$inst getName] -> index]} {
    error "unexpected shard instance [$inst getName]"
  }
  dict set shards $index $inst
}
if {[lsort [dict keys $shards]] ne {0 1 2 3}} {
  error "expected u_shard0 to u_shard3, found [dict keys $shards]"
}

# Shard pins sit on M4 and M6 tracks of the shard, so every shard stands on a
# multiple of both track pitches, rounded down to keep the channel in bounds.
set block [ord::get_db_block]
set pitches {}
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lappend pitches [lindex [$grid getGridPatternY 0] 2]
}
lassign $pitches a b
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set pin_grid [microns [expr {[lindex $pitches 0] * [lindex $pitches 1] / $a}]]

set west_x $core_left
set east_x [expr {$core_right - $shard_width}]
set south_y [expr {floor($south_band / $pin_grid) * $pin_grid}]
set north_y [expr {floor(($south_y + $shard_height + $shard_channel) / $pin_grid) * $pin_grid}]
set placements [list \
  0 $west_x $south_y MY \
  1 $west_x $north_y MY \
  2 $east_x $south_y R0 \
  3 $east_x $north_y R0]
foreach {index x y orient} $placements {
  set inst [dict get $shards $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# the channel between the two shards of a side must stay at or under 12 um
foreach {south north} {0 1 2 3} {
  set gap [expr {[microns [[[dict get $shards $north] getBBox] yMin]] - [microns [[[dict get $shards $south] getBBox] yMax]]}]
  puts "floorplan: channel between u_shard$south and u_shard$north [format %.3f $gap] um"
  if {$gap > $shard_channel + 1e-6} {
    error "channel between u_shard$south and u_shard$north is $gap um, over $shard_channel"
  }
}
set spine_gap [expr {[microns [[[dict get $shards 2] getBBox] xMin]] - [microns [[[dict get $shards 0] getBBox] xMax]]}]
puts "floorplan: spine [format %.3f $spine_gap] um between the shards"

# rows and taps
# rows stay in the spine, the bands and the channels; rows under 14 um get no tap
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $shard_halo -halo_width_y $shard_halo -row_min_width 14

# pins
# South: the request lanes west of the spine's centre line, the core clock and
# reset on it and the response lanes east of it, in the parser's order. North:
# the fabric clock and reset, AHB-Lite and scan, centred on the spine.
set request_fields {}
foreach lane {req0 req1} {
  foreach field {valid ready op key value tag} {
    lappend request_fields ${lane}_$field
  }
}
set response_fields {}
foreach lane {rsp0 rsp1} {
  foreach field {valid ready tag status value} {
    lappend response_fields ${lane}_$field
  }
}
set north_fields {
  hclk hresetn
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata
  scan_en scan_mode scan_in scan_out
}
set request_ports [ordered_ports $request_fields]
set clock_ports [ordered_ports {core_clk core_rst_n}]
set response_ports [ordered_ports $response_fields]
set north_ports [ordered_ports $north_fields]

set placed [concat $request_ports $clock_ports $response_ports $north_ports]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$bterm ni $placed} {
    error "port [$bterm getName] is on no edge"
  }
}

# The lanes are packed at 0.24 um, 0.48 um on each layer, against the spine.
# Spread over the whole edge, they left req0_valid 100 um of wire from the
# ingress registers, and the request paths missed.
set pin_layers {M3 M5}
set lane_pitch 0.24
set centre [expr {($core_left + $core_right) / 2}]
set request_west [expr {$centre - 1.0 - [llength $request_ports] * $lane_pitch}]
set response_east [expr {$centre + 1.0 + [llength $response_ports] * $lane_pitch}]
place_edge_pins $request_ports south $pin_layers $request_west [expr {$centre - 1.0}]
place_edge_pins $clock_ports south $pin_layers [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_edge_pins $response_ports south $pin_layers [expr {$centre + 1.0}] $response_east
set north_span [expr {[llength $north_ports] * 2 * $lane_pitch}]
place_edge_pins $north_ports north $pin_layers [expr {$centre - $north_span / 2}] [expr {$centre + $north_span / 2}]

save_stage 2_1_floorplan
