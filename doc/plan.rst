Engine specification
====================

The engine solves one 512-spin Ising problem with ternary couplings by
simulated bifurcation, in ballistic or discrete mode. Four hardened partitions
(``sbe_partition``, instances ``u_part0`` to ``u_part3``) each own 128 spins
and the coupling rows of those spins. The top (``sbe_engine``) holds the
broadcast positions, the pump schedule, the step controller, the best spin
vector, the AHB-Lite slave and the coupling load stream. Spin ``i`` lives in
partition ``i / 128``. The kit is ASAP7, the core clock runs at 1.06 GHz at
the SS corner (0.63 V, 100 C), and the flow is OpenROAD-flow-scripts with the
project's own hook scripts.

The ports, the register map and the behaviour seen at them are specified in
the interface reference. The reference model in ``model/``
implements this chapter bit for bit.

Algorithm
---------

Each step is a symplectic Euler step of the bifurcation equations for every
spin, followed by the inelastic wall::

    y_i <- y_i - P * x_i + Q * f_i
    x_i <- x_i + R * y_i
    if |x_i| > 1: x_i <- sign(x_i), y_i <- 0

``P = (a0 - a(t)) * dt``, ``Q = c0 * dt`` and ``R = a0 * dt`` are computed
once per step by the top and sent to the partitions at pass start. In
ballistic mode the field is ``f_i = sum_j J_ij * p_j`` over the 8-bit
broadcast positions ``p_j``. In discrete mode ``p_j`` is replaced by ``+64``
for ``p_j >= 0`` and ``-64`` otherwise, so one datapath serves both modes. The
sign field ``g_i = sum_j J_ij * s_j``, with ``s_j = +1`` for ``p_j >= 0`` and
``-1`` otherwise, is accumulated beside it in both modes and gives the Ising
energy ``E = -1/2 * sum_i s_i * g_i``. The diagonal ``J_ii`` is used as
loaded.

Number formats
--------------

All shifts are arithmetic and round toward minus infinity (floor). No other
rounding is used anywhere.

======================== ========================================================
quantity                 format
======================== ========================================================
position ``x``           16-bit signed, 14 fraction bits (1.0 is 16384)
momentum ``y``           16-bit signed, same scale as ``x``, saturating
broadcast position ``p`` ``x >>> 8``, 8-bit signed, -64 to 64
coupling ``J_ij``        2 bits ``{enable, sign}``: 0 if enable is 0, else +1 (sign 0) or -1 (sign 1)
field ``f``              17-bit signed, -32768 to 32768
sign field ``g``         11-bit signed, -512 to 512
``P``, ``Q``, ``R``      16-bit signed, 15 fraction bits
``a0``, ``c0``, ``a(t)`` 16-bit unsigned, 15 fraction bits
``dt``                   16-bit unsigned, 15 fraction bits
simulated time ``t``     32-bit unsigned, 15 fraction bits, saturating
partition energy term    ``sum s_i * g_i`` over the partition's 128 spins, 18-bit signed
step energy              ``2E = -(sum of the four terms)``, 20-bit signed
======================== ========================================================

Update of one spin
~~~~~~~~~~~~~~~~~~

With ``sat16`` clamping to -32768 .. 32767:

1. ``u = (P * x) >>> 15`` (32-bit product, result 17 bits).
2. ``v = (Q * f) >>> 7`` (33-bit product; ``f`` counts 64 per unit, so the
   shift by 7 brings ``Q * f`` to the scale of ``y``).
3. ``y1 = sat16(y - u + v)``, with the sum formed in 25 bits so that no
   operand can overflow it (``v`` alone reaches 2^23).
4. ``w = (R * y1) >>> 15``.
5. ``x1 = x + w`` in 18 bits (two guard bits, so the sum cannot wrap).
6. Wall: if ``x1 > 16384`` then ``x2 = 16384`` and ``y2 = 0``; if
   ``x1 < -16384`` then ``x2 = -16384`` and ``y2 = 0``; otherwise ``x2 = x1``
   and ``y2 = y1``.
