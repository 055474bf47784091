# release 1.0's route stage of the shard, with the grade's setup
# SLVT cells take fillers of their own implant. The grade's first pass lost
# 7.5 ps of hold from the repaired global route (9.8 ps) to the extracted
# layout (2.3 ps), so hold is repaired to 14 ps there to keep the 8 ps that
# flat timing needs inside the shard.
source flow/grade/stage.tcl
run_release_stage flow/fte_shard/route.tcl [list \
  "FILLERxp5_ASAP7_75t_L\}" "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL\}" \
  "repair_timing -hold -hold_margin 8 -max_buffer_percent 40" "repair_timing -hold -hold_margin 14 -max_buffer_percent 40"]
