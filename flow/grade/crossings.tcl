source flow/lib/flow.tcl

set build [expr {[info exists ::env(CROSSING_BUILD)] && $::env(CROSSING_BUILD) ne "" ? $::env(CROSSING_BUILD) : "build"}]
set frame [expr {[info exists ::env(CROSSING_FRAME)] && $::env(CROSSING_FRAME) ne "" ? $::env(CROSSING_FRAME) : "edge"}]
set out_dir [expr {[info exists ::env(CROSSING_OUT)] && $::env(CROSSING_OUT) ne "" ? $::env(CROSSING_OUT) : "$build/grade_reports"}]
set sdc_file [expr {[info exists ::env(CROSSING_SDC)] && $::env(CROSSING_SDC) ne "" ? $::env(CROSSING_SDC) : "constraints/fte_top.func.sdc"}]
# paths kept a group, the worst to each endpoint
set path_count 5000
if {$frame ni {edge mean}} {
  error "crossings: CROSSING_FRAME is edge or mean, not $frame"
}
file mkdir $out_dir
set macro_masters {fakeram_256x128 fakeram7_256x32}
set shards {u_shard0 u_shard1 u_shard2 u_shard3}

# name, pattern, direction at the shard
set groups {
  req         req_*         input
  req_credit  req_credit    output
  rsp         rsp_*         output
  rsp_credit  rsp_credit*   input
  cfg         cfg_*         input
  shard_ready shard_ready   output
  cnt_sel     cnt_sel*      input
  cnt_data    cnt_data*     output
}

