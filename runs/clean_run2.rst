Second clean make signoff (clean run 2)
=======================================

``make signoff`` from a fresh clone of commit a07b450, with its build folder
empty, started at 21:12 UTC on 2026-12-24. Two commits that change only the
eco stages and the pending list were pulled into the clone before the steps
that read them: d5ec204 before the partition's sign-off, and 65efa59 before
the eco partition's first route round. The base revision's flow, RTL and
constraints are those of a07b450 throughout. After the run, the eco
partition's sign-off and the top's eco stage and sign-off were run again by
hand on commits f747ea9 and 62f7f73 (below).

Steps
-----

===================== ======= ==================================================================
step                  result  figures
===================== ======= ==================================================================
xprop                 pass    four-state reset check
probes                pass    decision loop and exact restore probes on RTL
partition-build       pass    part-clean2: 39,691 cells placed, utilization 62.9 %
partition-signoff     pass    SIGNOFF PASS, 28 passed
scan-partition        pass    5,217 of 5,217 scan flops shifted
engine-build          pass    top-clean2: 28,204 cells placed
engine-signoff        fail    27 passed; slack (hold -0.084 ps at FF) and clocks (60.48 ps at TT)
check-targets         pass    SLVT 14.3 % and 13.3 %; ratio 1.103; channels 4.32 um; pins on their edges
scan-engine           pass    25,602 of 25,602 scan flops (both levels' netlists)
flat-timing           fail    setup +8.6 ps at SS; hold -0.8 ps at FF across the edge of partition 3
clock-ports           pass    partition core_clk skew 31.0 / 24.0 / 20.8 ps, spread at the top 12.5 to 21.8 ps
partition-eco-build   pass    part-eco-clean2: 224 added, 66 removed, 1 moved; one route round, 0 violations
scan-partition-eco    pass    5,219 of 5,219 scan flops shifted
partition-eco-signoff fail    frozen: place4404 moved; every other check passes (run again by hand: PASS)
engine-eco-build      fail    the stage stopped on the top's own hold path (-0.1 ps); run again by hand: pass
engine-eco-signoff    not run its inputs failed; run by hand (below)
check-targets-eco     not run its inputs failed; run by hand: pass
scan-engine-eco       not run its inputs failed; run by hand: pass
flat-timing-eco       not run its inputs failed; run by hand: setup +17.8 ps at SS, hold -0.4 ps at FF across an edge
===================== ======= ==================================================================

Partition
---------

Part-clean2 passes sign-off, with the fixes of 6db0f55 (40 % slew margin and
20 ps more hold margin at the registers that capture data ports, after
global route)::

    PASS  slack        setup/func/SS +3.95 ps, u_update/field_select[5] to u_update/g_lane[0].qf[20]
                       hold/func/FF +10.6 ps, core_rst_n to u_seq/rst
    PASS  clocks       slew/func/TT 33.3 ps (at most 60); 0 of 5217 pins over
    PASS  electrical   worst slew 228.1 ps at SS (at most 320)
    PASS  ir           drop/VSS 0.41 % (at most 0.75)
    SIGNOFF PASS sbe_partition-base: 28 passed

The figures equal part-fix1's (setup +3.95 ps, hold +10.6 ps), which was
the same database from global route on at the same thread count.

Top
---

Top-clean2 fails by less than a picosecond on two items::

    FAIL  slack   hold/func/FF: -0.084 ps, u_best_vector/best[414] to
                  u_best_vector/g_candidate[22].signs_held[0]/SI; 1 of 10322 endpoints miss
    FAIL  clocks  slew/func/TT: 60.483 ps (at most 60), u_step_ctrl/pos_read/CLK; 1 of 4734 pins over
    PASS  levels  sbe_partition: SIGNOFF PASS
    SIGNOFF FAIL sbe_engine-base (not signed off): 27 passed; failed: slack, clocks

The hold miss is a scan hop inside the best-vector unit. The flow read it at
+18.6 ps at global route and at -0.1 ps in its own final report, so routing
took the margin. The clock slew miss is the far end of
``clknet_leaf_2_core_clk``, a leaf of 24 registers on one BUFx12f. Setup is
+40.8 ps at SS (``u_part3/scan_out[0]`` to ``scan_out[0]``), data slew at
most 260.3 ps, drop 1.94 % (VDD) and 2.18 % (VSS) against 2.25 %, power
292.6 mW.

Flat timing of both final netlists with their parasitics fails hold at FF
by 0.8 ps on one partition-edge path, which the top reads at +10.7 ps
through the partition's model::

    u_part3/u_update/up_data[38] to g_port[3].data_held[38]   -0.83 ps (flat)
    u_best_vector/g_candidate[22].signs_held[0]/SI            -0.08 ps (flat)

Setup is +8.6 ps at SS, and +27.3 ps across the partition edges.

Fix (not yet through a clean run): a scripted stage on the routed top,
``flow/sbe_engine/route_eco.tcl``, sourced ahead of the filler cells. It
extracts the routed wires, gives the far half of each listed clock leaf a
driver of its own, and adds hold buffers to every endpoint under 3 ps at FF,
with 12 ps more hold margin at the registers that capture partition outputs
(the gap that flat timing showed). New cells are legalized among locked
ones, and only touched nets and nets that the access-point check names
(below) are routed again. Run top-fix1 applies it to top-clean2's routed
database (record in the section Top fix).

Eco partition
-------------

The edit, with the changed registers repaired to 30 ps more setup margin and
the two wall code registers to 30 ps more hold margin (d5ec204), gave 224
cells added, 66 removed and one moved: the setup repair sized up
``place4404``, a buffer of ``field_select[5]``'s load tree, from BUFx3 to
BUFx4f, and the legalizer moved it. Its estimates after the repair were
+37.5 ps (setup) and +15.3 ps (hold) over the touched endpoints.

The route rounds of clean run 1 stopped with DRT-1231 in the second
search-and-repair iteration, each on a scan input of a MAC slice register.
The scan flop's SI pin has a Metal2 shape, and the base's wire joins it
72 nm from the pin's access point (``g_slice[5].u_mac/half_sum[0][12]``:
access point at x = 44.937 um, wire end at x = 45.009 um). Global-routing
cells are 0.57 um wide here and the router cuts its workers on them, so
when a cell line falls between the two, the worker holds the pin but none
of its access points. ``flow/sbe_partition/eco_access_risk.py`` finds every
net whose wire joins a pin's upper shape in another cell than the pin's
access point (1,488 of 39,421 routed nets here, and on clean run 1's edit
1,340 nets that include the three named in its rounds), and the round
destroys their wires with the touched nets'. The script fails on a
database without a routing grid (tried on a placed database).

