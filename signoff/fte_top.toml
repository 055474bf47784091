include = "signoff/fte_top.limits.toml"
design = "design.json"

[files]
synth = "build/fte_top/1_synth.v"
def = "build/fte_top/6_final.def"
gds = "build/fte_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fte_shard"
lef = "build/fte_shard/fte_shard.lef"
gds = "build/fte_shard/6_final.gds"
lib = { slow = "build/fte_shard/fte_shard_slow.lib", typical = "build/fte_shard/fte_shard_typical.lib", fast = "build/fte_shard/fte_shard_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flip-flops are swapped in after the floorplan and stitched after global placement"
