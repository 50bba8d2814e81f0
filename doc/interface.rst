Interface reference
===================

This chapter gives what is seen at the ports and registers of ``sbe_engine``
and of its partition, ``sbe_partition``. Cycle numbers count edges of the
named clock. The algorithm and number formats are those of the engine
specification.

Engine ports
------------

=================== ===== ====== ========== ==================================================
port                dir   width  clock      function
=================== ===== ====== ========== ==================================================
``core_clk``        in    1                 core clock, 1.06 GHz
``core_rst_n``      in    1      async      core reset, active low
``fab_clk``         in    1                 fabric clock, 250 MHz, asynchronous to the core
``fab_rst_n``       in    1      async      fabric reset, active low
``ahb_hsel``        in    1      fab_clk    AHB-Lite slave select
``ahb_haddr``       in    12     fab_clk    byte address within the engine
``ahb_htrans``      in    2      fab_clk    transfer type
``ahb_hwrite``      in    1      fab_clk    write
``ahb_hsize``       in    3      fab_clk    transfer size, word (2) only
``ahb_hwdata``      in    32     fab_clk    write data
``ahb_hready``      in    1      fab_clk    previous transfer finished on the bus
``ahb_hreadyout``   out   1      fab_clk    this slave's ready
``ahb_hresp``       out   1      fab_clk    0 OKAY, 1 ERROR
``ahb_hrdata``      out   32     fab_clk    read data
``cpl_valid``       in    1      core_clk   coupling beat valid
``cpl_data``        in    256    core_clk   coupling beat
``cpl_ready``       out   1      core_clk   beat accepted when high with ``cpl_valid``
``irq_done``        out   1      fab_clk    done interrupt, level
``scan_en``         in    1                 scan shift enable
``scan_mode``       in    1                 scan test mode
``scan_in``         in    16                scan chain inputs
``scan_out``        out   16                scan chain outputs
=================== ===== ====== ========== ==================================================

All outputs come from registers next to the pins. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the partitions' chains, chain ``i`` running through
partitions 0 to 3 in that order. Chains 8 to 13 are the top's ``core_clk``
chains and 14 and 15 its ``fab_clk`` chains. In functional mode ``scan_en``
and ``scan_mode`` are 0.

Partition ports
---------------

Every partition port is registered on both sides of the boundary. The top
drives each partition's inputs from registers of its own, so ``dn_valid``,
``dn_self`` and the rest differ between partitions.

=================== ===== ====== ===========================================================
port                dir   width  function
=================== ===== ====== ===========================================================
``core_clk``        in    1      core clock
``core_rst_n``      in    1      the top's synchronized core reset, registered again inside
``dn_valid``        in    1      broadcast or coupling write valid
``dn_kind``         in    1      0 broadcast, 1 coupling write
``dn_addr``         in    10     broadcast: ``64 * g + 2 * c + r``; write: write index
``dn_data``         in    128    16 position bytes (byte ``j`` at bits ``8j+7:8j``), or two coupling words
``dn_self``         in    1      the broadcast column group holds this partition's row group
``st_valid``        in    1      pass start
``st_initial``      in    1      the pass is an initial pass
``st_restore``      in    1      the pass is a restore pass (not read, see below)
``st_p``            in    16     coefficient ``P``
``st_q``            in    16     coefficient ``Q``
``st_r``            in    16     coefficient ``R``
``dc_valid``        in    1      decision on the pass
``dc_accept``       in    1      the decision accepts
``cfg_word``        in    16     bit 0 discrete mode, bits 15:14 wall code, others reserved
``up_valid``        out   1      transfer valid
``up_low``          out   1      0 position transfer, 1 low-byte transfer
``up_group``        out   3      row group of the transfer
``up_data``         out   128    16 new positions of the row group, or their low bytes
``up_energy_valid`` out   1      energy term valid
``up_energy``       out   18     energy term of the pass
``scan_en``         in    1      scan shift enable
``scan_mode``       in    1      scan test mode
``scan_in``         in    8      scan chain inputs
``scan_out``        out   8      scan chain outputs
=================== ===== ====== ===========================================================

