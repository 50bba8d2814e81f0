# sbe_engine

`sbe_engine` is the 512-spin simulated-bifurcation Ising engine of an
optimizer chip, implemented on ASAP7 at 1.06 GHz. Four hardened partitions
(`sbe_partition`, 128 spins, eight coupling SRAMs and one state SRAM each)
sit below and above a horizontal spine that holds the broadcast positions,
the pump schedule, the step controller, the best spin vector, the AHB-Lite
slave and the coupling load stream. The engine runs ballistic or discrete
simulated bifurcation on a fully connected problem with ternary couplings,
with rollback and time-step control.

<img src="runs/sbe_engine_route.png" width="360" alt="engine after routing (run top-clean4, whose DEF top-clean5 repeats byte for byte): four partitions around the spine">

The specification is in `doc/` (reStructuredText): the engine
specification (`doc/plan.rst`), the interface reference
(`doc/interface.rst`), the floorplan and budgets (`doc/floorplan.rst`), the
verification plan (`doc/verification.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`. The RTL was frozen
(engine specification, section RTL freeze), with the partition outline
fixed at 142.992 x 129.6 um, and changed once since for review item R16. The late change is an eco revision made from
the patches in `eco/`.

## Targets and results

The figures below come from the fifth clean `make signoff` (clean run 5:
a fresh clone of commit a029b37, the release commit `v1.0` with the record
of its CI time, with an empty build folder, started at 07:43 UTC on
2026-12-25; record in `runs/clean_run5.rst`). Every figure of its four
sign-off runs equals clean run 4's. Three of the four configurations are
signed off in that one run: `sbe_partition` base and eco and `sbe_engine`
base each ended with SIGNOFF PASS, the top with no pending row. The eco
revision of `sbe_engine` is not signed off: it is SIGNOFF OPEN on one
'tool:' row (section Status), and its release run fails on that row.
Release 1.0 is tagged on commit a22c255, with the eco top named as not
signed off. Timing rests on the typical-only SRAM views and, at the top, on
the partition's abstract views, so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C, 5 % OCV) | 0.943 ns | partition +3.9 ps, eco partition +13.1 ps, top +43.6 ps (eco top +43.0 ps), flat +8.6 ps (eco +17.8 ps) | part-clean5, part-eco-clean5, top-clean5, clean run 5 flat timing |
| core clock, hold at FF | met | partition +10.6 ps, eco partition +9.5 ps, top +2.9 ps, flat +2.9 ps (+4.8 ps across partition edges, +5.1 ps in the eco revision) | part-clean5, part-eco-clean5, top-clean5, clean run 5 flat timing |
| clock slew at registers, TT | 60 ps | partition 33.3 ps, top 33.3 ps | part-clean5, top-clean5 |
| data slew, Liberty limit | 320 ps | partition 228.1 ps, top 260.2 ps | part-clean5, top-clean5 |
| static IR drop | 0.75 % partition, 2.25 % top | partition 0.41 %, top 1.94 % VDD and 2.18 % VSS | part-clean5, top-clean5 |
| rows accumulated per cycle | 8 to 16 | 8 | runs/rows_per_cycle.rst |
| cycles per pass | 4096 / rows + at most 32 | 541.99 (turnaround 29.99) | bench workload run, top-clean5 |
| partition instances | about 24,000 | 32,628 after synthesis, 39,691 placed | part-clean5 |
| top instances | about 12,000 | 19,134 after synthesis, 28,270 placed | top-clean5 |
| partition outline | 56 % utilization, width to height 1.0 to 1.3 | 142.992 x 129.6 um, 62.9 % routed, ratio 1.103 | part-clean5 |
| SLVT share of cells | at most 32 % at each level | partition 14.3 %, top 13.3 % | clean run 5 target checks |
| channels, pin edges | at most 10 um; pins on the spine edge | 4.32 um; all 382 pins of each partition and 383 host pins on their edges | clean run 5 target checks |
| routing | partition M1 to M6, top to M7 | 0 violations, DRC and LVS pass at both levels | part-clean5, top-clean5 |
| scan | every chain shifts | 5,217 of 5,217 (partition), 5,219 of 5,219 (eco partition), 25,602 of 25,602 (engine) and 25,610 of 25,610 (eco engine) scan flops | clean run 5 |
| testbench | passes against the model | bench, gate-level simulation, coverage and mutants pass at both levels and in both revisions | part-clean5, part-eco-clean5, top-clean5, sign-off of the eco top in clean run 5 |
| exact restore (R16) | every bit of the checkpoint restored | 84 restore passes compared bit for bit with the model | tb/run_probes.py, clean run 5 |
| decision loop | at most 6 registers | 6 in every pass | tb/run_probes.py, clean run 5 |
| eco revision | at most 300 instances added or moved | 224 added, 66 removed, 1 moved (eco_instances 225); 1,760 nets routed again in one incremental round | part-eco-clean5 |
| power, workload at TT | no limit | partition 65.9 mW, top 292.6 mW (SRAM power assumed, an estimate) | part-clean5, top-clean5 |

## Status

Closed:
- Specification, interface reference, review table with R16 fixed,
  bit-exact model with a property test of exact restore (268 restores).
- RTL of both levels with exact checkpoint restore; bench with the
  `exact_restore` test, random-start reset tests and internal probes;
  eco patches rebased and the eco bench passing.
- `sbe_partition`, base and eco revisions: SIGNOFF PASS in clean runs 4
  and 5, both in the run itself. The eco revision is a scripted edit of the
  routed base (224 cells added, 66 removed, 1 moved), routed in one
  incremental round of 1,760 nets: the nets whose wires join a pin's upper
  shape away from its access point, which stopped clean run 1's rounds
  with DRT-1231, are found ahead and routed again with the touched nets.
- `sbe_engine`, base revision: SIGNOFF PASS in clean run 5, 29 passed with
  no pending row, in the same run as both partition revisions. The
  scripted stage after detailed routing
  (`flow/sbe_engine/route_eco.tcl`: one clock leaf split, 65 hold buffers
  with 27 ps more margin at partition-edge captures) runs inside the flow.
- Flat timing of both revisions in both modes at SS and FF passes.
- The partition mutant that the engine's bench cannot reach (spin 15's
  initial low byte at the + wall) fails the partition testbench
  (`tb/sbe_part_tb.sv`), which drives `sbe_partition` alone with high
  bytes at both walls that the top's initial fill never sends, and
  compares every transfer and energy term with the model. In every pass it
  requires row group 7's position transfer 23 cycles and the energy term 7
  cycles after the last broadcast, as the engine specification states
  (section Pass loop budget). CI runs it on the RTL and on both
  wall-compare mutants (doc/verification.rst, section Partition
  testbench).
