# endpoints without a clock, inputs without a delay, loops and clocks on clocks
proc check_constraints {} {
  # timing is brought up to date first, so that library warnings stay out of the report
  sta::worst_slack -max
  set file $::build_dir/check_setup.txt
  sta::redirect_file_begin $file
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  sta::redirect_file_end
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "constraints: check_setup found faults"
  }
  puts "constraints: check_setup clean"
}

# inside the core, on the manufacturing grid, clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      lappend faults "$name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} continue
      set one [$a getBBox]
      set other [$b getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "macros: [llength $faults] illegal placements"
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin on a supply net of its kind, and each net in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "supplies: [llength $faults] supply pins unconnected or misconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected"
}
