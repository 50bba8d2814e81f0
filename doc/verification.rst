Verification
============

The engine is verified at its ports by one testbench, ``sbe_tb``, in which
``sbe_engine`` stands once as ``dut``. The bench drives the two clocks, the
two resets, an AHB-Lite bus with a second slave on it and the coupling load
stream, and it observes only the engine's outputs. It does not reach into the
design, so the same bench serves the RTL, the synthesized netlist, the final
netlist and the partitions, which are tested where they stand
(``dut.u_part0`` to ``dut.u_part3``). A second build of the same bench with
the define ``SBE_PROBES`` adds probes inside the design and runs on the RTL
only (see Internal probes). Every expected result comes from the
reference model through ``tests/gen_cases.py``, which writes the case files
that the bench reads with ``$readmemh``.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== =====================================================================
signal          stimulus
=============== =====================================================================
``core_clk``    period from ``+core_period_ns``, else ``+period_ns`` (0.943 ns), phases rounded to 1 ps
``fab_clk``     4.0 ns, first edge delayed by ``+phase_ps``, so each run has its own phase
``core_rst_n``  low for at least 60 ns at time 0, then released 3 to 10 ns after the fabric reset, or as ``+first_reset`` selects
``fab_rst_n``   low for at least 60 ns at time 0, or as ``+first_reset`` selects
scan inputs     ``scan_en``, ``scan_mode`` and ``scan_in`` held at 0
=============== =====================================================================

The clock ratio is 4.24 (3.2 in the run with the slower core clock), so the
edges of the two domains drift through every relative phase during a run. An output is judged only once its domain's reset
pin has been low for four edges of that domain's clock, because a gate-level
simulation starts from random or all-ones states. Every bench input changes
a fixed skew after its clock edge (0.5 ns for the fabric, 0.15 ns for the
core), and every output is sampled on the falling edge before the rising edge
that uses it. No value then changes at an edge, which keeps the bench free of
ordering races in RTL and in netlists alike.

Random start
~~~~~~~~~~~~

The bench check builds the bench with Verilator's ``--x-initial unique`` and
starts every run with ``+verilator+seed+1`` alone. Verilator then sets every
variable to zero at time 0, because ``+verilator+rand+reset`` defaults to 0,
so without more the RTL runs start from zeros. The four resets runs add
``+verilator+rand+reset+2`` and a seed of their own (``+verilator+seed+N``),
which give every variable a random value at time 0: registers with and
without reset, the SRAM models' arrays and the bench's own variables. Gate
simulation appends its own random and all-ones starts after the run's
plusargs, and those take precedence.

In these runs ``+first_reset`` makes the first resets, applied to that random
state, minimum-length pulses of 40 ns. The register checks after reset are
followed by NPASS, NACC and NREJ, which must read 0.

=============== ====================================================================
``first_reset`` resets at time 0
=============== ====================================================================
``core``        core reset 40 ns, fabric reset released 20 to 30 ns later
``fabric``      fabric reset 40 ns, core reset released 20 to 30 ns later
``together``    both 40 ns, released together
``overlap``     core reset 0 to 40 ns, fabric reset 13 to 53 ns
=============== ====================================================================

The bench fails a run that names ``+first_reset`` but starts from zeros. It
reads a 64-bit variable that nothing writes, which is zero only in that case.
The same run without ``+verilator+rand+reset+2`` was seen to fail with that
message.

Bus and stream
~~~~~~~~~~~~~~

The AHB master pipelines its transfers, so the address phase of one transfer
overlaps the data phase of the one before. The bus holds a second slave,
whose transfers the master mixes in at random in some runs and which inserts
zero to three wait states. ``ahb_hready`` is the bus multiplexer's output. It
follows ``ahb_hreadyout`` during the engine's data phases and the other slave
otherwise, so the engine sees address phases with ``ahb_hready`` low and with
``ahb_hsel`` high while idle. Idle cycles carry random address, size and
write data.

