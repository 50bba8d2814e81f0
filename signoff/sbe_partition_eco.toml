include = "signoff/sbe_partition.limits.toml"
name = "sbe_partition-$variant"
design = "eco/sbe_partition.json"

[vars]
variant = "eco"

[files]
synth = "build/sbe_partition/$variant/results/1_synth.v"
odb = "build/sbe_partition/$variant/results/6_final.odb"
gds = "build/sbe_partition/$variant/results/6_final.gds"

# The eco revision is an edit of the routed base revision. Its start is the
# copy in eco/start, whose sums in base.sha256 are those of the base
# results. Every start cell keeps its place but those listed, which the
# edit removes once the new select leaves them without loads.
[frozen]
start = "build/sbe_partition/eco/start/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # new sinks of a leaf of the free-running tree
  "u_update/wall_code_q*",
  # clamp term shared by the old momentum select of every changed bit
  "u_update/_17636_", "u_update/_17637_",
  # old select of state_write_data[15] and [47]
  "u_update/_20363_", "u_update/_20364_", "u_update/_20365_",
  # old select of state_write_data[14] and [46]
  "u_update/_17635_", "u_update/_17640_", "u_update/_17641_",
  # old select of state_write_data[13] and [45]
  "u_update/_17643_", "u_update/_17644_", "u_update/_17645_",
  # old select of state_write_data[12] and [44]
  "u_update/_17647_", "u_update/_17648_", "u_update/_17649_",
  # old select of state_write_data[11] and [43]
  "u_update/_17652_", "u_update/_17653_", "u_update/_17654_",
  # old select of state_write_data[10] and [42]
  "u_update/_17656_", "u_update/_17657_", "u_update/_17658_",
  # old select of state_write_data[9] and [41]
  "u_update/_17660_", "u_update/_17661_", "u_update/_17662_",
  # old select of state_write_data[8] and [40]
  "u_update/_17664_", "u_update/_17666_", "u_update/_17667_",
  # old select of state_write_data[7] and [39]
  "u_update/_17669_", "u_update/_17670_", "u_update/_17671_",
  # old select of state_write_data[6] and [38]
  "u_update/_17673_", "u_update/_17674_", "u_update/_17675_",
  # old select of state_write_data[5] and [37]
  "u_update/_17677_", "u_update/_17678_", "u_update/_17679_",
  # old select of state_write_data[4] and [36]
  "u_update/_17681_", "u_update/_17682_", "u_update/_17683_",
  # old select of state_write_data[3] and [35]
  "u_update/_17685_", "u_update/_17686_", "u_update/_17687_",
  # old select of state_write_data[2] and [34]
  "u_update/_17689_", "u_update/_17690_", "u_update/_17691_",
  # old select of state_write_data[1] and [33]
  "u_update/_17693_", "u_update/_17694_", "u_update/_17695_",
  # old select of state_write_data[0] and [32]
  "u_update/_17697_", "u_update/_17698_", "u_update/_17699_",
  # old gating of state_write_data[15:0]
  "u_update/_20367_", "u_update/_20368_", "u_update/_20370_", "u_update/_20371_",
  "u_update/_20372_", "u_update/_20373_", "u_update/_20374_", "u_update/_20375_",
  "u_update/_20376_", "u_update/_20377_", "u_update/_20378_", "u_update/_20379_",
  "u_update/_20380_", "u_update/_20381_", "u_update/_20382_", "u_update/_20383_",
  # buffer of the old select's load tree, removed with it
  "u_update/place3724"
]
reason = "the two wall code registers are new sinks of a leaf of the free-running clock tree, and the 66 cells of the old momentum select of state_write_data[47:32] and [15:0] are removed once the new select leaves them without loads; one buffer of the base that drove only that select (u_update/place3724) goes with it, and the setup repair sizes up one more (u_update/place4477, BUFx6f to BUFx8) in place (names of the base netlist of clean run 7, reports/eco_changes.rpt)"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sbe_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbe_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and scan_mode at 0"

[[allow]]
what = "unread_input"
names = ["cfg_word"]
reason = "cfg_word bits 13:1 are reserved; the eco revision reads bit 0 and the wall code in bits 15:14"

[[allow]]
what = "unread_input"
names = ["st_restore"]
reason = "the slot pointers follow the decision (dc_accept), which already tells a restore pass from a normal one, so the restore flag that the top sends with every pass start has no load in the partition"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to the engine's test interface; inside the partition scan_en alone selects shift and opens the clock gates, so the port has no load"

# port budgets: every port is registered on both sides, and the top's side
# of each path gets 60 % of the period (derived in the floorplan document)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
