set failures {}
proc fail {text} {
  puts "handoff_views: FAIL $::name: $text"
  lappend ::failures $text
}
proc finish {} {
  if {[llength $::failures]} {
    puts "handoff_views: FAIL $::name: [llength $::failures] faults"
    exit 1
  }
  puts "handoff_views: PASS $::name"
}

# every input comes from the environment, so the session reads nothing of the
# project, as chip integration would load the view
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "view"}]
foreach variable {VIEW_TOP VIEW_NETLIST VIEW_LIBERTY VIEW_SDC VIEW_OUT} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
if {[llength $failures]} {
  finish
}
set sdc $::env(VIEW_SDC)
set netlist $::env(VIEW_NETLIST)
set liberties $::env(VIEW_LIBERTY)
foreach file [concat [list $netlist $sdc] $liberties] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {[llength $failures]} {
  finish
}
file mkdir $::env(VIEW_OUT)

# the text: no file, variable or helper of the project
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  # names in braces are taken as they stand, so a $ there is part of a name
  regsub -all {\{[^{}]*\}} $line {} bare
  foreach {pattern words} {
    {^\s*source\M} "sources a file"
    {::env} "reads the environment"
    {\m(at_mean_arrival|mean_clock_arrival|clock_tree_built)\M} "uses the sign-off helper or a flow variable"
    {-reference_pin} "gives a delay against a register pin"
    {\m(if|foreach|for|while|set|proc)\s} "runs Tcl beyond SDC"
  } {
    if {[regexp -- $pattern $line]} {
      fail "line $number $words: [string range [string trim $line] 0 119]"
    }
  }
  if {[regexp {\$} $bare]} {
    fail "line $number reads a variable: [string range [string trim $line] 0 119]"
  }
}

# the views
foreach liberty $liberties {
  read_liberty $liberty
}
read_verilog $netlist
if {[catch {link_design $::env(VIEW_TOP)} message]} {
  fail "the netlist does not link: $message"
  finish
}

# the constraints; anything that the reading prints is a fault
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set printed [utl::teeStringEnd]
if {$failed} {
  fail "the SDC does not load: $message"
}
set warnings 0
foreach line [split $printed \n] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    incr warnings
    if {$warnings <= 10} {
      fail "reading the SDC printed: $line"
    }
  }
}
if {$warnings > 10} {
  fail "reading the SDC printed [expr {$warnings - 10}] more warnings"
}
if {![llength [all_clocks]]} {
  fail "the SDC defines no clock"
}
if {[llength $failures]} {
  finish
}

# endpoints without a check, inputs without a delay, registers without a clock
# timing is brought up to date first, so that library warnings stay out of the report
sta::worst_slack -max
set report $::env(VIEW_OUT)/$name.check_setup.txt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
sta::redirect_file_end
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  set shown [lrange [split $text \n] 0 9]
  foreach line $shown {
    fail "check_setup: $line"
  }
  fail "check_setup found faults, all of them in $report"
}

# what was read, and that paths are timed; slack without parasitics at one
# corner is no sign-off figure, so none is printed
set ports [llength [get_ports *]]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set setup [sta::worst_slack -max]
if {![string is double -strict $setup] || abs($setup) > 1e20} {
  fail "no constrained path"
} else {
  puts "handoff_views: $name: [file tail $sdc] on [file tail $netlist], $ports ports, clocks [join $clocks {, }], check_setup clean"
}
finish
