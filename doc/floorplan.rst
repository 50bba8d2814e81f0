Floorplan
=========

Partition floorplan and budgets
-------------------------------

The partition is laid out in its own frame with the pin edge in the north,
which faces the spine at the top. The eight coupling SRAMs fill the south
two thirds of the block in two rows of four, and the control band across the
north holds the update unit, the state SRAM, the sequencer and the port
registers. Broadcast positions enter from the north and run down two
vertical MAC channels, each between a facing pair of SRAMs.

Outline
~~~~~~~

The outline is sized from the synthesized netlist at 56 % utilization. The
macro areas are those of their abstracts.

=============================================== ==============
item                                            value
=============================================== ==============
standard cells after synthesis                  31,772
standard-cell area after synthesis              4,417 um2
coupling SRAMs, 8 x 16.72 um x 42.00 um         5,618 um2
state SRAM, 8.36 um x 33.60 um                  281 um2
core area needed at 56 %                        18,421 um2
die                                             142.992 um x 129.60 um
core                                            142.56 um x 129.06 um
core area and utilization at synthesis          18,399 um2, 56.1 %
width to height                                 1.103
=============================================== ==============

The die width is a multiple of 0.432 um and its height a multiple of
2.16 um, so that the grids of the sites (0.054 um), the rows (0.27 um) and
the M4 and M5 tracks (0.048 um) all end on the die edges. The core is inset by four
sites at the sides and one row at the top and bottom, which keeps the
followpin rails inside the die. Scan flops, taps and the placement repair
raise the utilization to 58.6 % at placement. The floorplan check
fails when the synthesized netlist drifts more than two points from 56 %,
which is when the outline must be derived again.

Macros
~~~~~~

SRAM ``k`` is the macro of ``g_slice[k]``. The columns are numbered from
the west and the rows from the south.

======== ======== ======== ===========
SRAM     column   row      orientation
======== ======== ======== ===========
0        0        1        MY
1        1        1        R0
2        2        1        MY
3        3        1        R0
4        0        0        MY
5        1        0        R0
6        2        0        MY
7        3        0        R0
state    3        band     R0
======== ======== ======== ===========

All SRAM pins are on the left edge of the master, in M4. The left SRAM of
each pair is mirrored so that both SRAMs of a pair face the channel between
them. SRAMs 1 and 2 stand back to back in the middle without a channel. The
outer columns touch the west and east core edges, and the south row touches
the south core edge, because rows narrower than 14 um beside a macro get no
tap cells. The two rows of SRAMs stand 0.096 um apart, closer than any row,
so each channel runs without a break from the south edge into the control
band. The four columns take 66.88 um,
and the two channels share the rest of the core width, 37.84 um each.

Each macro origin is placed on a multiple of the M4 pitch (0.048 um), which
puts every SRAM pin on an M4 track. The south row therefore starts at
0.288 um, one M4 pitch above the core edge rounded up, the north row at
42.384 um and the state SRAM at 84.48 um, on top of SRAM 3 at the east end
of the band, with its pins facing west toward the update unit. A stacked
macro stands two M4 pitches (0.096 um) above the one below. The lowest pin
of both masters lies 0.048 um above the macro's edge, and wide metal, which
includes the M4 obstruction of the macro below, needs 0.072 um. Abutted
macros left five M4 spacing violations that the router could not remove.

Keep-outs
~~~~~~~~~

Rows are cut 2.16 um to the sides and 1.08 um above and below every macro,
and each macro instance carries the same halo. The halo leaves room for the
router to reach the pins and for the hold buffers that the SRAM inputs need
at every corner. A soft placement blockage, 5.4 um wide and as tall as the
state SRAM, lies west of the halo of the state SRAM's pin edge. Global
placement leaves it empty, so the late change to the update unit's last
stage (about 300 instances) has free area beside the registers that drive
the SRAM's write data.

Pins
~~~~

Every signal pin is on the north edge, in M5, spread evenly along the edge
with four extra tracks between groups. The groups follow the data flow from
west to east.

===== ================================================================== ====
group ports                                                              pins
===== ================================================================== ====
1     ``scan_en scan_mode scan_in``                                      10
2     ``core_rst_n dc_valid dc_accept st_valid st_initial st_restore``   22
      ``cfg_word``