- `make signoff` runs end to end from a fresh clone, with scan shift of
  every level and revision, the four-state reset check, the clock-port
  measurement and the target checks passing.
- Release 1.0 (tag `v1.0`): `signoff run --release` passes on
  `sbe_partition` base and eco and on `sbe_engine` base; it fails on
  `sbe_engine` eco on the 'tool:' row below. The same four results came
  from the release runs on commit 5b33977 with clean run 5's builds.
- Hand-off views of both revisions and both levels built from clean runs 4
  and 5 (`make handoff`; `doc/integration.rst`, section Deliverables).
- CI: 10 min 35 s (635 s) on the release commit (tag `v1.0`) in a fresh
  clone with an empty HOME and the machine otherwise idle; 16 min 45 s
  (1,005 s) on commit 0230375, with the partition testbench, in a fresh
  clone with an empty HOME beside two sign-off runs of 3 threads each.

Open (`signoff/pending`):
- `sbe_engine`, eco revision: SIGNOFF OPEN with 29 checks passed. The
  top's eco stage changes no cell, so its database equals the base's byte
  for byte. Sign-off's frozen check refuses a start whose content is the
  final layout, and reads a core box from the rows of any DEF, which at
  the top cover only the spine band, against the database's stored core.
  Five pairs of start and final layout have been tried with signoff 1.6d
  (the ODB and a copy of it, both refused; the DEF against the database;
  the database against the eco DEF; the DEF against the eco DEF, refused;
  `runs/clean_run5.rst`), and the outline item stays a 'tool:' row.
  `scripts/compare_outline.tcl` compares die and core of the two
  databases in its place and finds them unchanged. Because of this row
  the eco top is not signed off and its release run cannot pass.
- The top's database from clean run 5 differs in its bytes from clean run
  4's from global route on, although its DEF and netlist are the same
  (`runs/clean_run5.rst`); the cause has not been traced.
- The top's drop figure rests on the analysis's model of a partition's
  current entering its rails at its centre line (`runs/closure_r16.rst`).

## Tools

The project needs the machine's tools as installed: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with numpy and pytest.

## Test

    make -j 4 --output-sync=target ci NUM_CORES=4

This runs, side by side, the model tests, the sign-off command's lock, design, bench,
mutant and coverage checks on both levels, the partition's flow through
global placement with the floorplan check, the early sign-off run of each
level, the four-state reset check and the partition testbench with its
two mutants. `make signoff` rebuilds every level
from a clean checkout and runs the whole sign-off (3 h 05 min on this
machine in clean run 5), and `make handoff FLOW_VARIANT=base
PARTITION_VARIANT=base` then collects the hand-off views of both revisions
in `build/handoff/`.
