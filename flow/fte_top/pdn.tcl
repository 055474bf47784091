source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]
load_top_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps in the spine
# The rails are 0.018 um wide, and a rail that hangs off the last strap at the
# spine's edge showed the worst drop. The straps are spread so that one stands
# just inside each edge of the spine's rows, at the shard's pitch or closer.
set edges {}
foreach inst [block_instances $shard_master] {
  lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}
set edges [lsort -real $edges]
set spine_left [expr {[lindex $edges 3] + $shard_halo}]
set spine_right [expr {[lindex $edges 4] - $shard_halo}]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_inset 0.3
set strap_pair 0.192
set m5_track 0.048
set span [expr {$spine_right - $spine_left - 2 * $strap_inset - $strap_pair}]
set m5_pitch [expr {floor($span / ceil($span / 5.4) / $m5_track) * $m5_track}]
set m5_offset [expr {fmod($spine_left + $strap_inset - $core_left, $m5_pitch)}]
puts "pdn: M5 straps every [format %.3f $m5_pitch] um from [format %.3f [expr {$spine_left + $strap_inset}]]"

# spine and bands
# rails and M5/M6 straps as in the shard; M7 to M9 cover the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut pitches break the deck's V6 spacing and the M8 to M9 rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# shards: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name shards -voltage_domains CORE -macro -cells $shard_master \
  -halo [list $shard_halo $shard_halo $shard_halo $shard_halo]
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn

# bumps
# Each rail is fed from M9 bumps 50 um apart, the two rails offset by half a
# pitch each way. A bump is a 16 um pad, so it feeds every M9 strap of its net
# under the pad at its centre and both edges, not at one point, which would
# overstate the drop on the thin M9. Sign-off reads the same points from the
# committed include that this stage writes.
set bump_pitch 50.0
set pad_size 16.0
set point_step 8.0
set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set first_x [expr {fmod($die_width / 2, $bump_pitch)}]
set first_y [expr {fmod($die_height / 2, $bump_pitch)}]
set sources [open $bump_list w]
puts $sources "# written by flow/fte_top/pdn.tcl, the power grid stage of the top"
puts $sources {[power]}
foreach {net offset volts} {VDD 0.0 0.63 VSS 0.5 0.0} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  set points {}
  set vsrc [open $build_dir/$net.vsrc w]
  for {set x [expr {$first_x + $offset * $bump_pitch}]} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    if {$x - $pad_size / 2 < 0} continue
    for {set y [expr {$first_y + $offset * $bump_pitch}]} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $pad_size / 2 < 0} continue
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $pad_size / 2} continue
        for {set point_y [expr {$y - $pad_size / 2}]} {$point_y <= $y + $pad_size / 2} {set point_y [expr {$point_y + $point_step}]} {
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          puts $vsrc [format {%.3f, %.3f, 0.5, %.2f} $strap_x $point_y $volts]
          incr fed
        }
      }
      if {!$fed} {
        error "bump at $x $y has no M9 strap of $net under it"
      }
    }
  }
  close $vsrc
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net fed at [llength $points] points"
}
close $sources