3     ``st_p st_q st_r``                                                 48
4     ``dn_valid dn_kind dn_self dn_addr dn_data``                       141
5     ``core_clk``                                                       1
6     ``up_valid up_group up_energy_valid up_energy up_data``            151
7     ``scan_out``                                                       8
===== ================================================================== ====

The broadcast group lies over the middle of the block, above both channels,
and the results lie over the east half, next to the update unit and the
state SRAM. Bits of a bus are placed in ascending order from west to east.

Power grid
~~~~~~~~~~

========================= ======== ========= ========= ==========
shape                     layer    width     pitch     direction
========================= ======== ========= ========= ==========
followpin rails           M1, M2   0.018 um  0.54 um   horizontal
core straps               M5       0.12 um   2.7 um    vertical
core straps and pins      M6       0.288 um  5.4 um    horizontal
SRAM straps               M5       0.12 um   2.7 um    vertical
========================= ======== ========= ========= ==========

The VDD and VSS pins of both SRAM masters are M4 rails across the whole
macro. The SRAM straps cross them and connect to the M6 straps above.
Each M5 strap is a VDD and VSS pair 0.072 um apart. The core straps were
first 5.4 um apart, and the rails between them dropped 1.04 % of the supply
(7.3 mV) under the clock buffers, against the partition's budget of
0.75 %. The M6 straps are the supply pins of the
partition. Signals route on M2 to M6 and nothing is drawn above M6, which
belongs to the top.

Port budgets
~~~~~~~~~~~~

Every port is registered on both sides of the boundary. A port path is
therefore the clock-to-output of a register on one side, wire and buffers on
both sides, and the setup time of a register on the other. The period is
943 ps, and the setup uncertainty of 25 ps is taken once, by the side that
captures. The top's side of each path crosses the channel and part of the
spine from registers that serve one partition each, while the partition's
port registers sit in the control band next to the pins. The top's side is
the longer one, so it gets 60 % of the period.

============ ======= ===================== ===================== =================
mode         period  input delay, max/min  output delay, max/min partition's share
============ ======= ===================== ===================== =================
func         943 ps  566 ps / 0 ps         566 ps / 0 ps         352 ps
shift        10 ns   6,000 ps / 0 ps       6,000 ps / 0 ps       3,975 ps
============ ======= ===================== ===================== =================

The partition's share is the period less the top's share and the setup
uncertainty. The minimum delays of 0 ps mean that neither side may change
data before the mean clock arrival, and the hold uncertainty of 8 ps is
left to the capturing side. Both budgets count from the mean arrival of
``core_clk`` at the partition's registers, through ``at_mean_arrival``, so
after the tree is built the top balances its port registers to that mean.
Every input has a budget, including ``core_rst_n`` (a registered signal
from the top, synchronous to ``core_clk``), the scan ports, and the bits of
``cfg_word`` that this revision does not read. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

Synthesis
~~~~~~~~~

The RTL is read by the slang front end of Yosys and synthesized
hierarchically, with every module kept, so that cell names carry the
instance path of their unit. Adders are not mapped to the kit's full and
half adders but left to abc with its speed script. With the adder map the
partition had 12 % fewer cells and 17 % less cell area, but placed 50 ps
slower, its first tree stage in the MAC slices missing by 5 ps. Cells are
mapped in LVT, RVT and SLVT, LVT first, so registers and clock buffers are
LVT.

Timing constraints
~~~~~~~~~~~~~~~~~~

Both modes derate cells and nets by 5 % early and late, and the SRAM delays
by 10 %, since their views are typical only. In the functional mode
``scan_en`` is held at 0, and in shift at 1, which selects the scan inputs
and opens every clock gate. ``scan_mode`` is not read inside the partition.

The implementation runs time the functional clock with ``scan_en`` free, so
that the paths from each scan register to the next are repaired for hold
in the same runs. The setup of ``scan_en`` itself is not timed there,
because both sign-off modes hold it constant.

Scan
~~~~

After floorplanning every ``DFFHQNx<n>`` is replaced by the ``SDFHx<n>`` of
the same threshold voltage. Both have ``CLK``, ``D`` and ``QN``, so the
functional netlist is unchanged. ``SE`` of every scan register is on
``scan_en`` from then on, and the clock gates already take ``scan_en`` as
their test enable. ``SDFHx1`` has only an inverted output, so the data is
inverted at every stage of a chain.