The stream source holds a beat until it is taken, and it can insert random
idle cycles between beats (back-pressure is the engine's ``cpl_ready``).
While no beat is offered, ``cpl_data`` carries random data. After the last
beat of a load, a junk beat is offered for 24 cycles and must not be taken.

Checks at the ports
~~~~~~~~~~~~~~~~~~~

These checks run in every run, beside the result comparisons of each test.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - ERROR shape
     - An ERROR response is one cycle of ``hresp`` high with ``hreadyout``
       low, followed by one cycle of both high. Any other ``hresp`` high is a
       failure.
   * - idle slave
     - With no data phase of the engine in progress, ``hreadyout`` is high
       and ``hresp`` low, also during the fabric reset.
   * - transfer in reset
     - A transfer whose address phase is taken while the fabric reset pin has
       been low for four edges gets ERROR. A transfer hit by the fabric reset
       after its address phase is not judged.
   * - read data
     - Read data of an OKAY response is known (not X).
   * - ``cpl_ready`` in reset
     - Low from the fourth core edge after ``core_rst_n`` falls until it
       rises.
   * - ``cpl_ready`` with no load
     - Low unless a load is armed and fewer than 2,048 beats have been taken.
       An ARM that gets ERROR arms nothing. No beat is taken while it is low.
   * - ``cpl_ready`` in a load
     - Once high during a load, high until the 2,048th beat is taken,
       except during a core reset.
   * - ``irq_done``
     - Low during the fabric reset, while IRQ_EN is clear and when no run has
       ended since IRQ was last cleared. High within a bounded time after a
       run ends with IRQ_EN set, and low three cycles after IRQ is cleared.
   * - unknown values
     - ``hreadyout``, ``hresp``, ``irq_done`` and ``cpl_ready`` are never
       unknown once their reset has acted.
   * - transfers and runs
     - A data phase longer than 400 fabric cycles, a load that stalls and a
       run that does not end fail the run. A watchdog ends every run at
       250 us of simulated time (``+watchdog_us``).

Each run checks after reset the ID, CTRL and STATUS values, the reset value of
every configuration register, that writes to ID and STATUS are ignored, and
that a write of all ones to each configuration register reads back as its
width (unimplemented bits read 0).

A run is checked against the model by reading NPASS, NACC, NREJ, ELAST,
EBEST, CKDT and CKTIME, the 16 BEST words and the 128 POS words, and by
comparing each with the model. NPASS must also equal PASSES + 1.

Runs
----

The bench has eleven runs, selected by ``+test=``. Each is named by its
plusargs, and the sign-off tool adds ``+period_ns=0.943`` last. The
partition's base configuration runs the first ten. The bench
reads ``+core_period_ns`` before ``+period_ns``, which lets one resets run
keep a core clock of 1.25 ns. The resets runs also carry the random start
options (Random start), abbreviated below as ``+verilator...``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 16 22

   * - run
     - stimulus
     - covers
     - judged by
   * - ``+test=workload +phase_ps=0``
     - 512-spin dense problem loaded at full rate, pump ramp, IRQ_EN set.
       A run of 20 passes, then a run of 100 passes on the same load.
     - sustained workload, R17, R19, interrupt
     - both runs against the model, step figure, ``irq_done``
   * - ``+test=rollback +phase_ps=1130 +seed=2``
     - Seven runs on two problems. Three end at an accept followed by a
       reject, three at a reject right after a growth, one at a final pass
       that improves EBEST.
     - R1, R3, R16, R19, R20, case (b)
     - each run against the model
   * - ``+test=backtoback +phase_ps=2270 +seed=3``
     - Two problems loaded in turn with 30 to 60 % idle cycles in the
       stream, four runs back to back, other-slave traffic on the bus.
       Four more loads of the last problem with the last beat held back,
       then a fifth run.
     - R2, R32, stream back-pressure
     - each run against the model, ``cpl_ready`` before the last beat
   * - ``+test=walls +phase_ps=410 +seed=4``
     - All +1 and all -1 couplings in both modes, and a dense problem with
       ``c0``, ``dt`` and a pump past ``a0`` that drive momentum into
       saturation at both walls, in both modes.
     - R5, R6
     - each run against the model
   * - ``+test=hostcases +phase_ps=3050 +seed=5``
     - Best vector read during a 40-pass run, requests during the run,
       configuration written during a run and right after START, a restarted
       load, START during a load, AHB errors in idle. 49 runs of no step
       pass, all but the first started by a host that repeats START until
       OKAY.
     - R13, R14, R18, R33, case (c), AHB errors
     - snapshots and runs against the model, responses, IRQ after each
       OKAY
   * - ``+test=resets +phase_ps=1770 +seed=6 +first_reset=core +verilator...``
     - Minimum core reset from a random start. Core reset in mid-load,
       resets across crossing transfers, a write in the last cycle of the
       fabric reset, a run that ends during a fabric reset, transfers and
       beats at every cycle around the reset edges, minimum-length resets
       alone and together, fabric resets after a finished run, core resets
       as a transfer crosses.
     - R10, R11, R12, R15, R34, R35, case (a)
     - responses, read-back values, STATUS.BUSY, runs against the model
   * - ``+test=resets +phase_ps=3590 +seed=7 +first_reset=fabric +verilator...``
     - Minimum fabric reset from a random start, then the same sequence at
       another clock phase and other sub-cycle offsets.
     - R10, R11, R12, R15, R34, R35
     - as above
   * - ``+test=resets +phase_ps=2630 +seed=8 +core_period_ns=1.25 +first_reset=overlap +verilator...``
     - Overlapping minimum resets from a random start, then the same
       sequence with an 800 MHz core clock, so that a fabric reset can reach
       the core side of the bridge while a PUMP access is still being served
       there.
     - R10, R11, R12, R15, R34, R35
     - as above
   * - ``+test=resets +phase_ps=990 +seed=10 +first_reset=together +verilator...``
     - Both minimum resets together from a random start, then the same
       sequence at a fourth phase.
     - R10, R11, R12, R15, R34, R35
     - as above
   * - ``+test=exact_restore +phase_ps=1490 +seed=11``
     - Three runs: spins at +1 and -1 LSB in a checkpoint in the state word
       and in position bank 3, each restored after repeated rejects, and a
       256-pass run with 72 rejects.
     - R16
     - each run against the model, restored state in the probe build
   * - ``+test=tolerance +phase_ps=2150 +seed=12``
     - Three runs of 10 passes on problem 5 with pump 3 and DT_MIN 0, with
       TOL 0xFFFFF, with the TOL that gives a limit of exactly 2^20, and
       with TOL 0xC0000.
     - R31
     - each run against the model

Workload
~~~~~~~~

Problem 0 (density 0.5) is loaded once over the stream with no gaps. Both
runs use the ramp pump, PSHIFT 9, GROW 8, DT_INIT 0x1000 and DT_MAX 0x4000,
which the model runs through the whole ramp in 100 passes. The 80 passes that
separate the two runs contain 7 rejects, and the long run has 8 growths. The
short run is the long run's beginning, which the generator checks pass by
pass, so the difference of the two runs is a steady stretch of the long one.
IRQ_EN is set, and the end of each run is taken from the rise of
``irq_done``.

Rollback
~~~~~~~~

On problem 1 the model rejects pass 5 after an accept at pass 4. Runs of 5,
6 and 7 passes end with the final pass on the rejected state, on the restore
pass and on the state that the restore pass produced. POS then shows the
checkpoint after a reject, after a restore and after an accept of a restored
state.

With GROW 1 the step doubles at every accept from 0x0FB5 up to 0xFB50. Pass 5,
the first to step with 0xFB50, rejects the state that 0x7DA8 produced. The
restore pass steps the checkpoint with 0x3ED4, half the judged state's step,
where half the step in use would give 0x7DA8. The run of 7 passes makes that
step visible in CKDT and CKTIME. The last run, on problem 2, ends on pass 28,
whose final pass improves EBEST, and has 6 rejects.

Back to back
~~~~~~~~~~~~

Each run's initial state lies above the previous run's limit (``2E`` of -274,
23, 103 and 422 against final energies of -1974, -1739 and -3193), so an
engine that judged the initial pass against the old limit would reject it.
The third run uses another configuration on the same load, and the fourth
reloads the first problem.

That problem is then loaded four more times. Each time the source offers
2,047 beats at full rate and holds the last one back for 1, 3, 6 and 10
cycles, and ``cpl_ready`` must stay high while it waits. A fifth run on the
last of these loads is checked against the model.

Walls
~~~~~

================================ ==================================================================
case                             model
================================ ==================================================================
all +1, ballistic                ``f`` reaches -32768, EBEST -262144
all +1, discrete                 ``f`` reaches 32768, ``g`` 512
all -1 (every stream bit one)    ballistic, and discrete with SEED 0, ``f`` up to 32768 in discrete mode
large momentum, ballistic        1174 updates saturate ``y`` and cross +1, 1947 cross -1
large momentum, discrete         539 updates saturate ``y`` and cross +1, 549 cross -1
================================ ==================================================================

The large-momentum cases use C0 0xFFFF (0x4000 in discrete mode), DT_INIT
0x8000 and a pump that passes ``a0``, so ``P`` also turns negative.

Exact restore
~~~~~~~~~~~~~

``restore.hex`` holds three case records and, after them, one block for
every restore pass of the model: the case and pass number, the slot pointers
``ck``, ``rd`` and ``wr``, and the 16-bit ``x`` and ``y`` of all 512 spins
as the restore pass reads them. Record words 4 and 5 give each case's number
of blocks and its first block.

====== ======= ================================================================ ========
case   passes  checkpoint                                                       restores
====== ======= ================================================================ ========
0      19      spins 6 and 171 at +1 and -1 LSB, accepted at pass 3 in slot 0,  7
               then 7 rejects in a row
1      17      spins 232 and 40 at +1 and -1 LSB, accepted at pass 9 in slot 2  5
               (low bytes in bank 3), then 3 rejects in a row
2      257     long run, 72 rejects, restores from slots 0, 1 and 2 and of the  72
               initial state
====== ======= ================================================================ ========

The bench runs the cases in turn and checks each against the model as the
other runs do. It fails when the file has a case without restore blocks or
a short restore section. At the ports a restore that is not exact shows as
soon as it changes a position's high byte, a decision or the best energy.

In the probe build, every pass start with ``st_restore`` compares the
restored state bit for bit. The probe follows the slot pointers and the
position bank pointers from ``st_valid``, ``st_initial`` and ``dc_accept`` at
partition 0's pins, by the rules of the engine specification, and the
pointers must equal the model's. Each spin's ``y`` is ``Y_rd`` of its state
word. The low byte of ``x`` is ``L_rd`` of the state word for slots 0 and 1,
and bank 3 of the position SRAMs for slot 2. The high byte is the current
bank, which in a restore pass is the checkpoint bank. Neither the rejected
pass's late writes nor the restore pass's own writes reach slot ``rd`` or
the checkpoint bank, so the SRAMs can be read at the pass start. Each case
must have exactly as many restore passes as the model.

Host cases
~~~~~~~~~~

The readout run (problem 0, DT_INIT 0x0600, GROW 0) improves the best energy
16 times, at pass 0, at passes 14 to 26 and at passes 39 and 40. The bench
reads EBEST, the 16 BEST words and EBEST again until the run ends. When the
two counts agree, the snapshot must equal the model's best vector and EBEST
for that count (``best_history.hex``). The run fails unless at least one
snapshot had to be repeated and at least one agreeing snapshot came before
the last improvement.

At the start of that run the bench checks that STATUS.BUSY is set and that
START, ARM, a PUMP write, a PUMP read and a POS read get ERROR, while counter
reads get OKAY. It then writes the next run's configuration, which must not
change the current run and must apply to the next one. The pump entry written
during the run must read back unchanged afterwards. With IRQ_EN clear,
``irq_done`` stays low, IRQ reads 1, and setting IRQ_EN raises ``irq_done``.

The next run is started by a burst in which the START write is followed at
once by writes of all eleven configuration registers. Its results must equal
the model with the configuration in place before START. The generator checks
that a leak of CONFIG, A0, C0, DT_INIT, GROW, PASSES, PSHIFT or SEED alone
would change the results.

A load is then armed, 300 to 500 beats are sent, and the load is armed again,
which must restart it from beat 0. After 1000 to 1300 beats, START and the
configuration burst are written. START must get OKAY and STATUS must show BUSY
and ARMED. The rest of the load follows with 40 % idle cycles, and the run
must match the model with the configuration at START. Here a leak of any
register but DT_MIN and TOL would show. A last run checks that the
configuration written after that START applies to it.

AHB errors are checked in idle before and after the readout run: reads and
writes of unmapped addresses (0x014, 0x018, 0x01C, 0x04C, 0x07C, 0x09C, 0x0BC,
0x100, 0x3FC, 0xA00, 0xBFC, 0xFFC) and byte, halfword and doubleword transfers
to fabric and core registers.

The run ends with 49 runs of no step pass (PASSES 0) with IRQ_EN set. For
each after the first, the host waits 0 to 3 fabric cycles and then writes
START until it is answered OKAY, so that a START often reaches the core a
few cycles after the done of the run before. Four fabric cycles after each
OKAY, IRQ must read 1, and the bench then clears it.

Resets
~~~~~~

=============================== ====================================================================================
step                            judged by
=============================== ====================================================================================
core reset in mid-load          STATUS 0x10 and ERROR for NPASS and ARM during the reset. After it, STATUS 0,
                                configuration kept, NPASS, NACC and NREJ 0, ``cpl_ready`` low. Re-arm, reload
                                and a run against the model (R11).
fabric reset across a transfer  48 resets asserted 0.1 to 41 ns after the address phase of a PUMP read or
                                write, in steps of 0.85 ns. A SEED write in the first cycle after the reset must read
                                back if OKAY and read 1 if ERROR. A0 at its reset value, a PUMP entry and NPASS
                                unchanged, a new PUMP write reads back (R10).
core reset across a transfer    The same 48 offsets on an NPASS read or PUMP write, which must complete with
                                OKAY (old value or 0) or ERROR. An NPASS read in the first cycle after the reset
                                gives 0 or ERROR. A PUMP write then reads back and the configuration is kept (R10).
fabric reset before a transfer  24 resets asserted 0.1 to 3.8 ns before the address phase of a PUMP read or
                                write, in steps of 0.16 ns, so that the transfer crosses and the synchronized
                                reset acts while it is in the core. Judged as a fabric reset across a transfer.
write at the end of reset       SEED write whose address phase is taken in the last cycle of a 48 ns fabric
                                reset, with ``ahb_hready`` from the other slave. ERROR, SEED reads 1 (R15, case (a)).
done during fabric reset        A 3-pass run ends inside a fabric reset. IRQ reads 0, STATUS 0x0A, the run
                                matches the model.
core reset under a load         Core reset at 8 offsets into a full-rate load. No beat is taken after it.
core reset release              An ARM or a PUMP write with its address phase at each fabric cycle from 3
                                before to 6 after the release. An ARM that gets OKAY must be followed by taken
                                beats, a PUMP write with OKAY must read back (R12).
fabric reset release            A SEED write or PUMP read at each cycle from 4 before to 5 after the release.
                                Before it ERROR, after it OKAY with the value written or read (R12).
minimum resets                  40 ns pulses of the core reset, the fabric reset, both at once and both
                                overlapping by 27 ns, each followed by register checks.
fabric reset after a run        16 fabric resets of 40 to 48 ns, 0 to 4 ns after the end of a run of no step
                                pass that the last crossing START began. STATUS.BUSY must be low 12 fabric
                                cycles later (R34).
core reset at a launch          32 times a core reset, two PUMP writes and a read of the first entry, then a
                                core reset of 40 to 42 ns while a fourth transfer crosses, at offsets swept over
                                two fabric cycles. The fourth transfer reads NPASS, which must give 0 if OKAY,
                                or the second PUMP entry, which must give the value written if OKAY (R35).
final run                       Reload with 10 % idle cycles and a run against the model.
=============================== ====================================================================================

With the current RTL, every access in the first cycle after either reset gets
ERROR, and 11 or 12 of the 48 transfers hit by a core reset get ERROR. Core
transfers get ERROR up to the second or third fabric edge after the core reset
release, depending on the clock phase, and OKAY after it. Fabric transfers get
ERROR up to the second edge after the fabric reset release and OKAY from the
third.

At 1.06 GHz every core access has been answered before a fabric reset that
follows its crossing reaches the core side of the bridge, so the bridge never
has to drop a late answer. With the 1.25 ns core clock it does, and the
transfers after the reset must still read their own values.

Tolerance
~~~~~~~~~

Problem 5 has only -1 couplings, so ``2E`` soon turns positive, and with the
widest TOL an accepted ``2E`` plus TOL passes 2^20. In the model ``2E`` lies
between -98 and 46,018 and the limit reaches 0x10B3C1. The second case uses
TOL 0xFBB76, the first positive ``2E`` of the first case subtracted from
2^20, so one limit is exactly 2^20. With TOL 0xC0000 every limit stays below
2^20. The model accepts every pass in all three cases, and the generator
fails unless the limits fall on both sides of 2^20.

Figures
-------

The workload run prints these lines.

==================== =================================================================================
figure               definition
==================== =================================================================================
``step_cycles``      ``(T_long - T_short) / (NPASS_long - NPASS_short)``, the mean core cycles per pass
``rows_per_cycle``   ``ROWS`` of the engine specification (8), printed for the throughput goal
``steady_start_ns``  simulated time at which the long run's START is acknowledged
``steady_end_ns``    simulated time at which the long run's ``irq_done`` is seen
==================== =================================================================================

``T`` is the number of ``core_clk`` rising edges from the fabric edge that
completes the START write to the fabric edge at which ``irq_done`` is seen
high. The difference of the two runs removes the START crossing, the initial
fill and the interrupt path, which each run has once, so ``step_cycles`` is
the mean length of passes 22 to 101 of the long run. Both ends are seen at
fabric edges, so each ``T`` is exact to about 5 core cycles and the figure to
about 0.1 cycle. The run fails if ``step_cycles`` lies outside 512 to 544,
the broadcast length plus the 32-cycle turnaround limit. With the current RTL
the figure is 541.99 (21 passes in 11,419 cycles, 101 passes in 54,778), so
the turnaround is 30 cycles. The two time figures bound the steady stretch for
the activity of the power analysis.

Case files
----------

``tests/gen_cases.py`` writes every file in ``tests/cases`` and must be run
again whenever the model or a case changes. ``--check`` recomputes the files
and fails if any differs from the one on disk, and ``--notes`` prints the
model facts quoted above. The generator fails when a directed run no longer
hits its case in the model (no accept followed by a reject, a restore step
that does not tell ``h`` from ``d``, a final pass that does not improve EBEST,
no saturation at both walls, too few improvements, or a configuration leak
that would not show).

==================== =========================================================================
file                 content
==================== =========================================================================
``problem_N.hex``    the 2,048 stream beats of problem N, one 256-bit word a line
``pump_N.hex``       256 pump entries
``RUN.hex``          the run's case records, 256 words each
``restore.hex``      the exact_restore run's records, then its restore blocks (Exact restore)
``best_history.hex`` EBEST and the 16 BEST words after each improvement of the readout run
==================== =========================================================================

======= =============================================================
problem couplings
======= =============================================================
0       random, symmetric, density 0.5 (seed 1)
1       random, symmetric, density 0.1 (seed 2)
2       random, asymmetric with diagonal, density 0.3 (seed 3)
3       all +1
4       all -1, every stream bit one
5       -1 at density 0.25, symmetric (seed 5)
======= =============================================================

======= =============================================================
pump    entries
======= =============================================================
0       all 0
1       ramp from 0 to ``a0`` (0x8000) over the 256 entries
2       ramp from 0 to 0xFFFF over the first 128 entries, then 0xFFFF
3       all 0x4000
======= =============================================================

A record holds the problem and pump numbers in words 0 and 1, the number of
records in word 2 and the case number in word 3. The other words follow the
register map, word ``a / 4`` for address ``a`` below 0x100: the eleven
configuration values in words 8 to 18, the expected NPASS to CKTIME in words
32 to 38 and BEST in words 48 to 63. The expected POS words fill words 64 to
191. Each file starts with a comment line that names its generator.

Running
-------

The bench is built by Verilator (``--binary --timing``) from the design's
files, the macro models, the kit's sequential cell models for the clock gate
cell, ``tb/sbe_tb.sv`` and the include directory ``tb``, with a timescale of
1 ns / 1 ps. It runs from the project root. The eleven runs take about
21 s of simulation together on the RTL on an unloaded machine, and took
34.4 s in the sign-off run below on a loaded one.

================== ===========================================================================
plusarg            use
================== ===========================================================================
``test``           the run: workload, rollback, backtoback, walls, hostcases, resets, exact_restore or tolerance
``phase_ps``       delay of the first fabric edge, 0 to 3999 ps
``seed``           seed of the bench's own generator (gaps, junk, bus traffic, reset offsets)
``period_ns``      core clock period, 0.943 by default
``core_period_ns`` core clock period that takes precedence over ``period_ns``
``sweep``          resets per sweep across a crossing transfer, 48 by default
``first_reset``    minimum first resets: core, fabric, together or overlap (Random start)
``max_errors``     failures before the run stops, 1 by default
``watchdog_us``    simulated time limit, 250 by default
``trace_bus``      prints every fabric cycle of the bus
``late_percent``   probe build only: percentage of input changes at which a bridge synchronizer's first stage resolves a cycle late, 25 by default, 0 for none
================== ===========================================================================

The bench prints ``BENCH PASS`` as its last line when no check failed, and
``BENCH FAIL`` with the time and the reason for every failure.

On the current RTL and case files, ``signoff run signoff/sbe_engine.toml
--only lock,design,bench,mutants,coverage`` passes lock (3 of 3 items),
design (14 of 14), bench (all eleven runs, 15 of 15 items), coverage (10 of
10) and mutants, with ``bench_step_cycles`` 541.99. The eco configuration
passes the same checks, with lock 2 of 2 items and its twelve runs (bench 16
of 16). Gate simulation is not part of these results.

Internal probes
---------------

``tb/run_probes.py`` builds the bench with Verilator and ``-DSBE_PROBES``
from the RTL, the models in ``sim/`` and the runs of the engine's design
description, runs them two at a time and judges each as the sign-off
command does. The define includes ``tb/sbe_probes.svh``, which reads
partition pins and registers inside ``dut``. The sign-off bench must not do
that, so the probes stay out of it and run in every run of the probe build.
The script fails on a missing tool or file, a failed build, a crash, a
time-out, a run whose last line is not ``BENCH PASS``, and a run in which a
probe checked nothing (no decision loop, no decision, or no restore pass in
exact_restore).

A zero-delay run gives both synchronizers of a pair, such as a handshake
toggle and the reset flag beside it, the same latency. In the probe build
each of the bridge's 11 synchronizers therefore lets its first stage resolve
one cycle late at random, at 25 % of its input changes (``+late_percent``,
0 turns it off). The bench forces the first stage to its old value over one
rising edge and then releases it, and each run reports how many stages
resolved late. The sign-off bench leaves this out, because it reaches inside
the design.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - probe
     - rule
   * - decision loop
     - At most 6 registers from the last energy term to the decision in
       all four partitions, counted below.
   * - decision register
     - In the cycle after each decision, ``decision_accept`` equals the
       compare of the sum register with the limit register of the cycle
       before (accept also for an initial or restore pass and at the
       minimum step), the decision was taken in that cycle, and the sum
       register holds ``2E``, the negated sum of the four energy terms seen
       at the pins.
   * - restored state
     - Every bit of ``x`` and ``y`` of all 512 spins at each restore pass
       (Exact restore).
   * - energy and decision order
     - One energy term per partition and pass, ``dc_valid`` only after all
       four, and no energy term while a decision is on its way.

The decision loop is counted as the engine specification counts it, in
registers: the partition output register, top input register, sum register,
decision register, top output register and partition input register. The
probe samples the pins on the falling edge. With ``E`` the cycle in which
the last of the four ``up_energy_valid`` is high at a partition pin, and
``D`` the cycle in which ``dc_valid`` is high at the last partition's pin,
the partition input register takes ``dc_valid`` at the end of ``D``, and the
loop is ``D - E + 2`` registers.

The specification's sum, limit and decision registers are ``sum_energy``,
``limit`` and ``decision_valid`` with ``decision_accept`` in ``u_step_ctrl``.
The probe holds its copy of the limit in 22 bits, as the step controller
does, and compares the sum register, sign-extended to 22 bits, against it.
The restored state is read from the arrays of the ``fakeregfile_128x64``
models, ``u_partN.u_state.u_regfile`` and
``u_position_store.u_sram_a.u_regfile`` (and ``u_sram_b``). In the netlists
the macros keep these instances under flattened names
(``\u_state/u_regfile``) and the top's registers are renamed, so the probes
do not run on netlists. Gate simulation there runs the sign-off bench, which
includes exact_restore's checks at the ports.

The probes and the late first stages were each seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bad input
     - first failure
   * - RTL before R16 (centre-rule restore), exact_restore with
       ``+max_errors=12``
     - ``restore pass 5 of case 0, spin 0: x 0x00f2 y 0xffe8, model x 0x0067 y 0xffe8``,
       and later at the ports ``register 0x084 read 0x00000008, model 0x00000004`` (NACC)
   * - an extra register after ``decision_valid`` in the top, rollback
     - ``decision loop of 7 registers, from the last energy term in cycle 11119``
   * - the decision taken from the unregistered sum of the energy terms, rollback
     - ``sum register 0x00000 at the decision, the energy terms at the pins give 0x0015e``
   * - RTL before R34 and R35 (bridge toggles cleared beside their reset
       flags), resets with seed 6 and with seed 8
     - ``resets: a run started by itself after fabric reset 9, which followed a
       finished run`` (seed 6), ``resets: NPASS read as a core reset acts
       answered OKAY with 0x00009214`` (seed 8)

All eleven runs pass in the probe build on the current RTL (run
probes-22bit), with 281 to 1,572 late first stages a run. Every pass has a
decision loop of exactly 6 registers (122 passes in the workload run, 293
in exact_restore, 33 in tolerance), and exact_restore checks 84 restore
passes: 33 from slot 0, 23 from slot 1 and 28 from slot 2. CI and ``make
signoff`` run ``tb/run_probes.py`` over all eleven runs.

Mutants and coverage
--------------------

The sign-off run also judges the bench itself, by line and branch coverage of
the RTL and by mutants drawn from it (``--only mutants,coverage``). The
partition configuration runs the same bench and draws its mutants in
``dut.u_part0``.

============= ====== ======== =========== ================
configuration lines  branches mutants     control mutants
============= ====== ======== =========== ================
bar           90 %   90 %     26 of 30    14 of 20
engine        100 %  100 %    28 of 30    18 of 20
partition     100 %  100 %    27 of 30    16 of 20
============= ====== ======== =========== ================

The engine row comes from the eleven runs on the current RTL, and the eco
configuration of the engine gives the same figures. The bar and partition
rows come from the eight runs before R16. The engine figures leave out the
points below, which no input reaches. Each exclusion in the sign-off
configuration carries the same reason.

=============== ======================================== ====================================================
module          points                                   reason
=============== ======================================== ====================================================
``ahb_slave``   hold phase of a configuration write      ``f_busy`` is low whenever the slave can take an
                                                         address phase, because the bridge clears it in the
                                                         cycle of its answer. A configuration write that meets
                                                         a crossing START waits in the START's data phase.
``ahb_slave``   default arm of the phase case            only the six named phase codes are ever loaded
``load_stream`` skid buffer push and pop                 a run leaves pending only with the load disarmed and
                                                         its write path empty, and ARM is refused during a
                                                         run, so no beat arrives while a run is active
``step_ctrl``   saturation of ``t + d``                  at most 65,536 passes of at most 0xFFFF keep ``t +
                                                         d`` at or below 0xFFFF0000
=============== ======================================== ====================================================

Apart from the last engine survivor below, whose reason has not been
established, the mutants that survive change nothing that the engine's ports
can show, with the stimulus that the interface reference allows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no test at the ports catches it
   * - Engine: ready of the configuration hold phase stuck low
     - The hold phase is never entered (see above).
   * - Engine: write clock of position SRAM A inverted
     - Writes land half a cycle early, and no read meets a write to the same
       address.
   * - Engine: partition 3 takes coupling writes as broadcasts
     - The row group updates that it runs during a load are overwritten
       before any pass reads them, and their positions miss the checkpoint
       bank.
   * - Engine: partition 1 loads its initial-pass flag in every cycle but
       the pass start (``st_valid`` inverted as the condition of
       ``pass_initial <= st_initial``)
     - Not established. The mutant is new in the draw of the current RTL,
       and why no run catches it has not been worked out.
   * - Partition: column registers of one MAC slice load in every cycle
     - They also load at the odd row, whose broadcast carries the same
       positions, and the coupling half loaded then is not used.
   * - Partition: stage registers of one MAC slice load in every cycle
     - The extra loads never reach an accumulator.
   * - Partition: the second lane's write flag set during reset
     - It makes one state write after the reset, to a word that the next
       initial pass rewrites before any pass reads it.
   * - Partition: ``up_group`` loaded in every cycle but the return
     - ``up_group`` then changes only while ``up_valid`` is low, when the
       top's input register ignores it.
   * - Partition: reset term of a momentum queue's clock gate lost
     - The queue is loaded before it is read.
   * - Partition: ``dn_valid`` ignored for broadcasts
     - The top drives ``dn_kind`` to 1 whenever it sends no broadcast.
   * - Partition: restore flag loaded while ``st_valid`` is low
     - The top changes ``st_restore`` at the decision, after the ended pass
       has read the flag for the last time and before the next pass reads it.
   * - Partition: bit 7 of spin 15's high byte inverted in the compare with
       +64 that picks the initial low byte
     - The compare is used only in an initial pass, whose positions come
       from the top's initial fill (engine specification, Initial
       positions) and lie between -2 and 1. The mutant differs only at a
       high byte of 0x40, which never arrives.

