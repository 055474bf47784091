# release 1.0's picture of the top, which reads no setup, with the SLVT cells' LEF
source flow/grade/stage.tcl
run_release_stage flow/fte_top/picture.tcl [list "foreach vt \{R L\} \{" "foreach vt \{R L SL\} \{"] 0
