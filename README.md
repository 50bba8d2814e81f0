# sbe_engine

`sbe_engine` is the 512-spin simulated-bifurcation Ising engine of an
optimizer chip, implemented on ASAP7 at 1.06 GHz. Four hardened partitions
(`sbe_partition`, 128 spins, eight coupling SRAMs and one state SRAM each)
sit below and above a horizontal spine that holds the broadcast positions,
the pump schedule, the step controller, the best spin vector, the AHB-Lite
slave and the coupling load stream. The engine runs ballistic or discrete
simulated bifurcation on a fully connected problem with ternary couplings,
with rollback and time-step control.

<img src="runs/sbe_engine_route.png" width="360" alt="engine after routing (run top-clean4, whose database top-clean6 repeats byte for byte): four partitions around the spine">

The specification is in `doc/` (reStructuredText): the engine
specification (`doc/plan.rst`), the interface reference
(`doc/interface.rst`), the floorplan and budgets (`doc/floorplan.rst`), the
verification plan (`doc/verification.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`. The RTL was frozen
(engine specification, section RTL freeze), with the partition outline
fixed at 142.992 x 129.6 um, and changed since for review item R16 and,
after release 1.1, for R29 (the clock gates of the partition's state
memory).
The late change is an eco revision made from the patches in `eco/`: the
partially inelastic wall in the partition and the revision value in the
top's ID register.

## Targets and results

The figures below come from the sixth clean `make signoff` (clean run 6:
a fresh clone of commit 2985b3e with an empty build folder, started at
18:10 UTC on 2026-12-25; record in `runs/clean_run6.rst`). All four
configurations are signed off in that one run: `sbe_partition` and
`sbe_engine`, base and eco, each ended with SIGNOFF PASS, with
`signoff/pending` empty, and `signoff run --release` passed on each
afterwards (section Releases). Every figure of the partitions and of the
base top equals clean run 5's. Timing rests on the typical-only SRAM
views and, at the top, on the partition's abstract views, so every timing
figure is an estimate. The two goal rows of release 1.2 also give clean
run 7 (a fresh clone of commit 7961124, record in `runs/recovery_r12.rst`),
which signed off neither level.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C, 5 % OCV) | 0.943 ns | partition +3.9 ps, eco partition +13.1 ps, top +43.6 ps, eco top +43.0 ps, flat +8.6 ps (eco +17.8 ps) | part-clean6, part-eco-clean6, top-clean6, top-eco-clean6, clean run 6 flat timing |
| core clock, hold at FF | met | partition +10.6 ps, eco partition +9.5 ps, top +2.9 ps, eco top +3.2 ps, flat +2.9 ps (eco +3.2 ps; +4.8 ps across partition edges, +5.1 ps in the eco revision) | part-clean6, part-eco-clean6, top-clean6, top-eco-clean6, clean run 6 flat timing |
| clock slew at registers, TT | 60 ps | partition 33.3 ps, top 33.3 ps | part-clean6, top-clean6 |
| data slew, Liberty limit | 320 ps | partition 228.1 ps, top 260.2 ps | part-clean6, top-clean6 |
| static IR drop | 0.75 % partition, 2.25 % top | partition 0.41 %, top 1.94 % VDD and 2.18 % VSS | part-clean6, top-clean6 |
| rows accumulated per cycle | 8 to 16 | 8 | runs/rows_per_cycle.rst |
| cycles per pass | 4096 / rows + at most 32 | 541.99 (turnaround 29.99) | bench workload run, top-clean6 |
| partition instances | about 24,000 | 32,628 after synthesis, 39,691 placed | part-clean6 |
| top instances | about 12,000 | 19,134 after synthesis, 28,270 placed | top-clean6 |
| partition outline | 56 % utilization, width to height 1.0 to 1.3 | 142.992 x 129.6 um, 62.9 % routed, ratio 1.103 | part-clean6 |
| SLVT share of cells | at most 32 % at each level | partition 14.3 %, top 13.3 % | clean run 6 target checks |
| channels, pin edges | at most 10 um; pins on the spine edge | 4.32 um; all 382 pins of each partition and 383 host pins on their edges | clean run 6 target checks |
| routing | partition M1 to M6, top to M7 | 0 violations, DRC and LVS pass at both levels and in both revisions | part-clean6, part-eco-clean6, top-clean6, top-eco-clean6 |
| scan | every chain shifts | 5,217 of 5,217 (partition), 5,219 of 5,219 (eco partition), 25,602 of 25,602 (engine) and 25,610 of 25,610 (eco engine) scan flops | clean run 6 |
| testbench | passes against the model | bench, gate-level simulation, coverage and mutants pass at both levels and in both revisions | part-clean6, part-eco-clean6, top-clean6, top-eco-clean6 |
| exact restore (R16) | every bit of the checkpoint restored | 84 restore passes compared bit for bit with the model | tb/run_probes.py, clean run 6 |
| decision loop | at most 6 registers | 6 in every pass | tb/run_probes.py, clean run 6 |
| eco revision | at most 300 instances added or moved | partition: 224 added, 66 removed, 1 moved (eco_instances 225), 1,501 nets rerouted; top: 54 added, 36 removed, 0 moved, 638 nets rerouted | part-eco-clean6, top-eco-clean6 |
| revision readable by software | ID differs between revisions | `0x5BE00001` base, `0x5BE00002` eco (ID bits 7:0 give the revision), read by each revision's bench | top-clean6, top-eco-clean6 |
| power, workload at TT | no limit | partition 65.9 mW, top 292.6 mW (SRAM power assumed, an estimate) | part-clean6, top-clean6 |
| cell area goal (release 1.2) | partition at most 5,400 um2, top's own cells at most 3,600 um2, both revisions | release 1.1: partition 5,604.7 (eco 5,620.9), top 3,882.7 (eco 3,885.1); clean run 7: partition 5,400.5 (missed by 0.5), eco partition 5,416.7 at layout (missed); top not built to the end (3,493.8 at global route in top-r12d) | part-clean6, top-clean6, part-clean7, part-eco-clean7, top-r12d |
| power goal (release 1.2) | partition at most 64.5 mW, engine at most 286.5 mW, both revisions | release 1.1: partition 65.86 (eco 65.87), engine 292.56 (eco 292.62); clean run 7: partition 60.93 mW; engine not signed off | part-clean6, top-clean6, part-clean7 |

