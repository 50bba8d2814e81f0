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

[[coverage.exclude]]
module = "ahb_slave"
text = ["to_config & f_busy", "PHASE_HOLD: begin", "if (!f_busy) begin"]
reason = "the bridge clears queued and waiting in the cycle in which it answers, so f_busy is low whenever the slave can take an address phase; a configuration write that meets a crossing START is held in the START's own data phase, which ends only after the core has taken the snapshot"

[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "the phase register is reset and only ever loaded with its six named codes"

[[coverage.exclude]]
module = "load_stream"
text = ["if (push) begin", "if (take_head) begin"]
reason = "a run leaves pending only once the load is disarmed and the write path is empty, and ARM is refused while a run is going, so no beat reaches the pin register while run_active is high and the skid buffer never fills"

[[coverage.exclude]]
module = "step_ctrl"
text = ["coef_t_a <= time_sum[32]"]
reason = "a run makes at most 65,536 passes with steps of at most 0xFFFF, so t + d stays at or below 0xFFFF0000 and never carries out of 32 bits"