7. ``p2 = x2 >>> 8`` is returned to the top as the new broadcast position.

``x2`` and ``y2`` are written to the slot that the pass writes (see State
memory).

Position from the broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The initial pass has no state to read. It takes ``x`` from the spin's own
broadcast position ``p``, with a low byte of its own:

* ``x = 16384`` for ``p = 64`` and ``x = -16384`` for ``p = -64``
  (low byte ``0x00``);
* otherwise ``x = p * 256 + 128``, the centre of the interval that ``p``
  stands for (low byte ``0x80``).

The centre is used because ``p`` is the floor of ``x / 256``. Taking
``p * 256`` would start every spin up to 255 LSB toward minus infinity. With
the centre rule a position and its mirror start at mirrored values (``p`` and
``-1 - p`` for ``p`` from -63 to 62, and the two walls). The initial pass
stores this ``x`` with ``y = 0`` as the state it read, so a rollback to the
initial state is exact.

Normal and restore passes read all 16 bits of ``x`` and ``y`` from the slot
of the state they step, and a restore pass steps the checkpoint exactly as it
was accepted.

Energy term
~~~~~~~~~~~

For each spin the partition adds ``s_i * g_i`` to its energy term, where
``s_i`` is the sign of the position that was read in this pass (``+1`` for
``x >= 0``). The term covers the partition's 128 spins and is sent once per
pass. The top sums the four terms and negates the sum to form ``2E``.

Coupling memory map
-------------------

Each partition holds the couplings of its 128 rows against all 512 columns in
eight ``fakeram_256x64`` macros. Rows are grouped into eight row groups of 16
rows, columns into 32 column groups of 16 columns.

* SRAM ``k`` (0 to 7) holds local rows ``2k`` and ``2k + 1`` of every row group.
* The word address is ``32 * g + c`` for row group ``g`` and column group ``c``.
* Within the word, bits ``2 * (16 * r + j) + 1`` and ``2 * (16 * r + j)`` hold
  ``{enable, sign}`` of local row ``16 * g + 2 * k + r`` (``r`` is 0 or 1)
  against global column ``16 * c + j``.

Local row ``l`` of partition ``q`` is global spin ``128 * q + l``.

State memory
------------

Three states of every spin are alive during a pass (see Pass), and each is
kept in full in one of three slots, 0 to 2. Slot ``s`` holds the momentum
``Y_s`` and the low byte ``L_s`` of the position (``x[7:0]``). The high byte
``x[15:8]`` of the same state is its broadcast position, which the top keeps
in position bank ``s`` (see Position banks). The slot's ``x`` is therefore
``{p, L_s}``.

Each partition keeps one 64-bit word per spin in a ``fakeregfile_128x64``
(one write port, one read port), addressed by local spin number. The word
has no room for ``L_2``, which the top keeps in its position bank 3.

The memory's read clock is gated with the state read enable and its write
clock with the state write enable, with ``scan_en`` as the test enable of
both gates. The memory draws its clock power on every edge, whether a port
is enabled or not, and the enables are high in about 18 % of the cycles of
the workload. Unlike the register gates of section Clock gates, these two
follow the port enables alone, also in reset, because the memory holds no
reset state. In functional mode the read data holds its last word through
cycles without a read, where an ungated memory gives an unknown word. The
design must not rely on that word, which the update unit shifts into its
queues but never uses.

=========== ======
field       bits
=========== ======
``L_1``     63:56
``L_0``     55:48
``Y_2``     47:32
``Y_1``     31:16
``Y_0``     15:0
=========== ======

Three 2-bit slot pointers in the partition's sequencer name the checkpoint
slot ``ck``, the slot read by the pass ``rd`` and the slot written by the pass
``wr``. They are loaded at every pass start from the decision received since
the previous pass start, and hold through the pass.

