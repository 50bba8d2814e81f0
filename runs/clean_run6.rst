Sixth clean make signoff (clean run 6)
======================================

``make signoff`` from a fresh clone of commit 2985b3e (the eco revision's
ID value and the top's eco edit), with its build folder empty, started at
18:10 UTC on 2026-12-25 and ended at 21:15 UTC, 3 h 05 min. No commit was
pulled into the clone during the run. It is the first clean run in which
all four configurations end with SIGNOFF PASS, with ``signoff/pending``
empty.

Steps
-----

===================== ======= ==================================================================
step                  result  figures
===================== ======= ==================================================================
xprop                 pass    four-state reset check, 1,271 core and 300 fabric cycles
probes                pass    10 runs; decision loop at most 6 registers; 84 restores compared
partition-build       pass    part-clean6: 39,691 cells placed, utilization 62.9 %
partition-signoff     pass    SIGNOFF PASS, 28 passed
scan-partition        pass    5,217 of 5,217 scan flops shifted
partition-eco-build   pass    part-eco-clean6: 224 added, 66 removed, 1 moved; one route round
partition-eco-signoff pass    SIGNOFF PASS, 29 passed; eco_instances 225, nets_rerouted 1,501
scan-partition-eco    pass    5,219 of 5,219 scan flops shifted
engine-build          pass    top-clean6: 0 violations
engine-signoff        pass    SIGNOFF PASS, 29 passed
check-targets         pass    SLVT 13.3 % at the top; ratio 1.103; channels 4.32 um; pins on their edges
scan-engine           pass    25,602 of 25,602 scan flops (both levels' netlists)
flat-timing           pass    setup +8.6 ps at SS; hold +2.9 ps at FF, +4.8 ps across partition edges
clock-ports           pass    core_clk skew 26.0 / 24.6 / 25.8 ps at the top, partition spread 12.9 to 22.0 ps
engine-eco-build      pass    top-eco-clean6: 2 registers changed, 54 added, 36 removed, 0 moved; one route round
engine-eco-signoff    pass    SIGNOFF PASS, 30 passed; nets_rerouted 638
check-targets-eco     pass    as the base
scan-engine-eco       pass    25,610 of 25,610 scan flops
flat-timing-eco       pass    setup +17.8 ps at SS; hold +3.2 ps at FF, +5.1 ps across partition edges
===================== ======= ==================================================================

::

    sign-off: 19 steps, failed or not run: none, open: none (logs in build/signoff/steps)

Verdicts
--------

::

    SIGNOFF PASS sbe_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbe_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbe_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sbe_engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of both partition revisions and of the base top equal clean run
5's, so ``runs/signoff.csv`` changed only in the eco top's rows. The
partition databases are the same files as clean run 2's (sha256
275831935c94 base, 7cbad713413e eco) and the base top's the same file as
clean run 4's (cb236a2e248d). Clean run 5 had given other bytes for the
same DEF and netlist, as traced in ``runs/top_database_bytes.rst``.

Top, eco revision
-----------------

The eco stage found the same two changed registers and wrote the same patch
as the development run (``runs/sbe_engine_eco.rst``), byte for byte, on a
base top whose DEF equals clean run 5's. One route round rerouted the 175
touched and 1,120 access-risk nets with no violation. The frozen check
starts from the base top's database and passes all seven items, the
outline included, with the 36 removed cells under ``except``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  levels       1 of 1 items passed
    figures: ... power_mw=292.62 setup_slack_ns=0.043024 hold_slack_ns=0.003176 ...

Equivalence proves 4,734 register next states and 36 outputs against the
patched top's synthesized netlist, and 4,738 and 36 against the patched
RTL. With the eco partition's sign-off run in the same build, the levels
and record checks that failed in the development run pass.

Worst paths
-----------

Setup at SS and hold at FF in the functional mode, from the sign-off runs'
timing reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``).

========================= ===== ============================================== ============================================ =========
level                     check start                                          end                                          slack
========================= ===== ============================================== ============================================ =========
``sbe_partition`` base    setup ``u_update/field_select[5]``                   ``u_update/g_lane[0].qf[20]``                +3.9 ps
``sbe_partition`` base    hold  ``core_rst_n`` (port)                          ``u_seq/rst``                                +10.6 ps
``sbe_partition`` eco     setup ``u_update/field_select[6]``                   ``u_update/g_lane[0].qf[20]``                +13.1 ps
``sbe_partition`` eco     hold  ``core_rst_n`` (port)                          ``u_seq/rst``                                +9.5 ps
``sbe_engine`` base       setup ``u_part3`` (``scan_out[0]``)                  ``scan_out[0]`` (port)                       +43.6 ps
``sbe_engine`` base       hold  ``g_port[0].data_held[74]``                    ``g_port[1].dn_data_held[21]/SI``            +2.9 ps
``sbe_engine`` eco        setup ``u_part3`` (``scan_out[0]``)                  ``scan_out[0]`` (port)                       +43.0 ps
``sbe_engine`` eco        hold  ``g_port[0].data_held[74]``                    ``g_port[1].dn_data_held[21]/SI``            +3.2 ps
========================= ===== ============================================== ============================================ =========