Partition protocol
~~~~~~~~~~~~~~~~~~

A partition is idle or in a pass. While idle it takes coupling writes
(``dn_kind = 1``). Write index ``k`` writes ``dn_data[63:0]`` to coupling SRAM
``2 * k[9:8]`` and ``dn_data[127:64]`` to SRAM ``2 * k[9:8] + 1``, both at word
``k[7:0]``. Writes may come in consecutive cycles.

A pass starts with ``st_valid`` for one cycle, carrying the kind and the
coefficients, at least one cycle before the pass's first broadcast. The partition
does not read ``st_restore``. Its slot pointers move on the decision
(``dc_accept``) received since the last pass start, and a reject always
makes the next pass a restore pass, so the flag carries nothing new. The 512
broadcasts follow in consecutive cycles, row group ``g`` major, column group
``c`` next and row half ``r`` minor, with ``dn_addr = 64 * g + 2 * c + r``.
The even broadcast of a column group (``r = 0``) carries the broadcast
positions of the current bank, the odd one (``r = 1``) the low bytes of
position bank 3 for the same 16 spins, in the same byte layout. ``dn_self``
is 1 in the two cycles where ``c = 8 * q + g`` for partition ``q``. Every pass
takes the high bytes of the row group's positions from the even broadcast of
that column group, and a pass that reads slot 2 takes their low bytes from
the odd one. ``cfg_word`` holds still from the run's first ``st_valid`` to
``done``.

For each row group the partition sends a position transfer, ``up_valid`` for
one cycle with ``up_low = 0``, ``up_group`` and the 16 new positions, in row
group order. A pass that writes slot 2 sends a low-byte transfer
(``up_low = 1``) with the 16 low bytes ``x2[7:0]`` of the row group four
cycles ahead of its position transfer. A partition's transfers are at least
four cycles apart, and the position transfer is the last of each row group.
Once per pass the partition sends ``up_energy_valid`` for one cycle with the
energy term. The order of the energy against row group 7's transfers is free.
Row group 7's position transfer leaves within 24 cycles of the pass's last
broadcast at the partition's pins.

``dc_valid`` comes once per pass, after the pass's energy term and at least
one cycle before the next ``st_valid``. The decision moves the slot pointers
at the next ``st_valid``. The pointers and the state word are given in the
engine specification, section State memory. Row group 7's state writes and
transfers of the ended pass still use the pointers fixed at its start.

While its registered reset is active a partition ignores ``dn_``, ``st_`` and
``dc_`` and sends nothing on ``up_``. The initial pass sets the slot pointers
whatever they held before.

Coupling load stream
--------------------

A load is armed by writing ``CTRL.ARM``, which clears the beat counter.
``cpl_ready`` is high while a load is armed, fewer than 2,048 beats have been
taken and the core is not in reset. It comes from a register
gated by the synchronized core reset, so it falls in the cycle in which the
reset acts. A beat is taken in a cycle in which ``cpl_valid`` and
``cpl_ready`` are both high, and a skid buffer of two beats absorbs the
registered ready.

============ ================ =================== ===========================
beats        low 128 bits to  high 128 bits to    write index
============ ================ =================== ===========================
0 to 1023    partition 0      partition 1         beat number
1024 to 2047 partition 2      partition 3         beat number - 1024
============ ================ =================== ===========================

After the 2,048th beat the load is finished (``STATUS.LOADED``), the load is
disarmed and ``cpl_ready`` stays low until the next arm. A core reset
disarms a load, so a source must re-arm and send the matrix again from beat
0. Arming while a run is going gets ERROR. Arming while a load is armed
restarts it from beat 0.

AHB-Lite slave
--------------

The slave takes 32-bit word transfers (``ahb_hsize = 2``) at word-aligned
addresses. Another size or an unmapped address gets a two-cycle ERROR
response. A write to a read-only register is ignored and answered OKAY.
Configuration registers live in the fabric domain and answer with no wait
state. Registers marked "core" are reached through the clock-domain bridge,
which holds ``ahb_hreadyout`` low for 4 to 8 fabric cycles. While the
synchronized core reset is active in the fabric domain, a transfer to a
"core" register gets ERROR.

