Integration reference
=====================

``sbe_engine`` is delivered as one hard block that holds four hard blocks of
its own, the partitions ``u_part0`` to ``u_part3`` (``sbe_partition``). Each
level is implemented and signed off on its own, and the top reads the
partition through its abstract and its Liberty models. Both levels exist in
two revisions. The base revision is the frozen design, and the eco revision
adds the partially inelastic wall of the engine specification, section Late
change.

Every figure below names the run that produced it. The pin and budget
tables come from the fifth clean ``make signoff`` (partition run
part-clean5, top run top-clean5, eco partition part-eco-clean5; record in
``runs/clean_run5.rst``) and were not written again since. The hand-off
and the slacks of its reading check come from the release 1.2 builds
(part-r12h, part-eco-r12h, top-r12i and top-eco-r12i; record in
``runs/release_1_2.rst``), each signed off with ``signoff run --release``.
``make handoff-files`` writes the pin and budget tables again from the
current databases.

Deliverables
------------

``make handoff`` collects the views of both revisions and both levels in
``build/handoff/REVISION/LEVEL/``. None of these files is committed.

========================= =================================================== =============================================
file                      content                                             source
========================= =================================================== =============================================
``LEVEL.odb``             routed database                                     the level's ``6_final.odb``
``LEVEL.gds``             layout, macros merged                               the level's ``6_final.gds``
``LEVEL.v``               final netlist without physical-only cells           the level's ``6_final.v``
``LEVEL.lef``             abstract                                            ``flow/common/views.tcl``
``LEVEL_CORNER.lib``      timing model at slow (SS), typical and fast (FF)    ``flow/common/views.tcl``, a session each
``LEVEL_CORNER.spef``     parasitics, one file a corner                       OpenRCX, a session each
``LEVEL.MODE.CORNER.sdc`` constraints of ``func`` and ``shift``, one a corner ``scripts/handoff_sdc.tcl``, a session each
``LEVEL.slacks.csv``      worst slacks of the reading check                   ``scripts/handoff_check.tcl``, a session each
``manifest.txt``          sources, run and sha256 of every file
========================= =================================================== =============================================

The target depends on the level builds through make. A file is copied again
only when its source is newer, and an out-of-date source is first rebuilt by
the level's own rules (for the eco partition, by the eco stage). Parts are
made by ``make handoff-base``, ``make handoff-eco`` or ``make
handoff-REVISION-LEVEL``. The target refuses a run with ``FLOW_VARIANT`` or
``PARTITION_VARIANT`` other than ``base``, and it stops before any build when
an input that no rule makes is missing (the extraction rules, the kit's
libraries of each corner, the SRAM views, the constraints, or the top's eco
build). The constraints are written again when the database, the committed
constraints or the scripts change.

Each timing model is written in a session with its corner alone loaded,
from the final database and SPEF and from ``6_final.sdc`` without its
``set_driving_cell`` lines. That removes the driver of the clock port and of
every data input. With the clock driver in place ``write_timing_model``
would count its delay (about 25 ps at SS) into every arc, and the top drives
the ports with cells of its own. The derates stay in the model. The top's
flow lists no typical libraries, so the hand-off gives its typical model the
TT libraries, the typical SRAM views and the partition's typical model.

ASAP7 has a single set of extraction rules (``rcx_patterns.rules``, one
density model) and no rules for other corners. Each corner's SPEF is
therefore an extraction of its own with the rules and settings of the flow's
final report, and the three files differ from each other and from
``6_final.spef`` only in their date line (checked on part-route4). Timing at
SS and FF differs by the cells alone.

Each constraints file is the committed file of its mode as sign-off reads
it, written back by ``write_sdc`` in a session of its own. The session reads
the routed database and its SPEF, the kit's 15 libraries of the corner, the
three SRAM views and, for the top, the partition's model of the corner from
the hand-off. It then sources ``constraints/LEVEL.MODE.sdc`` from the project
root with the tree marked as built. The written files source nothing and
name nothing under ``/opt``, and the rule checks both before it keeps a file.
Times are in ps and capacitances in fF, as in the committed files, so a
reader must load a library with those units first, as the kit's are. The
files of the earlier form (``LEVEL.MODE.sdc``), which were the committed
files, are removed when the manifest is written.