================ ================= ===================== ==================
pass start       ``ck``            ``rd``                ``wr``
================ ================= ===================== ==================
initial pass     2                 0                     1
after an accept  ``rd``            ``wr``                ``3 - rd - wr``
after a reject   unchanged         ``ck``                unchanged
================ ================= ===================== ==================

The right-hand sides are the values before the pass start, so after an
accept ``wr`` names the slot that is neither the new ``ck`` nor the new
``rd``.

A pass reads ``x = {p, L_rd}`` and ``y = Y_rd``, where ``p`` is the spin's
byte of the even broadcast (row half 0) of its own column group. ``L_rd``
comes from the state word when ``rd`` is 0 or 1. When ``rd`` is 2 it comes
from the odd broadcast (row half 1) of the same column group, which carries
bank 3. The initial pass reads ``x`` as given in Position from the broadcast
and ``y = 0``.

The pass writes ``Y_wr = y2`` and ``L_wr = x2[7:0]``. When ``wr`` is 0 or 1
both go into the state write. When ``wr`` is 2 the state write takes
``Y_2``, and the 16 low bytes of the row group go to the top in a low-byte
transfer, which the top writes into bank 3. The initial pass's state write
also sets ``L_0`` to its initial low byte and ``Y_0`` to 0. State writes use
the macro's bit mask, so no other slot changes. The new high bytes ``p2`` go
to the top in the position transfer.

A restore pass reads the checkpoint slot and writes the slot that the
rejected pass wrote. Row group 7's late writes of the rejected pass land there first and
the restore pass's own writes later, in the same order as in the top's
banks.

Pass
----

One pass reads every coupling once. All four partitions work in lock step on
the same broadcast: for row group ``g`` from 0 to 7, for column group ``c``
from 0 to 31, and for row half ``r`` of 0 and 1, the top broadcasts column
group ``c``, and each partition applies its 16 positions to the eight rows
``16 * g + 2 * k + r`` (``k`` from 0 to 7) of its row group ``g``. Each
coupling word and the positions are taken once, at ``r = 0``, and the word's
two rows are used in consecutive cycles. The broadcast at ``r = 1`` carries
the low bytes of bank 3 instead (see Position banks). With ``ROWS = 8`` rows
accumulated per cycle a pass has 512 broadcast cycles, which run without a
gap.

``ROWS`` was set at the first synthesis. With 16 rows per cycle the partition
synthesized to 40,684 instances and placed with 37,043, against the
estimate of 24,000 and the range of 8 to 16 that the architecture accepts.
Halving the rows halves the MAC slices' adder trees and keeps the memory map,
and the count comes nearest the estimate at 8. A step then takes 512 cycles
of coupling reads plus the turnaround.

A pass reads state ``S(n)`` and computes both ``E(S(n))`` and ``S(n+1)``. The
energy of a state is therefore known only at the end of the pass that reads
it, and the decision on ``S(n)`` comes one pass after ``S(n)`` was written.
Three states are alive during a pass: the checkpoint ``S(n-1)``, the state
read ``S(n)`` and the state written ``S(n+1)``.

Each row group's fields are complete after its 32nd column group. The update
unit then steps the row group's 16 spins in two lanes, eight spins each, and
writes the results through one state write port, one word per cycle. The
partition returns the row group's 16 new positions to the top in one
position transfer, preceded by a low-byte transfer when the pass writes
slot 2. Row group 7's results, and its state writes, leave after the last
broadcast of the pass and may land after the decision and after the start of
the next pass, so the pass parameters (coefficients, kind, slot pointers,
write bank) are fixed at pass start and travel with each row group.

Pass kinds
~~~~~~~~~~

============ ================================================== ================ ===============
kind         ``x`` read                                         ``y`` read       decision
============ ================================================== ================ ===============
initial      initial position by the centre rule                0                always accept
normal       slot ``rd``, the state written by the last pass    slot ``rd``      by energy
restore      slot ``rd = ck``, the checkpoint                   slot ``rd``      always accept
============ ================================================== ================ ===============