The last survivor was checked on a copy of the RTL with the mutant applied
by hand. All ten runs of ``signoff run signoff/sbe_partition.toml --only
bench`` pass on it, and a probe added to the copy counted only the high
bytes 0xFE, 0xFF, 0x00 and 0x01 at the partition pins in the initial passes
of every run. The same compare inverted at a high byte of 0x00, which the
fill does give, fails all ten runs (the first at NACC of the short workload
run).

Each of the others needs stimulus that the interface reference rules out,
or shows only in output timing that it leaves free. The ``pass_initial``
survivor is left open.

Partition testbench
~~~~~~~~~~~~~~~~~~~

The wall compare that picks the initial low byte is tested where the top's
fill cannot reach it, on ``sbe_partition`` alone. ``tb/sbe_part_tb.sv``
instantiates the partition with the files of its design description and the
macro models in ``sim/``, and drives its ports as the interface reference
allows (section Partition protocol), in the place of partition 1.
``tests/gen_part_cases.py`` computes the stimulus and every expected return
with the reference model and writes them to ``tests/cases/part_walls.mem``,
one record a line, which the bench reads with ``$readmemh``. The file does
not end in ``.hex`` because ``tests/gen_cases.py --check`` fails on a case
file that it does not write. ``--check`` recomputes the file and fails if it
differs, and ``--notes`` prints the pass patterns and where a missed wall
first shows.

