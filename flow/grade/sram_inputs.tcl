source flow/lib/flow.tcl

foreach name {SRAM_BUILD SRAM_SDC SRAM_CORNER SRAM_RATIO SRAM_LABEL SRAM_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sram_inputs: $name is not set"
  }
}
set build_dir $::env(SRAM_BUILD)
set sdc_file $::env(SRAM_SDC)
set corner $::env(SRAM_CORNER)
set ratio $::env(SRAM_RATIO)
set label $::env(SRAM_LABEL)
set macro_count [expr {[info exists ::env(SRAM_MACRO_COUNT)] ? $::env(SRAM_MACRO_COUNT) : 5}]

if {$corner ni {slow fast}} {
  error "sram_inputs: SRAM_CORNER is slow or fast, not $corner"
}
if {![string is double -strict $ratio] || $ratio < 1.0} {
  error "sram_inputs: SRAM_RATIO is a late ratio of at least 1, not $ratio"
}
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $sdc_file] {
  if {![file exists $file]} {
    error "sram_inputs: no $file"
  }
}

# libraries of the corner, SLVT included for the grade's repair cells
read_db $build_dir/6_final.odb
set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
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
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_file

with_output_to_variable unclocked {
  check_setup -no_clock
}
if {[string trim $unclocked] ne ""} {
  error "sram_inputs: registers without a clock: [lindex [split [string trim $unclocked] \n] 0]"
}

# mean insertion delay at the registers, which the top's tree was balanced to
puts [format "sram_inputs: %s %s mean insertion delay of core_clk at the registers: %.1f ps" \
        $label [dict get {slow SS fast FF} $corner] [mean_clock_arrival core_clk $corner]]

# every input of the macros but the clock
set macros [get_cells -quiet [lmap inst [block_instances $macro_masters] { $inst getName }]]
if {[llength $macros] != $macro_count} {
  error "sram_inputs: [llength $macros] macros in $build_dir/6_final.odb, not $macro_count"
}
set input_pins {}
set clock_pin [dict create]
foreach macro $macros {
  set clock [get_pins -quiet [get_full_name $macro]/clk]
  if {![llength $clock]} {
    error "sram_inputs: no clock pin on [get_full_name $macro]"
  }
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend input_pins $pin
      dict set clock_pin [get_full_name $pin] $clock
    }
  }
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# the Liberty arcs from the macro's clock to a pin: a dict of the setup and
# hold values (ps) and of the checks that a constant disables
proc liberty_checks {pin} {
  set name [get_full_name $pin]
  with_output_to_variable text {
    report_edges -from [dict get $::clock_pin $name] -to $pin
  }
  set arcs [dict create setup {} hold {} disabled {}]
  set role ""
  foreach line [split $text \n] {
    if {[regexp {^\S.* (setup|hold)$} $line -> found]} {
      set role $found
    } elseif {$role ne "" && [regexp {^\s+[\^v] -> [\^v] ([-0-9.]+):([-0-9.]+)$} $line -> first second]} {
      dict lappend arcs $role $first $second
    } elseif {$role ne "" && [string trim $line] eq "Disabled by constant"} {
      dict lappend arcs disabled $role
    } elseif {[string trim $line] ne ""} {
      error "sram_inputs: unparsed arc line for $name: $line"
    }
  }
  foreach role {setup hold} {
    if {![llength [dict get $arcs $role]]} {
      error "sram_inputs: no Liberty $role arc to $name"
    }
  }
  return $arcs
}

# the tie cell that drives a pin, or an error
proc tie_driver {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set cell [get_property [get_cells -of_objects $drivers] ref_name]
    if {[string match TIE* $cell]} {
      return $cell
    }
  }
  error "sram_inputs: [get_full_name $pin] is constant but not driven by a tie cell"
}

# {slack margin} in ps of the worst path into a pin
proc check_at {pin side} {
  set role [dict get {max setup min hold} $side]
  set end [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$end eq ""} {
    error "sram_inputs: [get_full_name $pin] untimed, no $role path"
  }
  if {[$end check_role] ne $role} {
    error "sram_inputs: [get_full_name $pin] ends in a [$end check_role] check, not $role"
  }
  list [ps [$end slack]] [ps [$end margin]]
}

proc close_to {a b} {
  expr {abs($a - $b) < 0.01}
}