In every kind the new ``x`` and ``y`` go into slot ``wr`` and the new
positions to the top's write bank. A restore pass reads the accepted state
bit for bit, so its energy equals the accepted energy, and the always-accept
rule changes nothing but the time taken to compare.

Step control
------------

The step controller keeps, for the state being judged and for the
checkpoint, the simulated time of the state and the time step that produced
it. Pass ``k`` reads state ``S_k`` at time ``t_k`` and steps it with time step
``d_k``; it produces ``S_(k+1)`` at ``t_(k+1) = t_k + d_k``, made with step
``h_(k+1) = d_k``. At the end of pass ``k`` the controller decides on ``S_k``
in one cycle, from registered values only:

* accept if the pass was initial or restore, or if ``2E(S_k) <= limit``, or if
  ``h_k <= dt_min`` (a state produced at the minimum step is accepted);
* otherwise reject.

``limit`` is the accepted ``2E`` plus the tolerance, held in 22 bits so that
it cannot wrap.

On accept, ``S_k`` becomes the checkpoint: ``t_ck = t_k``, ``h_ck = h_k``, and
``limit = 2E(S_k) + tolerance``. A normal pass's accept increments the run of
accepts. When the run reaches ``grow_count`` (never, for a ``grow_count`` of
0) it is cleared and the next step
is doubled: ``d_(k+1) = min(2 * d_k, dt_max)``; otherwise ``d_(k+1) = d_k``.
Pass ``k+1`` is a normal pass that reads ``S_(k+1)``.

On reject, the run of accepts is cleared and pass ``k+1`` is a restore pass
that reads the checkpoint at time ``t_ck`` and steps it with
``max(h_k / 2, dt_min)``, half the step that produced the rejected state (not
half of the step in use now, which a growth may have doubled). ``S_(k+1)``,
made during pass ``k`` from the rejected state, is discarded.

The initial pass reads the initial positions at ``t = 0`` and steps them with
``dt_init``. The initial state counts as made with step 0, so CKDT reads 0
while it is the checkpoint. A run start clears the run of accepts, sets the best energy to
its maximum (``2^19 - 1``) and the improvement count to zero.

Coefficients
~~~~~~~~~~~~

For a pass that steps a state at time ``t`` with step ``d``:

* ``a = pump[min(t >> pump_shift, 255)]``, so the last entry holds past the
  end of the table;
* ``P = sat16(((a0 - a) * d) >>> 15)``;
* ``Q = sat16((c0 * d) >> 15)``;
* ``R = sat16((a0 * d) >> 15)``.

Both coefficient sets for the next pass, the one for accept and the one for
reject, are computed during the pass, and the decision only selects one.

End of a run
~~~~~~~~~~~~

A run makes ``passes`` step passes, counting initial, normal and restore
passes alike, then one final pass. The final pass is whatever pass would come
next (normal or restore, or the initial pass when ``passes`` is 0). It judges the last written state, or after a
reject the checkpoint again, and its decision counts like any other (counters,
limit, checkpoint time and step, best vector). The state it writes is never
read. ``done`` then rises and the engine
returns to idle. A run therefore always judges the state that its last step
produced.

Best vector
~~~~~~~~~~~

During each pass the top captures the 512 signs of the even broadcasts of
row group 0's sweep. When the decision accepts a state with ``2E`` below the
best energy, the captured signs become the best vector, ``2E`` the best
energy, and the improvement count increments (modulo 256).

Position banks
~~~~~~~~~~~~~~

