Top database bytes between clean runs 4 and 5
==============================================

Clean runs 4 and 5 built the same commit (a029b37) with 8 threads. Their
top databases differ in bytes (``6_final.odb``, sha256 cb236a2e248d in clean
run 4 and 4b963818171d in clean run 5), while ``6_final.def``, ``6_final.v``,
the global-route guides and every text report are equal.

Every stage database up to ``4_cts.odb`` is the same file in both runs. The
first that differs is ``5_1_grt.odb``, in four places only, all of them pin
access data: the access-point table, the access-point lists of the master
``BUFx4f_ASAP7_75t_L``, the preferred access point of some instance pins and
the pin access index of six instances. The six instances are ``BUFx4f``
buffers that the stage's timing repair added (``wire9396``,
``u_step_ctrl/wire9394`` and others). Their two pin access classes are
numbered 2 and 3 the other way round in the two runs, so the 42 access
points of those classes (ids 15160 to 15201) were created in another order
with the same set of shapes. One pin (``u_ahb_slave/_1697_/A2``) held a
different preferred point after global routing, and clean run 4's file is
36 bytes longer because the access-point table keeps an earlier owner of a
point (12 such entries in clean run 4, 3 in clean run 5).

Detailed routing runs pin access again. In ``6_final.odb`` only the
numbering of 24 ``BUFx4f`` access points (ids 15166 to 15189) and four pin
references to them differ, 414 bytes in all. ``wire9396/A``, for example,
uses the point at (27, 45) in both runs, as id 15184 in clean run 4 and id
15166 in clean run 5.

================================== ==================== ====================
compared                           clean run 4          clean run 5
================================== ==================== ====================
``1_synth.odb`` to ``4_cts.odb``   same bytes           same bytes
``5_1_grt.odb``                    43,624,325 bytes     43,624,289 bytes
``route.guide``, DEF, netlist      same                 same
SPEF, GDS                          date lines only      date lines only
sign-off figures                   same                 same
================================== ==================== ====================

The likely cause is the incremental pin access that follows the repairs at
the end of global routing: it takes the changed instances in an order that
depends on memory addresses and thread timing, and numbers their access
points in that order. Pin access alone, rerun on 2 threads on clean run 4's
``5_1_grt.odb``, gave the same bytes twice, and reading and writing a final
database reproduces its bytes, so the difference is content and not the
file encoding. The installed OpenROAD's source was not read, so the cause
is not proven. The routed wires do not depend on the numbering, and no
sign-off result changed: clean run 4's top was SIGNOFF FAIL only on a
pending row that had nothing left under it.

The SDC files from ``5_1_grt.sdc`` on list the derates of the two SRAM
models in another order, and the fast timing model of the top lists the
``scan_en`` groups of the two clocks in another order, with equal values.
Neither was traced. Not compared: the contents of the stored DRC markers,
and the outputs of the sign-off simulations, which hold their run paths.
