# release 1.0's place stage of the top, with the grade's setup
# At the grade's clock, setup repair removed the buffers at two chain tails,
# which the clock stage needs to find each chain's end, so they are held.
source flow/grade/stage.tcl
run_release_stage flow/fte_top/place.tcl [list \
  "# port buffers\n" "set_dont_touch \[get_cells scan_out_buffer*\]\n\n# port buffers\n"]
