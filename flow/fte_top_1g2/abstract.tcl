# release 1.0's views of the top, with the grade's setup and its SLVT cells' timing
source flow/grade/stage.tcl
run_release_stage flow/fte_top/abstract.tcl [list "foreach vt \{LVT RVT\} \{" "foreach vt \$::grade_vts \{"]
