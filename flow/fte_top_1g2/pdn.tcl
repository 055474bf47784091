# release 1.0's power grid of the top, with the grade's setup; the bump list
# goes into the build, where make compares it with release 1.0's committed one
source flow/grade/stage.tcl
run_release_stage flow/fte_top/pdn.tcl [list "open signoff/fte_top.power.toml w" "open \$build_dir/fte_top.power.toml w"]