# Inputs tied off by a tie cell carry no path and are listed apart. Every
# other input must be timed, with checks equal to the Liberty view's own.
set before [dict create]
set tied [dict create]
foreach pin $input_pins {
  set name [get_full_name $pin]
  set arcs [liberty_checks $pin]
  set disabled [lsort [dict get $arcs disabled]]
  if {$disabled eq {hold setup}} {
    set cell [tie_driver $pin]
    foreach side {max min} {
      if {[llength [find_timing_paths -to $pin -path_delay $side]]} {
        error "sram_inputs: $name is tied by $cell but has a $side path"
      }
    }
    dict set tied $name $cell
    continue
  }
  if {[llength $disabled]} {
    error "sram_inputs: only the $disabled check of $name is disabled by a constant"
  }
  set setup [check_at $pin max]
  set hold [check_at $pin min]
  foreach role {setup hold} {
    set margin [lindex [set $role] 1]
    set values [dict get $arcs $role]
    if {[lsearch -exact [lmap value $values { close_to $value $margin }] 1] < 0} {
      error "sram_inputs: $role time [format %.2f $margin] ps at $name is none of the Liberty values $values"
    }
  }
  dict set before $name [list {*}$setup {*}$hold]
}

# The cell-check derate on the macros scales their setup checks (late) and,
# with no early value given, leaves their hold checks alone. Both are
# checked pin by pin below.
set_timing_derate -cell_check -late $ratio [get_lib_cells */fakeram*]

set file $::env(SRAM_OUT)/sram_inputs.$label.$corner.tsv
set channel [open $file w]
puts $channel [join {pin state setup_slack_ps setup_slack_unscaled_ps setup_time_ps setup_time_unscaled_ps hold_slack_ps hold_time_ps} \t]
set rows {}
dict for {name values} $before {
  set pin [get_pins $name]
  lassign $values setup_slack0 setup_time0 hold_slack0 hold_time0
  lassign [check_at $pin max] setup_slack setup_time
  lassign [check_at $pin min] hold_slack hold_time
  if {![close_to $setup_time [expr {$ratio * $setup_time0}]]} {
    error "sram_inputs: setup time at $name went from $setup_time0 to $setup_time ps, not scaled by $ratio"
  }
  if {![close_to $setup_slack [expr {$setup_slack0 - ($setup_time - $setup_time0)}]]} {
    error "sram_inputs: setup slack at $name moved from $setup_slack0 to $setup_slack ps, not by its setup time"
  }
  if {![close_to $hold_time $hold_time0] || ![close_to $hold_slack $hold_slack0]} {
    error "sram_inputs: hold at $name changed under the setup scaling: $hold_time0 -> $hold_time ps"
  }
  set row [list $name $setup_slack $setup_slack0 $setup_time $setup_time0 $hold_slack $hold_time]
  lappend rows $row
  puts $channel [join [list $name timed {*}[lmap value [lrange $row 1 end] { format %.2f $value }]] \t]
}
dict for {name cell} $tied {
  puts $channel [join [list $name "tied off by $cell" {*}[lrepeat 6 {}]] \t]
}
close $channel

proc worst {rows column} {
  lindex [lsort -real -index $column $rows] 0
}

proc under_zero {rows column} {
  set count 0
  foreach row $rows {
    if {[lindex $row $column] < 0} {
      incr count
    }
  }
  return $count
}

# tied inputs by bus, for the summary
set count [llength $input_pins]
set timed [llength $rows]
if {$timed + [dict size $tied] != $count || !$timed} {
  error "sram_inputs: $timed timed and [dict size $tied] tied of $count macro inputs"
}
set buses [dict create]
dict for {name cell} $tied {
  dict incr buses "[regsub {\[[0-9]+\]$} $name {}] by $cell"
}
set tie_note "[dict size $tied] tied off"
if {[dict size $buses]} {
  append tie_note " ([join [lmap {bus number} $buses { format "%s, %d pins" $bus $number }] {; }])"
}

if {$corner eq "slow"} {
  set row [worst $rows 1]
  set unscaled [worst $rows 2]
  puts [format "sram_inputs: %s SS setup: %d of %d pins timed, %s; worst %+.1f ps at %s with setup time %.1f ps (%.2f x %.1f), unscaled %+.1f ps at %s; %d pins under 0 (unscaled %d); %s, %s" \
          $label $timed $count $tie_note [lindex $row 1] [lindex $row 0] [lindex $row 3] $ratio [lindex $row 4] \
          [lindex $unscaled 2] [lindex $unscaled 0] [under_zero $rows 1] [under_zero $rows 2] $build_dir $sdc_file]
} else {
  set row [worst $rows 5]
  puts [format "sram_inputs: %s FF hold: %d of %d pins timed, %s; worst %+.1f ps at %s with hold time %.1f ps from the check, unscaled; %d pins under 0; %s, %s" \
          $label $timed $count $tie_note [lindex $row 5] [lindex $row 0] [lindex $row 6] [under_zero $rows 5] $build_dir $sdc_file]
}
set name [lindex $row 0]
lassign [dict get $before $name] setup_slack0 setup_time0 hold_slack0 hold_time0
puts [format "sram_inputs: %s %s check at %s before and after the scaling: setup time %.1f -> %.1f ps, hold time %.1f -> %.1f ps" \
        $label $tag $name $setup_time0 [lindex $row 3] $hold_time0 [lindex $row 6]]