The partition's setup path is the ``Q`` multiplier's select into a lane's
product register. The clock reaches the launching register at 323 ps, and
its select fans out through two buffers (``place4405``, ``place4404``) to
an ``OA22``, an ``AND4`` and a buffer of fanout 18, then through a ``MAJ``
and six ``XOR``/``XNOR`` stages of the partial product to ``D`` at 1,159 ps,
against a capture clock of 1,207 ps less 25 ps of uncertainty and 19 ps of
setup::

    0.3232 ^ u_update/field_select[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.5242 ^ place4404/Y (BUFx3_ASAP7_75t_L)
    0.7820 ^ u_update/place3298/Y (BUFx3_ASAP7_75t_L)
    0.8911 v u_update/_23559_/Y (MAJx2_ASAP7_75t_R)
    1.1594 v u_update/g_lane[0].qf[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.1634   data required time
    0.0039   slack (MET)

The partition's hold path is the core reset from its port through one hold
buffer, the input buffer and an inverter to the reset register, 216 ps
against 205 ps required.

The top's setup path leaves partition 3 at its ``scan_out[0]`` pin 516 ps
after the clock reaches the partition (the partition model's arc), then
crosses the spine through three buffers to the top's ``scan_out[0]`` at
933 ps. The port's output budget counts from the reference register of the
top's constraints (``u_load_stream/skid_data[1][143]``, clock at 1,421 ps),
less 420 ps::

    0.2005 ^ u_part3/core_clk (sbe_partition)
    0.7160 v u_part3/scan_out[0] (sbe_partition)
    0.9318 v wire974/Y (BUFx16f_ASAP7_75t_SL)
    0.9325 v scan_out[0] (out)
   -0.4200    0.9762   output external delay
    0.0436   slack (MET)

The top's hold path is a scan hop between port registers of two
partitions, from ``g_port[0].data_held[74]`` through hold buffer
``hold4915`` to the ``SI`` pin of ``g_port[1].dn_data_held[21]``, 304 ps
against 301 ps required, the two clock gates' branches 53 ps apart. In the
eco top the same paths hold +43.0 ps and +3.2 ps. The edited read data
select is not among the worst paths. Its worst setup path runs from the
bridge's answer register ``u_cdc_bridge/f_rdata[1]`` through five of the
new cells to ``ahb_hrdata[1]``, a crossing from the core clock to the
fabric clock under its maximum delay of 0.943 ns, with 588 ps to spare.

Release runs
------------

After the run, ``signoff run --release`` ran on each configuration on the
clean run's builds, from the clone at 2985b3e, at 3 threads each and two to
four side by side, from 20:41 to 22:25 UTC::

    SIGNOFF PASS sbe_partition-base: 29 passed (record 18 of 18)
    SIGNOFF PASS sbe_partition-eco: 30 passed (record 19 of 19)
    SIGNOFF PASS sbe_engine-base: 30 passed (record 20 of 20)
    SIGNOFF PASS sbe_engine-eco: 31 passed (record 20 of 20; frozen 7 of 7)

The engine's eco release run compared its figures with the
``runs/signoff.csv`` that the clean run had written.

Hand-off
--------

With commits 1f626a3 (the hand-off constraints and the run names of
clean run 6) pulled into the clone, ``make -j 2 handoff FLOW_VARIANT=base
PARTITION_VARIANT=base HANDOFF_THREADS=2`` ran from 21:21 to about 21:40
UTC. No flow step ran again. The manifests name part-clean6,
part-eco-clean6, top-clean6 and top-eco-clean6. Each level, revision, mode
and corner got its constraints file, with no ``source`` line and no path
under ``/opt``, and the reading check in plain ``sta`` passed on all 24.
Its 48 worst slacks equal sign-off's figures for the same database, mode
and corner to the five digits that sign-off prints (largest difference
0.05 ps, in the partition's shift setup at 3.67 ns)::

    sbe_engine,eco,func,slow,setup,0.043024
    sbe_engine,eco,func,fast,hold,0.003176
    sbe_partition,base,func,slow,setup,0.003950
    sbe_partition,base,func,fast,hold,0.010632

``make handoff-files`` then wrote the port budgets and pin orders again
from clean run 6's base databases, with only their header lines changed.
