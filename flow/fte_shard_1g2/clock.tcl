# release 1.0's clock stage of the shard, with the grade's setup
source flow/grade/stage.tcl
run_release_stage flow/fte_shard/clock.tcl
