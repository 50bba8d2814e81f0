# sbe_engine

`sbe_engine` is the 512-spin simulated-bifurcation Ising engine of an
optimizer chip, implemented on ASAP7 at 1.06 GHz. Four hardened partitions
(`sbe_partition`, 128 spins, eight coupling SRAMs and one state SRAM each)
sit below and above a horizontal spine that holds the broadcast positions,
the pump schedule, the step controller, the best spin vector, the AHB-Lite
slave and the coupling load stream. The engine runs ballistic or discrete
simulated bifurcation on a fully connected problem with ternary couplings,
with rollback and time-step control.

<img src="runs/sbe_engine_route_r12i.png" width="360" alt="engine after routing (run top-r12i): four partitions around the spine">

The specification is in `doc/` (reStructuredText): the engine
specification (`doc/plan.rst`), the interface reference
(`doc/interface.rst`), the floorplan and budgets (`doc/floorplan.rst`), the
verification plan (`doc/verification.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`. The RTL was frozen
(engine specification, section RTL freeze), with the partition outline
fixed at 142.992 x 129.6 um, and changed since for review item R16 and,
after release 1.1, for R29 (the clock gates of the partition's state
memory) and R31 to R35 (five faults of the top's own logic: the acceptance
limit, the load stream's ready, the done interrupt and the bridge's
handshake across a reset of one side).
The late change is an eco revision made from the patches in `eco/`: the
partially inelastic wall in the partition and the revision value in the
top's ID register.

## Targets and results

The figures below come from the release 1.2 builds (runs part-r12h,
part-eco-r12h, top-r12i and top-eco-r12i; record in `runs/release_1_2.rst`).
They were made in one build folder, not a fresh clone: each stage was built
or rebuilt as its inputs changed. Every input of the partition builds
equals its file at commit aa84346, and every input of the top builds its
file at commit a56bf91. Each of the four is signed off with `signoff run
--release` after a run that wrote its record. Where the top gives no figure
of its own, the release 1.1 figure of clean run 6 (`runs/clean_run6.rst`)
is given and named. Timing rests on the typical-only SRAM views and, at the
top, on the partition's abstract views, so every timing figure is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C, 5 % OCV) | 0.943 ns | partition +13.8 ps, eco partition +10.9 ps, top +13.6 ps, eco top +14.5 ps, flat +9.4 ps (eco +8.0 ps) | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i, flat timing of top-r12i and top-eco-r12i |
| core clock, hold at FF | met | partition +5.1 ps, eco partition +4.6 ps, top +3.8 ps, eco top +3.4 ps, flat +3.8 ps (eco +3.4 ps; +5.2 ps and +4.9 ps across partition edges) | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i, flat timing of top-r12i and top-eco-r12i |
| clock slew at registers, TT | 60 ps | partition 44.8 ps, top 40.0 ps | part-r12h, top-r12i |
| data slew, Liberty limit | 320 ps | partition 234.5 ps, top 303.4 ps | part-r12h, top-r12i |
| static IR drop | 0.75 % partition, 2.25 % top | partition 0.38 %; top 1.79 % VDD and 2.01 % VSS, each at a partition's centre line | part-r12h, top-r12i |
| rows accumulated per cycle | 8 to 16 | 8 | runs/rows_per_cycle.rst |
| cycles per pass | 4096 / rows + at most 32 | 541.99 (turnaround 29.99) | bench workload run, part-r12h |
| partition instances | about 24,000 | 32,630 after synthesis, 35,879 placed | part-r12h |
| top instances | about 12,000 | 19,099 after synthesis, 23,036 placed | top-r12i |
| partition outline | 56 % utilization, width to height 1.0 to 1.3 | 142.992 x 129.6 um, 61.3 % routed, ratio 1.103 | part-r12h |
| SLVT share of cells | at most 32 % at each level | partition 16.2 %, top 18.6 % | part-r12h, top-r12i target checks |
| channels, pin edges | at most 10 um; pins on the spine edge | 4.32 um; all 382 pins of each partition and 383 host pins on their edges | top-r12i target checks |
| routing | partition M1 to M6, top to M7 | 0 violations; DRC and LVS pass in both revisions of both levels | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i |
| scan | every chain shifts | 5,217 of 5,217 (partition; eco 5,219) and 25,607 of 25,607 (engine; eco 25,615) scan flops | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i |
| testbench | passes against the model | bench, gate-level simulation, coverage and mutants pass in both revisions of both levels | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i |
| exact restore (R16) | every bit of the checkpoint restored | 84 restore passes compared bit for bit with the model | probes-22bit (`tb/run_probes.py`) |
| decision loop | at most 6 registers | 6 in every pass of all eleven runs | probes-22bit (`tb/run_probes.py`) |
| eco revision | at most 300 instances added or moved | partition: 228 added, 67 removed, 0 moved, 1,715 nets rerouted; top: 75 added, 36 removed, 0 moved | part-eco-r12h, top-eco-r12i |
| revision readable by software | ID differs between revisions | `0x5BE00001` base, `0x5BE00002` eco (ID bits 7:0 give the revision), read by each revision's bench | bench of both revisions |
| power, workload at TT | no limit | partition 60.66 mW (eco 60.68 mW), engine 269.10 mW (eco 269.18 mW; SRAM power assumed, an estimate) | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i |
| cell area goal (release 1.2) | partition at most 5,400 um2, top's own cells at most 3,600 um2, both revisions | partition 5,320.0 (eco 5,336.3), top 3,439.3 (eco 3,443.8); release 1.1: 5,604.7 (5,620.9) and 3,882.7 (3,885.1) | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i, part-clean6, top-clean6 |
| power goal (release 1.2) | partition at most 64.5 mW, engine at most 286.5 mW, both revisions | partition 60.66 (eco 60.68), engine 269.10 (eco 269.18); release 1.1: 65.86 (65.87) and 292.56 (292.62) | part-r12h, part-eco-r12h, top-r12i, top-eco-r12i, part-clean6, top-clean6 |

## Status

Closed:
- Specification, interface reference, review table (R1 to R35),
  bit-exact model with a property test of exact restore (268 restores).
- RTL of both levels with exact checkpoint restore; bench with the
  `exact_restore` and `tolerance` tests, random-start reset tests and
  internal probes; eco patches rebased and the eco bench passing.
- Five faults of the top's own logic mended (R31 to R35): the acceptance
  limit in 22 bits, the load stream's ready counting only beats taken, the
  done event crossing as a toggle of its own, and bridge toggles that a
  reset of one side clears only while the other side is held. Each has a
  bench test that failed on the old RTL. The tests of R34 and R35 fail
  there only in the probe build, whose synchronizers resolve late at
  random. Engine mutants: 28 of 30 and 18 of 20.
- Interface reference and engine specification: the fabric reset's ERROR
  to every address phase it sees, and ten gaps closed (PUMP upper bits,
  read-only core registers, CTRL's other bits, the bridge's 4 to 8 cycles,
  STATUS after START and ARM, when a run is going, IRQ clear against a done
  event, what a core reset clears and keeps, when a run clears its
  results, the final pass of a run of no step pass).
- `sbe_partition`, base revision: SIGNOFF PASS with `--release` on
  part-r12h, every goal met (5,320.0 um2 and 60.66 mW against 5,400 and
  64.5). Eco revision: SIGNOFF PASS with `--release` on part-eco-r12h
  (228 added, 67 removed, 0 moved; 5,336.3 um2, 60.68 mW, setup +10.9 ps
  after clean run 7's -0.8 ps).
- `sbe_engine`, placed again with its own grid (M5 pairs within 0.6 um of
  each end of the rows between the position SRAMs) and clock leaves split
  at the SRAMs: SIGNOFF PASS with `--release` on top-r12i (drop 1.79 % and
  2.01 %, clock slew 40.0 ps, 3,439.3 um2, 269.10 mW). Eco revision: SIGNOFF
  PASS with `--release` on top-eco-r12i (75 added, 36 removed, 0 moved;
  3,443.8 um2, 269.18 mW). Top-r12h had failed on the drop (3.32 %),
  the clock slew (68.8 ps) and one data slew. The top's final stage gives
  short hold paths the next higher threshold and partition-output paths
  short of setup the next lower, judging ports against the routed mean
  clock arrival that sign-off counts their budgets from.
- Hold repaired by need with the kit's delay cells at both levels
  (floorplan and budgets, section Hold buffers): the partition holds 1,966
  hold cells of 138.3 um2 (release 1.1: 5,761 buffers of 420.2 um2), the
  top 3,182 (8,105).
- Probe build: all eleven runs of the engine bench pass with the internal
  probes (run probes-22bit), the tolerance run included, with a decision
  loop of 6 registers in every pass and 84 restore passes compared.
- Flat timing of both revisions (top-r12i with part-r12h, top-eco-r12i
  with part-eco-r12h) passes in both modes at SS and FF, and scan shift
  passes through every chain of the partition and the engine in both
  revisions.
- Power breakdown (R27), hold drop (R26) and the state memory's clock gates
  (R29), recorded in `runs/recovery_r12.rst`.
- The pass loop budget, the partition testbench and its two wall-compare
  mutants in CI, as in release 1.1.
- Hand-off of both revisions from the release 1.2 builds (`make handoff`);
  its reading check's slacks equal sign-off's (integration reference).
- CI: 13 min 45 s (825 s) on commit 9244091, with all eleven probe runs,
  in a fresh clone with an empty HOME; 16 min 57 s (1,017 s) on bea90f0
  (tag `v1.2`).

Open:
- The partition's timing view reads paths from a partition register to
  the top's scan-out ports in the functional mode more optimistically than
  flat timing: on top-r12i sign-off read +14.3 ps where flat timing read
  -2.2 ps (`scan_out[1]`, mended by the final stage's threshold swap), and
  +37.4 ps where flat timing reads +9.4 ps (`scan_out[2]`). The cause was
  not found; each such path crosses the spine from a partition's pin field
  to the host pins on the west edge.
- The pin and budget tables of the integration reference are still those
  of clean run 5: `make handoff-files` was not run on the release 1.2
  builds. The partition's pins and outline are unchanged since.
- The top's routed stage still mends 553 endpoints, 547 of them
  partition-edge captures: the hold drop of those paths after global
  routing is larger than the margin that global routing gives them.
- No cell is sized down or swapped to a higher threshold voltage for
  power: `repair_timing -recover_power` was tried and taken out at both
  levels (`runs/recovery_r12.rst`).
- Review item R30: with the state memory's read clock gated, no bench can
  show that no result uses the read data outside the cycle after a read.
- The eco partition was not built again after the base partition's
  routed stage was rebuilt byte for byte equal. The eco start's checksum
  now skips the SPEF's date line, and the eco partition's stages were
  marked current with `make -t` after its start files were compared with
  the base's (equal but for that line).
- The top's drop figure rests on the analysis's model of a partition's
  current entering its rails at its centre line (`runs/closure_r16.rst`),
  so it is an estimate. `signoff/pending` is empty.

## Releases

| release | commit | content |
|---|---|---|
| 1.0 (tag `v1.0`) | a22c255 | `sbe_partition` base and eco and `sbe_engine` base signed off (clean run 4); the eco top not signed off, on a 'tool:' row of its frozen check, because its layout was the base's byte for byte; hand-off constraints sourced the sign-off installation |
| 1.1 (tag `v1.1`) | 350446c | all four configurations signed off in clean run 6, and `signoff run --release` passes on each; ID bits 7:0 give the revision (`0x02` in the eco revision); the eco top is a scripted edit of the routed base top; hand-off constraints with budgets and clock arrivals as numbers; pass loop budget corrected to the cycles at the pins |
| 1.2 (tag `v1.2`) | builds of a56bf91 (top) and aa84346 (partition) | five faults of the top's own logic mended (R31 to R35); hold repaired by need with delay cells; the top with its own grid and clock leaves split at the SRAMs; all four configurations signed off with `signoff run --release`; cell area and power goals met at both levels |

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
level, the four-state reset check, all eleven of the engine bench's probe
runs (`tb/run_probes.py`) and the partition testbench with its two
mutants. `make signoff` rebuilds every level from a clean checkout and runs the whole sign-off (3 h 05 min on this
machine in clean run 5, and again in clean run 6, the top's eco edit
included; the release 1.2 builds ran its steps one by one), and `make handoff FLOW_VARIANT=base
PARTITION_VARIANT=base` then collects the hand-off views of both revisions
in `build/handoff/`.
