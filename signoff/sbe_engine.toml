include = ["signoff/sbe_engine.limits.toml", "flow/sbe_engine/power_sources.toml"]
name = "sbe_engine-$variant"
design = "designs/sbe_engine.json"

[vars]
variant = "base"

[files]
synth = "build/sbe_engine/$variant/results/1_synth.v"
odb = "build/sbe_engine/$variant/results/6_final.odb"
gds = "build/sbe_engine/$variant/results/6_final.gds"

[[macro]]
name = "sbe_partition"
lef = "build/sbe_partition/$variant/views/sbe_partition.lef"
gds = "build/sbe_partition/$variant/results/6_final.gds"
lib = { slow = "build/sbe_partition/$variant/views/sbe_partition_slow.lib", typical = "build/sbe_partition/$variant/views/sbe_partition_typical.lib", fast = "build/sbe_partition/$variant/views/sbe_partition_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/sbe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbe_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 8 to 15 are stitched after global placement; functional mode holds scan_en and scan_mode at 0"