The file holds three runs. A run starts with a core reset of 16 cycles, with
random requests in its middle, then the 1,024 coupling writes and the passes.
The third run has no reset before it, so its initial pass must set the slot
pointers by itself. The decisions are forced, and in the patterns below ``I``
is the initial pass, ``R`` a restore pass and ``a`` and ``x`` a normal pass
that is accepted or rejected.

=== ============================== ========= ================================================ ================
run couplings                      mode      initial high bytes of the row groups             passes
=== ============================== ========= ================================================ ================
0   random, symmetric, density 0.5 ballistic +64 in group 0, -64 in 1, alternating in 2 and 3 ``IxRaxRxRaxRa``
1   random, asymmetric with        discrete  -64 in group 2, +64 in 5, alternating in 6       ``IxRxRaax``
    diagonal, density 0.3
2   random, symmetric, density 0.1 ballistic -64 in group 7, +64 in 5, alternating in 4 and 6 ``IxRaxR``
=== ============================== ========= ================================================ ================

Every spin position of the partition, spin 15 included, starts at both walls
in each run. The other row groups hold ordinary values, one of them -63, 63,
-1, 0, 1, -2, 62 and -62, and in the rest about a quarter of the spins start
at a wall. The model steps all 512 spins, so the other column groups carry
what a top would broadcast, and bank 3 starts from random bytes. The restore
after the first reject of each run reads the initial state, and every pass
that writes slot 2 sends low-byte transfers. The gaps before ``st_valid``,
before the first broadcast and before ``dc_valid`` are 1 to 30 cycles, about
half of them the minimum of one cycle, so most passes start before the
previous pass's row group 7 has returned. Fields without their valid, and
``dn_`` between broadcasts, carry random values (``dn_kind`` is 1 there, as
the top drives it).

