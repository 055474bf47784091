# release 1.0's route stage of the shard, with the grade's setup; SLVT cells
# take fillers of their own implant
source flow/grade/stage.tcl
run_release_stage flow/fte_shard/route.tcl [list \
  "FILLERxp5_ASAP7_75t_L\}" "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL\}"]
