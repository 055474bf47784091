set level $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
# delays given against the mean clock arrival resolve with one corner's mean,
# so each corner gets a file and hold at SS reads the same boundary as at FF
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast}} {
  error "HANDOFF_CORNER must be slow or fast, not $corner"
}

# A level built under another level's setup and constraints (the ECO shard)
# names them; every other level takes its own.
set setup [expr {[info exists ::env(HANDOFF_SETUP)] ? $::env(HANDOFF_SETUP) : "flow/$level/setup.tcl"}]
set constraints [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints/$level"}]
set constraints $constraints.$mode.sdc
source $setup

read_db $build_dir/6_final.odb
read_liberties
if {[info exists shard_views]} {
  read_shard_liberties
}
set_layer_values
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# clock {slow ps fast ps}: the mean insertion delay at each corner
set ::handoff_latency {}
proc mean_latency {clock} {
  if {![dict exists $::handoff_latency $clock]} {
    set corners {}
    foreach corner {slow fast} {
      dict set corners $corner [mean_clock_arrival $clock $corner]
    }
    dict set ::handoff_latency $clock $corners
  }
  return [dict get $::handoff_latency $clock]
}

# set_input_delay and set_output_delay with -reference_pin become the same
# delay against the ideal edge, which a propagated clock reaches the registers
# after: an input arrives that much later, an output is needed that much later
proc resolve_delay {command args} {
  set words {}
  set positional {}
  set clock ""
  set reference 0
  set sides {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-reference_pin"} {
      set reference 1
      incr i
    } elseif {$word eq "-clock"} {
      incr i
      set clock [lindex $args $i]
      lappend words -clock $clock
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend words $word
    } else {
      lappend positional $word
    }
  }
  if {!$reference} {
    return [::handoff_plain_$command {*}$args]
  }
  if {[llength $positional] != 2} {
    error "$command: can't resolve the reference pin in: $args"
  }
  lassign $positional delay objects
  if {![llength $sides]} {
    set sides {max min}
  }
  set latency [mean_latency [get_name [get_clocks $clock]]]
  set sign [dict get {set_input_delay 1 set_output_delay -1} $command]
  foreach side $sides {
    set resolved [expr {$delay + $sign * [dict get $latency $::corner]}]
    ::handoff_plain_$command {*}$words -$side [format %.1f $resolved] $objects
  }
}

set commands {set_input_delay set_output_delay}
foreach command $commands {
  rename ::$command ::handoff_plain_$command
  proc ::$command {args} "resolve_delay $command {*}\$args"
}
set failed [catch {read_constraints $constraints} message]
foreach command $commands {
  rename ::$command {}
  rename ::handoff_plain_$command ::$command
}
if {$failed} {
  error $message
}
if {![dict size $::handoff_latency]} {
  error "no port delay took a reference pin, so $constraints was not read with the clock tree"
}

set written $output.written
write_sdc -no_timestamp -digits 4 $written

# the file as written, under a header that names the latencies taken in
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

# The session holds both corners, and the timer names the first library with
# the driving cell, which is the SS one, so the FF file is given its own.
if {$corner eq "fast"} {
  regsub -all -line {^(set_driving_cell -library \S+)_SS_(nldm)} $text {\1_FF_\2} text
}
set channel [open $output w]
set tag [dict get {slow SS fast FF} $corner]
puts $channel "# $level, $mode mode, $tag corner: $constraints as the timer wrote them from the"
puts $channel "# routed layout with its clock tree, clocks propagated. Port delays that the constraints give"
puts $channel "# against the clock's mean insertion delay at the level's registers are resolved to numbers"
puts $channel "# with the mean at $tag, for -max and -min delays alike. Use this file for timing at $tag."
puts $channel "# corner: $corner"
dict for {clock corners} $::handoff_latency {
  puts $channel [format "# %s mean insertion delay: %.1f ps at SS, %.1f ps at FF" $clock [dict get $corners slow] [dict get $corners fast]]
  puts [format "write_sdc: %s %s %s %s mean insertion delay %.1f ps at SS, %.1f ps at FF" $level $mode $corner $clock \
    [dict get $corners slow] [dict get $corners fast]]
}
puts -nonewline $channel $text
close $channel
puts "write_sdc: $level $mode $corner written to $output"
