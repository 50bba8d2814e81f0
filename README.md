# sbe_engine

`sbe_engine` is the 512-spin simulated-bifurcation Ising engine of an
optimizer chip, implemented on ASAP7 at 1.06 GHz. Four hardened partitions
(`sbe_partition`, 128 spins, eight coupling SRAMs and one state SRAM each)
sit below and above a horizontal spine that holds the broadcast positions,
the pump schedule, the step controller, the best spin vector, the AHB-Lite
slave and the coupling load stream. The engine runs ballistic or discrete
simulated bifurcation on a fully connected problem with ternary couplings,
with rollback and time-step control.

![partition after placement](runs/sbe_partition_place.png)

The specification is in `doc/` (reStructuredText): the engine
specification (`doc/plan.rst`), the interface reference
(`doc/interface.rst`), the floorplan and budgets (`doc/floorplan.rst`), the
verification plan (`doc/verification.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`.

## Targets and results

Figures are from commit FIGURES_COMMIT unless a row says otherwise. Each
names the run that made it (`runs/runs.csv`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.943 ns (1.06 GHz) | partition placed: WNS -4.7 ps; top placed (temporary partition views): +14.3 ps | part-rows8-place, top-dev-place |
| fabric clock | 4.0 ns | constrained; not yet timed after routing | |
| rows accumulated per cycle | 8 to 16 | 8 | bench workload |
| cycles per pass | 4096 / rows + at most 32 | 538.01 (turnaround 26) | bench workload |
| partition instances | about 24,000 | 28,691 at synthesis, 28,664 placed | part-rows8-place |
| partition utilization | 56 % at RTL freeze | 54.2 % placed (outline 144.72 x 129.60 um) | part-rows8-place |
| SLVT share of cells | at most 32 % at each level | partition 5.2 %, top 18.5 % (placed) | part-rows8-place, top-dev-place |
| channels between partitions | at most 10 um | 4.32 um | top-dev-place |
| static IR drop | 0.75 % partition, 2.25 % top | not yet run | |

## Status

Closed:
- Engine specification, interface reference and review table (R1 to R22).
- Bit-exact reference model (`model/`) with property tests.
- Full-size RTL of both levels (39 SRAMs), ROWS = 8.
- Testbench from the specification, six runs, all passing against the
  model under `signoff run ... --only lock,design,bench`.
- Constraints of both levels in the `func` and `shift` modes.
- Partition and top placed at 0.943 ns within 5 % of the period.

Open:
- Clock trees, routing, GDS and views of both levels, and every sign-off
  check after placement. Nothing is signed off.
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
