source flow/fte_shard/setup.tcl

# one cluster: tie-low cell, gates by the functions that a late change takes
# (AND-OR and OR-AND terms, NAND, NOR, inversion, exclusive OR, a select in its
# AND-OR form, a buffer) and a scan flip-flop. The gates are LVT: a late change
# lands on paths that were timed without it, and the spares stand farther from
# their pins than the gates that they replace.
set spare_cells [cell_names {AO221x1 AO221x1 AO32x1 AO22x1 OA211x2 NAND2x1 NOR2x1 INVx1 XOR2x1 BUFx2} L]

# sites (um): five over the index registers, 12 to 16 um apart; a column of
# the rest west of the SRAMs and one in the channel between the SRAM columns,
# 28 to 35 um apart
set spare_sites {
  {8 84} {20 84} {8 100} {20 100} {14 116}
  {10 30} {8 58} {10 136} {28 44} {26 128}
  {64 30} {64 65} {64 100} {64 135}
}

