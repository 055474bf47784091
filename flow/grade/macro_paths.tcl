source flow/lib/flow.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting MACRO_BUILD build/fte_shard]
set spef [setting MACRO_SPEF $build_dir/6_final.spef]
set sdc_file [setting MACRO_SDC constraints/fte_shard.func.sdc]
set corner [setting MACRO_CORNER slow]
set late [setting MACRO_LATE ""]
set early [setting MACRO_EARLY ""]
set label [setting MACRO_LABEL run]
set out_dir [setting MACRO_OUT build/grade_reports]
set top_count 5
set macro_masters {fakeram_256x128 fakeram7_256x32}

if {$corner ni {slow fast}} {
  error "macro_paths: MACRO_CORNER is slow or fast, not $corner"
}
if {($late eq "") != ($early eq "")} {
  error "macro_paths: set both MACRO_LATE and MACRO_EARLY, or neither"
}
foreach file [list $build_dir/6_final.odb $spef $sdc_file] {
  if {![file exists $file]} {
    error "macro_paths: no $file"
  }
}
file mkdir $out_dir
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

read_db $build_dir/6_final.odb
set tag [dict get {slow SS fast FF} $corner]
# the grade lets repair use the kit's SLVT cells, so their views are read too
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
# the macros' one typical view, at either corner
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc_file
# a given derate is set after the constraints and replaces theirs (release
# 1.0's 1.10 late and 0.90 early, the grade's 1.52 and 0.69)
if {$late ne ""} {
  set_timing_derate -early $early -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late $late -cell_delay [get_lib_cells */fakeram*]
  set derate "late $late early $early, given"
} else {
  set derate "the constraints' own"
}

# a register that no clock reaches, such as one behind a cell without a
# timing view, drops its paths from every report below
with_output_to_variable unclocked {
  check_setup -no_clock
}
if {[string trim $unclocked] ne ""} {
  error "macro_paths: registers without a clock: [lindex [split [string trim $unclocked] \n] 0]"
}

set macros [get_cells -quiet [lmap inst [block_instances $macro_masters] { $inst getName }]]
if {[llength $macros] != 5} {
  error "macro_paths: [llength $macros] macros in $build_dir/6_final.odb, not 5"
}
set clock_pins {}
set input_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} {
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
    }
  }
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# {early late} arrival of the rising core_clk at a pin, in ps
proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "macro_paths: no rising core_clk at [get_full_name $pin]"
  }
  list $early $late
}

# the macro's clock pin behind a read data pin
proc macro_clock {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_name $other] eq "clk"} {
      return $other
    }
  }
  error "macro_paths: no clock pin beside [get_full_name $pin]"
}

set file $out_dir/macro_paths.$label.$corner.txt
set channel [open $file w]
set header "macro_paths: $label, $check at $corner, macro derate $derate; $build_dir/6_final.odb, $spef, $sdc_file"
puts $header
puts $channel $header

set details {}
foreach {group selector} [list read [list -from $clock_pins] into [list -to $input_pins]] {
  set ends [find_timing_paths {*}$selector -path_delay $side -group_path_count $top_count \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "macro_paths: no $check path in group $group"
  }
  set worst [ps [[lindex $ends 0] slack]]
  set title [dict get {read "read paths, macro clock to registers" into "paths into the macros' inputs"} $group]
  set line [format "macro_paths: %s %s %s worst slack %.1f ps (%s)" $label $check $group $worst $title]
  puts $line
  puts $channel $line
  foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    if {$group eq "read"} {
      # the read arc, from the clock at the macro's pin to its read data
      lassign [clock_arrival [macro_clock $start]] clock_early clock_late
      set clock_at [expr {$side eq "max" ? $clock_late : $clock_early}]
      set arc [expr {[ps [[$path start_path] arrival]] - $clock_at}]
      set arc_name "clk to [get_name $start]"
    } else {
      # the macro's setup or hold time, which the cell-delay derate leaves as it is
      set arc [ps [$end margin]]
      set arc_name "$check time"
    }
    set line [format "  %-44s -> %-44s slack %7.1f  macro %s %.1f ps" \
                [get_full_name $start] [get_full_name [$path pin]] [ps [$end slack]] $arc_name $arc]
    puts $line
    puts $channel $line
  }
  with_output_to_variable text {
    report_checks {*}$selector -path_delay $side -format full_clock_expanded -fields {slew cap}
  }
  append details "\nworst $group path\n$text"
}
puts $channel $details
close $channel
puts "macro_paths: wrote $file"
