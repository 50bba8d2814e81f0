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
dev run was taken through global routing only.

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
base 2, final                   FINAL_WNS  0          FINAL_HOLD FINAL_DRC
=============================== ========== ========== ========== ===========

Hold at placement is before the tree and counts for nothing. The figures
of base 1 after detailed routing come from an extraction of its filled
database outside the flow, because its final report stopped (see below).

Hold after the tree
-------------------

With the tree plan as drawn, hold was met at the tree stage of the dev run
and broke at global routing, at 790 endpoints and -0.56 ns in all. The
worst paths ended on the port registers of partitions 1 and 3::

    clkbuf_tap_g_port_1_u_up_gate_u_icg/Y (BUFx4)    43.8 fF  124 ps slew   63.7 ps
    g_port[1].u_up_gate/u_icg/GCLK (ICGx4)                              126.3 ps

The gates of those registers were late against the ungated registers even
from the nearest net, so their taps had moved to the root at the west end
of the spine. Each tap then drove about 200 um of clock wire alone. At FF
those wires took 100 to 160 ps, and global routing made them 30 ps or more
slower than the placement estimate, which moved the registers behind
them, not their neighbours. A gate that stays late is now fed from the
root through a line of ``BUFx12f`` repeaters at most 50 um apart, with its
tap beside the gate. With the repeaters the dev tree drifted by 8 to 12 ps
from placement to global route, evenly across the spine.

The first base run placed the first repeater 50 um out from the root. That
hung about twenty long branches on the root net (66 fF), and after detailed
routing the first repeater of each line took 74 ps at FF. The port
registers of partition 1 then arrived 90 ps after the load-stream
registers that feed them, and hold fell to -18.9 ps at FF::

    g_port[1].data_held[113]$_DFF_P_/SI   -18.9 ps  (scan hop)
    g_port[1].dn_data_held[2]$_DFF_P_/D   -14.1 ps
    g_port[3].dn_data_held[25]$_DFF_P_/D  -12.5 ps

The first repeater now stands beside the root, so the root net has only
short branches and each line drives its own wire. Hold is repaired to a
margin of 20 ps at the top, as in the partition, against the 12 ps of the
common settings. That took 7,371 hold buffers at the tree stage against
4,208, nearly all on scan hops between registers of neighbouring leaves.

The SRAM clock pins were hung on the nearest leaf of the register tree.
Each pin loads about 25 fF, and the three leaves that carried them came
40 to 80 ps after the mean of the registers (581.7 ps against 501.4 ps at
SS). Each pin now gets a copy of the nearest leaf buffer, on the same
parent net and placed at the pin, which brought the latest register to
543.9 ps. The pump SRAM is 90 um from its nearest leaf, and a copy at the
leaf clocked it 70 ps late, so the copy stands at the pin.

Balance against the partitions
------------------------------

The routed partition's slow view gives a clock tree path of 200.9 ps to
306.6 ps (means of rise and fall), so the top takes its registers to
arrive 253.7 ps after the partition's clock pin. The temporary views from
the partition's tree database gave 261.6 ps. After the tree of base 2
the top's registers arrived at 515.4 ps on average at SS and the
partitions' registers at 507.1 to 507.9 ps. At global route the top's mean
was 539.9 ps and the partition pins 274.9 to 283.9 ps, which puts the
partitions' registers 10 to 2 ps before the top's.

Final report
------------

The final report of base 1 stopped on its own parasitics::

    [ERROR STA-1670] .../6_final.spef line 20795, syntax error
    *20781 clknet_tap_g_port\_0\_u_dn_gate_u_icg

The names of the taps kept the backslashes of the gate names, and an
escaped underscore is not valid SPEF. New cells and nets of the tree now
take names without backslashes.

Not run or not checked
----------------------

The dev run was not taken past global routing once the routed partition's
views existed. Sign-off, flat timing and the clock-port check were not run
on the top. The partition was being rebuilt by another run while base 2
ran, so base 2 rests on the views and the GDS that the partition had at
02:39. Timing at both levels rests on the typical-only SRAM views.