# the sign-off run's netlist and SS extraction, else the flow's, as flat timing takes them
proc level_inputs {block} {
  set signoff_dir $::build/signoff/$block
  set spef ""
  foreach file [lsort [glob -nocomplain $signoff_dir/parasitics/*.spef]] {
    if {[regexp -nocase {^(ss|slow|wc)} [file tail $file]]} {
      set spef $file
    }
  }
  if {[file exists $signoff_dir/layout/final.v] && $spef ne ""} {
    return [list $signoff_dir/layout/final.v $spef]
  }
  return [list $::build/$block/6_final.v $::build/$block/6_final.spef]
}

lassign [level_inputs fte_top] top_netlist top_spef
lassign [level_inputs fte_shard] shard_netlist shard_spef
foreach file [list $top_netlist $top_spef $shard_netlist $shard_spef $sdc_file] {
  if {![file exists $file]} {
    error "crossings: no $file"
  }
}
puts "crossings: frame $frame, build $build"
puts "crossings: top $top_netlist, $top_spef"
puts "crossings: shard $shard_netlist, $shard_spef"
puts "crossings: constraints $sdc_file"

# SS only, one corner a session as in flat timing; the grade lets repair use
# the kit's SLVT cells, so their views are read too
read_lefs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $shard_netlist
read_verilog $top_netlist
link_design -hier fte_top
read_spef $top_spef
foreach shard $shards {
  read_spef -path $shard $shard_spef
}
set ::clock_tree_built 1
read_constraints $sdc_file

# a register that no clock reaches, such as one behind a cell without a
# timing view, drops its paths from every report below
with_output_to_variable unclocked {
  check_setup -no_clock
}
if {[string trim $unclocked] ne ""} {
  error "crossings: registers without a clock: [lindex [split [string trim $unclocked] \n] 0]"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# {early late} of the rising core_clk at a pin, in ps, as the constraints read it
proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "crossings: no rising core_clk at [get_full_name $pin]"
  }
  list $early $late
}

# mean clock arrival of each shard instance's registers, in ps
proc shard_means {} {
  set means {}
  # the mean arrival as the constraints' helper measures it: {corner {pin ps}}, one corner here
  if {[info procs ::clock_arrival::sinks] eq ""} {
    error "crossings: the constraints' helper gives no ::clock_arrival::sinks in this session"
  }
  set found [::clock_arrival::sinks core_clk]
  set pins [dict get $found [lindex [dict keys $found] 0]]
  foreach shard $::shards {
    set sum 0.0
    set count 0
    dict for {pin time} $pins {
      if {[string match $shard/* [get_full_name $pin]]} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {!$count} {
      error "crossings: no register of $shard reached by core_clk"
    }
    dict set means $shard [list [expr {$sum / $count}] $count]
  }
  return $means
}

set period [get_property [get_clocks core_clk] period]
set means [shard_means]
foreach shard $shards {
  lassign [dict get $means $shard] mean count
  # the clock's first cell inside the shard, behind its pin
  set root [lindex [get_pins -of_objects [get_nets $shard/core_clk]] 0]
  lassign [clock_arrival $root] early late
  set at_pin [expr {($early + $late) / 2}]
  # the mean frame, that of the shard's constraints, moves time between the
  # sides and leaves every sum and slack as it is
  dict set offsets $shard [expr {$frame eq "mean" ? $mean : 0.0}]
  puts [format "crossings: %s mean clock arrival %.1f ps over %d registers, %.1f ps after its clock pin (%.1f ps)" \
          $shard $mean $count [expr {$mean - $at_pin}] $at_pin]
  lappend shard_lines [format "# shard %s mean %.1f registers %d clock_pin %.1f inside %.1f" \
                         $shard $mean $count $at_pin [expr {$mean - $at_pin}]]
}

proc shard_of {name} {
  if {[regexp {^(u_shard[0-9]+)/} $name -> shard]} {
    return $shard
  }
  return ""
}

# {spine shard slack wire shard_instance boundary_pin} of one path end, in ps
# an input's spine part runs to the shard's first cell behind its pin, so the
# whole boundary wire counts as spine. An output's shard part runs to its last
# cell before the pin.
proc split_path {end direction} {
  set names {}
  set arrivals {}
  foreach point [$end points] {
    lappend names [get_full_name [$point pin]]
    lappend arrivals [ps [$point arrival]]
  }
  set sides [lmap name $names { expr {[shard_of $name] eq "" ? "spine" : [shard_of $name]} }]
  # the side changes once: spine to shard for an input, shard to spine for an output
  set changes 0
  for {set i 1} {$i < [llength $sides]} {incr i} {
    if {[lindex $sides $i] ne [lindex $sides $i-1]} {
      incr changes
      set cross $i
    }
  }
  set first [lindex $sides 0]
  if {$changes != 1 || ($direction eq "input") != ($first eq "spine")} {
    error "crossings: path from [lindex $names 0] to [lindex $names end] does not cross the shard's boundary once as an $direction"
  }
  set slack [ps [$end slack]]
  set crossing [expr {$::period - [uncertainty $end]}]
  if {$direction eq "input"} {
    set shard [lindex $sides end]
    set spine [lindex $arrivals $cross]
    set shard_part [expr {$crossing - $spine - $slack}]
    set boundary [lindex $names $cross]
  } else {
    set shard $first
    set shard_part [lindex $arrivals $cross-1]
    set spine [expr {$crossing - $shard_part - $slack}]
    set boundary [lindex $names $cross-1]
  }
  set offset [dict get $::offsets $shard]
  if {$direction eq "input"} {
    set spine [expr {$spine - $offset}]
    set shard_part [expr {$shard_part + $offset}]
  } else {
    set spine [expr {$spine + $offset}]
    set shard_part [expr {$shard_part - $offset}]
  }
  set wire [expr {[lindex $arrivals $cross] - [lindex $arrivals $cross-1]}]
  list $spine $shard_part $slack $wire $shard $boundary
}

# the setup uncertainty of a path end: what lies between the capture clock and
# the required time besides the library setup time and the reconvergence credit
proc uncertainty {end} {
  ps [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end required]}]
}

set columns {group direction pins paths slack spine shard wire max_spine max_shard launch_latency capture_latency \
               offset shard_instance boundary startpoint endpoint}
set rows {}
set uncertainties {}
foreach {group pattern direction} $groups {
  set pins [get_pins -quiet -filter "direction == $direction" [lmap shard $shards { string cat $shard/ $pattern }]]
  if {![llength $pins]} {
    error "crossings: no $direction pins $pattern on the shards"
  }
  set ends [find_timing_paths -from [get_clocks core_clk] -to [get_clocks core_clk] -through $pins \
              -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set checks {}
  foreach end $ends {
    if {[$end is_check]} {
      lappend checks $end
    }
  }
  set ends $checks
  if {![llength $ends]} {
    error "crossings: no setup path through $group"
  }
  if {[llength $ends] >= $path_count} {
    puts "crossings: note: $group has $path_count paths or more; the group's maxima read the first $path_count"
  }
  set max_spine -1e30
  set max_shard -1e30
  foreach end $ends {
    lassign [split_path $end $direction] spine shard_part
    set max_spine [expr {max($max_spine, $spine)}]
    set max_shard [expr {max($max_shard, $shard_part)}]
    dict set uncertainties [format %.1f [uncertainty $end]] 1
  }
  # the worst path, with its clock latencies
  set worst [lindex $ends 0]
  lassign [split_path $worst $direction] spine shard_part slack wire shard boundary
  set start_pin [[[$worst path] start_path] pin]
  set clock_pins {}
  foreach pin [get_pins -of_objects [$start_pin instance]] {
    if {[get_name $pin] in {CLK clk}} {
      lappend clock_pins $pin
    }
  }
  set launch [expr {[llength $clock_pins] ? [lindex [clock_arrival [lindex $clock_pins 0]] 1] : "nan"}]
  set capture [expr {[ps [$worst target_clk_arrival]] - $period}]
  set startpoint [get_full_name $start_pin]
  set endpoint [get_full_name [[$worst path] pin]]
  lappend rows [list $group $direction [llength $pins] [llength $ends] \
                  {*}[lmap value [list $slack $spine $shard_part $wire $max_spine $max_shard $launch $capture \
                                    [dict get $offsets $shard]] { format %.1f $value }] \
                  $shard $boundary $startpoint $endpoint]
  puts [format "crossings: %-11s %-6s %4d paths, worst slack %6.1f ps: spine %6.1f shard %6.1f (wire %.1f) from %s to %s; maxima spine %6.1f shard %6.1f" \
          $group $direction [llength $ends] $slack $spine $shard_part $wire $startpoint $endpoint $max_spine $max_shard]
}
if {[dict size $uncertainties] != 1} {
  error "crossings: the paths carry several setup uncertainties: [dict keys $uncertainties]"
}
set uncertainty [lindex [dict keys $uncertainties] 0]

set file $out_dir/crossings.$frame.tsv
set channel [open $file w]
puts $channel "# spine crossings of $build, frame $frame, constraints $sdc_file"
puts $channel "# top $top_netlist $top_spef"
puts $channel "# shard $shard_netlist $shard_spef"
puts $channel [format "# period %.1f uncertainty %s crossing %.1f" $period $uncertainty [expr {$period - $uncertainty}]]
foreach line $shard_lines {
  puts $channel $line
}
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "crossings: wrote $file"