After the first global placement the registers are cut into eight vertical
stripes of equal count, one chain each. A chain runs from ``scan_in[i]``
down the west half of stripe ``i`` and back up the east half to
``scan_out[i]``, so both of its ends lie near the pin edge. With 5,129 scan
registers, the chains hold 641 or 642 registers. The list of each chain, in
shift order, is written to ``scan_chains.rpt`` in the reports of the run.

Results at placement
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make sbe_partition-place``, after detailed
placement, with ideal clocks and parasitics estimated from placement. They
rest on the typical-only SRAM views and are estimates until sign-off.

=============================================== ==============
figure                                          value
=============================================== ==============
setup slack at SS, worst                        +45.4 ps
setup slack at SS, total negative               0 ps
setup slack into the state SRAM write data      +473 ps
instances, taps and endcaps left out            31,922
utilization of the core, macros included        58.6 %
SLVT share of the instances                     16.4 %
=============================================== ==============

The worst paths run from the sequencer's ``accumulate_odd`` register to the
accumulators of all eight MAC slices (17 to 18 cells deep, across the
partition), then through the operand select of ``Q * f`` in the update
unit. The first tree stage of the MAC slices, which bound timing with the
adder map, keeps 101 ps.

Floorplan check
~~~~~~~~~~~~~~~

``make sbe_partition-check-floorplan`` reads the database after global
placement and the flow settings of the partition, and fails unless:

* the die equals the set outline, with a width to height ratio of 1.0 to 1.3,
* the synthesized cells and macros fill 56 % of the core within two points,
  and the placed cells no more than 66 %,
* every SRAM has its planned orientation, column and row,
* every macro has its halo and no row lies inside it,
* every signal pin is on the north edge in M5,
* each of the eight chains runs from ``scan_in[i]`` to ``scan_out[i]``
  through ``SI`` pins, the chains differ by one register at most, every scan
  register is in a chain and every ``SE`` is on ``scan_en``,
* routing ends on M6 and no supply wire or pin lies above it.

``CHECK_DB`` names another database or a DEF to check in its place.

Top floorplan
-------------

The four partitions of ``sbe_engine`` stand in the corners of the die, and
the top's own logic and SRAMs fill a horizontal spine between the lower and
the upper pair. Partitions 0 and 1 lie below the spine in their own
orientation. Partitions 2 and 3 lie above it, mirrored about the x axis
(MX), so that the north edge of every partition, which carries all of its
signal pins, faces the spine. A narrow channel separates the west pair from
the east pair.

=========== ========== =========== ===============
instance    corner     orientation origin
=========== ========== =========== ===============
``u_part0`` south-west R0          (0, 0)
``u_part1`` south-east R0          (``x_E``, 0)
``u_part2`` north-west MX          (0, ``y_N``)
``u_part3`` north-east MX          (``x_E``, ``y_N``)
=========== ========== =========== ===============

Outline
~~~~~~~

The die follows the partition's abstract, of width ``w`` and height ``h``,
and is computed by the flow each time it reads the abstract:

* ``x_E = w + c``, rounded up to a multiple of 0.432 um, with the channel
  ``c = 4.32 um``;
* ``y_N = h + s``, rounded up to a multiple of 0.27 um, with the spine height
  ``s = 59.4 um``;
* the die is ``(x_E + w) x (y_N + h)``, and the core area is the die.

0.432 um is the least common multiple of the site width (0.054 um) and the
M5 pitch (0.048 um), so the east pair keeps its pins on the top's M5 tracks
and its edges on site boundaries. 0.27 um is the row height. Mirroring
about the x axis leaves the x position of every pin unchanged, so the upper
pair needs no other alignment.

The spine height is set by the traffic along it. About 1,050 nets cross the
middle of the spine, between the west partitions and the host pins on one
side and the position store on the other. Where the position SRAMs stand,
which block M1 to M4 over 33.6 um, these nets have only M6 and the rows
above and below the SRAMs. At 48.6 um global routing did not converge.
59.4 um (220 rows) leaves about 1,500 horizontal tracks past the SRAMs,
and global routing ends without overflow. The channel carries no logic.
Its 4.32 um are exactly the row halo of the partitions on both sides
(2.16 um each), so it has no rows, and only the M7 to M9 grid crosses it.

For the partition outline of 142.992 x 129.6 um the figures are:

