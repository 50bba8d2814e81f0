Release 1.2: hold by need and the top's mends
=============================================

Clean run 7 (``runs/recovery_r12.rst``) left the partition 0.5 um2 over its
cell area goal, the eco partition 0.8 ps short of setup and the top stopped
in its routed stage. After it, five faults of the top's own logic were
mended (review items R31 to R35). This record covers the flow changes that
followed, and the builds of both levels and revisions made from them in one
build folder (runs part-r12h, part-eco-r12h, top-r12h and top-eco-r12h). It
was not a fresh clone: each stage was built or rebuilt in the work tree as
its inputs changed, and every input of the four builds equals its file at
commit aa84346.

Hold by need
------------

The resizer's hold repair strings one buffer type, the one with the best
delay for its area among those it may use. The platform bars the kit's delay
cells (``HB1xp67`` to ``HB4xp67``), so every hold buffer of clean run 7 was
a ``BUFx2``, however little or much delay its endpoint lacked. The repair at
the tree, after global routing and on the routed database now gives each
endpoint short of its margin the smallest delay cell that covers its need,
and another while it stays short (``repair_hold_by_need`` in
``flow/common/hold_hops.tcl``). A delay cell costs setup about three times
the hold it gives. In the first trial the input port ``st_valid``'s paths
into ``u_seq`` got delay cells and read +1.0 ps of setup at global routing,
so an endpoint whose setup slack over the flow's setup margin is under four
times its need, or an input port, is left to the resizer's buffers, and the
delay cells keep 10 ps over the setup margin:

::

    [INFO FLW-0927] hold by need (cts hold): 783 endpoints under 8 ps; 351 HB1xp67, 130 HB2xp67, 110 HB3xp67, 314 HB4xp67 added; 20 still under, 20 of them bound by setup, 0 ports left to the resizer
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0927] hold by need (grt hold): 922 endpoints under 17 ps; 758 HB1xp67, 133 HB2xp67, 17 HB3xp67, 4 HB4xp67 added; 11 still under, 11 of them bound by setup, 0 ports left to the resizer
    [INFO RSZ-0032] Inserted 39 hold buffers.

At global routing the partition then read setup +20.3 ps and hold +12.1 ps,
with 5,320.0 um2 of cells, against 5,392.3 um2 in part-r12c of clean run 7.

Eco partition and routed top
----------------------------

The eco stage repaired setup to its 10 ps margin on placement estimates of
the touched nets, and clean run 7's eco partition signed off five lane paths
from ``issue_select`` at -0.8 ps. Registers behind touched nets now keep
15 ps more setup uncertainty during that repair (77 registers here). The
eco stage also traced its scan chains through buffers alone and stopped
(FLW-0965) on the delay cells that now stand on the scan input paths. It
traces them through delay cells as well.

The top's partition-edge captures were repaired with 34 ps more hold
uncertainty after global routing, against 15 ps in clean run 7. The stage on
the routed top still found 593 endpoints under its margin, 548 of them
partition-edge captures, over its limit of 300, so the limit is now 1,500
for the top and 300 for the partition. With delay cells by need it added
596 cells, and the incremental route ended with no violation:

::

    [INFO FLW-0964] route eco: 593 endpoints under 3.0 ps of hold at FF, 548 of them partition-edge captures
    [INFO FLW-0927] hold by need (route hold): 593 endpoints under 3.0 ps; 154 HB1xp67, 440 HB2xp67, 2 HB3xp67, 0 HB4xp67 added; 0 still under, 0 of them bound by setup, 0 ports left to the resizer
    [INFO FLW-0967] route eco: 1191 touched and 1048 more nets routed again

The drop of the edge captures from global routing to the routed stage's
session is therefore larger than the 22 ps measured near the limit on
release 1.1. It was not measured again on this layout.

Sign-off
--------

``signoff run signoff/sbe_partition.toml --release`` on part-r12h, after a
record run of its figures:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbe_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Clean run 6 is release 1.1. Slacks are sign-off's worst in the functional
mode, cell areas sign-off's (standard cells without taps), hold cells those
of ``scripts/hold_classes.tcl`` and the SLVT share that of
``scripts/check_targets.tcl``.

=========================== ============ ============ ============
figure                      part-clean6  part-clean7  part-r12h
=========================== ============ ============ ============
instances (placed cells)    39,691       36,902       35,879
hold cells                  5,761        2,978        1,966
hold cell area              420.2 um2    217.3 um2    138.3 um2
cell area                   5,604.7 um2  5,400.5 um2  5,320.0 um2
power                       65.86 mW     60.93 mW     60.66 mW
setup at SS                 +3.9 ps      +5.0 ps      +13.8 ps
hold at FF                  +10.6 ps     +6.7 ps      +5.1 ps
utilization                 62.9 %       61.8 %       61.3 %
SLVT share                  14.3 %       15.7 %       16.2 %
=========================== ============ ============ ============

The hold cells of part-r12h by class are 503 on scan hops, 641 on SRAM
inputs, 243 at the partition's edge and 579 others. They draw 0.27 mW
(``scripts/power_breakdown.py``), against 0.49 mW in part-clean7.

The eco partition (part-eco-r12h) added 228 cells, removed 67 and moved none,
and holds 5,336.3 um2 of cells. The top (top-r12h) holds 3,391.0 um2 of its
own cells with 2,754 hold cells (981 scan hop, 215 SRAM input, 784 partition
edge, 774 other), against 3,882.7 um2 and 8,105 in top-clean6.

What failed or went unchecked
-----------------------------

* The base partition was built again from its routed stage at 13:42, after
  the routed stage's script changed: that stage changed no cell, and the
  final database came out byte for byte equal to the one the eco partition
  had started from. Its SPEF differs in its date line alone, which the eco
  start's checksum reads, so the eco top was built with ``make -o`` on the
  eco partition's results rather than build the eco partition again.
* No power was recovered by sizing down or by a threshold swap.