## Status

Closed:
- Specification, interface reference, review table (R1 to R30),
  bit-exact model with a property test of exact restore (268 restores).
- RTL of both levels with exact checkpoint restore; bench with the
  `exact_restore` test, random-start reset tests and internal probes;
  eco patches rebased and the eco bench passing.
- `sbe_partition`, base and eco revisions: SIGNOFF PASS in clean runs 4, 5
  and 6. The eco revision is a scripted edit of the routed base (224 cells
  added, 66 removed, 1 moved), routed in one incremental round: the nets
  whose wires join a pin's upper shape away from its access point, which
  stopped clean run 1's rounds with DRT-1231, are found ahead and routed
  again with the touched nets.
- `sbe_engine`, base revision: SIGNOFF PASS in clean runs 5 and 6, with no
  pending row. The scripted stage after detailed routing
  (now `flow/common/route_eco.tcl`: one clock leaf split, 65 hold buffers
  with 27 ps more margin at partition-edge captures) runs inside the flow.
- `sbe_engine`, eco revision: SIGNOFF PASS in clean run 6. The eco
  revision reads `0x5BE00002` from ID, and the top's eco stage makes that
  change on the routed base top (`runs/sbe_engine_eco.rst`):
  `flow/sbe_engine/eco_match.py` finds the two changed registers and
  rebuilds their new input logic down to nets of the routed top that it
  proves equal, and the edit adds 54 cells, removes 36 and moves none.
  Its frozen check starts from the base top's database and passes every
  kept item, the outline included, so the earlier 'tool:' row is gone.
- Flat timing of both revisions in both modes at SS and FF passes, and
  scan shift passes through every chain of every level and revision.
- The pass loop budget gives row group 7's position transfer 23 cycles
  and the energy term 7 cycles after the last broadcast, counted at the
  pins (engine specification, section Pass loop budget). It had counted
  the cycle in which the update unit loads the output registers. The
  partition testbench (`tb/sbe_part_tb.sv`) requires exactly these counts
  in every pass. It drives `sbe_partition` alone and also kills the
  partition mutant that the engine's bench cannot reach. CI runs it on
  the RTL and on both wall-compare mutants.