The bench compares every transfer (``up_low``, ``up_group`` and ``up_data``)
and every energy term with the model, bit for bit and in order. At the first
difference it prints ``BENCH FAIL`` with the transfer, both values and the
number of transfers and energy terms matched before it, and stops with a
non-zero exit. It also fails on a return with none due, on transfers less
than four cycles apart, on a low-byte transfer that does not lead its
position transfer by exactly four cycles, on row group 7's position transfer
more than 24 cycles after the last broadcast, on a return during reset, on a
missing energy term and on counts that differ from the file's header. The
generator fails unless, for every spin position and both walls, a partition
that takes the centre rule at that wall changes some transfer or energy term
under the same broadcasts.

In every pass the bench requires row group 7's position transfer exactly 23
cycles and the energy term exactly 7 cycles after the pass's last broadcast,
the counts of the engine specification (section Pass loop budget). Both
counts are between the cycles in which the two values are at the pins. The
bench sets its inputs 0.15 ns after the rising edge that starts a cycle, so
a broadcast is at the pins in that cycle, and it reads the partition's
outputs at the falling edge, so it sees each return in the cycle in which
the partition's output registers drive it. Any other count stops the run
with ``BENCH FAIL``. With the expected position count set to 22 in a copy of
the bench, the run stopped at pass 0 with ``pass 0 row group 7 position
transfer 23 cycles after the last broadcast at the pins, the pass loop
budget gives 22``, and with the energy count set to 6 with ``pass 0 energy
term 7 cycles after the last broadcast at the pins, the pass loop budget
gives 6``.