The top keeps the positions in two ``fakeregfile_128x64`` macros, in four
banks of 32 words. SRAM A holds bytes 0 to 7 of each column group, SRAM B
bytes 8 to 15, at address ``32 * bank + c``. Banks 0 to 2 hold the high bytes
``x[15:8]`` of the three live states, which are the broadcast positions.
Bank 3 holds the low bytes ``L_2`` of slot 2 for all 512 spins, in the same
byte layout. Three bank pointers name the checkpoint bank, the current bank
(broadcast) and the next bank (written), all in banks 0 to 2. A run starts
with current 0, next 1 and checkpoint 2.

.. list-table::
   :header-rows: 1

   * - outcome
     - pointers at the next pass start
     - partition
   * - accept
     - checkpoint <- current, current <- next, next <- lowest bank not in these two
     - ``ck <- rd``, ``rd <- wr``, ``wr <- 3 - rd - wr``
   * - reject
     - current <- checkpoint, next unchanged
     - ``rd <- ck``, and the next pass is a restore pass

The bank pointers start as the slot pointers do and move by the same rules,
so bank ``s`` always holds the high bytes of slot ``s``.

After a reject the current pointer equals the checkpoint pointer for one
pass. The write bank of a pass is fixed at its start and travels with each row
group, so row group 7's late positions land in the bank that the pass started
with. After a reject that bank is also the restore pass's write bank. The late
writes land early in the restore pass and the restore pass's own row group 7
writes, to the same addresses, land at its end, so the order is safe. Low
bytes follow the same order in bank 3. Bank 3 is broadcast in every pass but
used only by a pass that reads slot 2, and such a pass never writes it. The
initial fill leaves bank 3 as it is, and the initial pass does not use it.

Initial positions
~~~~~~~~~~~~~~~~~

At run start the top fills the current bank from its generator, one column
group per cycle. The generator is a 32-bit xorshift register ``r``, loaded
from the seed register (a zero seed loads 1). For each column group ``c`` in
order, ``r`` steps once (``r ^= r << 13``, ``r ^= r >> 17``, ``r ^= r << 5``,
all on 32 bits) and position ``j`` of the column group is the 2-bit signed
value ``r[2j+1:2j]``, so initial positions are -2 to 1.

Timing of the pass loop
-----------------------

The accept decision is one cycle: a compare of the registered step energy
against the registered limit, plus the select of the next time step, kind and
bank. From a partition's energy output register to the decision register in
all four partitions takes six registers: partition output register, top input
register, sum register, decision register, top output register and partition
input register.