One round then routed 1,760 nets (272 touched, 1,488 named by the check) to
0 violations in 35 minutes at 6 threads, with no fallback. Sign-off's frozen
check failed only on the moved buffer, which was not yet excepted; with it
excepted (f747ea9) the sign-off run again by hand passed::

    PASS  frozen   7 of 7 (placement kept, 66 removed cells, place4404 and 2 clock sinks excepted)
    PASS  slack    setup/func/SS +13.1 ps; hold/func/FF +9.5 ps
    PASS  goals    eco_instances 225 (at most 300), die 18,532 um2
    SIGNOFF PASS sbe_partition-eco: 29 passed

Sign-off counts 1,501 nets rerouted. The eco revision's scan shift passes
(5,219 flops).

Eco top
-------

The top's eco stage first stopped because it required every path of the
top to meet timing with the eco views, and the top's own scan hop in
``u_best_vector`` reads -0.1 ps in the flow's two-corner timing, as it does
with the base views. From 62f7f73 the stage decides on the wall code pins
and on every path to or through a partition pin, the paths that the views
time. Run again by hand on the clean run's databases: the abstracts match
in 431 shapes, the wall code pins have at least +415.4 ps setup and
+132.3 ps hold, paths to the partition pins +27.5 ps hold and through them
+10.7 ps hold and +42.1 ps setup, so no cell changed. The eco top's
database equals the base's byte for byte, and its die and core equal the
start's (``scripts/compare_outline.tcl``).

