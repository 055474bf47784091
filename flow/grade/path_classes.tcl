source $::env(PATH_SETUP)
if {[info exists ::env(PATH_SDC)] && $::env(PATH_SDC) ne ""} {
  set sdc_file $::env(PATH_SDC)
}
source flow/lib/checks.tcl
set stage $::env(PATH_STAGE)
load_top_stage $stage
if {[file exists $build_dir/$stage.spef] && $stage eq "6_final"} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# the classes that release 1.0 projected to fail at 833 ps
proc class_slack {name args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "path_classes: no path for $name"
  }
  set path [lindex $paths 0]
  puts [format "path_classes: %-28s %8.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set counter_pins [get_pins -hierarchical {u_spine_counters.counts*/D}]
if {![llength $counter_pins]} {
  set counter_pins [get_pins {u_spine_counters.counts*/D}]
}
class_slack "spine counter carry" -to $counter_pins
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
class_slack "request valid into clock gate" -from [get_ports {req0_valid req1_valid}] -to $gate_enables
puts [format "path_classes: %-28s %8.1f ps" "worst of the stage" [sta::worst_slack -max]]
