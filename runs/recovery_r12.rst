Recovery for release 1.2 (clean run 7)
======================================

Release 1.1 (commit 350446c, clean run 6) was signed off in all four
configurations. This record gives the power breakdown and the hold drop of
that release, the changes that followed from them, and clean run 7 of
commit 7961124, which built the partition in both revisions with the
changes and stopped in the top's build. Release 1.2 is not signed off.

Power breakdown of release 1.1
------------------------------

``scripts/power_breakdown.py`` splits sign-off's own per-instance power of a
run folder (TT, the workload's activity) by group and component, and
reconciles it with the run's figures to 0.01 mW. The SRAMs' assumed power is
the ``[power] macro_mw`` table of the limits, which sign-off adds on top of
their views. In the top, each partition counts with the power of its own
sign-off run.

========================== ====== ======== ======== ========= ======== ======== =======
part-clean6                count  area um2 internal switching leakage  total    share
                                           mW       mW        mW       mW
========================== ====== ======== ======== ========= ======== ======== =======
clock network              939    190.6    1.613    1.529     0.005    3.147    4.8 %
registers                  5,217  1,901.6  3.451    0.541     0.015    4.007    6.1 %
combinational logic        27,774 3,092.3  2.794    3.718     0.066    6.578    10.0 %
hold buffers               5,761  420.2    0.430    0.328     0.001    0.758    1.2 %
SRAMs, views               9      5,898.8  28.611   0.098     1.160    29.870   45.4 %
SRAMs, assumed             9                                           21.500   32.6 %
total                                                                  65.861
========================== ====== ======== ======== ========= ======== ======== =======

Of the SRAMs' view power, 28.53 mW is the internal power of their ten clock
pins. Each view charges 1.345 pJ to its clock pin on every edge, whether a
port is enabled or not, so each pin draws 2.85 mW at 1.06 GHz. The
partition's standard cells draw 14.5 mW in all, and its hold buffers
0.76 mW.

========================== ====== ======== ======== ========= ======== ======== =======
top-clean6                 count  area um2 internal switching leakage  total    share
                                           mW       mW        mW       mW
========================== ====== ======== ======== ========= ======== ======== =======
clock network              948    233.2    3.143    1.963     0.005    5.111    1.7 %
registers                  4,734  1,725.5  2.374    0.089     0.013    2.476    0.8 %
combinational logic        14,483 1,333.1  0.396    0.990     0.053    1.438    0.5 %
hold buffers               8,105  590.9    0.446    0.382     0.001    0.829    0.3 %
SRAMs, views               3      912.9    14.264   0.116     0.387    14.766   5.0 %
SRAMs, assumed             3                                           4.500    1.5 %
partitions, own runs       4                                           263.442  90.0 %
total                                                                  292.562
========================== ====== ======== ======== ========= ======== ======== =======

The power goals therefore rest mostly on the partitions. The hold buffers
of all five blocks draw 3.9 mW, and the clock pins of the four state
memories 22.8 mW.

Hold drop of release 1.1
------------------------

``scripts/hold_drop.tcl`` times every endpoint at FF twice: on the 5_1_grt
database routed globally again as the flow routes it, with the flow's
estimate, and on the signed-off layout with sign-off's own parasitics,
libraries and constraints (its worst slack equals sign-off's, 10.632 ps in
the partition and 2.915 ps in the top). ``scripts/hold_drop.py`` joins the
two by endpoint and splits the drop into clock, data path and check. The
table gives the drop in ps over all endpoints and over those whose
estimated slack was under 40 ps, the ones that a margin decides.

===================== ====== ===== ===== ===== ===== ======= ========== ========
class                  level count mean  p95   max   near    near max   near > 5
                                                     count
===================== ====== ===== ===== ===== ===== ======= ========== ========
scan hop within leaf   part  4,768 0.90  2.21  16.5  4,374   6.9        4
scan hop between       part  441   0.57  5.19  19.2  405     17.3       21
SRAM input             part  736   1.36  10.7  26.8  318     16.4       95
partition edge         part  363   1.06  4.93  15.0  178     15.0       7
other                  part  5,036 0.27  6.78  27.3  1,918   10.6       80
scan hop within leaf   top   4,362 0.97  2.21  9.1   3,437   5.9        4
scan hop between       top   364   0.01  14.6  25.3  289     25.3       45
SRAM input             top   186   -8.3  9.67  16.7  173     16.7       12
partition edge         top   1,336 1.29  34.0  61.3  377     21.8       36
other                  top   3,587 0.24  21.7  79.6  2,139   17.8       52
===================== ====== ===== ===== ===== ===== ======= ========== ========

The estimate after global routing loads nets more heavily than the
extraction, so drivers and clock buffers come out faster at sign-off, and
hold is lost wherever that helps the launch more than the capture. A scan
hop within a leaf shares its clock up to the leaf buffer and loses only
the launch register's load: on ``g_slice[2].u_mac/sign_sum[2]/SI`` the SI
net's estimated 15.0 fF was 7.1 fF extracted, the launch clock-to-QN fell
from 54.5 to 42.8 ps and the hold time rose with the sharper edge. A hop
between leaves loses its capture leaf's buffer delay once the upper clock
net is routed (``column_clk`` of a MAC slice went from 17.9 to 24.1 fF, its
buffers 8 to 16 ps slower, 18.5 ps of the 19.2 ps drop at
``position_q[54]/SI``). SRAM inputs lose the estimate of the broadcast
nets (``place3938`` fell from 77.3 to 46.7 ps into ``wd_in[30]``). Derates
are equal in both sessions. The largest drops in the top, up to 80 ps, are
on long spine nets whose estimated slack is above 90 ps.

The 20 ps margin of release 1.1 was therefore spent on every scan hop
within a leaf, where the drop near the limit never passed 6.9 ps, and 3,189
of the 4,768 such hops in a partition were buffered.

Changes
-------

Hold is repaired by class (floorplan and budgets, section Hold buffers).
The scan hops within a leaf are left out of the first repair by a hold
false path on their ``SI`` pins and repaired on their own to 7 ps, with
``HB1xp67`` or ``HB4xp67`` cells (``flow/common/hold_hops.tcl``). The other
classes keep the flow's margin, 17 ps in the partition and 18 ps in the
top, and the hops between leaves, the partition's SRAM inputs and the top's
partition-edge captures get more hold uncertainty on their capture clock
pins during the repair after global routing. The repair at the tree works
to 8 ps only, because its placement estimates are the least accurate and
the repair after global routing adds what each class needs. The stage of
hold fixes on the routed database, which the top had, now runs in both
levels (``flow/common/route_eco.tcl``) and keeps the routing when it
changes no cell.

The state memory's read and write clocks are gated with their port enables
(engine specification, section State memory; review items R29 and R30). In
the flow the two gates take the place of a leaf buffer: they leave the tree
before it is built, are sized up to ``ICGx4_ASAP7_75t_L`` and hang on the
parent net of the nearest leaf of the register tree.

Power recovery (``repair_timing -recover_power 100``) after global routing
was tried at both levels and taken out. In the partition it resized 2,351
cells for 0.2 % of the design area, but it keeps setup slack only above
zero and does not look at slew: the dev partition signed off 716 pins over
the 320 ps limit at SS (up to 494 ps at ``u_update/_18688_/A1``). With slew
and setup repaired after it, the estimate after the incremental global
route read setup +2.5 ps and hold +0.1 ps, against +17.9 ps and +11.9 ps
without it. In a dev top (top-r12c) the same sequence ended at 3,669.9 um2
at global route, against 3,570.3 um2 with the recovery alone, because the
slew repair inserted 381 buffers in 240 nets. No cell is swapped to a
higher threshold voltage or sized down for power in the current flow.

Clean run 7
-----------

``make signoff`` ran from a fresh clone of commit 7961124 with an empty
build folder, from 01:32 UTC on 2026-12-26. Two earlier starts, of commits
84fb921 and b4670b9, were stopped: the first because the dev partition
run part-r12 signed off 716 pins over the slew limit after the power
recovery, the second at global route, where the recovery with slew and
setup repaired after it left setup +2.5 ps and hold +0.1 ps in the
estimate.

The run ended at 03:48 with::

    sign-off: 19 steps, failed or not run: engine-build engine-eco-build partition-signoff partition-eco-signoff engine-signoff engine-eco-signoff check-targets check-targets-eco scan-engine scan-engine-eco flat-timing flat-timing-eco clock-ports, open: none

The probes, the four-state reset check, both partition builds and the scan
shift of both partitions passed. The partition's sign-off passed every
check but one goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail cell_area_um2: 5400.5 (at most 5400)
    SIGNOFF FAIL sbe_partition-base (not signed off): 27 passed; failed: goals

The tree's repair inserted 1,712 hold buffers and the repair after global
routing 692. No scan hop within a leaf was under 7 ps after the first
repair, at the tree or after global routing, so none got a cell of its own,
and the stage on the routed database found no endpoint under 3 ps at FF
and kept the routing::

    [INFO FLW-0927] leaf hops: 0 under 7 ps, 0 HB1xp67 and 0 HB4xp67 added, 0 still under
    [INFO FLW-0964] route eco: 0 endpoints under 3.0 ps of hold at FF
    [INFO FLW-0978] route eco: no cell changed, routing kept

The routed partition of clean run 7 is in ``runs/sbe_partition_route_clean7.png``
(the flow's picture of ``6_final``). Its macros, outline and pins are
release 1.1's.

Hold buffers of the partition by class (``scripts/hold_classes.tcl``):

=================== ======== ===== ===== ===== ===== ======
database            scan hop SRAM  edge  other total share
=================== ======== ===== ===== ===== ===== ======
part-clean6         4,196    244   908   413   5,761 14.5 %
part-clean7         682      299   704   1,293 2,978 8.1 %
=================== ======== ===== ===== ===== ===== ======

In part-clean7 no hop within a leaf is buffered, against 3,189 in
part-clean6, and 386 of the 439 hops between leaves carry 701 buffers. The
class "other" grew because the buffers that release 1.1 put ahead of a
register output for both its ``SI`` and its functional loads counted as
scan hops there.

Power breakdown of part-clean7 (``scripts/power_breakdown.py``):

========================== ====== ======== ======== ========= ======== ======== =======
part-clean7                count  area um2 internal switching leakage  total    share
                                           mW       mW        mW       mW
========================== ====== ======== ======== ========= ======== ======== =======
clock network              929    190.1    1.647    1.512     0.006    3.165    5.2 %
registers                  5,217  1,901.6  3.443    0.555     0.015    4.013    6.6 %
combinational logic        27,778 3,091.5  2.789    3.703     0.068    6.561    10.8 %
hold buffers               2,978  217.3    0.253    0.238     0.000    0.491    0.8 %
SRAMs, views               9      5,898.8  23.943   0.094     1.160    25.197   41.4 %
SRAMs, assumed             9                                           21.500   35.3 %
total                                                                  60.926
========================== ====== ======== ======== ========= ======== ======== =======

The state memory's clock pins drew 5.70 mW before the gates and 1.04 mW
with them, and the hold buffers 0.27 mW less.

The top's build stopped in the stage on the routed database::

    [INFO FLW-0964] route eco: 684 endpoints under 3.0 ps of hold at FF
    [ERROR FLW-0965] route eco: 684 hold endpoints, more than 300

That stage times the partitions through their models with both corners
loaded, which read the partition-edge captures about 14 ps better than
sign-off, and it keeps 27 ps more hold margin at those captures so that
flat timing passes (top-clean2: +24.8 ps in the stage, +10.4 ps signed off,
-0.7 ps flat). The repair after global routing had given those captures
4 ps over the flow's 18 ps, from their measured drop to sign-off (21.8 ps
near the limit), without the 11 ps that flat timing loses on them beyond
sign-off. On the routed top, in the stage's own timing, the count of
endpoints under 3 ps at FF was:

===================================== ===== ==== ==== ==== ==== ====
more hold margin at edge captures, ps 0     10   15   20   23   27
endpoints under 3 ps                  16    22   446  589  631  684
===================================== ===== ==== ==== ==== ==== ====

The edge captures were given the 15 ps more of release 1.1 again after
global routing (commit after 7961124), and the top was built again from
global routing in the clone as a dev run (top-r12d, outside the clean run).
The stage then found 735 endpoints short, so that margin alone is not the
cause. In release 1.1 the repair at the tree worked to 20 ps on every
endpoint, which left the edge captures well above the margin of the repair
after global routing, and the stage found 65 short. With the tree's repair
at 8 ps, the captures end at the margin of global routing, and the drop of
up to 22 ps from there to the routed extraction takes them under the
stage's. A second dev build (top-r12e) let the stage insert up to 1,500
buffers, to see the area that the routed extraction asks for. It inserted
1,157 hold buffers, which brought the top's own cells to 3,578.5 um2 ahead
of the stage's incremental route. That route had not ended when this
record was written.

Before and after
----------------

Release 1.1 is clean run 6. Slacks are sign-off's worst in the functional
mode. Utilization and the SLVT share (of cells) are those of
``scripts/check_targets.tcl``, and the hold buffers those of
``scripts/hold_classes.tcl`` (the eco stage's own ``wall_hold_<N>`` buffers
are not counted there).

=========================== ============ ============ ============ ============
figure                      part-clean6  part-clean7  part-eco-    part-eco-
                                                      clean6       clean7
=========================== ============ ============ ============ ============
instances (placed cells)    39,691       36,902       39,849       37,062
hold buffers                5,761        2,978        5,766        2,978
cell area                   5,604.7 um2  5,400.5 um2  5,620.9 um2  5,416.7 um2
power                       65.86 mW     60.93 mW     65.87 mW     60.94 mW
setup at SS                 +3.9 ps      +5.0 ps      +13.1 ps     -0.8 ps
hold at FF                  +10.6 ps     +6.7 ps      +9.5 ps      +6.0 ps
utilization                 62.9 %       61.8 %       63.0 %       61.9 %
SLVT share                  14.3 %       15.7 %       14.3 %       15.7 %
=========================== ============ ============ ============ ============

The power groups of part-clean6 and part-clean7 are in the breakdowns
above. The top was not built to the end in clean run 7, so it has no
sign-off figures. At global routing its own cells came to 3,493.8 um2 with
3,472 hold buffers in top-r12d, against 3,877.7 um2 with 8,040 in
top-clean6's global route database.

What failed or went unchecked
-----------------------------

* The partition's cell area goal is missed by 0.5 um2 in the base revision
  and by 16.7 um2 in the eco revision, whose edit adds 227 cells and
  removes 67. With the tree's margin at 4 ps in place of 8, the partition
  came to 5,392.3 um2 at global routing (part-r12c), which would still
  leave the eco revision over the goal. The hold margins keep the largest
  measured drop near the limit, plus 6 ps on every class but the hops
  within a leaf for flat timing. The routed database shows how much of
  that each endpoint did not need, and the repair after global routing
  still strings ``BUFx2`` cells where one ``HB4xp67`` would serve. Neither
  has been tried.
* The eco partition failed three checks::

      FAIL  frozen       5 of 7 items passed
              fail placement: 1 changes: u_update.place3724 (removed)
              fail listed: 1 frozen.except names that match no change: place4404
      FAIL  slack        35 of 36 items passed
              fail setup/func/SS: -0.000845 ns (at least 0), u_update/issue_select[4]$_SDFF_PP0_/QN to u_update/g_lane[1].qf[47]$_DFF_P_/D; 5 of 11220 endpoints miss
      FAIL  goals        3 of 4 items passed
              fail cell_area_um2: 5416.7 (at most 5400)

  The frozen check's list of removed cells named the placement buffer of
  release 1.1's base (``place4404``), and the new base removes
  ``u_update/place3724`` in its place. The list now names it, from the new
  base's ``eco_changes.rpt``, and ``signoff run --only frozen`` on clean run
  7's eco partition passed 7 of 7 with it. The eco stage repairs setup to 10 ps on its
  placement estimates, and five of the update unit's lane paths ended
  under zero by up to 0.8 ps.
* The top, the eco top, flat timing, the clock-port measurement and the
  engine's power goal were not reached in clean run 7.
* No cell is sized down or swapped to a higher threshold voltage for
  power, so the requirement to recover power on paths with slack at both
  corners is not met. ``repair_timing -recover_power`` broke slew and
  setup, as described under Changes.
* The hand-off views and the integration reference are release 1.1's.
* Review item R30 has no test.
