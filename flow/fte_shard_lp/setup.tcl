# the spare base's setup, with a clock gate in front of each SRAM
source flow/fte_shard_spare/setup.tcl

# The gate takes the place of the SRAM's own clock buffer. Synthesis gives
# ICGx1, whose edge at the SRAM's clock pin is about 290 ps at SS against the
# SRAM's 227 ps limit, so it is sized up to drive like the buffer.
set sram_clock_gate_master ICGx5_ASAP7_75t_L
