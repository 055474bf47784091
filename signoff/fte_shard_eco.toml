include = "signoff/fte_shard.limits.toml"
name = "fte_shard_eco"
design = "designs/fte_shard_eco.json"

# The specification's locked cell counts are ceilings, twice the planned
# sizes (about 12,000 a shard, 16,000 in the spine), so the size bar is the
# locked count itself rather than 1.5 times it.
[limits]
size_ratio = 1.0

[files]
synth = "build/fte_shard_eco/1_synth.v"
def = "build/fte_shard_eco/6_final.def"
gds = "build/fte_shard_eco/6_final.gds"

# The change adds and removes gates in the cones of the index unit, so logic
# and netlist are not kept. No cell of the routed frozen shard moves.
[frozen]
start = "build/fte_shard/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_16644_", "_19278_", "_19279_", "_19280_", "_19281_", "_19282_", "_19285_", "_19286_",
  "_19287_", "_19288_", "_19289_", "_19293_", "_19298_", "_19303_", "_19308_", "_19460_",
  "_20550_", "_20551_",
]
reason = "the gates that the ECO removes from the cones of the changed index registers"

# the specification's bound on a late change: the instances that it adds,
# removes or resizes together, at most 3% of the frozen shard's 15,349
# instances, taps and fill aside (macros counted), which gives 460; the count
# is derived by eco/instance_count.py (run record: Late change as an ECO)
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 460

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fte_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_shard.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# the shard's own port budgets: every boundary signal is registered on both
# sides, so a spine crossing has the cycle less these delays (the Jerboa-FTE
# plan, Budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the shard's reset arrives registered from the spine, whose synchronizer bypass serves scan mode, so nothing inside the shard depends on it; the port keeps the shard's scan interface as the plan gives it"
