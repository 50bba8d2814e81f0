Partition, first route
======================

The partition at 8 rows per cycle went from the committed floorplan through
placement, the clock tree, global and detailed routing and the final report
in one flow run (``make sbe_partition-place`` and the stages after it).

========================= ========== ========== ========== =========
stage                     WNS at SS  TNS at SS  hold at FF DRC
========================= ========== ========== ========== =========
placement (3_place)       +45.4 ps   0          -9.4 ps
clock tree (4_cts)        +5.4 ps    0          +12.0 ps
global route (5_1_grt)                                     0 overflow
final (6_final)           -7.8 ps    -12.1 ps   +0.3 ps    5
========================= ========== ========== ========== =========

Global routing used 34 % of M2 and M3 and left no overflow. Detailed
routing came down from 8,590 markers in the first iteration to 5, which
stayed through 60 stubborn-tile iterations::

    violation type: Metal Spacing
        srcs: net:g_slice\[1\].couplings\[0\] inst:g_slice\[5\].u_sram/u_ram
        bbox = (54.7760, 42.2880) - (54.8000, 42.3360) on Layer M4

All five sit at the seam of two stacked SRAMs (four between the coupling
rows at y = 42.29 um, one under the state SRAM). The lowest read-data pin of
the upper macro is 48 nm above its edge, and the wire that leaves it comes
within 24 nm of the obstruction of the macro below, where wide metal needs
72 nm. The macros were placed edge to edge. The fix stands the stacked
macros two M4 pitches (96 nm) apart in the macro plan, and the floorplan
check follows the same offset. That run placed at +40.7 ps and
built its tree at +6.5 ps setup and +9.6 ps hold, and had not finished
routing when these figures were recorded.

Setup at the final stage misses by 7.8 ps (TNS -12.1 ps), against the 47 ps
allowed at placement. The setup repair after routing was not run. Hold at FF
is met by 0.3 ps after 3,663 hold buffers from the tree stage, which is
thin against the 4 to 6 ps that flat timing is reported to lose.

Not run: the sign-off command on the routed partition, and its abstract
views. Figures rest on the typical-only SRAM views.

Partition, second route and first sign-off run
==============================================

The flow ran from synthesis to the views in one pass on 8 threads
(``make sbe_partition-final sbe_partition-gds sbe_partition-views``, about
50 minutes). Against the first route it had the stacked SRAMs 96 nm apart,
a midway M5 strap pair, tree clusters of at most 20 um and repair margins of
20 ps for setup and hold.

========================= ========== ========== ========== =============
stage                     WNS at SS  TNS at SS  hold at FF DRC
========================= ========== ========== ========== =============
clock tree (4_cts)        +23.4 ps   0          +19.4 ps
global route (5_1_grt)    +20.6 ps   0          +16.4 ps   0 overflow
final (6_final)           +11.5 ps   0          +11.9 ps   0
========================= ========== ========== ========== =============

The hold margin of 20 ps took the cell count from 32,807 to 39,733 after
the tree, and the partition ends at 39,914 instances and 62.4 % utilization.
Detailed routing ended without a marker after the sixth iteration. The
state write-data registers keep 387 ps of setup slack, above the 200 ps
reserve for the late change.

``signoff run signoff/sbe_partition.toml`` passed every check but one.
Slack passed in both modes at both corners, with setup +11.5 ps and hold
+10.8 ps, and so did LVS, DRC, IR drop, equivalence, the bench on netlists,
coverage and mutants::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 82.848 ps (at most 60), g_slice[2].u_mac/coupling_hold[19]$_DFF_P_/CLK; 8 of 5129 pins over

The eight registers hang on one leaf of the column clock of MAC slice 2,
``clknet_4_14__leaf_g_slice[2].u_mac/column_clk``. Its ``BUFx12f`` stands at
x = 50 um, beside the slice's clock gate in the west channel, and the
registers stand at x = 92 um in the east channel, so the leaf is 42 um of
wire. The tree builder leaves the last buffers of a gated subtree at the
branch points of its H-tree, where the gate is. Six more leaves of the same
slice lie between 20 and 45 um from their registers and were near the limit.

The fix first ran as a step on the routed database, ahead of the filler
cells: move each such buffer, legalize, and route the nets of every moved
cell again. Its detailed route stopped after about 25 minutes::

    [ERROR DRT-1231] Pin u_update/delay_x\[31\]$_DFF_P_/SI does not have access point

on a register that had not moved, whose pin access a moved neighbour had
blocked. The cause lies in the tree, so the fix went there instead
(``flow/common/clock_leaf.tcl``, sourced by the post-tree hook ahead of the
timing repair and the legalization). A leaf buffer whose registers lie
within 20 um of each other, but farther than 20 um from the buffer, moves to
the middle of its registers together with the tree's dummy loads. The wire
then runs on the buffer's input net, which drives two buffer inputs rather
than ten clock pins. Seven leaves moved, all of them in MAC slice 2 and the
update unit, and the flow ran again from the tree.

========================= ========== ========== ========== =============
stage                     WNS at SS  TNS at SS  hold at FF DRC
========================= ========== ========== ========== =============
clock tree (4_cts)        +23.4 ps   0          +18.7 ps
global route (5_1_grt)    +22.6 ps   0          +20.0 ps   0 overflow
final (6_final)           +17.5 ps   0          +13.0 ps   0
========================= ========== ========== ========== =============

The sign-off run of that database failed the same check on another leaf::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 133.93 ps (at most 60), g_slice[2].u_mac/coupling_q[27]$_DFF_P_/CLK; 4 of 5129 pins over

``clkbuf_3_4_0_g_slice[2].u_mac/stage_clk``, a ``BUFx8``, stood at
x = 52 um and drove five registers in the east channel whose spread is
over 20 um, which the first form of the step left alone. The step now
moves every leaf buffer that stands more than 20 um from the middle of its
registers, whatever their spread. Ten leaves moved, and the flow ran again
from the tree (``make sbe_partition-final`` on a copy of the placed
database, then views).

========================= ========== ========== ========== =============
stage                     WNS at SS  TNS at SS  hold at FF DRC
========================= ========== ========== ========== =============
clock tree (4_cts)        +23.4 ps   0          +16.7 ps
final (6_final)           +21.3 ps   0          +11.0 ps   0
========================= ========== ========== ========== =============

The sign-off run of this database passed every check, the clock slew
included (the only failure was the pending row that no longer had a
failure under it). The partition has 39,982 instances, 62.4 %
utilization, 13.6 % SLVT, and 393 ps of setup slack into the state SRAM's
write data.