================ ======= ======== ================================================================
address          name    access   function
================ ======= ======== ================================================================
``0x000``        ID      RO       ``0x5BE00001`` (base revision) or ``0x5BE00002`` (eco revision)
``0x004``        CTRL    WO       bit 0 START, bit 1 ARM (core), other bits ignored; reads 0
``0x008``        STATUS  RO       bit 0 BUSY, bit 1 DONE, bit 2 ARMED, bit 3 LOADED, bit 4 CORE_RESET
``0x00C``        IRQ     RW1C     bit 0 done pending
``0x010``        IRQ_EN  RW       bit 0 enables ``irq_done``
``0x020``        CONFIG  RW       bits 15:0 become ``cfg_word`` (bit 0 discrete mode, 15:14 wall code)
``0x024``        A0      RW       ``a0``, 16 bits
``0x028``        C0      RW       ``c0``, 16 bits
``0x02C``        DT_INIT RW       initial time step, 16 bits
``0x030``        DT_MIN  RW       minimum time step, 16 bits
``0x034``        DT_MAX  RW       maximum time step, 16 bits
``0x038``        GROW    RW       accepts before the step doubles, 8 bits (0 never grows)
``0x03C``        TOL     RW       energy tolerance in ``2E`` units, 20 bits unsigned
``0x040``        PASSES  RW       step passes of a run, 16 bits
``0x044``        PSHIFT  RW       pump index shift, 5 bits
``0x048``        SEED    RW       initial position seed, 32 bits
``0x080``        NPASS   RO, core passes made in the current or last run, final pass included, 17 bits
``0x084``        NACC    RO, core normal passes accepted, 17 bits
``0x088``        NREJ    RO, core passes rejected, 17 bits
``0x08C``        ELAST   RO, core ``2E`` of the last judged state, sign-extended
``0x090``        EBEST   RO, core bits 19:0 best ``2E`` (sign-extended to bit 23), bits 31:24 improvement count
``0x094``        CKDT    RO, core time step that produced the checkpoint
``0x098``        CKTIME  RO, core simulated time of the checkpoint
``0x0C0-0x0FC``  BEST    RO, core best vector; word ``w`` bit ``b`` is 1 where spin ``32w + b`` is negative
``0x400-0x7FC``  PUMP    core     pump entry ``n`` at ``0x400 + 4n``, ``a(t)`` in bits 15:0, bits 31:16 written as 0; idle only
``0x800-0x9FC``  POS     RO, core positions of the checkpoint, spins ``4m`` to ``4m+3`` in word ``m``, 8 bits each from bit 0; idle only
================ ======= ======== ================================================================

A run clears NPASS, NACC, NREJ, ELAST, CKDT and CKTIME and sets EBEST to
0x0007FFFF when it begins, after any wait for its load.

Configuration reset values: A0 ``0x8000``, C0 ``0x0400``, DT_INIT
``0x2000``, DT_MIN ``0x0100``, DT_MAX ``0x8000``, GROW 8, TOL 0, PASSES 100,
PSHIFT 15, SEED 1, CONFIG 0, IRQ_EN 0.

The top stores the wall code in CONFIG bits 15:14 and forwards it in
``cfg_word``. The base revision of the partition ignores it, and the eco
revision reads it as the engine specification describes in section Late
change: partially inelastic wall.

ID bits 7:0 give the revision, so that software can tell whether the wall
code takes effect:

========= ========== ===================================================================
ID bits   revision   CONFIG bits 15:14
========= ========== ===================================================================
``0x01``  base       ignored, and every clamp zeroes the momentum
``0x02``  eco        code 0 zeroes the momentum, and codes 1 to 3 set it to ``-(y >>> code)``
========= ========== ===================================================================