=========================== ==================================
quantity                    value
=========================== ==================================
die                         290.304 x 318.6 um
spine                       129.6 to 189.0 um, 59.4 um high
channels, 0 to 1 and 2 to 3 4.32 um
``x_E``, ``y_N``            147.312 um, 189.0 um
=========================== ==================================

Spine
~~~~~

The host interfaces, ``cdc_bridge`` and the coupling load stream sit at the
west end of the spine, where the placer keeps them near the host pins. The
two position SRAMs stand at the centre of the spine, where the broadcast
has the same distance to the pin fields of all four partitions. SRAM A is
mirrored (MY) west of the centre line and SRAM B stands east of it, so that
their pins, on the west edge of the master, face each other across a
10.8 um gap where the broadcast logic is placed. The pump SRAM stands
against the east end of the spine, where about 200 nets cross, with its
pins facing west. A third SRAM column in the middle of the spine would
leave the crossing nets fewer tracks than the position SRAMs do.

================================= ====================== ============== =========== ===============
instance                          master                 size (um)      orientation place
================================= ====================== ============== =========== ===============
``u_position_store/u_sram_a``     ``fakeregfile_128x64`` 8.36 x 33.6    MY          west of centre
``u_position_store/u_sram_b``     ``fakeregfile_128x64`` 8.36 x 33.6    R0          east of centre
``u_pump_table/u_sram``           ``fakeram7_256x32``    8.36 x 42.0    R0          east end
================================= ====================== ============== =========== ===============

SRAM origins lie on a 0.432 um grid in x and a 2.16 um grid in y, so that
their M4 pins stay on the M4 tracks and their edges on rows. Every macro
has a placement halo of 2.16 um, which keeps cells off the partitions' pin
edges and leaves each SRAM pin room for its hold buffers.

Host pins
~~~~~~~~~

All 383 signal pins of the top, clocks and resets included, are on the west
edge, within the spine and at least 2.16 um from the partitions, which
gives 55.08 um of edge. The edge beside the partitions leads nowhere below
M7. The pins use M4 at a spacing of at least two tracks, which offers 573
places. M6 is left out, because the supply straps of M6 reach the edge and
the I/O placer set pins against them. The I/O placer orders them after the first global
placement, nearest to the registers that they serve.

Power grid
~~~~~~~~~~

The top's grid extends the common grid of the spine with a mesh over the
whole die. M8 and M9 carry only power.

===== =========== ========== =================== ==========================================
layer direction   width (um) pitch, one net (um) extent
===== =========== ========== =================== ==========================================
M1    horizontal  0.018      0.54                rails of the spine's rows
M2    horizontal  0.018      0.54                rails of the spine's rows
M5    vertical    0.12       5.4                 spine; 2.7 over the SRAMs
M6    horizontal  0.288      5.4                 spine
M7    vertical    0.544      10.8                whole die
M8    horizontal  1.6        8.0                 whole die
M9    vertical    1.6        8.0                 whole die, block pins
===== =========== ========== =================== ==========================================

The spine's M5 pairs stand 2.0 um past each multiple of 5.4 um, where the
partition's stand 0.3 um past it. The rows between the two position SRAMs
run from x = 141.858 to 148.608 um, and at that offset a pair stands
within 0.6 um of each of their ends. No row of the spine ends more than
2.7 um from a pair. The clock tree's root and the taps of the best
vector's clock gates stand in those rows, and with the partition's offset
their only pair was 4.2 um from the rows' west end.

The partitions' supply pins are M6 rails across the whole block. The M7
straps of the mesh cross them, and a macro grid adds the M6 to M7 vias
there. The SRAMs' M4 rails are crossed by their own M5 straps. The vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
a cut pitch of 0.114 um, because the default arrays break the deck's cut
spacing. The platform gives M8 and M9 no resistance, so the flow sets the
extraction rules' values (8.4e-3 and 8.9e-3) before its own drop analysis.

