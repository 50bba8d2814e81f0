Partition, eco revision
=======================

The eco revision of the partition (the partially inelastic wall) was made
by ``make sbe_partition-eco`` as an edit of the routed base revision, run
part-route2. The edit starts from a copy of that run's database in
``build/sbe_partition/eco/start``, because the base variant was being
rebuilt at the same time.

Method
------

The patched RTL was synthesized with the partition's own settings into the
netlist that equivalence reads (31,972 cells against 31,772 in the base
revision). The input cones of ``state_write_data[47:32]`` and of the two
wall code registers were taken from that netlist back to registers and
ports: 206 logic cells and 53 registers, 35 of which exist in the base
database under the same names. The 22 buffers that abc had put into the
cones were left out. The first trial kept them, and the chain of four on
``wall_code_q[0]`` cost 260 ps, so that the select missed setup by 396 ps.

In the database the edit created 184 logic cells and the two registers as
``SDFHx1_ASAP7_75t_L``, moved the D inputs of the 16 registers of the state
write data to the new logic, and removed the 50 cells of the old select
that were left without loads. The new cells were placed at the centre of
their drivers and loads and legalized with every other cell locked (largest
displacement 2.1 um). The two registers joined ``clknet_leaf_15_core_clk_regs``,
the nearest leaf of the free-running tree, and the scan chain ahead of
``u_update/state_write$_SDFF_PP0_``, a register on the same leaf.

Timing was repaired on the start's extracted parasitics, with estimates for
the 231 touched nets only. Estimates from the incremental global route left
most nets without wire load (hold at ``u_seq/dn_valid_q`` read -35.9 ps,
where the base reads +25.2 ps at global route). Setup over the 247 touched
endpoints was +24.8 ps before repair. The inputs of the wall code registers
from ``cfg_word[15:14]`` missed hold by 49 ps and repair_timing left them
(RSZ-0064), so one ``BUFx2_ASAP7_75t_R`` went ahead of each::

    [INFO FLW-0973] eco: 1 hold buffers at u_update/wall_code_q[0]$_DFF_P_/D, slack 19.5 ps
    [INFO FLW-0973] eco: 1 hold buffers at u_update/wall_code_q[1]$_DFF_P_/D, slack 21.7 ps

Routing
-------

The first detailed route stopped at the start of its second iteration, 30
minutes in::

    [ERROR DRT-1231] Pin u_update/delay_x\[31\]$_DFF_P_/SI does not have access point

The pin's net was not touched, and its register lies 3 um from a new cell.
The fix destroys the wires of every signal net of the cells within 3 um of
an added or moved cell (1,611 nets, 1,381 with wires) together with the
touched nets, whose wires the incremental global route had already
removed. A second stop of the router widens that to 6 um and routes again.

Results
-------

The final report and a sign-off run with ``--only
frozen,equiv,routing,slack,goals`` (``build/signoff/eco_partial``) give:

========================= ================== ==================
figure                    base (part-route2) eco
========================= ================== ==================
setup at SS (sign-off)    +11.5 ps           -158.1 ps
setup TNS at SS           0                  -1.198 ns
hold at FF (sign-off)     +10.8 ps           +1.6 ps
router violations         0                  0
instances, no taps/fill   39,914             40,052
standard cell area        5,583.1 um2        5,597.2 um2
cells added / moved                          188 / 0
cells removed / resized                      50 / 0
nets rerouted                                1,309
========================= ================== ==================

Frozen (ports, clock tree, pins, pin order, outline, with the two new
registers excepted), equivalence against the resynthesized netlist,
routing and the goal on added and moved cells (188 of 300) pass. The scan
chains are those of the start with the two registers in chain 7, which
grows from 641 to 643 (``reports/scan_chains.rpt``).

Slack fails. Twelve of the sixteen state write data registers miss setup,
the worst by 158 ps::

    fail setup/func/SS: -0.15814 ns (at least 0), u_update/write_lane_b$_SDFF_PP0_/QN
      to u_update/state_write_data[47]$_SDFF_PP0_/D; 12 of 11009 endpoints miss

With abc's buffers left out, ``write_lane_b`` drives 26 loads straight from
its ``SDFHx1`` (171 ps) and the inverter after it drives 31 (234 ps, 321 ps
slew). The repair did not see this, because ``read_spef`` drops the
placement estimates of the touched nets, which then timed without wire
load (+24.8 ps). The touched nets need their estimates in the same SPEF as
the start's nets, in the start's units, or a second repair round on the
eco revision's own extracted parasitics. Hold at the wall code registers
is +1.6 ps at FF against the +19.5 ps that the repair estimated, so those
inputs want a second buffer too.

Not run or not checked
----------------------

* The fix of the setup miss above. The script as run leaves the touched
  nets without parasitics during repair.
* Every other sign-off check, among them clocks, electrical, drc, lvs,
  gatesim and the bench on the final netlist.
* The base variant was rebuilt during this run. The eco revision rests on
  the copy of part-route2 and has to be made again on the new base.
* The top level with the eco revision's views, and flat timing.
* Timing rests on the typical-only SRAM views, so it is an estimate.
