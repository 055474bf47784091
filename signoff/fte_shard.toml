include = "signoff/fte_shard.limits.toml"
design = "designs/fte_shard.json"

[files]
synth = "build/fte_shard/1_synth.v"
def = "build/fte_shard/6_final.def"
gds = "build/fte_shard/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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
