include = ["signoff/sbe_engine.limits.toml", "flow/sbe_engine/power_sources.toml"]
name = "sbe_engine-$variant"
design = "eco/sbe_engine.json"

[vars]
variant = "eco"

[files]
synth = "build/sbe_engine/$variant/results/1_synth.v"
odb = "build/sbe_engine/$variant/results/6_final.odb"
gds = "build/sbe_engine/$variant/results/6_final.gds"

[frozen]
start = "build/sbe_engine/eco/start/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # old select of the read data register, bits 1:0
  "u_ahb_slave/_2488_", "u_ahb_slave/_2489_", "u_ahb_slave/_2490_", "u_ahb_slave/_2491_", "u_ahb_slave/_2492_", "u_ahb_slave/_2493_",
  "u_ahb_slave/_2494_", "u_ahb_slave/_2495_", "u_ahb_slave/_2496_", "u_ahb_slave/_2497_", "u_ahb_slave/_2498_", "u_ahb_slave/_2499_",
  "u_ahb_slave/_2500_", "u_ahb_slave/_2501_", "u_ahb_slave/_2502_", "u_ahb_slave/_2503_", "u_ahb_slave/_2505_", "u_ahb_slave/_2506_",
  "u_ahb_slave/_2507_", "u_ahb_slave/_2508_", "u_ahb_slave/_2509_", "u_ahb_slave/_2511_", "u_ahb_slave/_2512_", "u_ahb_slave/_2513_",
  "u_ahb_slave/_2514_", "u_ahb_slave/_2515_", "u_ahb_slave/_2516_", "u_ahb_slave/_2517_", "u_ahb_slave/_2518_", "u_ahb_slave/_2519_",
  "u_ahb_slave/_2520_", "u_ahb_slave/_2522_", "u_ahb_slave/_2523_", "u_ahb_slave/_2524_", "u_ahb_slave/_2525_", "u_ahb_slave/_2526_"
]
reason = "the ID value changes bits 1:0 of the read data register, so the edit replaces their input select: 75 cells are added beside it, and the 36 cells that the new select leaves without loads are removed (names of the base netlist, from the eco stage's reports/eco_changes.rpt of top-eco-r12h, and the same in top-eco-r12i); no start cell moves, and the netlist is not kept because the select changes"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone and answers BUSY like IDLE, with OKAY and no wait state, so HTRANS[0] has no load"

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request_toggle", "u_cdc_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the clock-domain bridge, each into a two-stage sync_cell of the other domain; a toggle is cleared only while its own reset and that reset's echo are active, when the other side is held and reloads its copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.fab_reset_flag", "u_cdc_bridge.core_reset_flag", "u_cdc_bridge.u_fab_reset_to_core.q", "u_cdc_bridge.u_core_reset_to_fab.q"]
reason = "reset exchange of the bridge: each side's reset flag, and its echo back, cross through a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_step_ctrl.busy", "u_step_ctrl.done", "u_load_stream.armed", "u_load_stream.loaded"]
reason = "core flags read by STATUS, each bit through a sync_cell of its own into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_step_ctrl.c_done_toggle"]
reason = "done event, a toggle that changes at every done and has no reset, through u_done_sync into the fabric domain, where each change sets IRQ"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1"]
modes = ["func"]
reason = "the core reset pin enters only the core domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage1"]
modes = ["func"]
reason = "the fabric reset pin enters only the fabric domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.launch_write", "u_cdc_bridge.launch_addr", "u_cdc_bridge.launch_wdata"]
reason = "request fields held from launch until the acknowledge returns; the core loads them when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.answer_error", "u_cdc_bridge.f_rdata"]
reason = "answer held from the acknowledge toggle until the next request; the fabric side takes it when u_ack_sync shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cfg_config", "u_ahb_slave.cfg_a0", "u_ahb_slave.cfg_c0", "u_ahb_slave.cfg_dt_init", "u_ahb_slave.cfg_dt_min", "u_ahb_slave.cfg_dt_max", "u_ahb_slave.cfg_grow", "u_ahb_slave.cfg_tol", "u_ahb_slave.cfg_passes", "u_ahb_slave.cfg_pshift", "u_ahb_slave.cfg_seed"]
reason = "configuration held in the fabric domain while START crosses (writes wait with ahb_hreadyout low); the snapshot's clock gate opens on the core request that u_request_sync brings"
