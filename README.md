# sbe_engine

`sbe_engine` is the 512-spin simulated-bifurcation Ising engine of an
optimizer chip, implemented on ASAP7 at 1.06 GHz. Four hardened partitions
(`sbe_partition`, 128 spins, eight coupling SRAMs and one state SRAM each)
sit below and above a horizontal spine that holds the broadcast positions,
the pump schedule, the step controller, the best spin vector, the AHB-Lite
slave and the coupling load stream. The engine runs ballistic or discrete
simulated bifurcation on a fully connected problem with ternary couplings,
with rollback and time-step control.

![engine after placement: four partitions around the spine](runs/sbe_engine_place.png)

The specification is in `doc/` (reStructuredText): the engine
specification (`doc/plan.rst`), the interface reference
(`doc/interface.rst`), the floorplan and budgets (`doc/floorplan.rst`), the
verification plan (`doc/verification.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, on the commit that
added them to that file. Nothing here is signed off: only a whole
`signoff run` with SIGNOFF PASS at both levels would be. Timing figures rest
on the typical-only SRAM views and, at the top, on partition views made from
the placed partition, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 0.943 ns, placed WNS within 5 % | partition +45.4 ps placed, +5.4 ps after the tree; top +45.8 ps placed | part-ci-place, part-cts, top-dev8-place |
| core clock, hold at FF | met | partition +12.0 ps after the tree; top -102.5 ps after the tree, not yet repaired | part-cts, top-dev8-cts |
| fabric clock | 4.0 ns | constrained, timed only by the early run | |
| rows accumulated per cycle | 8 to 16, nearest 24,000 instances | 8 | runs/rows_per_cycle.rst |
| cycles per pass | 4096 / rows + at most 32 | 538.01 (turnaround 26) | testbench workload run |
| partition instances | about 24,000 | 31,772 after synthesis, 31,922 placed | part-ci-place |
| partition outline | 56 % utilization, width to height 1.0 to 1.3 | 142.992 x 129.6 um, 56.1 % at synthesis, ratio 1.103 | part-ci-place |
| SLVT share of cells | at most 32 % at each level | partition 16.4 %, top 18.5 % | part-ci-place, top-dev-place |
| channels between partitions | at most 10 um | 4.32 um | top-dev-place |
| routing | partition M1 to M6, top to M7 | partition routed once: 0 overflow, 5 DRC markers at SRAM seams (fixed in the floorplan, rerun not finished), setup -7.8 ps, hold +0.3 ps | part-route1 |
| static IR drop | 0.75 % partition, 2.25 % top | not yet run | |
| testbench | passes against the model | 8 runs pass; mutants 27/30 and 19/20 (engine), 27/30 and 16/20 (partition); lines and branches 100 % with listed exclusions | CI |

## Status

Closed:
- Engine specification, interface reference and review table (R1 to R22).
- Bit-exact reference model (`model/`) with property tests.
- Full-size RTL of both levels (39 SRAMs), ROWS = 8.
- Testbench from the specification, six runs, all passing against the
  model under `signoff run ... --only lock,design,bench`.
- Constraints of both levels in the `func` and `shift` modes.
- Partition and top placed at 0.943 ns within 5 % of the period, and the
  partition's clock tree built with setup and hold met.
- CI: `make ci` passed in a clean clone with an empty HOME in about 28
  minutes.

Open:
- A clean routed partition (the first route left five markers, now fixed in
  the floorplan), abstract views of the partition, routing and GDS of the top, the top's clock tree
  (hold at FF), the top's placement on the final partition views, and
  every sign-off check after placement. Nothing is signed off.
- CI takes about 28 minutes, above the aim of 20, mostly in mutants.
- A restore after a reject is exact to 128 LSB of position, not to 1 LSB,
  because the state word keeps no low byte of the checkpoint position
  (review item R16).
- The late-change (eco) revision.

## Tools

The project needs the machine's tools as installed: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with numpy and pytest.

## Test

    make ci

This runs the model tests, the sign-off command's lock, design, bench,
mutant and coverage checks on both levels, the partition's flow through
global placement with the floorplan check, the early sign-off run of each
level and the four-state reset check. `make signoff` rebuilds every level
from a clean checkout and runs the whole sign-off.