Its sign-off, run by hand, starts frozen from the base's DEF. Six kept items
pass; the outline item reads the DEF's rows as the core and stands open as
a 'tool:' row. The top's two misses carry over unchanged, and structure
failed because the eco configuration lacked the base's listing of
``ahb_htrans[0]`` as an unread input (added to ``signoff/sbe_engine_eco.toml``)::

    OPEN  frozen     fail outline: core (was 0.0 131.76 290.304 186.84, is 0.0 0.0 290.304 318.6) [open: tool: ...]
    FAIL  structure  unread_input: ahb_htrans[0] not listed under [[allow]]
    FAIL  slack      hold/func/FF -0.084 ps (the base's scan input)
    FAIL  clocks     slew/func/TT 60.483 ps (the base's leaf)

With the listing added, ``--only structure`` passes (7 of 7).

Flat timing of the eco top with the eco partition: setup +17.8 ps at SS,
hold -0.4 ps at FF on a partition-edge path and -0.08 ps on the base's scan
input.

Not done in this run
--------------------

The hand-off views (``make handoff``) were not built from this run.

Top fix
-------

``flow/sbe_engine/route_eco.tcl`` runs in the flow's filler step on the
routed top (``PRE_FILLCELL_TCL``), and the make rules now keep detailed
routing (``5_2_route``) apart from that step, so a change to the stage
reruns it alone. It was tried on a copy of top-clean2's build
(``FLOW_VARIANT=fix``), from its routed database.

The first attempt timed the routed wires with an extraction in the same
session. The router then read 815,003 violations in its first iteration and
crashed after ``checkConnectivity break`` on many nets: the extraction
reorders the database's wires. The stage now extracts in a session of its
own and reads the SPEF.

Run top-fix1 split ``clknet_leaf_2_core_clk`` (12 of its 24 sinks on a
second BUFx12f) and added 21 hold buffers, with 12 ps more hold margin at
the partition-edge capture registers. One round routed 43 touched nets and
1,130 nets that the access-point check named, to 0 violations in four
iterations. Sign-off on it, with the checks that the stage decides
(``--only slack,clocks,electrical,routing,equiv``)::

    PASS  slack        setup/func/SS +40.97 ps; hold/func/FF +2.9 ps, g_port[0].data_held[74] to g_port[1].dn_data_held[21]/SI
    PASS  clocks       slew/func/TT 33.2 ps (at most 60); 0 of 4734 pins over
    PASS  electrical   worst slew 238.2 ps at FF
    PASS  routing      6 of 6
    PASS  equiv        6 of 6

Flat timing still missed hold at FF by 0.7 ps on
``g_port[3].data_held[38]``, which the stage had not buffered: in its own
session, which times the partition through its model with both corners
loaded, that path read +24.8 ps at FF, where sign-off read +10.4 ps and
flat timing -0.7 ps. The partition-edge margin is therefore 27 ps (run
top-fix2).

Run top-fix2 repeated the stage with the 27 ps margin: the same leaf split
and 65 hold buffers at 53 endpoints (19 scan inputs, 28 partition-edge
captures of ``up_data`` and 6 other data inputs in the position store), 66
cells added and none moved. One round
routed 120 touched and 1,123 named nets to 0 violations in four
iterations. The flow's final report reads +43.3 ps setup and +2.7 ps hold.
Flat timing of top-fix2 with part-clean2 passes in both modes::

    func_slow   setup +8.6 ps, hold +17.8 ps, setup across partition edges +30.4 ps: PASS
    func_fast   hold +2.9 ps, hold across partition edges +4.8 ps: PASS
    shift_slow  setup +636.2 ps, hold +17.8 ps: PASS
    shift_fast  hold +2.9 ps, hold across partition edges +4.8 ps: PASS

The whole sign-off was then run on top-fix2, with a copy of the top's
configuration (not committed) that names the fix variant's files and
part-clean2's views, under the name ``sbe_engine-fixtest``::

    PASS  slack        setup/func/SS +43.6 ps (u_part3/scan_out[0] to scan_out[0]); hold/func/FF +2.9 ps
    PASS  clocks       slew/func/TT 33.3 ps (at most 60); 0 of 4734 pins over
    PASS  electrical   worst slew 234.1 ps at TT
    PASS  ir           drop/VDD 1.94 %, drop/VSS 2.18 % (at most 2.25)
    PASS  drc          3 of 3
    PASS  lvs          7 of 7
    PASS  levels       sbe_partition: SIGNOFF PASS
    ERROR record       runs/signoff.csv has no row for sbe_engine-fixtest
    SIGNOFF FAIL sbe_engine-fixtest (not signed off): 29 passed; failed: record

Every check of the design passes. The record check fails because the copy's
name has no recorded figures, which a run of the committed configuration
does not meet. This is a judgement of a copy on a hand-made variant, not a
sign-off; the stage still has to pass in a clean ``make signoff``.