The turnaround from the last coupling read of a pass to the first coupling
read of the next is at most 32 cycles (``step_turnaround_cycles``, from the
workload's mean pass length less 512). It is also at least long enough that
every returned position of the pass has been written before the next pass
reads its column group. The step controller starts the next pass's broadcast
only once the decision is made and the write staging of the position store
is empty.

Top units
---------

The core-domain logic of the top consists of four units beside the host
units (AHB slave, clock-domain bridge and load stream). They reach the
partitions only through the partition port registers, of which the top has
one set per partition.

==================== ==============================================================================
unit                 function
==================== ==============================================================================
``step_ctrl``        core register decoder, run and pass sequencing, energy sum, decision, time and step bookkeeping, coefficient products, bank pointers, counters, done toggle
``position_store``   two ``sram_position`` macros, broadcast reads, write register and staging of returned positions and low bytes, initial fill, POS readout
``pump_table``       ``sram_pump`` holding ``a(t)``, read by the coefficient sequencer during a run and by the host while idle
``best_vector``      capture of the broadcast signs, best vector, best energy and improvement count
==================== ==============================================================================

Partition port registers
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has its own output registers for ``dn_``, ``st_``, ``dc_``,
``cfg_word`` and ``core_rst_n``, and its own input registers for ``up_`` and
``up_energy``. During a run ``dn_`` carries the broadcast. While idle it
carries the load stream's writes, with the low half of a beat going to the
even partition of the pair. A partition's ``core_rst_n`` is a registered copy
of the inverted core reset. The input registers of ``up_low``,
``up_group`` and ``up_data`` load only with ``up_valid`` and then hold, and
serve as the staging entries of the position store. The energy input register holds its
term in the same way until the sum is formed.

Step controller
~~~~~~~~~~~~~~~

=========== ========================================================================================
run state   action
=========== ========================================================================================
idle        BUSY is low. A START takes the configuration snapshot and moves to pending.
pending     Waits three cycles, then until the load stream is empty and not armed.
fill        The initial fill and the run-start coefficient set proceed together. The initial pass launches when both are done.
broadcast   512 broadcast reads, row group major, row half minor.
drain       Waits for the decision, an empty staging and all four row group 7 position transfers, then launches the next pass or ends the run.
=========== ========================================================================================

The three-cycle wait in pending is there because one CTRL write may carry
both ARM and START, and the load stream needs that long to show ARMED.

At each launch the controller forms the candidates for the following pass.
The accept candidate steps from ``t + d`` (saturated) with ``d`` or the grown
step, and the reject candidate steps from the checkpoint time with
``max(h / 2, dt_min)``. The coefficient sequencer then reads the two pump
entries and forms the six products on one radix-4 shift-and-add multiplier,
nine cycles per product. Both sets are ready about 60 cycles into the
pass. At run start the accept set is formed for ``t = 0`` and ``dt_init`` and
is ready after about 32 cycles, alongside the 32-cycle fill.

The decision cycle writes the next pass's kind, time, step, producing step
and coefficients, and the bank pointers that take effect at the next launch.
The pointers are also applied at the end of a run, which leaves POS reading
the checkpoint of the final decision. The limit and the accept and reject
counts are updated one cycle after the decision from the registered outcome,
to keep them off the accept net. NPASS and the run of accepts are updated in
the decision cycle because a launch may follow in the next cycle.

Register reads answer one cycle after ``c_request``, PUMP and POS accesses
three cycles after it.

Position store
~~~~~~~~~~~~~~

A broadcast read addresses ``32 * current + c`` in both macros in the even
cycle of the column group and ``32 * 3 + c`` in the odd cycle. The read data
goes straight to the ``dn_data`` output registers and to the best vector
capture, which takes only the even cycles. The partitions' field sums also
take positions only in the even cycle. A POS read addresses
``32 * checkpoint + m / 4`` and enables only the macro that holds word ``m``.

One write register feeds both macros, and the two halves of a column group
are written in the same cycle. Each partition has one staging entry, and the
lowest-numbered partition with a waiting return is written next. The write
bank is loaded at pass start. A position transfer of row group ``g`` from
partition ``q`` is written to ``32 * write bank + 8 * q + g``, a low-byte
transfer to ``32 * 3 + 8 * q + g``. Because there is one entry per partition,
a partition's returns must be at least four cycles apart. Within a row group
the low-byte transfer leads the position transfer by four cycles, and row
groups are 64 cycles apart. The initial fill writes one column group per
cycle from the generator through the same register, into the current bank
only.

Clock gates
~~~~~~~~~~~

Every gate below also opens while ``core_rst`` is active, and its test
enable is ``scan_en``.

============================= ===== ======================================================
gated registers               flops enable
============================= ===== ======================================================
configuration snapshot        177   START taken
``dn_data``, per partition    128   broadcast, or a load write to the partition
``up_`` input, per partition  132   ``up_valid`` at the partition pin
position write register       135   fill, or a staged return waiting
candidate signs, per column   16    even broadcast of row group 0 for that column group
best vector                   512   an accept that improves the best energy
============================= ===== ======================================================

Pass loop budget
~~~~~~~~~~~~~~~~

Cycle 0 is the last broadcast of a pass at the partition pins. A register
loaded at the start of a cycle drives its pins in that cycle, and a return
leaves a partition in the cycle in which it is at the partition's output
pins, so every count of cycles below is between the cycles in which the two
values are at the pins. A partition reads its coupling SRAMs a fixed
number of cycles after a broadcast reaches its pins, so the distance from
the last coupling read of one pass to the first of the next equals the
distance between the broadcasts at the pins. The table takes the latest row
group 7 return that a partition may send, in cycle 24, and assumes that the
energy term leaves by then as well.

===== ================================================================================================
cycle registers loaded at the start of the cycle
===== ================================================================================================
0     last broadcast of the pass (row group 7, column group 31, row half 1) in the ``dn_`` output registers
24    row group 7 positions and the energy term in the partition output registers
25    top input registers of all four partitions
26    sum register (``2E``), and partition 0's column group in the position write register
27    decision register, partition 1 in the write register (partition 0 is now in both macros)
28    ``dc_valid`` in the ``dc_`` output registers, partition 2 in the write register
29    partition 3 in the write register, staging empty and the launch condition met
30    pass start and the first broadcast index in the step controller, partition 3 written to the macros
31    ``st_valid`` in the ``st_`` output registers, and the macros read column group 0 of the new current bank
32    first broadcast of the next pass in the ``dn_`` output registers
===== ================================================================================================

In general the first broadcast of the next pass follows the last broadcast
by ``max(R + 8, E + 6)`` cycles, where ``R`` and ``E`` are the cycles in
which the last row group 7 position transfer and the last energy term leave
the partitions. The 512 broadcasts of a pass are at the pins in cycles -511
to 0, so a pass takes ``511 + max(R + 8, E + 6)`` cycles from its first
coupling read to the next pass's first. At the limit of 24 cycles for both,
that is 543 cycles, 31 cycles above its 512 reads.

The last broadcast is in the partition's input registers in cycle 1, and row
group 7's last column group leaves the adder trees in cycle 3. The update of
a row group counts steps from 1, the first cycle after the row group's last
column group has left the adder trees, so step ``s`` of row group 7 is cycle
``s + 3``. The update unit decides the low-byte transfer at step 15 and the
position transfer at step 19 and loads each into the partition output
registers at the end of that step, so each leaves one step later, and the
position transfer is the last return of every row group. For row group 7
these leave 19 and 23 cycles after the last broadcast (``R = 23``). The
energy term is loaded into the output registers at the end of step 3 and
leaves 7 cycles after the last broadcast (``E = 7``). The first broadcast of
the next pass is then in cycle 31 (``R + 8``), and a pass takes 542 cycles, a
turnaround of 30. The workload run measures 541.99 (verification plan,
section Figures). Before the low-byte transfer was added, the position
transfer was decided at step 15 and left 19 cycles after the last broadcast,
and the run measured 538.01, which is 511 + 19 + 8.

RTL freeze
----------

The RTL of both levels is frozen at the commit that adds this section. The
partition synthesizes to 31,772 cells with 4,417 um2 of standard cells and
5,899 um2 of SRAM (abstract areas). At 56 % utilization that needs a core of
18,421 um2. The partition outline is therefore fixed at a die of
142.992 um x 129.60 um (core 142.56 um x 129.06 um, 18,399 um2, 56.1 % at
synthesis), with a width to height ratio of 1.103. The derivation is in the
floorplan document, section Partition floorplan and budgets.

From the freeze on, an RTL change needs a reason from a run report, a
review item or a failing test, which its commit names. The late change of
the wall is not an RTL change of the frozen design. It is a patch in
``eco/`` that the build applies to a copy.

The RTL of both levels changed after the freeze for review item R16 (exact
checkpoint restore): three state slots per spin, the low bytes of slot 2 in
the top's fourth position bank, and the partition port ``up_low``. The
outline is unchanged. With the change the partition synthesizes to 32,386
cells (31,772 before) with 4,505.9 um2 of standard cells, 56.6 % of the core
with the SRAMs' 5,899 um2 (abstract areas). The pass grows from 538 to 542
cycles, since the position transfer of a row group now follows its low-byte
transfer.

The partition RTL changed once more for release 1.2, for the power
breakdown of release 1.1: the two clock gates of the state memory (section
State memory). The memory's clock pins drew 5.70 mW of the partition's
65.86 mW, at 1.345 pJ an edge on two pins. Both revisions take the change,
so the base revision is built again and the eco revision is made again on
it by its own script. The outline is unchanged.

The top's RTL changed after the freeze for review items R31 to R35. The
acceptance limit and its compare are held in 22 bits (R31), the load
stream's ready bound counts only a beat that is taken (R32), and the done
event crosses to the fabric domain on a toggle of its own (R33). In the
clock-domain bridge a reset of one side clears its handshake toggle only
while the other side is held (R34 and R35). The partition RTL is unchanged.

Late change: partially inelastic wall
-------------------------------------

The lead customer's annealing recipe calls for partially inelastic walls,
which arrived after the partition netlist was frozen. The change is made
as an eco revision of the partition, and both revisions are delivered. The
base revision is the frozen design and ships until the customer approves the
recipe.

In the eco revision, step 6 of the update of one spin keeps part of the
momentum on a clamp. With the wall code ``k`` from ``cfg_word[15:14]``, a
spin whose ``x1`` lies outside -16384 .. 16384 gets ``x2`` as before and

* ``y2 = 0`` for ``k = 0``, as in the base revision;
* ``y2 = -(y1 >>> k)`` for ``k`` of 1 to 3.

``y1`` is the new momentum of step 3, which the base revision would have
written before zeroing it. The shift is arithmetic and rounds toward minus
infinity like every other shift. For ``k >= 1`` the result lies within
-16383 .. 16384 and needs no saturation.

==== ===================== ================ =================
code ``y2`` on a clamp     ``y1 = 32767``   ``y1 = -32768``
==== ===================== ================ =================
0    0                     0                0
1    ``-(y1 >>> 1)``       -16383           16384
2    ``-(y1 >>> 2)``       -8191            8192
3    ``-(y1 >>> 3)``       -4095            4096
==== ===================== ================ =================

Rounding matters for odd negative momenta (``y1 = -5`` with code 1 gives
3, not 2). Only the momentum written for a clamped spin changes. Positions,
returned positions and low bytes are formed as in the base revision.

The top forwards CONFIG bits 15:0 as ``cfg_word``. The base revision
ignores bits 15:14, so software must be able to tell the revisions apart.
The only change to the top's RTL is the ID value, whose bits 7:0 give the
revision: ``0x5BE00001`` in the base revision and ``0x5BE00002`` in the eco
revision (interface reference, section AHB-Lite slave). The eco revision registers
them in two flip-flops of the update unit, which load in every cycle and
have no reset, like the other configuration registers of the partition.
``cfg_word`` holds still from a run's first ``st_valid`` to ``done``, and
the first state write of a run follows that ``st_valid`` by more than 64
cycles, so every write of a run uses the run's own code. The state that the
final pass writes is never read, so a code that changes after ``done`` has
no effect.

The change sits on the single momentum select ahead of the state write-data
register (review item R7). The lane merge feeds a shift by 1 to 3 bits, a
negation and the select of the wall value. The eco revision is made by a
script on the routed base database of the partition, and the top's eco
revision by a script on the routed base top that changes only the read data
select of the ID bits (review item R23). Macros, the clock tree
and the pins stay fixed, at most 300 instances may be added or moved, and
the two new flip-flops join existing clock leaves and scan chains. The stage
alone synthesizes to 196 cells against 83 in the base revision (Yosys with
the ASAP7 RVT library at the SS corner), so the change adds an estimated 113
cells, the two flip-flops included.

The RTL and testbench changes are patches in ``eco/`` that ``make eco-rtl``
applies to a copy of the frozen sources. The eco revision has its own
sign-off configurations (``sbe_partition-eco`` and ``sbe_engine-eco``) with
the limits of the base revision. Its tests are described in the
verification plan, section Late change.