Every input and output delay counts from the register whose clock arrival
is nearest the mean arrival of its clock. ``write_sdc`` names that
register's clock pin as the delay's ``-reference_pin``, and the script then
puts the pin's clock arrival at the corner into the number: it is added to
an input delay and taken off an output delay, the late arrival for ``-max``
and the early one for ``-min``, as OpenSTA reads the reference pin. The
delivered files therefore give budgets and latencies as numbers and name
no register of the tree. They are written one a corner, because the
arrivals differ by corner (on part-clean5 the partition's budgets count
from 314.4 ps late and 265.9 ps early at slow). On part-clean5 the worst
paths from the inputs and to the outputs come within 0.2 ps of those that
the reference pin gives, at slow and at fast. The reference-pin form shares
the clock tree with the capturing register, and the pessimism that
OpenSTA removes on the common part of the two clock paths is the likely
cause of that difference. It was not traced further.

In the shift mode ``scan_en`` holds the SE pin of every clock gate at 1.
OpenSTA then switches off the unconditional CLK to GCLK arc of the kit's ICG
cells, because their conditional falling arc (``ENA + !ENA*SE``) is true,
so that no rising edge passes a gate and the registers behind it go untimed.
Both sessions therefore cut held ENA and SE pins from their nets once the
case analysis is set, as ``make flat-timing`` does, before the tree is
measured or timed. That cuts 44 pins in the partition and 45 in the top,
whose ``core_clk`` would otherwise reach 1013 of its 4453 registers. A reader
who times the shift mode in OpenSTA with the kit's Liberty must do the same.
Without the cut, the partition's shift constraints would count from a
register 17.5 ps after the mean at slow. A reader who keeps the right
register but does not cut loses the partition's port paths, whose reference
register is behind a gate, and reads a shift setup slack of 9.18 ns instead
of 3.67 ns.

================ ================= ===================== =======================================================
revision         level             run                   hand-off
================ ================= ===================== =======================================================
base             ``sbe_partition`` part-r12h             made
base             ``sbe_engine``    top-r12i              made, models written on part-r12h's partition views
eco              ``sbe_partition`` part-eco-r12h         made
eco              ``sbe_engine``    top-eco-r12i          made, models written on part-eco-r12h's partition views
================ ================= ===================== =======================================================

The hand-off of release 1.2 was made by ``make handoff FLOW_VARIANT=base
PARTITION_VARIANT=base`` in the build folder of those runs, after their
sign-off. No flow step ran again. The three SPEF files of each level
differ only in their date line (compared on all four levels of clean run
5), and the base partition's fast model has the shorter clock-to-output
(the partition's ``up_valid``: 439 ps at slow, 317 ps at typical and 248 ps
at fast, at the smallest load and slew, part-clean5).

The reading check times each constraints file in a fresh ``sta`` session
that reads only the hand-off's netlist, the SPEF of the corner, the kit's
libraries and SRAM views of the corner and, for the top, the partition's
model of the corner from the hand-off. The files propagate their clocks
themselves. The check fails on a missing file, on any warning or error
while the constraints are read (OpenSTA only warns about a name that
matches nothing and drops the constraint), and on a missing slack. The worst
setup and hold slack of every mode and corner go to ``LEVEL.slacks.csv``.
The 24 constraints files and their 24 checks take about 8 minutes with
``make -j2`` and two threads a session, about 20 s a session.

The figures below come from the hand-off of release 1.2. Every one of the
48 figures (both levels and revisions, both modes, three corners, setup and
hold) equals the worst of sign-off's path and output figures for the same
database, mode and corner, to the five digits that sign-off prints. The top
agrees because sign-off also times it on the partition's models, and the
SPEF because sign-off's own extraction uses the same rules and differs
from the hand-off's only in its hierarchy divider and date. A constraints
file with a delay on a port that does not exist (``st_resume``, appended to
a copy of ``sbe_partition.func.slow.sdc``) failed the check with ``Warning
366 ... port 'st_resume' not found``, and a missing SPEF with ``missing
input``.

