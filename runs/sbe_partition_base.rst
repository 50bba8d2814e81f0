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
