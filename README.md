# sbe_engine

`sbe_engine` is the 512-spin simulated-bifurcation Ising engine of an
optimizer chip, implemented on ASAP7 at 1.06 GHz. Four hardened partitions
(`sbe_partition`, 128 spins, eight coupling SRAMs and one state SRAM each)
sit below and above a horizontal spine that holds the broadcast positions,
the pump schedule, the step controller, the best spin vector, the AHB-Lite
slave and the coupling load stream. The engine runs ballistic or discrete
simulated bifurcation on a fully connected problem with ternary couplings,
with rollback and time-step control.

![engine after routing: four partitions around the spine](runs/sbe_engine_route.png)

The specification is in `doc/` (reStructuredText): the engine
specification (`doc/plan.rst`), the interface reference
(`doc/interface.rst`), the floorplan and budgets (`doc/floorplan.rst`), the
verification plan (`doc/verification.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`. The RTL was frozen
(engine specification, section RTL freeze), with the partition outline
fixed at 142.992 x 129.6 um, and changed once since for review item R16. The late change is an eco revision made from
the patches in `eco/`.

## Targets and results

The partition is signed off in both revisions; the top is not. The figures
below come from the second clean `make signoff` (clean run 2: a fresh clone
of commit a07b450, with two commits that change only the eco stages pulled
in before the steps that read them; record in `runs/clean_run2.rst`). In
that run the partition (part-clean2) and the eco partition
(part-eco-clean2, whose sign-off was run again by hand once a resized
buffer was excepted in commit f747ea9) ended in SIGNOFF PASS. The top
(top-clean2) failed two items by less than a picosecond: hold at FF on one
scan input (-0.084 ps) and clock slew at TT on one register (60.48 ps
against 60), and flat timing found one partition-edge path 0.8 ps short of
hold at FF. Timing rests on the typical-only SRAM views and, at the top, on
the partition's abstract views, so every timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C, 5 % OCV) | 0.943 ns | partition +3.9 ps, eco partition +13.1 ps, top +40.8 ps, flat +8.6 ps | part-clean2, part-eco-clean2, top-clean2, clean run 2 flat timing |
| core clock, hold at FF | met | partition +10.6 ps, eco partition +9.5 ps, top -0.084 ps on 1 endpoint, flat -0.8 ps on 1 partition-edge path | part-clean2, part-eco-clean2, top-clean2, clean run 2 flat timing |
| clock slew at registers, TT | 60 ps | partition 33.3 ps, top 60.48 ps on 1 pin | part-clean2, top-clean2 |
| data slew, Liberty limit | 320 ps | partition 228.1 ps, top 260.3 ps | part-clean2, top-clean2 |
| static IR drop | 0.75 % partition, 2.25 % top | partition 0.41 %, top 1.94 % VDD and 2.18 % VSS | part-clean2, top-clean2 |
| rows accumulated per cycle | 8 to 16 | 8 | runs/rows_per_cycle.rst |
| cycles per pass | 4096 / rows + at most 32 | 541.99 (turnaround 29.99) | bench workload run, top-clean2 |
| partition instances | about 24,000 | 32,628 after synthesis, 39,691 placed | part-clean2 |
| partition outline | 56 % utilization, width to height 1.0 to 1.3 | 142.992 x 129.6 um, 62.9 % routed, ratio 1.103 | part-clean2 |
| SLVT share of cells | at most 32 % at each level | partition 14.3 %, top 13.3 % | clean run 2 target checks |
| channels, pin edges | at most 10 um; pins on the spine edge | 4.32 um; all 382 pins of each partition and 383 host pins on their edges | clean run 2 target checks |
| routing | partition M1 to M6, top to M7 | 0 violations, DRC and LVS pass at both levels | part-clean2, top-clean2 |
| scan | every chain shifts | 5,217 of 5,217 (partition), 5,219 of 5,219 (eco partition) and 25,602 of 25,602 (engine) scan flops | clean run 2 |
| testbench | passes against the model | bench, gate-level simulation, coverage and mutants pass at both levels | part-clean2, top-clean2 |
| exact restore (R16) | every bit of the checkpoint restored | 84 restore passes compared bit for bit with the model | tb/run_probes.py, clean run 2 |
| decision loop | at most 6 registers | 6 in every pass | tb/run_probes.py, clean run 2 |
| eco revision | at most 300 instances added or moved | 224 added, 66 removed, 1 moved (eco_instances 225) | part-eco-clean2 |

## Status

Closed:
- Specification, interface reference, review table with R16 fixed,
  bit-exact model with a property test of exact restore (268 restores).
- RTL of both levels with exact checkpoint restore; bench with the
  `exact_restore` test, random-start reset tests and internal probes;
  eco patches rebased and the eco bench passing.
- `sbe_partition`, base and eco revisions: SIGNOFF PASS in clean run 2.
  The eco revision is a scripted edit of the routed base (224 cells added,
  66 removed, 1 moved), routed in one incremental round of 1,760 nets:
  the nets whose wires join a pin's upper shape away from its access point,
  which stopped clean run 1's rounds with DRT-1231, are found ahead and
  routed again with the touched nets.
- `make signoff` runs end to end from a fresh clone, with scan shift of
  every level and revision, the four-state reset check, the clock-port
  measurement and the target checks passing.
- CI: 13 min 56 s (836.5 s) in a fresh clone of commit d5e56c8 with an
  empty HOME, beside a sign-off run of 4 threads; 12 min 56 s (776.2 s) on
  commit 39e7056 with the machine otherwise idle.

Open (`signoff/pending`):
- `sbe_engine`, base: hold at FF -0.084 ps on one scan input in
  `u_best_vector`, and clock slew at TT 60.48 ps on `u_step_ctrl/pos_read`,
  the far end of one clock leaf. Flat timing misses hold by 0.8 ps on one
  partition-edge path (0.4 ps with the eco partition). A scripted stage on
  the routed top, `flow/sbe_engine/route_eco.tcl`, splits that leaf and
  adds hold buffers. On a copy of top-clean2 (run top-fix1) sign-off's
  slack, clocks, electrical, routing and equivalence checks passed (hold
  +2.9 ps, clock slew 33.2 ps), and flat timing still missed by 0.7 ps, so
  the partition-edge margin was raised to 27 ps. With it (run top-fix2),
  flat timing passes in both modes (hold +2.9 ps at FF, +4.8 ps across
  partition edges), and a whole sign-off run on it passed every check of
  the design (29 passed, with only the record check failing on the copy's
  configuration name; section Top fix of `runs/clean_run2.rst`). The stage
  has not been through a clean run, so the top is not signed off.
- `sbe_engine`, eco: the top's eco stage changes no cell, so its database
  equals the base's, and its sign-off carries the base's two misses.
  Sign-off's frozen check refuses an ODB start equal to the final layout,
  so it starts from the base's DEF, from which it reads a core box of the
  rows alone; the outline item is a 'tool:' row, and
  `scripts/compare_outline.tcl` compares die and core of the two databases
  in its place.
- The hand-off views of clean run 2 were not built, and the release is not
  made.
- A partition mutant (spin 15's initial low byte at the + wall) survives,
  because no stimulus that the interface allows reaches it at the engine's
  ports (doc/verification.rst, survivors).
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
level and the four-state reset check. `make signoff` rebuilds every level
from a clean checkout and runs the whole sign-off.