STATUS is read in the fabric domain from synchronized copies of the core's
flags. Each bit is synchronized on its own, so the bits of one read may come
from different core cycles. BUSY is high from a taken START to done, DONE
from done to the next START, ARMED while a load is armed, LOADED from the
end of a load to the next ARM or core reset, and CORE_RESET while the core
reset is active in the fabric domain. DONE can be shorter than a fabric
cycle when a START follows done at once, and a STATUS read may then miss it,
where IRQ does not. A STATUS read addressed after a START write has completed
shows BUSY set and DONE clear, and one after an ARM write ARMED set and LOADED
clear.

Requests that meet
~~~~~~~~~~~~~~~~~~

A run is going from a taken START to done, its wait for a load included
(STATUS.BUSY).

======================================================================== =====================================================================
case                                                                     outcome
======================================================================== =====================================================================
START while a run is going                                               ERROR, the run continues
START while a load is armed and unfinished                               OKAY; the configuration is taken now, the run waits for the load to finish; only the end of the load or a core reset ends the wait
START while coupling writes are still in flight                          the run begins once the last write has passed the partition's input register
configuration write while START is crossing                              held with ``ahb_hreadyout`` low until the core has taken the configuration
configuration write during a run                                         OKAY; it applies to the next run
ARM while a run is going                                                 ERROR
PUMP read or write while a run is going                                  ERROR
POS read or write while a run is going                                   ERROR
BEST, EBEST or counters read during a run                                OKAY; BEST may change between words (see below)
beat offered while ``cpl_ready`` is low                                  not taken; the source holds it
IRQ cleared in the cycle in which a done event reaches the fabric domain IRQ stays set
======================================================================== =====================================================================

A run takes its configuration (CONFIG, A0, C0, the time steps, GROW, TOL,
PASSES, PSHIFT and SEED) when the START request reaches the core, before the
acknowledge returns. The AHB write of START completes only after that, so a
later write cannot mix into the run.

The best vector may change between the reads of its 16 words. The
improvement count in EBEST increments at every change. A host reads EBEST,
the 16 words, and EBEST again, and repeats when the two counts differ.

Interrupt
~~~~~~~~~

``irq_done`` is ``IRQ[0] & IRQ_EN[0]``, from a register. IRQ[0] is set when
the fabric domain sees the core's done event, and cleared by writing 1 to it.
The done event crosses as a change of a toggle of its own, not as the DONE
flag, so every done sets IRQ, also one that a START follows at once.
A done event while the fabric reset is active is lost to IRQ; STATUS.DONE
still shows it.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to either clock. Each is synchronized into its own domain by a
two-stage synchronizer and acts synchronously there. Each is also
synchronized into the other domain, and the clock-domain bridge is held in
reset on both sides while either reset is active. A reset of one side never
changes a handshake toggle in a way that the other side can take as an edge.
The toggle is cleared only while the other side is held, and the held side
reloads its copy of it. Each reset must be held low for at least 40 ns,
which covers the other domain's synchronizer and one handshake round.

=================== ==================================================================================
reset alone         effect
=================== ==================================================================================
``core_rst_n``      run aborted, load disarmed, NPASS, NACC, NREJ, ELAST, CKDT and CKTIME 0, EBEST 0x0007FFFF, flags cleared, coupling and pump memories kept; BEST is valid only once EBEST's count is non-zero; partitions reset through their registered copy; ``cpl_ready`` low from the acting edge; "core" AHB transfers get ERROR, and one that is outstanding ends with ERROR or with its own answer; configuration registers keep their values
``fab_rst_n``       configuration, IRQ and IRQ_EN to reset values, ``ahb_hreadyout`` high except in the ERROR response below and ``irq_done`` low; a run in progress continues; a transfer that crossed and is outstanding is dropped on both sides and never issued again
=================== ==================================================================================

Every AHB address phase that selects the engine while its fabric-side reset
is active (``ahb_hsel``, a non-idle ``ahb_htrans`` and ``ahb_hready``) gets
the two-cycle ERROR response, also one taken in the reset's last cycle, whose
data phase falls after the reset. A write cannot then be lost with an OKAY.

Test
----

``scan_en`` enables shift in every chain and opens every clock gate.
``scan_mode`` is 1 in both test modes. Chains hold registers of one clock
only, and no chain ends on a synchronizer's first stage.