``tb/run_part_bench.py`` copies ``rtl/`` into its work folder (``--work``),
applies ``--patch`` to the copy if one is given, builds the bench with
Verilator (``--binary --timing``, ``--jobs`` threads) and runs it from the
project root. It fails on a missing tool or file, a patch that does not apply
or changes nothing, a failed build, a time-out, a line that it cannot parse
and a last line other than ``BENCH PASS``. With ``--expect-fail`` it passes
only when the bench reports a failure of the design. The mutants are
``tests/cases/mutant_wall_compare.patch`` (spin 15 compares with 0xC0 in
place of +64) and ``tests/cases/mutant_wall_compare_negative.patch`` (spin 15
compares with 0x40 in place of -64).

The current RTL passes. The bench matches 280 transfers, 72 of them low-byte
transfers, and 26 energy terms over 26 passes in 17,124 core cycles. In every
pass row group 7's position transfer came 23 cycles after the last broadcast
and the energy term 7, and in 18 passes row group 7 returned after the next
``st_valid``. A run takes about 10 s with two threads, of which 9 to 10 s is
the build and 0.1 s the simulation.

=============================== ============================================================================
RTL                             first failure
=============================== ============================================================================
spin 15 compares +64 with 0xC0  ``pass 1 row group 0 low-byte transfer data 34edfe7ca658628b4b4b0df223c82ff2,
                                model cbedfe7ca658628b4b4b0df223c82ff2``, after 8 transfers and 1 energy term
