source flow/fte_shard_spare/setup.tcl

# The gate takes the place of the SRAM's own clock buffer. Synthesis gives
# ICGx1, whose edge at the SRAM's clock pin is about 290 ps at SS against the
# SRAM's 227 ps limit, so it is sized up to drive like the buffer.
set sram_clock_gate_master ICGx5_ASAP7_75t_L

# The gate's edge reaches the SRAM about 14 ps after the buffer's, which took
# some 550 more hold buffers on the SRAMs' inputs and broke the utilization
# band, so the gate is fed a level further up the tree.
set sram_clock_lead 3

# The patched RTL synthesizes a little larger than release 1.0's netlist, and
# the routed grade read 54.50% with the spare clusters, at the band's ceiling.
# The platform's delay cells (HB*) are freed for hold repair, which then takes
# fewer and smaller cells; the other smallest sizes stay barred.
set dont_use {*x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7*
  X*xp*_ASAP7* DFFHQx4_* DHL* DLL* DFFL*}