================= ======== ====== ================= ================
level             revision mode   setup at slow     hold at fast
================= ======== ====== ================= ================
``sbe_partition`` base     func   0.013816 ns       0.005136 ns
``sbe_partition`` base     shift  3.672514 ns       0.005136 ns
``sbe_partition`` eco      func   0.010910 ns       0.004648 ns
``sbe_partition`` eco      shift  3.673595 ns       0.004648 ns
``sbe_engine``    base     func   0.013611 ns       0.003800 ns
``sbe_engine``    base     shift  0.556065 ns       0.003800 ns
``sbe_engine``    eco      func   0.014484 ns       0.003391 ns
``sbe_engine``    eco      shift  0.554970 ns       0.003391 ns
================= ======== ====== ================= ================

Partition pins
--------------

The partition's die is 142.992 x 129.6 um. All 382 signal pins lie on the
north edge in M5, with their centres 0.048 um inside the edge, in seven
groups from west to east. The bits of a bus ascend from west to east. The
full list, with every pin's position, is ``handoff/sbe_partition.pins.csv``
(part-clean5).

===== ========================================================== ===== ========= ==================
group ports                                                      pins  order     x (um)
===== ========================================================== ===== ========= ==================
1     ``scan_en scan_mode scan_in``                              10    1-10      1.980 to 5.100
2     ``core_rst_n dc_valid dc_accept st_valid st_initial``      22    11-32     6.828 to 14.028
      ``st_restore cfg_word``
3     ``st_p st_q st_r``                                         48    33-80     15.708 to 31.836
4     ``dn_valid dn_kind dn_self dn_addr dn_data``               141   81-221    33.564 to 81.612
5     ``core_clk``                                               1     222       83.340
6     ``up_valid up_low up_group up_energy_valid up_energy``     152   223-374   85.068 to 136.860
      ``up_data``
7     ``scan_out``                                               8     375-382   138.588 to 140.988
===== ========================================================== ===== ========= ==================

In the top, partitions 2 and 3 are mirrored about the x axis, so their pin
edge faces south onto the spine, and every pin keeps its x position.

The top's 383 signal pins lie on its west edge in M4, between y = 131.772 um
and y = 186.780 um, in the order in which the I/O placer set them near their
registers. They are listed from south to north in
``handoff/sbe_engine.pins.csv`` (top-clean5).

Port budgets
------------

Every partition port is registered on both sides of the boundary. The
period is 943 ps, and the setup uncertainty of 25 ps is taken once. The
partition's constraints give the top 566 ps (60 % of the period) as the
input and output delay of every port, counted from the mean arrival of
``core_clk`` at the partition's registers, which leaves the partition 352 ps.
The minimum delays are 0 ps. The derivation is in the floorplan document,
section Port budgets.

The delay that the partition uses at a port is the period, less the setup
uncertainty, the top's 566 ps and the port's worst setup slack. For an input
it runs from the port to the capturing register's setup time, and for an
output from the mean clock arrival through the launching register to the
port. Either includes the register's clock offset from the mean. The top has
the rest of the period, which is 566 ps plus that slack. The hold slack at FF
is the amount by which the top's own shortest path may end before the mean
clock arrival.

The figures are from ``scripts/port_budgets.tcl`` (``make handoff-files``) on
part-clean5 in the functional mode, at SS and FF with the flow's parasitics.
The table gives the worst bit of each port. The list of every bit, with the
register at its inner end, is ``handoff/sbe_partition.budgets.csv``.

