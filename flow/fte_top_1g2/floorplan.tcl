# release 1.0's floorplan stage of the top, with the grade's setup
source flow/grade/stage.tcl
run_release_stage flow/fte_top/floorplan.tcl
