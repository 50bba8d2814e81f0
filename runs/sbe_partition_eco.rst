Partition, eco revision
=======================

The eco revision of the partition (the partially inelastic wall) is made by
``make sbe_partition-eco`` as an edit of the routed base revision. The edit
starts from a copy of the base results in ``build/sbe_partition/eco/start``.
The copy is taken again whenever the sums of the base results change, and
the copied files must match those sums (``start/base.sha256``). Sign-off's
frozen check reads the same copy. Since the second run, the start is
part-route3, the base with the seven far clock leaves moved after the tree
(+17.5 ps setup and +13.0 ps hold at the final report, 0 violations).

Method
------

The patched RTL is synthesized with the partition's own settings into the
netlist that equivalence reads (31,972 cells against 31,772 in the base
revision). The input cones of ``state_write_data[47:32]`` and of the two
wall code registers are taken from that netlist back to registers and
ports. The 22 buffers that abc had put into the cones are left out,
because the chain of four on ``wall_code_q[0]`` cost 260 ps in the first
trial.

In the database the edit creates 184 logic cells and the two registers as
``SDFHx1_ASAP7_75t_L``, moves the D inputs of the 16 registers of the state
write data to the new logic, and removes the 50 cells of the old select
that are left without loads. The new cells are placed at the centre of
their drivers and loads and legalized with every other cell locked (largest
displacement 2.1 um). The two registers join the nearest leaf of the
free-running tree, found by query (``clknet_leaf_15_core_clk_regs`` on
part-route3 too), and the scan chain ahead of
``u_update/state_write$_SDFF_PP0_``, a register on the same leaf.

Timing repair
-------------

The first run (part-eco1) missed setup at sign-off by 158 ps on 12 of the
16 state write data registers::

    fail setup/func/SS: -0.15814 ns (at least 0), u_update/write_lane_b$_SDFF_PP0_/QN
      to u_update/state_write_data[47]$_SDFF_PP0_/D; 12 of 11009 endpoints miss

With abc's buffers left out, ``write_lane_b`` drives 26 loads straight
from its ``SDFHx1`` and the inverter after it drives 31. The repair did
not see this. It ran on the start's SPEF for the untouched nets, and
``read_spef`` replaces every parasitic of a corner, so the placement
estimates of the touched nets were lost and those nets timed without wire
load (+24.8 ps over the touched endpoints).

The script now writes the placement estimates to a SPEF of their own
(``estimate_parasitics -placement -spef_file``), takes the touched nets'
sections from it, rescales them to the units of the start's header and
appends them to the filtered start SPEF that is read for each corner. The
estimate is written in PS, FF and KOHM, the start in NS, PF and OHM, so
capacitances are scaled by 0.001 and resistances by 1000::

    [INFO FLW-0977] eco: slow parasitics, 40342 nets from the start and 229 estimated touched nets (C x0.001, R x1000.0)

The touched endpoints then read the miss before repair, and the repair
mended it with one load-splitting buffer and three larger cells
(``wall_select_1`` from ``INVx1`` to ``INVx4``, 234 ps to 115 ps):

============================== ================ ================
touched endpoints (247)        part-eco1        part-eco2
============================== ================ ================
setup at SS before repair      +24.8 ps         -134.9 ps
setup at SS after repair       +24.8 ps         +22.0 ps
hold at FF before repair       -49.2 ps         -5.3 ps
hold at FF after repair        +18.4 ps         +17.4 ps
============================== ================ ================

Note that ``write_lane_b`` is clocked 82 ps after the state write data
registers at SS (328.6 ps against 246.2 ps of clock network delay), which
the select path has to absorb.

Hold at the wall code inputs from ``cfg_word[15:14]`` read +1.6 ps at
sign-off in part-eco1, 18 ps below the repair's estimate after one buffer.
With the estimated port nets, repair_timing itself now mends them. It
found those two endpoints short of the margin and inserted 4 hold buffers,
two of them (``BUFx2_ASAP7_75t_R``) ahead of ``wall_code_q[0]``, which then
reads +17.4 ps. The script's own buffering of inputs that
repair_timing leaves now buffers up to an estimate of 30 ps
(``ECO_HOLD_BUFFER_TARGET``) and was not needed in part-eco2.

Routing
-------

Part-eco1 destroyed the wires of the touched nets and of every signal net
of the cells within 3 um of a change, because the router stops with
DRT-1231 on an untouched pin next to a new cell once it rips up that pin's
old wire. On part-route3 this was not enough (part-eco2). The router
stopped in its second iteration with 3 um and again with 6 um, on the same
pin, about 25 minutes into each attempt::

    [ERROR DRT-1231] Pin u_update/capture_even\[62\]$_DFF_P_/D does not have access point

The edit now destroys the wires of every signal net and of the touched
nets, and the router routes them on the guides of the incremental global
route. Clock nets that the edit did not touch keep their wires. Sign-off's
count of rerouted nets then covers nearly every signal net.

Results
-------

==================== ================== ==================== ==================
figure               part-route3 (base) part-eco1            part-eco2
==================== ================== ==================== ==================
start                                   part-route2 copy     part-route3 copy
setup at SS          +17.5 ps (report)  -158.1 ps (sign-off) not routed
hold at FF           +13.0 ps (report)  +1.6 ps (sign-off)   not routed
router violations    0                  0                    not routed
instances            39,930             40,052
cells added                             188                  191 (before route)
cells moved                             0                    not counted
cells removed                           50                   50
==================== ================== ==================== ==================

Instances are counted without taps and fill.

Part-eco2 stopped with DRT-1231 at both route attempts, so it has no
routed database and no sign-off figures. Part-eco3 repeated its edit and
repair with the same figures, destroyed 39,667 wires and was still routing
when this record was written. Its log is
``build/sbe_partition/eco/logs/make_eco.log``, and the edit's own log is
``build/sbe_partition/eco/logs/eco.log``.

Not run or not checked
----------------------

* Sign-off of part-eco2 and part-eco3 (``--only
  frozen,equiv,routing,slack,goals,clocks,electrical``). The folder
  ``build/signoff/eco_partial`` still holds part-eco1's run.
* The full signal route of part-eco3, whose slack, router violations and
  antenna result are not yet known.
* Every other sign-off check, among them drc, lvs, gatesim and the bench on
  the final netlist, and the scan flush of the eco netlist.
* The top level with the eco revision's views, and flat timing.
* Timing rests on the typical-only SRAM views, so it is an estimate.