===================== ==== ============= ============= ============= ============= ===========
port                  bits partition, SS partition, FF top, SS       top, FF       hold, FF
===================== ==== ============= ============= ============= ============= ===========
``core_rst_n``        1    190.2 ps      99.4 ps       727.8 ps      818.6 ps      9.6 ps
``dc_valid``          1    220.5 ps      122.1 ps      697.5 ps      795.9 ps      35.0 ps
``dc_accept``         1    243.0 ps      120.9 ps      675.0 ps      797.1 ps      32.4 ps
``st_valid``          1    302.5 ps      160.1 ps      615.5 ps      757.9 ps      31.1 ps
``st_initial``        1    208.3 ps      107.1 ps      709.7 ps      810.9 ps      21.5 ps
``st_p``              16   269.1 ps      128.1 ps      648.9 ps      789.9 ps      29.5 ps
``st_q``              16   282.9 ps      134.4 ps      635.1 ps      783.6 ps      28.4 ps
``st_r``              16   251.3 ps      123.2 ps      666.7 ps      794.8 ps      26.3 ps
``cfg_word[0]``       1    247.2 ps      121.1 ps      670.8 ps      796.9 ps      34.1 ps
``dn_valid``          1    237.8 ps      118.2 ps      680.2 ps      799.8 ps      30.1 ps
``dn_kind``           1    240.9 ps      117.1 ps      677.1 ps      800.9 ps      29.5 ps
``dn_self``           1    267.4 ps      131.6 ps      650.6 ps      786.4 ps      43.3 ps
``dn_addr``           10   266.9 ps      130.6 ps      651.1 ps      787.4 ps      28.6 ps
``dn_data``           128  287.5 ps      135.5 ps      630.5 ps      782.5 ps      23.0 ps
``up_valid``          1    211.1 ps      106.0 ps      706.9 ps      812.0 ps      87.5 ps
``up_low``            1    200.3 ps      99.8 ps       717.7 ps      818.2 ps      82.0 ps
``up_group``          3    210.1 ps      105.7 ps      707.9 ps      812.3 ps      84.7 ps
``up_energy_valid``   1    206.9 ps      101.0 ps      711.1 ps      817.0 ps      83.6 ps
``up_energy``         18   219.2 ps      114.8 ps      698.8 ps      803.2 ps      72.3 ps
``up_data``           128  186.9 ps      89.1 ps       731.1 ps      828.9 ps      48.6 ps
``scan_in``           8    253.6 ps      127.6 ps      664.4 ps      790.4 ps      18.9 ps
``scan_out``          8    237.2 ps      126.1 ps      680.8 ps      791.9 ps      52.9 ps
===================== ==== ============= ============= ============= ============= ===========

Every port stays within the partition's 352 ps. The least that the top has
at SS is 615.5 ps (``st_valid``), 49.5 ps above its share. The least hold
slack at FF is 9.6 ps (``core_rst_n``). The data ports gained hold since
part-clean1 (``scan_in`` from -4.9 to 18.9 ps), because the repair after
global route keeps 20 ps more hold margin at the registers behind them. No
port path passes through an SRAM.

Five ports have no timed path. ``st_restore`` has no load, ``core_clk`` is the clock, ``scan_en`` is held
at 0 in the functional mode, and ``scan_mode`` and ``cfg_word[15:1]`` have no
load in the base revision. In the eco revision ``cfg_word[15:14]`` load the
two wall code registers, whose budgets have not been measured. The shift mode
was not measured either. Its budgets are 6,000 ps for the top and 3,975 ps
for the partition, on the same paths.

Clocks
------

Only ``core_clk`` enters the partition, and scan shift runs on it at 10 ns.
``fab_clk`` stays in the top. The arrival of ``core_clk`` was measured by
``make clock-ports`` in clean run 5, on part-clean5 and on top-clean5 with
the top reading part-clean5's models.

