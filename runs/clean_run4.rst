Fourth clean make signoff (clean run 4)
=======================================

``make signoff`` from a fresh clone of commit 39a22cc, with its build folder
empty, started at 02:53 UTC on 2026-12-25 and ended at 06:08 UTC. No commit
was pulled into the clone during the run. Clean run 3, started at 02:08 UTC
from commit 022d60e, was cut by the end of its session after the four-state
reset check and the probes had passed; it decided nothing and is not
recorded further.

Steps
-----

===================== ======= ==================================================================
step                  result  figures
===================== ======= ==================================================================
xprop                 pass    four-state reset check, 1,271 core and 300 fabric cycles
probes                pass    10 runs; decision loop at most 6 registers; 84 restores compared
partition-build       pass    part-clean4: 39,691 cells placed, utilization 62.9 %
partition-signoff     pass    SIGNOFF PASS, 28 passed
scan-partition        pass    5,217 of 5,217 scan flops shifted
partition-eco-build   pass    part-eco-clean4: 224 added, 66 removed, 1 moved; one route round, 0 violations
partition-eco-signoff pass    SIGNOFF PASS, 29 passed; eco_instances 225
scan-partition-eco    pass    5,219 of 5,219 scan flops shifted
engine-build          pass    top-clean4: route_eco.tcl split one leaf and added 65 hold buffers; 0 violations
engine-signoff        fail    27 passed; slack and clocks fail only on their pending rows (below)
check-targets         pass    SLVT within 32 % at both levels; ratio 1.103; channels 4.32 um; pins on their edges
scan-engine           pass    25,602 of 25,602 scan flops (both levels' netlists)
flat-timing           pass    setup +8.6 ps at SS; hold +2.9 ps at FF, +4.8 ps across partition edges
clock-ports           pass    partition core_clk skew 31.0 / 24.0 / 20.8 ps, spread at the top 12.9 to 22.0 ps
engine-eco-build      pass    top eco stage: abstracts equal (431 shapes), no cell changed
engine-eco-signoff    open    SIGNOFF OPEN, 29 passed; open only on the frozen outline item, a 'tool:' row
check-targets-eco     pass    as the base
scan-engine-eco       pass    25,610 of 25,610 scan flops
flat-timing-eco       pass    setup +17.8 ps at SS; hold +2.9 ps at FF, +5.1 ps across partition edges
===================== ======= ==================================================================

Partition, both revisions
-------------------------

The partition's database, timing and sign-off figures equal clean run 2's
(part-clean2), built from the same flow at the same thread count::

    PASS  slack        setup/func/SS +3.95 ps; hold/func/FF +10.6 ps
    PASS  clocks       slew/func/TT 33.3 ps (at most 60)
    PASS  electrical   worst slew 228.1 ps at SS (at most 320)
    PASS  ir           drop/VSS 0.41 % (at most 0.75)
    SIGNOFF PASS sbe_partition-base: 28 passed

The eco stage made the same edit as in clean run 2 (224 cells added, 66
removed, ``place4404`` resized and moved, 3 hold buffers at each wall code
register), and one incremental round routed 1,760 nets (272 touched and
1,488 named by ``flow/sbe_partition/eco_access_risk.py``) to 0 violations,
with no fallback. Sign-off, with the frozen exceptions of f747ea9, passed in
the run itself::

    PASS  frozen       7 of 7
    PASS  slack        setup/func/SS +13.1 ps; hold/func/FF +9.5 ps
    PASS  goals        eco_instances 225 (at most 300)
    SIGNOFF PASS sbe_partition-eco: 29 passed

Top, base revision
------------------

The top's flow ran ``flow/sbe_engine/route_eco.tcl`` after detailed routing
as on top-fix2: ``clknet_leaf_2_core_clk`` split (12 of 24 sinks on
``clknet_leaf_2_core_clk_far``), 65 hold buffers at the 53 endpoints under
3 ps of hold at FF, and one incremental route of 120 touched and 1,123 named
nets, to 0 violations in three iterations. The flow's final report reads
+43.3 ps setup.

Every item of the design passed sign-off. The verdict is FAIL only because
the pending list still carried the rows of clean run 2's two misses, and
sign-off fails a row under which nothing fails::

    FAIL  slack        fail pending/*: nothing fails under the pending row sbe_engine:slack: remove the row
                       setup/func/SS +108.0 ps; output_setup/func/SS +43.6 ps (u_part3/scan_out[0] to scan_out[0])
                       hold/func/FF +2.9 ps, g_port[0].data_held[74] to g_port[1].dn_data_held[21]/SI
    FAIL  clocks       fail pending/*: nothing fails under the pending row sbe_engine:clocks: remove the row
                       slew/func/TT 33.3 ps (at most 60); 0 of 4734 pins over
                       port_skew/func/SS/core_clk 19.6 ps (at most 47.2)
    PASS  electrical   worst slew 260.2 ps at SS (at most 320)
    PASS  ir           drop/VDD 1.94 %, drop/VSS 2.18 % (at most 2.25)
    PASS  power        292.6 mW at TT on the workload run
    PASS  drc, lvs, levels, gatesim, rtl, equiv, mutants, coverage, bench
    SIGNOFF FAIL sbe_engine-base (not signed off): 27 passed; failed: slack, clocks

The two rows and the flat-timing row were removed from ``signoff/pending``
after the run. The sign-off of the committed configuration with the rows
removed is the release run (section Release runs).

Flat timing of both final netlists with their parasitics passes in every
session::

    func_slow   setup +8.6 ps, hold +17.8 ps, setup across partition edges +30.4 ps: PASS
    func_fast   hold +2.9 ps, hold across partition edges +4.8 ps: PASS
    shift_slow  setup +636.2 ps, hold +17.8 ps: PASS
    shift_fast  hold +2.9 ps, hold across partition edges +4.8 ps: PASS

Top, eco revision
-----------------

The top's eco stage found the eco partition's abstract equal to the base's
(431 shapes) and every path to or through a partition pin met with the eco
views, so no cell changed and the eco top's database equals the base's
(sha256 cb236a2e248d for both). ``scripts/compare_outline.tcl`` finds die
and core unchanged (``0 0 290.304 318.6``).

Its sign-off starts frozen from the base's DEF in the copy under
``build/sbe_engine/eco/start``. Six kept items pass with 0 changes; the
outline item takes the DEF's rows as the core and stands open on its
'tool:' row. Every other check passes::

    OPEN  frozen       6 of 7; fail outline: core (was 0.0 131.76 290.304 186.84, is 0.0 0.0 290.304 318.6) [open: tool: ...]
    PASS  slack        output_setup/func/SS +43.0 ps; hold/func/FF +2.9 ps
    PASS  clocks       slew/func/TT 33.3 ps
    PASS  ir           drop/VDD 1.94 %, drop/VSS 2.19 % (at most 2.25)
    PASS  drc, lvs, levels (sbe_partition-eco: SIGNOFF PASS), gatesim, rtl, equiv, mutants, bench
    SIGNOFF OPEN sbe_engine-eco (not signed off): 29 passed; open: frozen

With signoff 1.6d the row was tried again on clean run 2's databases: an ODB start is still
refused when its content equals the final layout ("frozen.start is the
final layout itself"), also as a copy under another path, and the DEF start
still gives the core of the rows alone. The row stays.

Hand-off
--------

``make handoff FLOW_VARIANT=base PARTITION_VARIANT=base`` was run in the
clone after the level builds, with the run names of this run given in
``HANDOFF_RUNS`` (bef13c45d473 part-clean4, c62f4e523e37 part-eco-clean4,
cb236a2e248d top-clean4, the last for both top revisions). It built the 13
files of each revision and level (database, GDS, netlist, LEF abstract,
Liberty and SPEF at slow, typical and fast, the SDC of each mode) and their
manifests, none of them committed. ``make handoff-files`` regenerated the
committed port budgets and pin orders from part-clean4 and top-clean4;
only their header lines changed.

Release runs
------------

After the run, commit daddeaa (this run's record, with the two stale rows
and the flat-timing row taken out of ``signoff/pending``) was pulled into
the clone, and ``signoff run --release`` was run on each configuration on
the clean run's builds, the four side by side at 3 threads each, from 06:08
to 07:19 UTC. The release bars compare the figures with ``runs/signoff.csv``
and allow nothing open::

    SIGNOFF PASS sbe_partition-base: 29 passed (record 18 of 18)
    SIGNOFF PASS sbe_partition-eco: 30 passed (record 19 of 19; frozen 7 of 7, eco_instances 225)
    SIGNOFF PASS sbe_engine-base: 30 passed (record 20 of 20; slack 36 of 36, clocks 16 of 16, drc, lvs, levels)
    SIGNOFF FAIL sbe_engine-eco (not signed off): 30 passed; failed: frozen (the outline item, on its 'tool:' row)

The base top's release run is the whole sign-off of the committed
configuration on clean run 4's top: hold +2.9 ps at FF, setup +43.6 ps at
SS, clock slew 33.3 ps at TT, drop 2.18 % (VSS), 292.6 mW. The eco top's
release run fails only the item that its sign-off holds open, since a
release allows no open row.
