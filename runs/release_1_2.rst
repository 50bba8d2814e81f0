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

The eco partition's sign-off run (``--record``, so its record item is not
compared) passed every check, frozen included:

::

    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS sbe_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and its ``--release`` run afterwards:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sbe_partition-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's sign-off run of top-r12h failed three items:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst grt_hold_244023/Y 0.3479 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 68.845 ps (at most 60), u_best_vector/best[475]$_DFF_P_/CLK; 8 of 4739 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3196 % (at most 2.25), 23.2 mV at clkbuf_tap_u_best_vector_g_candidate_0_u_gate_u_icg (142.155, 160.11)
            fail drop/VSS: 2.3041 % (at most 2.25), 16.1 mV at clkbuf_tap_u_best_vector_g_candidate_10_u_gate_u_icg (142.155, 160.38)

The slew is a hold delay cell (``HB3xp67_ASAP7_75t_R``) at (4.4, 131.8)
driving ``u_part0/scan_in[5]``. The top's final stage now swaps each delay
cell whose output reads over 290 ps on the routed wires to its
low-threshold twin (``flow/sbe_engine/final_report_pre.tcl``), and the
final database made again with it read 281.3 ps there. That database has
no sign-off run. The clock slew is the leaf
``clknet_leaf_18_u_best_vector_best_clk_split_1``, whose driver stands at
(127.9, 156.6) and whose 12 sinks span 112.3 to 143.5 um in x and 145.0 to
168.8 um in y. The worst drop lies at the left end of the rows between the
two SRAMs in the middle of the spine, where the clock root buffer
``clkbuf_0_core_clk`` and the tap buffers of the best vector's clock gates
stand side by side (141.9 to 143.2 um in x). Release 1.1 read 1.94 % and
2.18 % there. Neither cause was worked further in this run: both need the
top placed again, with the channel between those SRAMs kept free of clock
buffers or fed by more straps.

The eco top (top-eco-r12h) was built from top-r12h before the swap, and its
final stage made the same swap (353.1 ps before it). Its frozen check alone
was run and passed 7 of 7, with the new list of 36 removed cells.

Flat timing of top-r12h with part-r12h:

::

    func_slow: setup WNS 17.1 ps, hold WNS 12.4 ps, setup across partition edges 17.1 ps, hold across partition edges 34.6 ps: PASS
    func_fast: setup WNS 177.5 ps, hold WNS 2.5 ps, setup across partition edges 177.5 ps, hold across partition edges 8.5 ps: PASS
    shift_slow: setup WNS 552.7 ps, hold WNS 12.4 ps: PASS
    shift_fast: setup WNS 744.2 ps, hold WNS 2.5 ps: PASS

The routed partition and top are in ``runs/sbe_partition_route_r12h.png``
and ``runs/sbe_engine_route_r12h.png`` (the flow's pictures of ``6_final``,
the top's from the final database made again with the swap).

Flat timing of top-eco-r12h with part-eco-r12h passed in both modes at SS
and FF: setup +15.6 ps at SS and hold +2.2 ps at FF in the functional mode
(+8.2 ps across partition edges).

Top placed again (top-r12i)
---------------------------

Two causes were mended, and the top was built again from its floorplan
(run top-r12i, inputs of commit a56bf91, in the same build folder, on the
partition of part-r12h).

* Grid. The rows between the two position SRAMs run from x = 141.858 to
  148.608 um. The partition's M5 offset of 0.3 um left them one pair, at
  146.04 um, and their west end 4.2 um from it, fed only along the M1 and
  M2 rails. The tree's root buffer and the 32 tap buffers of the best
  vector's clock gates stand at that end. The top now has a grid of its
  own, with the M5 pairs 2.0 um past each multiple of 5.4 um, which puts a
  pair within 0.6 um of each end of those rows; no row of the spine ends
  more than 2.7 um from a pair (4.5 um before). Before the build, the
  routed top-r12h with its grid made again at the new offset read 12.5 mV
  on VDD and 14.1 mV on VSS, with sign-off's sources and powers and the
  routed database's signal wires ignored (an exploration, not a sign-off
  run).