=========================================== ============= ============= =============
figure                                      SS            TT            FF
=========================================== ============= ============= =============
partition alone, port registers, mean       300.5 ps      219.9 ps      175.4 ps
partition alone, port registers, earliest   282.6 ps      206.7 ps      164.1 ps
partition alone, port registers, latest     313.6 ps      230.7 ps      185.0 ps
partition alone, all registers, mean        290.2 ps      212.2 ps      169.5 ps
model insertion, shortest                   188.4 ps      142.2 ps      115.4 ps
model insertion, longest                    323.4 ps      243.5 ps      200.7 ps
model insertion, middle                     255.9 ps      192.8 ps      158.1 ps
top, arrival at ``u_part0/core_clk``        197.5 ps      152.4 ps      128.1 ps
top, arrival at ``u_part1/core_clk``        187.9 ps      143.7 ps      120.0 ps
top, arrival at ``u_part2/core_clk``        197.4 ps      152.3 ps      128.0 ps
top, arrival at ``u_part3/core_clk``        187.7 ps      143.6 ps      119.9 ps
top, own registers, mean                    440.5 ps      326.5 ps      264.1 ps
partitions after the top's mean, least      3.1 ps        9.9 ps        13.8 ps
partitions after the top's mean, most       12.9 ps       18.8 ps       22.0 ps
=========================================== ============= ============= =============

On the release 1.2 builds (part-r12h, and top-r12i reading part-r12h's
models), ``make clock-ports`` measured a ``core_clk`` skew at the
partition's port registers of 49.3, 37.5 and 30.3 ps at SS, TT and FF, a
skew at the top's port registers of 33.3, 32.6 and 33.4 ps on ``core_clk``
and 9.2, 12.2 and 14.0 ps on ``fab_clk``, and the partitions' registers
at most 13.4, 14.8 and 18.6 ps after the mean of the top's own (2.0 to
13.4 ps at SS). The table above was not written again for them.

The partition alone is timed with a ``BUFx4_ASAP7_75t_R`` driving its clock
pin, while the model's insertion starts at the pin, which explains most of
the 45 ps between the two means at SS. The top places the partition's
registers at the pin arrival plus the middle of the model's insertion, and
balances that against the mean of its own registers, so the partitions'
registers arrive 3.1 to 12.9 ps after the top's mean at SS.

Reset
-----

``core_rst_n`` is a synchronous input, driven by a register of the top and
budgeted like data. The partition registers it once more before it acts.

==================================== ==================================================================
ports                                behaviour
==================================== ==================================================================
``dn_``, ``st_``, ``dc_`` inputs     ignored while the registered reset is active
``up_valid``, ``up_energy_valid``    low from the ``core_clk`` edge after the one that samples ``core_rst_n`` low, until the first return of a pass
``up_group``, ``up_data``            not reset; valid only with ``up_valid``
``up_energy``                        not reset; valid only with ``up_energy_valid``
``cfg_word``                         read in every cycle; the wall code registers of the eco revision have no reset
``scan_out``                         the last register of each chain; meaningful in shift only
==================================== ==================================================================

At the end of reset the partition holds slot 0 as the checkpoint slot. The
protocol is described in the interface reference, section Partition
protocol, and the four-state reset check (``scripts/xprop_check.py``)
confirms that no control output is unknown after reset.

Supply and layers
-----------------

The partition's supply pins are horizontal M6 straps across the whole
width of the block (x from 0.216 um to 142.776 um). The top crosses them
with its M7 straps and connects them through a macro grid of M6 to M7 vias.

====== ========== ======= ============ ========= =========================
pin    use        layer   straps       width     pitch
====== ========== ======= ============ ========= =========================
VDD    power      M6      24           0.288 um  5.4 um, first at y = 1.023 um
VSS    ground     M6      24           0.288 um  5.4 um, first at y = 0.639 um
====== ========== ======= ============ ========= =========================

========= ============================== ==========================================
layer     partition                      top
========= ============================== ==========================================
M1        cell rails                     cell rails
M2 to M4  signals                        signals, host pins on M4
M5        signals, signal pins           signals, supply straps in the spine
M6        signals, supply pins           signals, supply straps in the spine
M7                                       signals, supply straps (over each partition from its own grid)
M8, M9                                   supply only, bumps on M9
========= ============================== ==========================================