The top is fed at supply bumps on a 40 um pitch for each rail, VDD at
(20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um, each pad 16 um
square. Sign-off takes each bump as three points on every M9 strap of its
rail under the pad. ``make sbe_engine-bumps`` writes these points from the
floorplan database into ``flow/sbe_engine/power_sources.toml``, which the
sign-off configuration of the top includes. The static drop budget of the top is
2.25 % of the supply, with 0.75 % inside each partition. Each coupling
SRAM is taken at 2.5 mW and every other SRAM at 1.5 mW.

Clock tree
~~~~~~~~~~

Clock wires are estimated on M5. The RTL's clock gates are ``ICGx1``, too
weak for subtrees of up to 1,064 registers, and the flow replaces all 45 by
``ICGx4_ASAP7_75t_L``, which has the same pins. Before the tree is built,
the clock gates, the partitions and the SRAMs are taken off the clock
nets, and the builder grows plain register trees for the ungated
registers of ``core_clk`` and ``fab_clk``. Left to itself, the builder
puts gates, partitions and SRAMs on one macro tree and delays every
register to match it, which gave 600 to 950 ps of latency at the slow
corner and 250 ps between registers of the spine. Its obstruction-aware
mode routes the trunk around the partitions and is turned off. The rest
of the tree is built by the post-tree hook.

* Each gate first takes its clock from the nearest leaf, and the builder
  grows a subtree below it. The gate then takes its clock from a
  ``BUFx4`` tap that stands beside the driver of a register-tree net. Of
  all nets, the one is chosen whose arrival, with the tap, its wire, the
  gate and the subtree, brings the gate's registers nearest to the mean
  arrival of the ungated registers. A gate that stays late is fed from the
  root through a line of ``BUFx12f`` repeaters at most 50 um apart, the
  first beside the root, with its tap beside the gate. A gate that stays
  early gets ``BUFx12f`` buffers behind its tap. When a gate stays late
  even when fed from the root, the ungated registers get buffers instead.
* Each partition takes its clock from a ``BUFx12f`` beside its clock pin,
  just outside the halo, because the slew at the pin is not part of the
  view's insertion delay. The builder joins the four buffers to one buffer
  on ``core_clk``, with the partitions' insertion delay left out.
* The partitions' registers are taken to arrive at the pin arrival plus
  the middle of the view's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (each the mean of rise and fall). The middle
  stands for the mean arrival that the partition's port budgets count
  from. Whichever side arrives first, the top's registers or a partition,
  gets ``BUFx12f`` buffers in front of it until both meet.
* Each SRAM clock pin gets a leaf buffer of its own, a copy of the
  nearest leaf buffer of the register tree on the same parent net, placed
  at the pin. The SRAM is then clocked with the registers that talk to it,
  and its 25 fF of pin load stays off their leaves.
* Leaf buffers that the builder left far from their registers are moved
  to them by the clock-leaf step of the partition, before the repair.
* A leaf whose registers stand on both sides of an SRAM is split there:
  its registers are grouped so that the straight line between two
  registers of a group crosses no macro, and each group past the largest
  gets a copy of the leaf buffer in its middle, on the same parent net.

The balance is judged at the slow corner. The port budgets are then read
again against the built tree, and timing is repaired at both corners.

Hold buffers
~~~~~~~~~~~~

Hold is repaired by class, each to the margin that its drop from the
flow's estimate after global routing to sign-off's extraction at FF needs.
The drop was measured per endpoint on the release 1.1 layouts
(``scripts/hold_drop.tcl`` and ``scripts/hold_drop.py``, record in
``runs/recovery_r12.rst``). The table gives the largest drop among
endpoints whose estimated hold slack was under 40 ps, and the margin over
the 8 ps uncertainty that each class is repaired to. A partition keeps
6 ps more than its drop on every class but the scan hops within a leaf,
because the top's flat timing reads hold inside a partition 4 to 6 ps
worse than the partition alone. The top's partition-edge captures keep
34 ps more: the stage on the routed top wants 3 ps over 27 ps more hold
uncertainty there, because flat timing reads them about 11 ps worse than
sign-off's timing through the partition's views and that stage's session
14 ps better than sign-off, and routing takes up to 22 ps of it.

=========================== ============ ============ ========= =========
class                       drop,        drop, top    margin,   margin,
                            partition                 partition top
=========================== ============ ============ ========= =========
scan hop within a leaf      6.9 ps       5.9 ps       7 ps      7 ps
scan hop between leaves     17.3 ps      25.3 ps      24 ps     26 ps
SRAM input                  16.4 ps      16.7 ps      23 ps     18 ps
partition edge              15.0 ps      21.8 ps      17 ps     52 ps
other                       10.6 ps      17.8 ps      17 ps     18 ps
=========================== ============ ============ ========= =========

A scan hop within a leaf shares its launch and capture clock up to the
leaf buffer, so it loses only what the estimate makes of the data wire and
of the launch register's load. Its ``SI`` pin is left out of the first
repair by a hold false path and repaired on its own afterwards
(``flow/common/hold_hops.tcl``). Hops between leaves lose their capture
leaf's buffer delay once its net is routed, and SRAM inputs the estimate
of the long broadcast nets that feed them. Those classes are given their
margin as more hold uncertainty on the capture clock pins during the
repair after global routing, which is taken off again before the database
is written. The repair at the tree works on placement estimates to 8 ps
only, since the repair after global routing adds what each class needs.

Each endpoint short of its margin gets the kit's delay cells by need, not
the resizer's buffers: the smallest of ``HB1xp67`` to ``HB4xp67`` (about
11, 19, 27 and 34 ps at FF) that covers what it still needs, and another
while it stays short, up to four. The platform bars these cells from the
resizer, whose hold repair strings one buffer type (``BUFx2``) whatever the
need. A delay cell costs setup about three times the hold it gives (40 to
104 ps at SS), a buffer less than twice, so an endpoint whose setup slack
over the flow's setup margin is under four times its need, and an input
port, is left to the resizer's buffers, which run after the delay cells.
A cell that leaves setup under the margin is taken out again.
Both levels then mend the endpoints still under 3 ps at FF on the routed
database, in a stage before the filler cells (``flow/common/route_eco.tcl``).