* Clock leaves across an SRAM. The failing leaf held 11 registers west of
  position SRAM A and one (``best[475]``) in the rows east of it. Each leaf
  of the top is now split where a straight line between two of its
  registers crosses a macro (``flow/sbe_engine/clock_leaf_macros.tcl``).
  In top-r12i six leaves were split so, with six buffers added:

::

    [INFO FLW-0938] clkbuf_leaf_17_u_best_vector\/best_clk split at a macro into leaves of 23, 1 registers
    [INFO FLW-0939] 6 clock leaves split at macros, 6 leaf buffers added

The tree's step read setup +14.6 ps and hold +7.3 ps. Global routing had
no overflow and read setup -3.3 ps on paths from ``return_valid[0]`` into
the step controller, and hold -5.5 ps at an SRAM input. The routed stage
found 553 endpoints under 3 ps of hold at FF, 547 of them partition-edge
captures, added 553 delay cells and ended its incremental route with no
violation. The flow's final report read setup +13.6 ps and hold +3.8 ps.

The first sign-off run on it (``--record`` with the layout-bearing checks
only) passed the drop (1.79 % on VDD at ``u_part2`` and 2.01 % on VSS at
``u_part1``, each at the partition's centre line), the clock slew (40.0 ps)
and the data slew (303.4 ps at SS), and failed hold at SS by 0.06 ps on the
input port ``cpl_data[156]`` into ``u_load_stream/pin_data[156]``, where the
flow read +18.2 ps. A port's budget counts from the register whose clock
arrival is nearest the mean; the flow's constraints keep the register
chosen when the tree was built, whose arrival now stands 18.2 ps after the
routed mean at SS and 11.8 ps at FF, while sign-off chooses it again on the
final layout. The routed stage mends hold at FF only. The final stage now
also judges hold at SS (5 ps) and FF (3 ps), ports against the routed mean,
and gives the last non-register cell of each short path its twin of the
next higher threshold where setup through it keeps 20 ps
(``flow/sbe_engine/final_report_pre.tcl``). On top-r12i it swapped three
port buffers:

::

    [INFO FLW-0929] final: core_clk budgets from g_port[1].dn_data_held[24]$_DFF_P_/CLK, slow +18.2, fast +11.8 ps from the mean arrival
    [INFO FLW-0979] final: input267 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold -0.0 ps at slow into u_load_stream/pin_data[156]$_DFF_P_/D
    [INFO FLW-0979] final: input280 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold 4.8 ps at slow into u_load_stream/pin_data[168]$_DFF_P_/D
    [INFO FLW-0979] final: input363 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold 2.4 ps at fast into u_load_stream/pin_data[242]$_DFF_P_/D

The record run on the final database made again with these swaps passed
all eleven checks it ran, and the full run with ``--release`` passed (30
passed; record 20 of 20). Flat timing of that database with part-r12h then
failed one path in the functional mode at SS: from ``u_part3``'s register
``g_slice[2].u_mac/field_odd[10]`` through its ``scan_out[1]`` to the port
``scan_out[1]``, -2.2 ps, where sign-off through the partition's timing view
read +14.3 ps. The partition's output buffer (``BUFx2``) drives 31.6 fF of
the top's wire to the first top buffer there, at 214 ps of slew. The final
stage now also takes each top cell after a partition output, on paths under
25 ps of setup at SS (ports again against the routed mean), to the next
lower threshold where hold through it keeps 5 ps at FF. On top-r12i it
swapped the two buffers of that path (``place2743`` ``BUFx3`` LVT to SLVT,
``wire1032`` ``BUFx16f`` RVT to LVT), and the stage's own timing of the port
rose by 35.2 ps. On that final database (sha256 5b02b69580cc), a record
run of the layout-bearing checks gave the same figures, and then:

::

    $ signoff run signoff/sbe_engine.toml --release -j 6
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2241 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sbe_engine-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing of it with part-r12h passed in both modes at SS and FF:

::

    sbe_engine func slow: setup WNS 9.4 ps TNS 0.0 ps (0 endpoints), hold WNS 9.4 ps TNS 0.0 ps (0 endpoints), 2 unconstrained endpoints, setup across partition edges 9.4 ps, hold across partition edges 24.1 ps: PASS
    sbe_engine func fast: setup WNS 165.1 ps TNS 0.0 ps (0 endpoints), hold WNS 3.8 ps TNS 0.0 ps (0 endpoints), 2 unconstrained endpoints, setup across partition edges 165.1 ps, hold across partition edges 5.2 ps: PASS
    sbe_engine shift slow: setup WNS 556.1 ps TNS 0.0 ps (0 endpoints), hold WNS 9.4 ps TNS 0.0 ps (0 endpoints), 2 unconstrained endpoints, setup across partition edges 5486.4 ps, hold across partition edges 24.1 ps: PASS
    sbe_engine shift fast: setup WNS 745.2 ps TNS 0.0 ps (0 endpoints), hold WNS 3.8 ps TNS 0.0 ps (0 endpoints), 2 unconstrained endpoints, setup across partition edges 5642.1 ps, hold across partition edges 5.2 ps: PASS

Its worst setup path is again a partition register to a scan-out port,
``u_part3``'s ``scan_out[2]``, where sign-off through the view read
+37.4 ps: the view reads such paths 16 to 28 ps more optimistically than
flat timing, and the cause was not found.

The eco top (top-eco-r12i) was made by its script on that database: 75
cells added, 36 removed and none moved, the same 36 as in top-eco-r12h, so
the frozen list stands. Its final stage swapped no cell. Its record run of
the layout-bearing checks passed all twelve, frozen 7 of 7 included (setup
+14.5 ps, hold +3.4 ps, 3,443.8 um2, 269.18 mW). Its run with ``--release`` then
passed (``SIGNOFF PASS sbe_engine-eco: 31 passed; not applicable: antenna,
rebuilt, faults``; record 20 of 20). Flat timing of
it with part-eco-r12h passed in both modes at SS and FF (setup +8.0 ps,
hold +3.4 ps, +4.9 ps across partition edges). Scan shift passed through
every chain in both revisions (25,607 and 25,615 scan flops; the eco
partition alone 5,219), and the
target checks passed in both (top SLVT 18.6 % and 18.7 %).

The record run before that last change:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    figures: ... cell_area_um2=3439.3 ... power_mw=269.1 period_ns=0.943 setup_slack_ns=0.013611 hold_slack_ns=0.0038 ...

The top holds 3,439.3 um2 of its own cells, 3,182 of them hold cells
(976 scan hop, 426 SRAM input, 703 partition edge, 1,077 other), against
3,391.0 um2 and 2,754 in top-r12h. The target checks passed (SLVT 18.6 %,
channels 4.32 um, every pin on its edge). The routed top is in
``runs/sbe_engine_route_r12i.png``.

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
edge, 774 other), against 3,882.7 um2 and 8,105 in top-clean6, and the
engine draws 268.87 mW (292.56 mW), with setup +21.6 ps and hold +2.5 ps
in its sign-off run.