The partition's abstract obstructs M1 to M6 over the whole block, so the top
crosses a partition on M7 and above only.

The static drop budget is 3 % of the supply, 0.75 % inside each partition
and 2.25 % in the top.

=========== ====== ================== ================ ===============
level       limit  drop               share of limit   run
=========== ====== ================== ================ ===============
partition   0.75 % 0.38 % (2.65 mV)   50 %             part-r12h
top         2.25 % 2.01 % (14.1 mV)   89 %             top-r12i
=========== ====== ================== ================ ===============

The top's figure rests on the analysis's model of a partition: its whole
current enters each of its 24 M6 rails at one node on the partition's
centre line. The top's M7 straps over each partition are therefore placed
from the partition's outline, one VDD and VSS pair either side of that
line (record of the closure runs, section Fixes before the clean run).
The partition's real current spreads over its area; that case was not
analysed, so the figure is an estimate.

Bumps
-----

The top is fed at supply bumps on a 40 um pitch for each rail, each pad
16 um square. VDD and VSS are offset by half a pitch in both directions.

===== ================ ============== ==================
rail  first bump       bumps          points in sign-off
===== ================ ============== ==================
VDD   (20, 20) um      7 x 8 = 56     336
VSS   (40, 40) um      7 x 7 = 49     294
===== ================ ============== ==================

Sign-off takes each bump as three points, 6 um apart in y, on each of the
two M9 straps of its rail under the pad. ``make sbe_engine-bumps`` writes
the points from the top's floorplan database (die 290.304 x 318.6 um) into
``flow/sbe_engine/power_sources.toml``, which the top's sign-off
configuration includes.

Revisions
---------

=========================== ============================================ =====================================================
item                        base                                         eco
=========================== ============================================ =====================================================
partition RTL               frozen                                       frozen RTL with the patches of ``eco/``
clamped momentum            0                                            ``-(y1 >>> k)``, ``k`` from ``cfg_word[15:14]``
``cfg_word[15:14]``         no load                                      two registers, ``u_update/wall_code_q``
partition layout            part-r12h                                    a scripted edit of the routed base, at most 300 instances added or moved
pins, outline, clock tree   as placed                                    kept from the base (sign-off's frozen check)
state of the partition      SIGNOFF PASS (part-r12h)                     SIGNOFF PASS: 228 added, 67 removed, 0 moved (part-eco-r12h)
top RTL                     frozen, ID ``0x5BE00001``                    ID ``0x5BE00002``, a patch of ``eco/``
top layout                  top-r12i, SIGNOFF PASS                       a scripted edit of the routed base top: 75 added, 36 removed, 0 moved; SIGNOFF PASS (top-eco-r12i)
=========================== ============================================ =====================================================

The revision is fixed by the partition layout that the top merges, and
software reads it from ID bits 7:0: ``0x01`` in the base revision, ``0x02``
in the eco revision (interface reference, section AHB-Lite slave). The top
stores CONFIG bits 15:14 and forwards them to every partition
in ``cfg_word``. The base revision ignores them. In the eco revision they
select the wall, and code 0 behaves as the base revision, so software that
leaves CONFIG bits 15:14 at 0 sees the same results on both revisions.

Estimates
---------

The SRAM views are typical only, and the top is timed on the partition's
models, so these figures are estimates:

* the partition's and the top's sign-off slacks and every timing figure of
  the top (part-r12h, part-eco-r12h, top-r12i, top-eco-r12i; the clocks
  table of part-clean5 and top-clean5),
* the top's clock arrivals and the partitions' offsets in the clocks table,
  which rest on the partition's models (part-clean5's models on top-clean5),
* the Liberty models of both levels, which carry the SRAMs' typical delays
  at every corner,
* both drop figures, which take every SRAM at an assumed power (2.5 mW a
  coupling SRAM, 1.5 mW any other), and the top's figure, which models each
  partition's current as entering at its centre line (section Supply and
  layers).

The port budgets and the partition-alone clock arrivals pass through no
SRAM and rest on no model.
