Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: ordinary operation, limits, errors,
resets, mode changes and the budgets. The table keeps each fault that could
be shown with a failing case, the fix now in the specification, and the test
or run that covers it. Rows R1 to R14 come from the first review of the
plan, R15 to R18 from a second reading, R19 to R22 from working the open
cases through the specification while it was written, R23 to R25 from a
reading of release 1.0 as chip integration reads a hand-off, R26 to R28
from a reading of release 1.1, R29 and R30 from the power breakdown and
the review of the clock gates that followed it, and R31 to R35 from faults
of the top's own logic found at the engine's ports and clock-domain
crossings after release 1.1. Bench runs are named
by their ``+test=`` argument (see the verification plan).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The decision reaches the partitions about 10 cycles after the last
       coupling read, but row group 7's positions and state writes land up to
       23 cycles after it. Rotating banks and slots at the decision sends
       them to the wrong bank and slot.
     - high
     - Write bank and slot pointers are fixed at pass start and travel with
       each row group. Rotations act at the next pass start. The next pass
       starts only when every returned position is written.
     - ``rollback``
   * - R2
     - A new run is judged against the previous run's limit, or against a
       limit of 0 after reset, and rolls back into memory it never wrote.
     - high
     - The initial pass is always accepted and loads the limit. A run start
       clears the run of accepts and sets the best energy to its maximum.
     - ``backtoback``, gate simulation from random starts
   * - R3
     - A reject right after a growth halves the grown step back to the step
       that was just rejected, and simulated time stays at the rejected
       state's.
     - medium
     - The controller keeps step and time of the judged state and of the
       checkpoint. A reject halves the judged state's step and returns time
       to the checkpoint's.
     - ``rollback``
   * - R4
     - A synchronous reset behind a closed clock gate never acts, so
       registers leave reset unknown.
     - medium
     - Every clock gate's enable includes its domain's reset.
     - four-state simulation, gate simulation from random starts
   * - R5
     - ``x + R * y`` at the wall wraps in 16 bits and the wall test sees a
       small negative position.
     - medium
     - Two guard bits, so the sum is formed in 18 bits before the wall test.
     - ``walls``, model tests
   * - R6
     - An all-ones row gives ``f = 32768``, which a 16-bit multiplier input
       reads as -32768.
     - low
     - The ``Q`` multiplier takes the whole 17-bit field.
     - ``walls``, model tests
   * - R7
     - Rebuilding the top for the late change moves thousands of cells, and
       a four-lane update unit carries the change four times.
     - medium
     - The top's late-change revision is a script on the routed base
       database. The update unit has exactly two lanes and one momentum
       select, ahead of the state write-data register.
     - late-change sign-off runs at both levels (not yet run)
   * - R8
     - An even split of the 3 % IR-drop budget leaves the top with 1.5 %,
       below the 1.7 to 2.5 % that its bump pitch gives.
     - medium
     - 0.75 % inside a partition, 2.25 % in the top, with each bump given as
       points across its pad.
     - ``ir`` check at both levels (not yet run)
   * - R9
     - A reset on every register adds about 3,000 gates and 30 ps to every
       datapath stage of a partition.
     - low
     - Only control state and valid bits are reset. Datapath outputs are
       qualified by valid bits.
     - first synthesis cell count, gate simulation from random starts
   * - R10
     - A core reset alone leaves the fabric side waiting for an acknowledge
       forever, and a fabric reset pulse between acknowledge and its receipt
       leaves request and acknowledge equal.
     - high
     - Each reset is synchronized into the other domain. The bridge is reset
       on both sides while either is. A core transfer gets ERROR during a
       core reset.
     - ``resets``
   * - R11
     - A core reset in mid-load clears the beat counter, and the source
       resumes, so the matrix is written from the wrong address.
     - medium
     - Loads are armed over AHB. A core reset disarms, and ``cpl_ready`` is
       low until the next arm.
     - ``resets``
   * - R12
     - A registered ready accepts a beat in the cycle in which the reset
       acts, and the beat is lost in the reset skid buffer.
     - medium
     - ``cpl_ready`` is the ready register gated by the synchronized reset.
       ``hreadyout`` follows the same rule for core transfers.
     - ``resets``
   * - R13
     - A start while beats are pending collides with the first pass on
       ``dn_`` and on the coupling SRAM port.
     - medium
     - The run starts only once the load path is empty. A START during a
       load is taken and waits for the load to finish.
     - ``hostcases``
   * - R14
     - A best-vector readout spans a decision and mixes two vectors. A pump
       write meets the step controller's reads on the single port.
     - medium
     - Improvement count in EBEST, read before and after the 16 words. Pump
       and position accesses during a run get ERROR.
     - ``hostcases``
   * - R15
     - An AHB write whose address phase falls in the last cycle of the
       fabric reset, with HREADY driven by another slave, is recorded by
       nobody and answered OKAY.
     - medium
     - The address phase is remembered in a register without reset and its
       data phase gets the two-cycle ERROR.
     - ``resets``
   * - R16
     - A restored position is ``p << 8``, the floor of the interval, so
       repeated rollbacks push spins toward minus one. With the centre rule
       instead, mirrored spins at +1 and -1 LSB in the accepted state
       restore to 128 and -128, and every restore moves a position by up to
       128 LSB.
     - medium
     - Exact restore. Each of the three live states is kept in full in its
       own slot: momentum and low byte in the state word, or for slot 2 in
       the top's fourth position bank, high byte in position banks 0 to 2.
       A restore pass reads the checkpoint slot. The centre rule remains
       for the initial pass only.
     - ``exact_restore``, ``rollback``, model test
       ``test_restore_is_exact``
   * - R17
     - The end of a run is undefined, and the state written by the last
       step is never judged for the best vector.
     - medium
     - A run makes ``passes`` step passes and one final pass that judges the
       last written state. The pump index holds at entry 255.
     - ``workload`` (NPASS is PASSES + 1), model tests
   * - R18
     - A START deferred by a load samples configuration registers while the
       host rewrites them.
     - medium
     - The configuration is taken when the START request reaches the core,
       before the acknowledge. Configuration writes stall while it crosses.
     - ``hostcases``
   * - R19
     - A pass kind, coefficient set or slot pointer latched only at
       ``st_valid`` changes under row group 7's update when the next pass
       starts 20 to 30 cycles after the last broadcast.
     - high
     - Pass parameters are latched at ``st_valid`` and copied with each row
       group into the update unit.
     - ``rollback``, ``workload``
   * - R20
     - After a reject, the late writes of the rejected pass and the restore
       pass's own writes go to the same bank and slot.
     - low
     - None needed. The late writes land early in the restore pass and its
       own writes to the same addresses land at its end.
     - ``rollback``
   * - R21
     - During scan shift the clock gates must pass every edge, and a chain
       that ends on a synchronizer's first stage breaks the crossing check.
     - medium
     - ``scan_en`` is every gate's test enable. Chains hold one clock each
       and never end on a synchronizer's first stage.
     - scan shift simulation, ``crossings`` check (not yet run)
   * - R22
     - The late change adds a shift, a negation and a four-way select on
       the stage into the state write data, beside the macros, with at most
       300 instances.
     - medium
     - The stage holds only the lane merge and the momentum select. The
       clamp flag and clamped position are registered one stage earlier.
       The stage must close with 200 ps of setup slack at SS in the base
       revision.
     - partition placement timing, late-change runs (not yet run)
   * - R23
     - ID reads ``0x5BE00001`` in both revisions and the base revision
       ignores CONFIG bits 15:14, so a driver that sets wall code 2 on a
       base part gets the zeroing wall with no sign.
     - high
     - ID bits 7:0 give the revision (``0x02`` in the eco revision). The
       change is a patch in ``eco/``, made on the routed base top by a
       scripted edit of the read data select.
     - ``resets`` runs of both benches (each reads its own ID), the eco
       top's sign-off with its frozen check
   * - R24
     - The delivered SDCs source the sign-off installation's helper for
       their port budgets, so the views cannot be timed without it.
     - medium
     - The hand-off SDCs are written from the routed databases with the
       budgets and latencies as numbers.
     - hand-off reading in OpenSTA with only the hand-off's files, its
       slacks beside sign-off's
   * - R25
     - The pass loop budget gave 22 and 6 cycles for row group 7's position
       transfer and the energy term, where the partition testbench counts
       23 and 7 at the pins, so a check written from the specification
       fails.
     - medium
     - The budget had counted the cycle in which the update unit loads a
       return into the output registers, not the cycle in which they drive
       the pins. It now gives 23 and 7, with the turnaround unchanged at 30.
     - the partition testbench, which requires 23 and 7 in every pass
   * - R26
     - Both levels repaired hold to 20 ps above the 8 ps uncertainty on
       every endpoint, because the worst endpoint fell by 30 ps from global
       to detailed routing. 3,189 of the 4,768 scan hops within one clock
       leaf of a partition were buffered, and the engine held about 31,000
       hold buffers, each toggling with functional data.
     - medium
     - The drop from the flow's estimate to sign-off's extraction at FF was
       measured per endpoint and class. Scan hops within a leaf are left
       out of the first repair and get a margin of 7 ps of their own, the
       other classes the margin that their drop needs, and the partition
       gets the top's stage of hold fixes on the routed database.
     - ``scripts/hold_drop.tcl`` on release 1.1, and sign-off hold at FF
       of both partition revisions in clean run 7 (+6.7 ps, eco +6.0 ps);
       the top's and flat timing are open (recovery record)
   * - R27
     - The documents gave only power totals, so no recovery could be aimed
       or judged.
     - medium
     - ``scripts/power_breakdown.py`` splits sign-off's own per-instance
       power of a run by group and component and reconciles it with the
       run's figures.
     - the breakdowns of release 1.1 and of the recovery runs
   * - R28
     - About 187,000 instances were placed against the estimate of 108,000,
       with hold buffers about a sixth of them.
     - low
     - The recovery record gives the counts beside release 1.1's.
     - the recovery record (partition: 36,902 placed against 39,691)
   * - R29
     - The state memory's two clock pins run in every cycle and draw
       5.70 mW of a partition's 65.86 mW (1.345 pJ an edge), while its read
       and write enables are high in 18 % of the workload's cycles.
     - medium
     - Each clock pin is gated with its port enable (specification, section
       State memory).
     - every bench run, sign-off's equivalence, gate-level simulation and
       power of both partition revisions in clean run 7 (clock pins 1.04
       mW against 5.70 mW)
   * - R30
     - With the read clock gated, the read data holds its last word where
       the memory's model gave an unknown one, so a bench can no longer
       show that no result uses the read data outside the cycle after a
       read.
     - medium
     - The specification states that the design must not rely on that
       word. No test covers it.
     - open, not covered by a test
   * - R31
     - The acceptance limit is held in 21 bits and wraps at 2^20. With TOL
       0xFFFFF, or any TOL that takes an accepted ``2E`` plus TOL to 2^20,
       every later normal pass is rejected and the step halves down to
       DT_MIN.
     - high
     - The limit and its compare are held in 22 bits (specification,
       section Step control).
     - ``tolerance``
   * - R32
     - With 2,047 beats taken and ``cpl_valid`` low, ``cpl_ready`` falls in
       every second cycle, because the next-ready bound counts a beat
       whenever the registered ready is high.
     - low
     - The bound counts only a beat that is taken (``cpl_valid &
       cpl_ready``).
     - ``backtoback``, ``cpl_ready`` check of every run
   * - R33
     - A START that reaches the core 1 to 4 core cycles after done clears
       DONE before a fabric edge samples it, and IRQ, set from a rising
       edge of the synchronized DONE, misses that done.
     - medium
     - ``step_ctrl`` changes ``c_done_toggle`` at every done, and no reset
       touches it. It crosses through ``u_done_sync``, and every change
       sets IRQ. DONE remains a level for STATUS.
     - ``hostcases``
   * - R34
     - A fabric reset alone clears ``request_toggle`` beside its reset
       flag, which crosses through another synchronizer. A core that takes
       the toggle's edge first issues the last START or ARM again, and a
       finished run starts by itself.
     - high
     - ``request_toggle`` is cleared only while the fabric reset and its
       echo are both active, when the core is held, and it stays held
       until the change has passed its synchronizer. While held, the core reloads
       ``request_taken`` from the synchronized toggle, which drops a
       request that crossed before the reset.
     - ``resets`` (fabric resets after a finished run). The test fails on
       the old RTL only in the probe build, whose synchronizers resolve
       late at random.
   * - R35
     - A core reset alone clears ``ack_toggle`` beside its reset flag. A
       fabric side that takes the acknowledge's edge first completes the
       outstanding transfer with OKAY and the previous transfer's answer.
     - high
     - ``ack_toggle`` is cleared only while the core reset and its echo are
       both active, when the fabric side is held in the same way. The
       fabric side ends a transfer on a change of the synchronized
       acknowledge (``ack_taken``, ``ack_event``) while it waits.
     - ``resets`` (core resets as a transfer crosses). The test fails on
       the old RTL only in the probe build, whose synchronizers resolve
       late at random.

