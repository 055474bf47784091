# The top of the 1.2 GHz grade: release 1.0's setup with the grade's
# constraints and the kit's SLVT cells beside LVT and RVT.
source flow/fte_top/setup.tcl
source flow/grade/libraries.tcl

set sdc_file constraints/fte_top_1g2.func.sdc
