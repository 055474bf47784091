# The shard of the 1.2 GHz grade: release 1.0's setup with the grade's
# constraints and the kit's SLVT cells beside LVT and RVT, which repair may
# swap in within the specification's 25% share (the Jerboa-FTE plan, Speed
# grade at 1.2 GHz).
source flow/fte_shard/setup.tcl

set sdc_file constraints/fte_shard_1g2.func.sdc
source flow/grade/libraries.tcl