Worked cases
------------

R1, an accept followed by a reject. Pass ``n`` reads ``S(n)`` from slot and
bank 1 (current), writes ``S(n+1)`` to slot and bank 2 (next), and the
checkpoint ``S(n-1)`` is in slot and bank 0. Row group 7's 16 positions reach
the position store after the last broadcast and are written to bank 2, the
bank that travelled with the row group, and their low bytes to bank 3,
although the decision on ``S(n)`` (an accept) has already been taken. At the
next pass start the bank and slot pointers rotate (checkpoint 1, current and
read 2, next and written 0). The next pass's first broadcast starts only when
banks 2 and 3 hold all of ``S(n+1)``. Pass ``n+1`` judges ``S(n+1)`` and
rejects it. The restore pass broadcasts bank 1 and reads slot 1, which hold
``S(n)`` bit for bit. Without the travelling bank and pointers, row group 7
of ``S(n+1)`` would have gone to the freed bank and slot 0, and pass
``n+1`` would have read stale momenta and low bytes for spins 112 to 127 of
each partition.

R16, mirrored spins. An accepted state holds ``x = 1`` and ``x = -1``, which
are broadcast as ``p = 0`` and ``p = -1``. The centre rule restores them as
128 and -128. With exact restore the checkpoint slot holds the low bytes
``0x01`` and ``0xFF``, so the restore pass reads ``0x0001`` and ``0xFFFF``
again, with their momenta.

R2, back-to-back runs. Run 1 ends with an accepted ``2E`` of -150,000 and a
tolerance of 64, so the limit is -149,936. Run 2 is loaded with another
problem and starts from random positions with ``2E`` near 0. Its initial
pass is accepted by kind, not by energy, and loads the limit from its own
energy. The best energy was set to ``2^19 - 1`` at the start, so the initial
state also becomes the first best vector.

R3, a reject right after a growth. With ``grow = 2`` and step ``D``, passes
``k`` and ``k+1`` accept, and the second accept doubles the step, so pass
``k+2`` steps its state with ``2D``. The state judged at the end of pass
``k+2`` was produced with ``D``. When it is rejected, the restore pass steps
the checkpoint with ``D/2`` from the checkpoint's time. Halving the step in
use would have given ``D`` again, and the same rejected step would have been
repeated.
