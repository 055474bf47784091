# The grade runs release 1.0's stage scripts unchanged but for the
# replacements that each grade script names. Every one must be found, so that
# a change to a release 1.0 script can't drop a grade setting unseen.

# run_release_stage SCRIPT REPLACEMENTS SETUP: SCRIPT (flow/BLOCK/NAME.tcl) with
# its setup replaced by flow/BLOCK_1g2/setup.tcl (unless SETUP is 0, for a
# script that reads no setup) and each pair of REPLACEMENTS (text, new text)
# applied, run in the global scope
proc run_release_stage {script {replacements {}} {setup 1}} {
  set channel [open $script]
  set text [read $channel]
  close $channel
  set block_dir [file dirname $script]
  set pairs $replacements
  if {$setup} {
    set pairs [list "source $block_dir/setup.tcl" "source ${block_dir}_1g2/setup.tcl" {*}$pairs]
  }
  foreach {old new} $pairs {
    set pattern [regsub -all {[][{}()*+?.\\^$|]} $old {\\&}]
    set count [regsub -all -- $pattern $text [string map {\\ \\\\ & \\&} $new] text]
    if {$count == 0} {
      error "grade stage: \"$old\" not found in $script"
    }
  }
  uplevel #0 $text
}
