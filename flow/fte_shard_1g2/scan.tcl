# release 1.0's scan stage of the shard, with the grade's setup
source flow/grade/stage.tcl
run_release_stage flow/fte_shard/scan.tcl
