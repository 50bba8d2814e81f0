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

RESULTS_TABLE

Not run or not checked
----------------------

NOT_RUN
