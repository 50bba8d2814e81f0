Top, clock tree and first route
===============================

The top went from synthesis to a routed and streamed database on the
views of the routed partition (``make sbe_engine-final sbe_engine-gds``,
base variant). Before those views existed, the same flow ran as the dev
variant on temporary views of the partition. The abstract and the three
timing models were written from the partition's placed database for
placement and from its clock-tree database for the tree, each model in a
session of its own with its corner's libraries, parasitics estimated from
placement and the partition's constraints less ``set_driving_cell``. The
dev run was taken through global routing.

=============================== ========== ========== ========== ===========
run and stage                   WNS at SS  TNS at SS  hold at FF routing
=============================== ========== ========== ========== ===========
dev, placement                  +128.0 ps  0          -11.8 ps
dev, clock tree                 +19.5 ps   0          +8.6 ps
dev, global route               +7.2 ps    0          -25.4 ps   0 overflow
base 1, clock tree              +49.5 ps   0          +9.5 ps
base 1, global route            +19.2 ps   0          +11.7 ps   0 overflow
base 1, detailed route          +43.8 ps   0          -18.9 ps   0 markers
base 2, placement               +91.3 ps   0          -11.8 ps
base 2, clock tree              +50.2 ps   0          +15.7 ps
base 2, global route            +36.0 ps   0          +19.7 ps   0 overflow
base 2, final                   +41.8 ps   0          +1.3 ps    0 markers
dev 2, clock tree               +6.2 ps    0          +15.7 ps
dev 2, global route             +18.6 ps   0          +19.8 ps   0 overflow
=============================== ========== ========== ========== ===========

Hold at placement is before the tree. Dev 2 is the dev variant with the
tree hook of base 2 and the clock-leaf step, on the temporary views. The
figures of base 1 after detailed routing come from an extraction of its
filled database outside the flow, because its final report stopped (see
below). Base 2 is the
result: 7,998 hold buffers, no routing markers and no antenna violations,
and a GDS with the partition's GDS merged.

Hold after the tree
-------------------

With the tree plan as first drawn, hold was met at the tree stage of the
dev run and broke at global routing, at 790 endpoints and -0.56 ns in all.
The worst paths ended on the port registers of partitions 1 and 3::

    clkbuf_tap_g_port_1_u_up_gate_u_icg/Y (BUFx4)    43.8 fF  124 ps slew   63.7 ps
    g_port[1].u_up_gate/u_icg/GCLK (ICGx4)                              126.3 ps

The gates of those registers were late against the ungated registers even
from the nearest net, so their taps had moved to the root at the west end
of the spine. Each tap then drove about 200 um of clock wire alone. At FF
those wires took 100 to 160 ps, and global routing made them 30 ps or more
slower than the placement estimate, which moved the registers behind
them and not their neighbours. A gate that stays late is now fed from the
root through a line of ``BUFx12f`` repeaters at most 50 um apart, with its
tap beside the gate. With the repeaters the dev tree drifted by 8 to 12 ps
from placement to global route, evenly across the spine.

Base 1 placed the first repeater of each line 50 um out from the root.
That hung about twenty long branches on the root net (66 fF), and after
detailed routing the first repeater of each line took 74 ps at FF. The
port registers of partition 1 then arrived 90 ps after the load-stream
registers that feed them, and hold fell to -18.9 ps at FF::

    g_port[1].data_held[113]$_DFF_P_/SI   -18.9 ps  (scan hop)
    g_port[1].dn_data_held[2]$_DFF_P_/D   -14.1 ps
    g_port[3].dn_data_held[25]$_DFF_P_/D  -12.5 ps

In base 2 the first repeater stands beside the root, so the root net has
only short branches and each line drives its own wire. Hold is repaired to
a margin of 20 ps at the top, as in the partition, against the 12 ps of
the common settings. That took 7,371 hold buffers at the tree stage
against 4,208, nearly all on scan hops between registers of neighbouring
leaves. Hold still fell by 18 ps from global route to the final stage and
ends at +1.3 ps. The worst paths again end on the port registers of
partition 1, whose clock arrives 67 ps after the launching register::

    u_best_vector/g_candidate[17].signs_held[11] -> g_port[1].dn_data_held[2]/SI   +1.3 ps
    energy[35] -> g_port[1].dn_data_held[126]/SI                                   +2.3 ps
    cpl_data[182] -> u_load_stream/pin_data[182]/D                                 +3.3 ps

``dn_data_held[2]`` has 10 ps of hold time against 5 ps at its
neighbours, because of the slew at its clock pin. Its leaf
(``clkbuf_4_5__f_g_port[1].dn_clk``) drives seven registers spread over
77 um along the pin field of partition 1, and this one is 66 um from it.
The common clock-leaf step now runs in the top's tree hook too. In the
version that ran here it moved a leaf only when its registers lie within
20 um of each other. It found three leaves of the top to move, at the
failed fill-cell step of base 2 and in the tree hook of dev 2, and left
this one alone.

The SRAM clock pins were hung on the nearest leaf of the register tree.
Each pin loads about 25 fF, and the three leaves that carried them came
40 to 80 ps after the mean of the registers (in the dev run 581.7 ps
against 501.4 ps at SS). Each pin now gets a copy of the nearest leaf
buffer, on the same parent net and placed at the pin. With the copies,
base 1 had its latest register at 543.9 ps against a mean of 500.6 ps. The pump SRAM is 90 um from its nearest leaf, and a copy at the
leaf clocked it 70 ps late, so the copy stands at the pin.

Balance against the partitions
------------------------------

The slow view of the routed partition gives a clock tree path of 200.9 ps
to 306.6 ps (means of rise and fall), so the top takes the partition's
registers to arrive 253.7 ps after its clock pin. The temporary views made
from the partition's tree database gave 261.6 ps. After the tree of base 2
the top's registers arrived at 515.4 ps on average at SS and the
partitions' registers at 507.1 to 507.9 ps. At the final stage the top's
mean is 491.5 ps and the partition pins 222.9 to 232.0 ps, which with the
rebuilt partition's 255.7 ps puts the partitions' registers 4 to 13 ps
before the top's.

Final report and fill
---------------------

The final report of base 1 stopped on its own parasitics::

    [ERROR STA-1670] .../6_final.spef line 20795, syntax error
    *20781 clknet_tap_g_port\_0\_u_dn_gate_u_icg

The names of the taps kept the backslashes of the gate names, and an
escaped underscore is not valid SPEF. New cells and nets of the tree now
take names without backslashes.

The fill-cell step of base 2 ran the clock-leaf step of that time, which
had meanwhile lost its own legalization, and stopped on three leaves
that it had left off the site grid (DPL-0033). The steps from fill cells to GDS were then run as the
flow's own steps on the routed database of base 2, without the
clock-leaf step.

Not run or not checked
----------------------

The partition was rebuilt while base 2 ran. Base 2 was synthesized,
placed and balanced on the views of the first routed partition, and its
final report and GDS use the rebuilt partition's views and GDS, whose
abstract is unchanged and whose insertion is 2 ps longer. Its stamps
therefore name the old views, and the next make of the top reruns it from
synthesis. The top's tree hook with the clock-leaf step was run on the
dev variant only, and only through global routing. Sign-off was not run
on the top, and flat timing and the clock-port check are not part of this
record. Timing at both levels rests on the typical-only SRAM views.