After the tree and the clock-leaf step, and ahead of the repair, the
chains of each clock are therefore stitched again in the order of their
clock leaves, the leaf buffer or clock gate that drives ``CLK``. The
leaves are cut into two bands a chain across the edge that the scan ports
face, and each band is walked away from the edge and the next one back.
Within a leaf each register is followed by the nearest one left. The
sequence is cut into the chains at the lengths of the stitch, so chain
count, lengths, clocks and ports are unchanged, and no chain ends on a
synchronizer stage. The list of each chain is written again to
``scan_chains.rpt``.

In clean run 5 the step cut the hops between leaves from 3,111 to 441 in
part-clean5 and from 2,161 to 360 in top-clean5 (``core_clk`` 2,052 to
337, ``fab_clk`` 109 to 23). The table below counts the hops in the tree
database (``4_cts``) of each run, and a hop is buffered when at least one
hold buffer sits on it. In part-route4 and top-base2 the chains were
stitched at placement only.

=========== ============ ============= ======== ============== ========
database    stitched     hops within a buffered hops between   buffered
                         leaf                   leaves
=========== ============ ============= ======== ============== ========
part-route4 at placement 2,018         1,468    3,103          2,464
part-clean5 after tree   4,768         3,189    441            354
top-base2   at placement 2,477         1,886    2,245          1,990
top-clean5  after tree   4,366         3,179    360            323
=========== ============ ============= ======== ============== ========

``scripts/hold_classes.tcl`` counts the hold buffers of a database by
class. A hold buffer is an instance named ``hold<N>`` by the resizer's
hold repair. The resizer places some of them inside a submodule, so the
name can carry the module's path (``u_state/hold4549``). The buffers that
the top's stage after detailed routing inserts are named
``route_hold_<N>`` and are counted as well. Each buffer is classed by the
pins below its chain and the driver above it: a scan hop when it reaches
an ``SI`` pin from a register, an SRAM input, the partition edge when a
port or a partition pin is at either end, and other. The share is taken of
the instance count without fill, decap, taps and endcaps.

======================== ======== ===== ===== ===== ===== ======
database                 scan hop SRAM  edge  other total share
======================== ======== ===== ===== ===== ===== ======
part-clean5, 4_cts       3,914    243   535   375   5,067 13.1 %
part-clean5, 6_final     4,196    244   908   413   5,761 14.5 %
part-eco-clean5, 6_final 4,197    244   912   413   5,766 14.5 %
top-clean5, 4_cts        4,414    234   1,045 865   6,558 24.7 %
top-clean5, 6_final      5,474    234   1,333 1,064 8,105 28.7 %
======================== ======== ===== ===== ===== ===== ======

At the tree the count of both levels equals the number of buffers that the
resizer reports for its repair. The partition gains 694 at global route,
and part-eco-clean5 holds five more from the repair of its eco stage. The
top gains 1,482 at global route, numbered from ``hold9595`` to
``hold11077``, although the resizer reports 1,178 there, and 65
``route_hold_<N>`` after detailed routing. The database of top-eco-clean5
equals that of top-clean5, because the eco stage of clean run 5 changed no
cell of the top. The eco top of clean run 6 (top-eco-clean6) is an edit
of top-clean6, which repeats top-clean5's netlist: it adds 54 cells and
removes 36, none of them a hold buffer, and holds the same 8,105 hold
buffers in the same classes, 28.6 % of 28,295 instances.

