source flow/lib/flow.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
file mkdir $out_dir
set macro_masters {fakeram_256x128 fakeram7_256x32}
# the two-slot derivative's shard
if {[info exists ::env(FLAT_MACROS)] && $::env(FLAT_MACROS) ne ""} {
  set macro_masters $::env(FLAT_MACROS)
}
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set failures {}

proc fail {text} {
  puts "flat_timing: FAIL $text"
  lappend ::failures $text
}

# The sign-off run's own netlist and extraction are preferred. Before it has
# run, the flow's final netlist and its single extraction stand in.
proc level_inputs {block corner} {
  set signoff_dir $::build/signoff/$block
  set role [dict get {slow {ss|slow|wc} fast {ff|fast|bc}} $corner]
  set spef ""
  foreach file [lsort [glob -nocomplain $signoff_dir/parasitics/*.spef]] {
    if {[regexp -nocase "^($role)" [file tail $file]]} {
      set spef $file
    }
  }
  if {[file exists $signoff_dir/layout/final.v] && $spef ne ""} {
    return [list $signoff_dir/layout/final.v $spef "the sign-off run"]
  }
  return [list $::build/$block/6_final.v $::build/$block/6_final.spef "the flow"]
}

# the ECO build runs under names of its own
set top_block [expr {[info exists ::env(FLAT_TOP_BLOCK)] ? $::env(FLAT_TOP_BLOCK) : "fte_top"}]
set shard_block [expr {[info exists ::env(FLAT_SHARD_BLOCK)] ? $::env(FLAT_SHARD_BLOCK) : "fte_shard"}]
lassign [level_inputs $top_block $corner] top_netlist top_spef top_source
lassign [level_inputs $shard_block $corner] shard_netlist shard_spef shard_source
foreach {name variable} {FLAT_TOP_NETLIST top_netlist FLAT_TOP_SPEF top_spef \
                         FLAT_SHARD_NETLIST shard_netlist FLAT_SHARD_SPEF shard_spef} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
    if {[string match *TOP* $name]} {
      set top_source "the settings"
    } else {
      set shard_source "the settings"
    }
  }
}
puts "flat_timing: $mode at $corner, top from $top_source: $top_netlist, $top_spef"
puts "flat_timing: $mode at $corner, shard from $shard_source: $shard_netlist, $shard_spef"
if {$corner eq "fast" && "the flow" in [list $top_source $shard_source]} {
  puts "flat_timing: note: the flow writes one extraction, which stands in for minimum RC here"
}

foreach netlist [list $shard_netlist $top_netlist] {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
}
if {[llength $failures]} {
  error "flat_timing: inputs missing"
}

# one corner a session
# Several corners in one session mix the clock latencies that the
# constraints take from the mean arrival, so each corner runs alone.
# SLVT views too, for the speed grade's netlists
set platform $::env(PLATFORM_DIR)
read_lefs
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# flat netlist
read_verilog $shard_netlist
read_verilog $top_netlist
# read_spef -path needs the shards kept as hierarchical instances
link_design -hier fte_top
foreach shard $shards {
  if {![llength [get_cells -quiet $shard]]} {
    fail "$shard is not linked from $shard_netlist"
  }
}
puts "flat_timing: [llength [[ord::get_db_block] getInsts]] instances linked"

# parasitics of both levels
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  fail "no parasitics of the top ($top_spef)"
}
foreach shard $shards {
  if {[file exists $shard_spef]} {
    read_spef -path $shard $shard_spef
  } else {
    fail "no parasitics of $shard ($shard_spef)"
  }
}

# a speed grade names the top level of its own constraints
set sdc_level [expr {[info exists ::env(FLAT_SDC_LEVEL)] ? $::env(FLAT_SDC_LEVEL) : "fte_top"}]
set sdc_file constraints/$sdc_level.$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc_file $::env(FLAT_SDC)
}
set ::clock_tree_built 1
read_constraints $sdc_file

# every driver with a load carries parasitics of its level
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set kind ""
set missing {unannotated {} partly {}}
set counted {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set kind [expr {$partly eq "" ? "unannotated" : "partly"}]
    dict set counted $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    # an output left open, such as a full adder's CON, has no net to annotate
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      dict lappend missing $kind $pin_name
    }
  }
}
foreach kind {unannotated partly} {
  if {![dict exists $counted $kind]} {
    fail "report_parasitic_annotation gave no count of $kind drivers"
    continue
  }
  set pins [dict get $missing $kind]
  set without_loads [expr {[dict get $counted $kind] - [llength $pins]}]
  set words [dict get {unannotated "no parasitics" partly "incomplete parasitics"} $kind]
  puts "flat_timing: [dict get $counted $kind] drivers with $words, $without_loads of them without loads"
  if {[llength $pins]} {
    fail "[llength $pins] drivers with loads have $words, such as [lrange $pins 0 4]"
  }
}

# slack
set checks [dict get {slow {max min} fast {max min}} $corner]
set report_file $out_dir/$mode.$corner.rpt
set channel [open $report_file w]
foreach side $checks {
  set name [dict get {max setup min hold} $side]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    fail "$mode $corner $name: no constrained path"
    continue
  }
  set line [format "flat_timing: %s %s %s wns %.1f ps tns %.1f ps" $mode $corner $name $worst $total]
  puts $line
  puts $channel $line
  with_output_to_variable paths {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
  }
  puts $channel $paths
  if {$worst < 0} {
    fail [format "%s %s %s slack %.1f ps" $mode $corner $name $worst]
  }
}
close $channel

if {[llength $failures]} {
  error "flat_timing: [llength $failures] failures in $mode at $corner"
}
puts "flat_timing: PASS $mode $corner"