- Hand-off views of both revisions and both levels, with constraints that
  stand alone: budgets and clock arrivals as numbers, one file a mode and
  corner, each read back in a plain OpenSTA session from the hand-off's
  files alone, with its slacks beside sign-off's (`doc/integration.rst`,
  section Deliverables).
- The top database's byte difference between clean runs with equal DEF
  and netlist is the numbering of pin access points of six buffers that
  global routing's repair adds (`runs/top_database_bytes.rst`). No
  sign-off figure depends on it.
- Power breakdown by group and component from sign-off's own
  per-instance power (`scripts/power_breakdown.py`, R27), and the hold
  drop from the flow's estimate after global routing to sign-off's
  extraction at FF, per endpoint and class (`scripts/hold_drop.tcl` and
  `scripts/hold_drop.py`, R26), both on release 1.1 and recorded in
  `runs/recovery_r12.rst`.
- Hold repaired by class with the margin that each class's drop needs
  (floorplan and budgets, section Hold buffers). Scan hops within a clock
  leaf meet hold by themselves: in part-clean7 none of the 4,770 is
  buffered (release 1.1: 3,189).
- The state memory's two clocks are gated with their port enables (R29),
  reviewed against the specification alone; its clock pins draw 1.04 mW
  in part-clean7 against 5.70 mW.
- `make signoff` ran end to end from a fresh clone of release 1.1's
  commit, with scan shift of every level and revision, the four-state
  reset check, the clock-port measurement and the target checks passing.
- CI: 13 min 12 s (792 s) on commit 3bf32a5 and 11 min 56 s (716 s) on
  7961124, each in a fresh clone with an empty HOME beside dev or clean
  runs; 10 min 35 s on the release 1.0 commit with the machine otherwise
  idle.

Open:
- Release 1.2 (hold, area and power recovery against the new goals) is
  not signed off. Clean run 7 of commit 7961124 (`runs/recovery_r12.rst`)
  signed off `sbe_partition` in every check but its cell area goal:
  5,400.5 um2 against 5,400 (release 1.1: 5,604.7), with 2,978 hold
  buffers (5,761) and 60.93 mW (65.86). The eco partition holds 5,416.7
  um2 of cells. The eco partition also failed its frozen check, whose list of
  removed cells named release 1.1's base (now corrected: `--only frozen`
  passes 7 of 7 on clean run 7's eco partition), and setup by 0.8 ps on
  five update-unit paths. The top's build stopped in the stage on the routed
  top, with 684 endpoints, nearly all partition-edge captures, short of
  that stage's 300-buffer limit: the repair at the tree now works to 8 ps,
  and the captures end at the margin of the repair after global routing,
  from which routing takes up to 22 ps. Dev builds of the top from global
  routing (top-r12d, top-r12e) are recorded beside the clean run. The
  hand-off views and `doc/integration.rst` are still release 1.1's.
- Power recovery by `repair_timing -recover_power` was tried and taken out
  at both levels: it does not look at slew, and the slew repair after it
  cost more area than the recovery saved (top: 3,669.9 um2 at global
  route with it and the slew repair, 3,570.3 with it alone and 716-pin
  slew misses in the partition's sign-off). No cell is sized down or
  swapped to a higher threshold voltage for power in the current flow.
- Review item R30: with the state memory's read clock gated, no bench can
  show that no result uses the read data outside the cycle after a read.
- The top's drop figure rests on the analysis's model of a partition's
  current entering its rails at its centre line (`runs/closure_r16.rst`),
  so it is an estimate. `signoff/pending` is empty.

## Releases

| release | commit | content |
|---|---|---|
| 1.0 (tag `v1.0`) | a22c255 | `sbe_partition` base and eco and `sbe_engine` base signed off (clean run 4); the eco top not signed off, on a 'tool:' row of its frozen check, because its layout was the base's byte for byte; hand-off constraints sourced the sign-off installation |
| 1.1 (tag `v1.1`) | 350446c | all four configurations signed off in clean run 6, and `signoff run --release` passes on each; ID bits 7:0 give the revision (`0x02` in the eco revision); the eco top is a scripted edit of the routed base top; hand-off constraints with budgets and clock arrivals as numbers; pass loop budget corrected to the cycles at the pins |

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
machine in clean run 5, and again in clean run 6, the top's eco edit included), and `make handoff FLOW_VARIANT=base
PARTITION_VARIANT=base` then collects the hand-off views of both revisions
in `build/handoff/`.