spin 15 compares -64 with 0x40  ``pass 0 row group 1 position transfer data c3c2c0c4c4c4c1c5c5c5c3c3c2c6c3c3,
                                model c2c2c0c4c4c4c1c5c5c5c3c3c2c6c3c3``, after 1 transfer
=============================== ============================================================================

Both failures are in byte 15, spin 15 of the row group, and fall where the
generator's notes place them. The first mutant starts spin 15 of row group 0
at 16,512 in place of 16,384, and the initial pass steps it inside the wall,
so its low byte reaches slot 1 and the next pass's low-byte transfer. The
survivor therefore shows at the partition's ports, and only the top's
initial fill keeps it from the engine's ports.

Not covered
-----------

The runs above leave the wall code in CONFIG bits 15:14 at 0, because the
base revision ignores it. The eco revision's run covers it (see Late change
below). Scan is held off, and ``scan_out`` is not judged in functional mode.

Own checks
----------

Scripts of the project check what neither the testbench nor the sign-off
command sees, and each fails with a message when a tool, file or result is
missing.

``scripts/xprop_check.py`` runs the engine RTL in Icarus Verilog with
four-state values, starting from all X, and requires that no control output
is unknown after both resets. It checks ``ahb_hreadyout``, ``ahb_hresp``,
``irq_done`` and ``cpl_ready`` at the engine ports, ``up_valid`` and
``up_energy_valid`` of each partition, and ``dn_valid``, ``st_valid`` and
``dc_valid`` to each partition. The current RTL passes over 1,271 core and
300 fabric cycles after the resets. With the reset of the top's ``dc_valid``
registers removed, the check fails with ``dc_valid`` of all four partitions
unknown for two cycles after the resets.

``scripts/scan_shift.py`` flushes every chain of a stitched netlist. Zeros go
in first, to measure the length and inversion of each chain, then a
pseudo-random pattern of twice the longest chain. The check fails on a
broken, crossed or unknown chain, on a length other than the stitch report's
and on scan flops in no chain. A stitched partition netlist passes with
chains of 655 and 654 flops. With the scan input of one flop in chain 3 tied
low, the check fails on that chain (556 flops measured against 655, the
pattern lost from step 1220) and finds 5,138 of the 5,237 scan flops in
chains.

``scripts/flat_timing.tcl`` times the top flat in OpenSTA. The partition's
final netlist is linked into all four instances, and its parasitics are read
once for each of them (``read_spef -path``) beside the top's. Only the top's
constraints are read, so the partitions' port budgets do not apply and every
path across a partition's edge is timed from register to register. ``make
flat-timing`` runs a session for each mode at the slow and at the fast
corner and writes the reports and a summary to ``build/scripts/flat_timing``.
Each report gives setup and hold slack, the worst paths of each clock, the
worst path across the inputs and across the outputs of each partition, and
the unconstrained endpoints. ``FLAT_LEVEL=sbe_partition`` times the
partition alone in the same way.

