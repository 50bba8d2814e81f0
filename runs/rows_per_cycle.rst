Rows per cycle at the first synthesis
=====================================

The first synthesis of ``sbe_partition`` used 16 rows accumulated per cycle,
the plan's value. The flow's synthesis (hierarchical, abc speed script at
943 ps, LVT, RVT and SLVT) gave 40,684 instances, 5,390 flops and 6,082 um2
of cells, against the estimate of 24,000 instances and 3,500 um2. The eight
MAC slices took 26,500 instances (3,318 each) and the update unit 13,363.
Placement at 0.943 ns closed to -3.0 ps at SS with 37,043 instances.

The architecture accepts 8 to 16 rows, and the count must come nearest the
estimate. Halving the rows gives each MAC slice one adder tree for ``f`` and
one for ``g``, shared by its two rows, and keeps the memory map and the
update unit. The same synthesis then gave 28,691 instances.

================================ =========== ==========
figure                           16 rows     8 rows
================================ =========== ==========
instances after synthesis        40,684      28,691
cell area after synthesis (um2)  6,082       4,575
MAC slice, each (instances)      3,318       1,831
update unit (instances)          13,363      13,170
placed instances                 37,043      28,664
placed WNS at SS (ps)            -3.0        -4.7
placed TNS at SS (ps)            -13.8       -7.7
utilization of the outline       57.4 %      54.2 %
SLVT share of cells              6.2 %       5.2 %
================================ =========== ==========

``ROWS`` is 8. A pass is 512 broadcasts, and the workload run of the
testbench measures 538.01 cycles per pass (``FIGURE step_cycles``), a
turnaround of 26 cycles against the limit of 32. The worst placed paths are
the coupling register to the first half-sum register of a MAC slice's
adder tree (depth 20 to 24), within 5 ps of the period. The stage into the
state write-data register has 543.9 ps of setup slack. The 28,664 placed
instances are still 19 % above the estimate. The update unit is now 46 % of
them, and the eight 128-bit copies of the broadcast positions in the MAC
slices are a further candidate.

Placement figures come from ``make sbe_partition-place``
(``build/sbe_partition/base/reports/3_place.summary.rpt``); synthesis
figures from ``synth_stat.txt`` of the same run and, for 16 rows, of the run
before it.
