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

# clock latency of the registers at the ports, against the top's output budgets
proc check_port_latency {limit} {
  set clock_pins [get_fanin -to [all_outputs] -startpoints_only]
  set inputs {}
  foreach port [all_inputs] {
    if {[llength [get_property $port clocks]] || [get_full_name $port] in {scan_en scan_mode}} continue
    lappend inputs $port
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] ne "" && [get_property $cell is_sequential]} {
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  set latest 0
  set earliest inf
  set count 0
  foreach pin $clock_pins {
    if {[get_property $pin is_port] eq "1" || ![get_property $pin is_clock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    incr count
  }
  if {!$count} {
    error "port registers: none found"
  }
  puts "port registers: $count clock pins, latency [format %.1f $earliest] to [format %.1f $latest] ps (limit $limit)"
  if {$latest > $limit} {
    error "port registers: clock latency [format %.1f $latest] ps, over $limit ps"
  }
}

# hold at the SRAM inputs, at each corner
proc report_sram_hold {} {
  set pins {}
  foreach inst [block_instances $::macro_masters] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  puts "sram inputs: [llength $pins] pins, worst hold slack [format %.1f $worst] ps"
}