Two steps keep the flat reading equal to the top's own run. The mean clock
arrival that the top's budgets count from is taken over the top's own
registers, because flat the partitions' registers and the SRAMs would join
it, while the top's own run reads them as macros. A clock gate pin that the
case analysis holds at 1 is cut from its net, because OpenSTA then passes no
rising edge through the gate and its registers would go untimed. In shift
mode this applies to the ``SE`` pin of every gate.

A session fails on a missing file, a cell without a model, a driver with
loads but without parasitics, an unreadable report and on negative setup or
hold slack. Every session runs, and the rule fails after its summary if any
of them failed. The figures rest on the typical-only SRAM views and are
estimates. The routed top passes all four sessions, with setup +23.1 ps at
SS and hold +1.3 ps at FF, and +4.2 ps of hold on the worst path across a
partition's edge. An earlier top failed hold at FF by 18.9 ps at 338
endpoints, which the session reported with exit 1. With a SPEF of another
design in place of the partition's, the check stops with 40,367 drivers
without parasitics. It also stops on a SPEF with escaped underscores, which
OpenSTA cannot read.

``scripts/clock_ports.tcl`` measures the clock arrival at the registers that
capture an input or drive an output of a level. The port budgets count from
the mean arrival and assume every such register clocked there (Floorplan,
Port budgets). The script reads the level's final database and parasitics at
one corner with the functional constraints (the flow's one set of
parasitics serves every corner), takes each register's arrival as
the budgets do (midway between early and late), and reports for each clock
the least, greatest and mean arrival and the skew, of all registers and of
the port registers. At the top it also gives each partition's registers,
taken to arrive at the arrival at its clock pin plus the middle of the
view's shortest and longest clock path. ``make clock-ports`` runs both levels
at the slow, typical and fast corners and writes to
``build/scripts/clock_ports``.

The script measures and does not judge. Each register's offset from the
mean is already in the slack of its port path, and the sign-off command's
clocks check holds the port registers near the mean arrival. It fails on a
missing input, on parasitics that do not annotate, on a level without port
registers and on a port register without clock arrival. On the routed
partition of 05:03 the port registers spread over 42.7 ps at SS, 31.7 ps at
the typical corner and 24.8 ps at FF. The routed top's ``core_clk`` pin
registers spread over 35.2 ps at SS, and the partitions' registers lie
within 17.7 ps of the top's mean there. With a SPEF of another design the
script stops with 40,367 drivers without parasitics.

``scripts/compare_outline.tcl`` compares the die and core boxes of the eco
top's final database with those of the base top's. It stood in for the
outline item of the sign-off command's frozen check while the eco top
changed no cell and that item could not be judged. Since the eco top is an
edit of the base top, the item itself passes (clean run 6), and the script
still runs beside it. On clean runs 2, 4 and 6 both boxes are unchanged. Given the partition's database in place of the eco top's, the
script fails with both boxes changed, and it stops on a missing database.

``make signoff`` rebuilds both levels in their base variants to GDS and the
partition's views, and then runs the sign-off command on each level and the
own checks on the final results. Every step runs even when one before it
has failed, and the rule fails at the end with the list of failed steps.

Late change
-----------

The eco revision of the partition (engine specification, section Late
change: partially inelastic wall) is tested by the same testbench, built from
the copy that ``make eco-rtl`` patches in ``build/eco/src``. Its sign-off
configurations name the design descriptions in ``eco/``, which list the
copy's files and add the run ``+test=ecowalls +phase_ps=2890 +seed=9``, so
the engine's eco configuration has twelve runs and the partition's eleven.
The runs of the base revision run on the eco revision as well, with the wall
code at 0.

The eco patch of the testbench also changes the ID that the ``resets``
runs expect, after each reset and after a write to ID, from ``0x5BE00001``
to ``0x5BE00002``. The base testbench keeps ``0x5BE00001``.

The run loads each problem once at full rate and makes eight runs of 8
passes with pump 0, DT_INIT 0x8000, DT_MAX 0xFFFF and SEED 0x2545F491, each
against the model's eco revision. After each run CONFIG must read back with
its wall code, and the run fails unless the case file uses all four codes.

=========== ======= ====== ===== ========================= ==================
mode        problem C0     codes clamps at +1 and -1       of them saturated
=========== ======= ====== ===== ========================= ==================
ballistic   2       0x2000 0..3  672 to 828, 671 to 774    212 to 259
discrete    0       0x0800 0..3  445 to 1048, 482 to 1153  37 to 99
=========== ======= ====== ===== ========================= ==================

Clamps are counted where ``y1 >>> 1`` is not zero, so the wall has momentum
to keep. The generator fails if a case does not saturate the momentum at
both walls, has fewer than 100 clamps of unsaturated momentum at either
wall, or gives the base revision's results with a code of 1 to 3. The four
codes of a mode must give four different results. Three faults of the wall
are put into the model, and each must change the results of some case at
every code that it alters:

* a one's complement in place of the negation (codes 1 to 3);
* a shift that rounds toward zero (codes 1 to 3);
* the two code bits swapped (codes 1 and 2).

A single-bit difference in the momentum reaches the ports only through the
8-bit positions, so such faults show in some cases and not in others. The
case file is ``ecowalls.hex``, and ``--notes`` prints the counts of each
case.

After ``make eco-rtl``, ``signoff run signoff/sbe_partition_eco.toml
--only design,bench`` passed all nine runs that it then had. The engine's
eco configuration passes all twelve on the current RTL (Running). The
ecowalls run ends at 84 us of simulated time. The same run fails on the base
RTL at case 1, the first with a code other than 0, and on an eco RTL that
drops the increment of the negation, at case 1 with one position 1 LSB off.

The partition's eco configuration reaches 100 % of lines and branches,
and its mutants give 27 of 30 and 16 of 20, with the survivors listed
above. No mutant of that draw falls in the new logic. Gate-level simulation
and the checks after synthesis have not been run on the eco revision.
