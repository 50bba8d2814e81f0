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
the interface reference (:doc:`interface`). The reference model in ``model/``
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

``x2`` and ``y2`` are written to the working half of the spin's state word.

Position from the broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An initial or restore pass takes ``x`` from the spin's own broadcast position
``p``, rather than from the state word:

* ``x = 16384`` for ``p = 64`` and ``x = -16384`` for ``p = -64``;
* otherwise ``x = p * 256 + 128``, the centre of the interval that ``p``
  stands for.

The centre is used because ``p`` is the floor of ``x / 256``. Taking
``p * 256`` would move every restored spin toward minus infinity by up to 255
LSB, and repeated rollbacks would then drift the state toward negative spins.
With the centre rule a restored ``x`` quantizes to the same ``p`` again, so
repeated restores of one checkpoint give the same state, and a position and
its mirror restore to mirrored values (``p`` and ``-1 - p`` for ``p`` from -63
to 62, and the two walls). The low byte of a checkpoint position is not
kept (see the state word below), so a restored position differs from the
accepted one by at most 128 LSB (0.8 %). Signs, and so the energy of the
restored state, are exact.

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

Each partition keeps one 64-bit word per spin in a ``fakeregfile_128x64``
(one write port, one read port), addressed by local spin number.

====================== ======
field                  bits
====================== ======
working position ``x`` 63:48
working momentum ``y`` 47:32
momentum slot 1        31:16
momentum slot 0        15:0
====================== ======

One slot holds the momentum of the checkpoint (the last accepted state), the
other is the candidate slot, which receives the momentum read in the current
pass. Which slot is the checkpoint slot is held in the partition's sequencer,
fixed at pass start, and changed only by an accept at the next pass start.
Writes use the macro's bit mask, so a state write leaves the checkpoint slot
untouched.

Pass
----

One pass reads every coupling once. All four partitions work in lock step on
the same broadcast: for row group ``g`` from 0 to 7, for column group ``c``
from 0 to 31, the top broadcasts the 16 positions of column group ``c`` and
each partition applies them to the 16 rows of its row group ``g``. With
``ROWS = 16`` rows accumulated per cycle a pass has 256 broadcast cycles,
which run without a gap.

A pass reads state ``S(n)`` and computes both ``E(S(n))`` and ``S(n+1)``. The
energy of a state is therefore known only at the end of the pass that reads
it, and the decision on ``S(n)`` comes one pass after ``S(n)`` was written.
Three states are alive during a pass: the checkpoint ``S(n-1)``, the state
read ``S(n)`` and the state written ``S(n+1)``.

Each row group's fields are complete after its 32nd column group. The update
unit then steps the row group's 16 spins in two lanes, eight spins each, and
writes the results through one state write port, one word per cycle. The
partition returns the row group's 16 new positions to the top in one
transfer. Row group 7's results, and its state writes, leave after the last
broadcast of the pass and may land after the decision and after the start of
the next pass, so the pass parameters (coefficients, kind, candidate slot,
write bank) are fixed at pass start and travel with each row group.

Pass kinds
~~~~~~~~~~

============ ============================================ ================================ =================
kind         ``x`` read                                   ``y`` read                       decision
============ ============================================ ================================ =================
initial      from the broadcast (initial positions)       0                                always accept
normal       working word                                 working word                     by energy
restore      from the broadcast (checkpoint positions)    checkpoint slot                  always accept
============ ============================================ ================================ =================

In every kind the momentum read is written into the candidate slot, the new
``x`` and ``y`` into the working half, and the new positions go to the top's
write bank. The energy of a restore pass equals the accepted energy, so the
always-accept rule changes nothing but the time taken to compare.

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
next (normal or restore). It judges the last written state, or after a
reject the checkpoint again, and its decision counts like any other (counters,
limit, checkpoint time and step, best vector). The state it writes is never
read. ``done`` then rises and the engine
returns to idle. A run therefore always judges the state that its last step
produced.

Best vector
~~~~~~~~~~~

During each pass the top captures the 512 signs of the broadcast (from row
group 0's sweep). When the decision accepts a state with ``2E`` below the
best energy, the captured signs become the best vector, ``2E`` the best
energy, and the improvement count increments (modulo 256).

Position banks
~~~~~~~~~~~~~~

The top keeps the 8-bit positions in two ``fakeregfile_128x64`` macros. SRAM A
holds positions 0 to 7 of each column group, SRAM B positions 8 to 15, at
address ``32 * bank + c``. Three bank pointers name the checkpoint bank, the
current bank (broadcast) and the next bank (written). The fourth bank is
spare. A run starts with current 0, next 1 and checkpoint 3.

======== ========================================================================== ==================================
outcome  pointers at the next pass start                                            partition
======== ========================================================================== ==================================
accept   checkpoint <- current, current <- next, next <- lowest bank not in these two checkpoint slot <- candidate slot
reject   current <- checkpoint, next unchanged                                      next pass is a restore pass
======== ========================================================================== ==================================

After a reject the current pointer equals the checkpoint pointer for one
pass. The write bank of a pass is fixed at its start and travels with each row
group, so row group 7's late positions land in the bank that the pass started
with. After a reject that bank is also the restore pass's write bank. The late
writes land early in the restore pass and the restore pass's own row group 7
writes, to the same addresses, land at its end, so the order is safe.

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
workload's mean pass length less 256). It is also at least long enough that
every returned position of the pass has been written before the next pass
reads its column group. The step controller starts the next pass's broadcast
only once the decision is made and the write staging of the position store
is empty.
