# release 1.0's clock stage of the top, with the grade's setup; the chain
# tails' buffers, held through placement, are freed for the reordering
source flow/grade/stage.tcl
run_release_stage flow/fte_top/clock.tcl [list \
  "load_top_stage 3_place\n" "load_top_stage 3_place\nunset_dont_touch \[get_cells scan_out_buffer*\]\n"]
