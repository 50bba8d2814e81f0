Eco revision of the top as an edit of the routed base top
=========================================================

Until clean run 5 the eco top was the routed base top timed with the eco
partition's views. No cell changed, so its database equalled the base's
byte for byte, and the outline item of sign-off's frozen check refused every
start that was the final layout itself (a 'tool:' row). The eco revision
now also carries a revision value that software can read: ID bits 7:0 are
``0x02`` (``0x5BE00002``), a patch in ``eco/`` on ``rtl/ahb_slave.sv``. The
top's eco stage makes that change on the routed base top.

Stage
-----

The stage starts from a summed copy of the base top's results, as the
partition's does, and runs these steps (``make sbe_engine-eco``):

1. The patched top is synthesized with the top's own settings.
2. ``flow/sbe_engine/eco_blif.tcl`` writes the routed top's netlist and the
   new one as flat BLIF.
3. ``flow/sbe_engine/eco_match.py`` simulates both with 16,384 patterns, in
   which each bus is random, zero, all ones, sparse, dense or a small
   number, and lists the registers whose next state differs. It fails
   unless they are exactly the expected ones (``TOP_ECO_REGISTERS``). It
   then rebuilds the new input logic of each changed register from the new
   netlist, down to nets that the routed top already has. A net is taken
   only when it agrees with the new net on every value of their joint
   support of at most 22 variables, so every match is proved and the
   patched next state equals the new netlist's. Buffers of the new netlist
   are passed through.
4. ``flow/sbe_engine/eco.tcl`` adds the listed cells, rewires the two
   registers, removes the cells left without loads, places the new cells
   next to their neighbours and legalizes them alone, and reroutes the
   touched nets in the partition's route rounds.

The matching fails on a wrong register list, and on the base netlist given
as the new one:

::

    eco_match: changed registers ['u_ahb_slave/ahb_hrdata[0]', 'u_ahb_slave/ahb_hrdata[1]'], expected ['u_ahb_slave/ahb_hrdata[0]']
    eco_match: changed registers [], expected ['u_ahb_slave/ahb_hrdata[0]', 'u_ahb_slave/ahb_hrdata[1]']

The first trial took a match on equal signatures alone, with 4,096 patterns
and buses that were only random, zero, all ones or small in bits 2:0. It
gave 10 cells with seed 1 and 5 with seed 2, so some nets of the address
decode had been taken for others. With the wider pattern forms the counts
still varied with the seed (43 to 46), and with every match proved on its
support both seeds give the same 54 cells.

Development run (top-eco1)
--------------------------

The stage ran on clean run 5's routed tops in the development build.

=============================== ============================================
step                            result
=============================== ============================================
registers compared              4,770, of which 2 changed (``ahb_hrdata[1:0]``)
registers the routed top lacks  36 (``u_cdc_bridge`` address bits 1:0 and write data 31:16, absent from the routed netlist), none in the cone
cells                           54 added, 36 removed, 0 moved, 0 resized
touched endpoints, placed       setup +595.0 ps at SS, hold +36.3 ps at FF, no hold buffer
route                           one round, 175 touched and 1,120 access-risk nets, 0 violations, 24 min with 8 threads
=============================== ============================================

Both registers take new select logic. In the first trial, whose matches
rested on signatures alone, ``ahb_hrdata[1]`` had been given an existing
net of the routed top, a match that the proof later refused.

The sign-off run of that database (``signoff run
signoff/sbe_engine_eco.toml``, 4 threads) passed 29 checks. Its frozen check
starts from the base top's database and passed all seven items:

::

    PASS  frozen       7 of 7 items passed, 75 s
            note: placement: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 672 s
    PASS  rtl          6 of 6 items passed, 1547 s

with cells_added 54, cells_removed 36, cells_moved 0 and nets_rerouted 638.
Setup at SS was +43.0 ps and hold at FF +3.2 ps. It failed two checks that
belong to the development build, not to the design: levels, because that
build's eco partition GDS had no sign-off run of its own in the same build,
and record, whose power figure (29.1 mW against 292.6 mW recorded) then
lacked the partitions' power. Clean run 6 runs the partition's sign-off
first, as ``make signoff`` orders it.
