source $::env(FLOW_SETUP)
set build_dir $::env(BUILD_DIR)
set ::clock_tree_built 1
load_stage 6_final
read_spef $build_dir/6_final.spef

# worst setup path at SS and hold path at FF into each step of the pair write
proc class_paths {name to} {
  if {![llength $to]} {
    puts [format "pair_paths: %-34s absent in this design" $name]
    return
  }
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $side -corner $corner -to $to -group_path_count 1]
    if {![llength $paths]} {
      error "pair_paths: no path for $name"
    }
    set path [lindex $paths 0]
    puts [format "pair_paths: %-34s %s %s %7.1f ps  %s -> %s" $name [dict get {max setup min hold} $side] \
      [dict get {slow SS fast FF} $corner] [expr {[$path slack] * 1e12}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

class_paths "write target in COMPARE" [get_pins -quiet {u_compare.s3_target*/D}]
class_paths "partner half in COMPARE" [get_pins -quiet {u_compare.s3_partner*/D}]
class_paths "partner half in DECIDE" [get_pins -quiet {u_decide.partner_word*/D}]
class_paths "new slot word in DECIDE" [get_pins -quiet {u_decide.writeback_word*/D}]
class_paths "slot write data at the macros" [get_pins -quiet -of_objects [get_cells -quiet {g_pair*u_macro g_slot*u_macro}] -filter "name =~ wd_in*"]
class_paths "slot hits in COMPARE" [get_pins -quiet {u_compare.s3_slot_hit*/D}]
puts [format "pair_paths: %-34s setup SS %7.1f ps" "worst of the shard" [sta::worst_slack -max]]
