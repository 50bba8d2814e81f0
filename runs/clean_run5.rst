Fifth clean make signoff (clean run 5)
======================================

``make signoff`` from a fresh clone of commit a029b37 (the release commit
``v1.0`` and the record of its CI time), with its build folder empty,
started at 07:43 UTC on 2026-12-25 and ended at 10:48 UTC, 3 h 05 min. No
commit was pulled into the clone during the run. It is the first clean run
in which both levels of the base revision end with SIGNOFF PASS.

Steps
-----

===================== ======= ==================================================================
step                  result  figures
===================== ======= ==================================================================
xprop                 pass    four-state reset check, 1,271 core and 300 fabric cycles
probes                pass    10 runs; decision loop at most 6 registers; 84 restores compared
partition-build       pass    part-clean5: 39,691 cells placed, utilization 62.9 %
partition-signoff     pass    SIGNOFF PASS, 28 passed
scan-partition        pass    5,217 of 5,217 scan flops shifted
partition-eco-build   pass    part-eco-clean5: 224 added, 66 removed, 1 moved; one route round, 0 violations
partition-eco-signoff pass    SIGNOFF PASS, 29 passed; eco_instances 225
scan-partition-eco    pass    5,219 of 5,219 scan flops shifted
engine-build          pass    top-clean5: route_eco.tcl split one leaf and added 65 hold buffers; 0 violations
engine-signoff        pass    SIGNOFF PASS, 29 passed
check-targets         pass    SLVT within 32 % at both levels; ratio 1.103; channels 4.32 um; pins on their edges
scan-engine           pass    25,602 of 25,602 scan flops (both levels' netlists)
flat-timing           pass    setup +8.6 ps at SS; hold +2.9 ps at FF, +4.8 ps across partition edges
clock-ports           pass    core_clk skew 26.0 / 24.6 / 25.8 ps at the top, partition spread 12.9 to 22.0 ps
engine-eco-build      pass    top eco stage: abstracts equal, no cell changed
engine-eco-signoff    open    SIGNOFF OPEN, 29 passed; open only on the frozen outline item, a 'tool:' row
check-targets-eco     pass    as the base
scan-engine-eco       pass    25,610 of 25,610 scan flops
flat-timing-eco       pass    setup +17.8 ps at SS; hold +2.9 ps at FF, +5.1 ps across partition edges
===================== ======= ==================================================================

The Makefile of a029b37 counted a sign-off run by its exit code alone, so
its summary listed engine-eco-signoff as ``pass`` and ended with "19 steps,
failed or not run: none", although that run's verdict was SIGNOFF OPEN.
Commit 5b33977 reports such a step as ``open`` and lists it apart in the
summary line. It also makes a step without a run rule fail, where before it
passed as an empty phony target. Both were seen on stub steps.

Verdicts
--------

::

    SIGNOFF PASS sbe_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbe_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbe_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN sbe_engine-eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The base top passed with its pending list empty::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.043629 hold_slack_ns=0.002915 power_mw=292.56 ...

Every figure of the four sign-off runs equals clean run 4's, apart from
the bench's own run time. The partition databases are the same files
(sha256 bef13c45d473 base, c62f4e523e37 eco). The top's database differs
in its bytes from global route on (4b963818171d here, cb236a2e248d in
clean run 4), while its DEF and netlist equal clean run 4's byte for byte,
and the flow logs differ only in paths and run times. The cause of the
byte difference in the database has not been traced. The hand-off
manifests name the run by the database's sum, so ``handoff.mk`` lists
both.

Top, eco revision
-----------------

As in clean run 4, the top's eco stage changed no cell, so the eco top's
database equals the base's (4b963818171d for both), and
``scripts/compare_outline.tcl`` finds die and core unchanged
(``0 0 290.304 318.6``). Six kept items pass with 0 changes and the outline
item stands open on its 'tool:' row::

    OPEN  frozen       6 of 7 items passed
            fail outline: 1 changes: core (was 0.0 131.76 290.304 186.84, is 0.0 0.0 290.304 318.6) [open: tool: ...]

While the run went on, two more starts were tried with ``--only frozen`` on clean
run 4's databases, in an uncommitted copy of the eco configuration:

================================ =========================== ====================================================
start                            final layout                result
================================ =========================== ====================================================
base top's database (ODB)        eco top's DEF (files.def)   outline fails the other way round: core was
                                                             ``0.0 0.0 290.304 318.6``, is
                                                             ``0.0 131.76 290.304 186.84``; six items pass
base top's DEF                   eco top's DEF (files.def)   refused: "frozen.start is the final layout itself"
================================ =========================== ====================================================

The check reads a core box from the rows of any DEF, and refuses a start
whose content equals the final layout, so no start describes the unchanged
top. With the earlier starts (the base's ODB and a copy of it under
another path, both refused, and the base's DEF against the database), five
pairs of start and final layout have now been tried with signoff 1.6d. The
row stays, with the two new pairs named in it.

Release runs
------------

After the run, commit 5b33977 (the step report and the pending row's new
text) was pulled into the clone, and ``signoff run --release`` was run on
each configuration on the clean run's builds, the four side by side at 3
threads each, from 11:04 to 12:31 UTC::

    SIGNOFF PASS sbe_partition-base: 29 passed (record 18 of 18)
    SIGNOFF PASS sbe_partition-eco: 30 passed (record 19 of 19; frozen 7 of 7, eco_instances 225)
    SIGNOFF PASS sbe_engine-base: 30 passed (record 20 of 20)
    SIGNOFF FAIL sbe_engine-eco (not signed off): 30 passed; failed: frozen (the outline item, on its 'tool:' row)

The eco top's release run fails only the item that its sign-off holds
open, since a release allows no open row.

Eco steps and hand-off
----------------------

Beside the release runs, the hand-off was started in the clone with the commits of
the partition testbench and of the step report pulled in. It began to
synthesize and edit the eco partition again: the eco source folder
depended on the dates of every file in ``tb/``, and the eco steps on the
dates of their scripts, so the new testbench files put the whole eco chain
out of date. The hand-off was stopped before the edit wrote a database (the
eco synthesis had rewritten ``1_synth.v`` with the same content). Commit
0230375 puts the eco steps of both levels behind content stamps, as the
level flows are. On clean run 4's clone, a dry run of ``sbe_partition-eco
sbe_engine-eco`` listed the eco synthesis and every step after it with the
old Makefile, and no flow step with the new one, also after every tracked
file had been touched. A changed ``eco_access_risk.py`` listed the route
rounds and every step after them.

With 0230375 pulled into clean run 5's clone, ``make sbe_engine-eco`` ran
the eco partition's edit and route (one round, 1,760 nets, 8 threads) and
the top's eco stage again, from 12:32 to 13:10 UTC. Both gave the same
databases as the run (sha256 c62f4e523e37 and 4b963818171d). ``make
handoff`` then built the 13 files of each revision and level, with the runs
named from ``HANDOFF_RUNS`` (part-clean5, part-eco-clean5, top-clean5 for
both top revisions), and the three SPEF files of each level differ only in
their date line. ``make handoff-files`` wrote the committed port budgets and
pin orders again from part-clean5 and top-clean5; only their header lines
changed.


CI
--

``.ci/run`` in a fresh clone of 0230375 with an empty HOME passed in
1,005 s (16 min 45 s), beside the release runs of the two top
configurations (3 threads each). The partition testbench and its two
mutants ran in it.
