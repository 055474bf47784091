# release 1.0's route stage of the top, with the grade's setup; SLVT cells
# take fillers and decaps of their own implant
source flow/grade/stage.tcl
run_release_stage flow/fte_top/route.tcl [list "foreach vt \{R L\} \{" "foreach vt \{R L SL\} \{"]