What failed or went unchecked
-----------------------------

* The base partition was built again from its routed stage at 13:42, after
  the routed stage's script changed: that stage changed no cell, and the
  final database came out byte for byte equal to the one the eco partition
  had started from. Its SPEF differs in its date line alone. The eco
  start's checksum now skips that line; with the start files compared to
  the base's (equal but for the date line), the eco partition's stages were
  marked current with ``make -t``, and so were the base partition's GDS
  and typical model, streamed and written at 13:20 from the same database.
* top-r12h, top-eco-r12h and the first top-r12i final database are not
  signed off; their runs are kept in ``runs/runs.csv``.
* The hand-off (``make handoff``) was made from these four builds after
  their sign-off, and each of its 48 slacks equals sign-off's. The pin and
  budget tables of the integration reference were not written again.
* The partition-edge captures of the top still lose more hold after
  global routing than their margin there: the routed stage mended 553
  endpoints, 547 of them at the edge.
* The view's optimism on partition-to-scan-out paths (16 to 28 ps against
  flat timing) is not explained, and only the worst such path was mended.
* No power was recovered by sizing down or by a threshold swap.
* ``flow/sbe_engine/clock_leaf_macros.tcl`` repeats the leaf split of
  ``flow/common/clock_leaf.tcl`` (39 lines), and the top's
  ``flow/sbe_engine/pdn.tcl`` the rails and straps of
  ``flow/common/pdn.tcl`` with another M5 offset: a shared procedure in the
  common files would have built the signed-off partition again. They are
  to be merged when the partition is next built.