The resizer caps the buffers of one repair at a share of the instance count
at its start, taps and endcaps included. That count is the tree database's
instance count less the repair's buffers. The partition runs with the
default cap of 20 %. At the tree of part-clean5 it inserted 5,067 buffers,
14.1 % of 35,969 instances, so 30 % of the cap is left unused. The top's
repair at the tree takes its cap from ``HOLD_BUFFER_PERCENT``, which the
top's clock-tree settings set to 40 %. At the tree of top-clean5 it
inserted 6,558 buffers, 29.9 % of 21,939 instances, and a quarter of the
cap is left unused. The repair after global routing keeps the default cap
at both levels.

Before the top's chains were stitched again, its count at the tree was
estimated at about 4,200 scan-hop buffers and 5,300 in all (24 % of the
instances), and with it a cap of 30 % would have kept a fifth in reserve.
The scan hops of top-clean5 came close to the estimate, with 4,414. The
total did not, with 6,558. The estimate left about 1,100 buffers for the
other classes, close to the 1,086 counted in top-base2, and that count left
out the buffers inside submodules. At the tree of top-clean5 the other
classes hold 2,144. A cap of 30 % would allow 6,581 buffers, only 23 more
than the repair inserted, so the top keeps its cap of 40 %.

Threshold swaps on the top's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's final stage times the routed wires from an extraction of its
own and swaps cells between threshold flavours, which share footprint and
pins, so that no wire changes (``flow/sbe_engine/final_report_pre.tcl``):

* a hold delay cell whose output slew reads over 290 ps takes its LVT
  twin;
* on every path under 5 ps of hold at SS or 3 ps at FF, the cell nearest
  the endpoint that is no register takes the next higher threshold, where
  setup through it keeps 20 ps at SS;
* on every path from a partition output under 25 ps of setup at SS, each
  top cell after the partition takes the next lower threshold, where hold
  through it keeps 5 ps at FF.

Port paths are judged against the mean clock arrival of the routed top,
from which sign-off counts the port budgets. The flow's constraints keep
the reference register chosen when the tree was built, which stood 18.2 ps
after the routed mean at SS and 11.8 ps at FF in top-r12i.

Scan chains of the top
~~~~~~~~~~~~~~~~~~~~~~

The top's own registers form chains 8 to 15, six on ``core_clk`` and two
on ``fab_clk``, stitched after the first global placement. The registers
of each clock are cut into vertical stripes of equal count, one chain a
stripe, and each stripe is walked in horizontal bands, east along one band
and west along the next. The number of bands is even, so both ends of a
chain face the scan pins on the west edge. A chain never ends on a stage
of a ``sync_cell``, whose first stage would then drive a scan port. The
list of each chain, in shift order, is in ``scan_chains.rpt``.

Chains 0 to 7 run through the partitions as the RTL connects them,
``scan_in[i]`` into partition 0 and the last partition, 3, into
``scan_out[i]``. Partition 3 stands in the north-east corner, so each of
these chains ends about 280 um from its scan pin. The route is buffered
like any other net and is timed in both modes.

Checks
~~~~~~

``scripts/check_targets.tcl`` checks each level's placed or routed database
for the targets that sign-off does not measure. ``make
sbe_engine-check-targets`` runs it on both levels after placement, and
with ``CHECK_STAGE=6_final`` after routing. It fails on any violation and
when the database or a figure cannot be read. The partition is sized for
56 % at synthesis, and scan, taps, repair and the tree raise that, so a
placed or routed partition may reach 66 %. One under 54 % was sized too
large.

=============================== ========= ==============================================
check                           level     limit
=============================== ========= ==============================================
SLVT share of cells             both      at most 32 % (taps, fill and decap left out)
utilization                     partition 54 % to 66 % (cells, taps and macros over core)
width to height                 partition 1.0 to 1.3
channel between neighbours      top       0 to 10 um
partition corners, orientation  top       as in the first table
partition signal pins           top       all on the edge that faces the spine
host pins                       top       all on the west edge, within the spine
=============================== ========= ==============================================
