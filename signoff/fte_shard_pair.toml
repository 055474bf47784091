include = "signoff/fte_shard_pair.limits.toml"
name = "fte_shard_pair"
design = "designs/fte_shard_pair.json"

# The specification's locked cell counts are ceilings, twice the planned
# sizes (about 12,000 a shard, 16,000 in the spine), so the size bar is the
# locked count itself rather than 1.5 times it.
[limits]
size_ratio = 1.0

[files]
synth = "build/fte_shard_pair/1_synth.v"
def = "build/fte_shard_pair/6_final.def"
gds = "build/fte_shard_pair/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["build/pair/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/pair/src/tb/models/fakeram7_256x32.sv"]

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

# The spare clusters need no [[allow]]: their gates' inputs are tied and
# their outputs open, and the spare flip-flops sit on the scan chains, which
# no functional output reads.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the shard's reset arrives registered from the spine, whose synchronizer bypass serves scan mode, so nothing inside the shard depends on it; the port keeps the shard's scan interface as the plan gives it"
