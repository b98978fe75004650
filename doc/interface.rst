Hematite-OTC interface
======================

This page gives what the host, the AFE, the panel and the tester see at the pins of ``otc_chip`` in
releases 2.1 and 2.2 (``ID`` version 2), which differ only inside the chip. The function behind it is in
the specification, and the last sections list where releases 1.1 to 2.0.1 and release 1.0 differ.

Pads
----

The die has 64 pads: 46 signals, five VDD and five VSS pads for the core, and one IOVDD and one IOVSS pad
on each edge. Every output uses a 30 mA pad (``sg13g2_IOPadOut30mA``) and is specified into 10 pF. Every
input uses ``sg13g2_IOPadIn`` and is specified from an ``sg13g2_buf_4`` driver.

=====  ================================================================================================
edge   pads, in order (west and east from north, north and south from west)
=====  ================================================================================================
west   IOVDD, VDD, ``afe_data[11:6]``, ``afe_clk``, ``afe_valid``, ``afe_first``, ``afe_data[5:0]``,
       VSS, IOVSS
north  IOVDD, ``afe_sync``, ``afe_conv``, ``emit_slot[2:0]``, ``emit_tone[7:0]``, VDD, VSS, IOVSS
east   IOVDD, VDD, VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``clk``,
       ``rst_n``, ``vsync``, VDD, VSS, IOVSS
south  IOVDD, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, VDD, VSS, IOVSS
=====  ================================================================================================

Bus bits are placed from the most significant down in the order shown.

Signals
-------

==================  ===  ===========  ====================================================================
port                dir  clock        function
==================  ===  ===========  ====================================================================
``clk``             in   (clock)      core clock, 116 MHz; 25 MHz in shift mode
``rst_n``           in   (async)      chip reset, active low
``vsync``           in   (async)      display frame sync; a rising edge starts a frame, and the level is
                                      held high and low for at least two ``clk`` periods
``afe_clk``         in   (clock)      AFE clock, 29 MHz
``afe_data[11:0]``  in   ``afe_clk``  AFE sample, unsigned
``afe_valid``       in   ``afe_clk``  a sample is on ``afe_data``
``afe_first``       in   ``afe_clk``  the sample is the first of a burst of four
``afe_conv``        out  ``afe_clk``  the AFE converts in this cycle
``afe_sync``        out  ``afe_clk``  first conversion of a round (detector 0)
``emit_slot[2:0]``  out  ``afe_clk``  emitter group of the slot
``emit_tone[7:0]``  out  ``afe_clk``  level of tone ``t`` for emitter ``8 emit_slot + t``, held a round
``spi_sck``         in   (clock)      SPI clock, 20 MHz at most, idle low
``spi_cs_n``        in   (async)      SPI frame select, active low
``spi_mosi``        in   ``spi_sck``  host to chip data
``spi_miso``        out  ``spi_sck``  chip to host data
``irq``             out  ``clk``      interrupt, active high level
``test_mode``       in   (static)     test mode, 0 in functional use
``scan_en``         in   (static)     scan shift enable, 0 in functional use
``scan_in[3:0]``    in   ``clk``      scan chain inputs, shift mode only
``scan_out[3:0]``   out  ``clk``      scan chain outputs, 0 while ``scan_en`` is 0
==================  ===  ===========  ====================================================================

AFE
---

All AFE pins are launched and sampled on the rising edge of ``afe_clk``. A slot is 34 rounds of 260
cycles, 8,840 cycles, followed by a gap of 290 cycles. In slot cycle ``n`` (0 to 8,839) the round is
``r = n div 260`` and the round cycle ``c = n mod 260``. Every round starts with a pause of four cycles in
which ``afe_conv`` is low, and in cycles 4 to 259 the AFE converts the round's 256 samples, four for each
detector (sample ``4d + j`` of the round in cycle ``c = 4 + 4d + j``). Each emitter holds one level for a
round. Tone ``t`` is high in round ``r`` when

    ``level(t, r) = ((k[t] * r) mod 34) < 17``

with ``k[t]`` the bin of tone ``t`` in the frame (the ``TONE_BINS`` registers at the frame start).
Slot 0 starts at the AFE pins 5 to 7 AFE cycles after the ``vsync`` edge that starts the frame.

==============================  ============  ============  ==========================================
cycle                           ``afe_conv``  ``afe_sync``  ``emit_tone[t]``
==============================  ============  ============  ==========================================
round ``r``, ``c`` = 0          0             0             ``level(t, r - 1)``, 0 in round 0
round ``r``, ``c`` = 1 to 3     0             0             ``level(t, r)``
round ``r``, ``c`` = 4          1             1             ``level(t, r)``
round ``r``, ``c`` = 5 to 259   1             0             ``level(t, r)``
gap, cycle 0                    0             0             ``level(t, 33)``
gap, cycles 1 to 289, idle      0             0             0
==============================  ============  ============  ==========================================

The levels therefore change only on the edge that starts the second cycle of a pause or of the gap, and
never on an edge at which the AFE samples ``afe_conv`` high. ``emit_slot`` holds the slot from its first
cycle to the end of its gap and is 0 while idle. Over a slot, ``afe_conv`` is high in 8,704 cycles and
``afe_sync`` in 34.

The AFE converts one sample in every cycle in which it samples ``afe_conv`` high, restarting at detector
0 when it samples ``afe_sync`` high. It takes the detector's sample for that conversion at the rising
edge at which it samples ``afe_conv`` high, or at most one cycle later. The chip assumes that the
emitter, the glass and the detector amplifier settle within 3 cycles (103 ns) of an ``emit_tone`` edge.
Under these two rules every conversion of round ``r`` sees ``level(t, r)``. Taken one cycle late, the
last conversion of a round is sampled on the edge that launches the next round's levels and still sees
the old ones. The first conversion is requested three cycles after the levels change and sampled at
least four cycles after the edge that launches them. The AFE returns the samples in order, at most 64
cycles after their conversion, with ``afe_valid`` on each and ``afe_first`` on every fourth one starting
with the first of the slot.

================  ==============  ==============  ============================================
pins              input delay     output delay    note
================  ==============  ==============  ============================================
``afe_data``,     2.0 to 22.4 ns                  ADC valid time plus flex, 65% of the period
``afe_valid``,
``afe_first``
``afe_conv``,                     22.4 ns         leaves within 12 ns of the ``afe_clk`` pad edge
``afe_sync``,                                     into 10 pF
``emit_*``
================  ==============  ==============  ============================================

Samples that arrive while no frame runs are ignored. In a frame every cycle from the first cycle of a
slot to the end of its gap counts toward that slot, and the chip counts the samples: a sample with
``afe_first`` in the wrong place, more than 8,704 samples (a sample that no slot expects shows as the
8,705th of its slot), fewer than 8,704 by the end of the gap, or a full sample FIFO is a framing error,
which drops the frame and sets ``IRQ_STATUS.afe_error``. The FIFO holds 16 samples and its write side
sees freed space two to three AFE cycles late, so the lock-in never stops reading for more than 13 AFE
cycles while samples arrive.

SPI
---

The SPI port is a slave in mode 0: ``spi_sck`` idles low, and the chip samples ``spi_mosi`` on each rising
edge. A frame runs from the falling to the rising edge of ``spi_cs_n``, and bits go most significant
first. The first byte is the command, the next two the word address, and 32-bit data words follow.

=========  =======  ===============================================================================
command    value    frame
=========  =======  ===============================================================================
write      0x02     command, address, then data words written to address, address + 1 and so on
read       0x03     command, address, eight dummy bits, then data words read from address, address + 1
                    and so on
=========  =======  ===============================================================================

Other commands are ignored with the rest of the frame. A write is made when the 32nd bit of its word is
sampled; a word cut short by ``spi_cs_n`` is dropped. Counting the rising edges of a frame from 1, the
chip drives read bit ``j`` (1 is the most significant bit of the first word) on ``spi_miso`` after edge
``31 + j``, and the host samples it on edge ``32 + j``. MISO thus changes after a rising edge and is
sampled on the next one, because an output budget of 45% of the period leaves too little of a half period.
A one-word read is 64 edges. ``spi_miso`` is low while ``spi_cs_n`` is high, in frames other than reads,
and up to edge 32 of a read. After the last edge of a read it carries bit 1 of the next word until
``spi_cs_n`` rises. ``spi_cs_n`` must stay high for at least 100 ns between frames. The word address
wraps from 0xFFFF to 0x0000.

Word 0 of a read is fetched after edge 24, and word ``n + 1`` after edge ``32 + 32 n`` while word ``n``
is shifted out. The edge that samples the last bit of word ``n``, edge ``64 + 32 n``, also loads word
``n + 1`` and fetches word ``n + 2``, so a read that ends after word ``n`` has also read address + ``n`` + 1
and address + ``n`` + 2 (a four-word read from 0x13FE reads up to 0x1403), and either can set
``window_refused``. A register read takes about 4 core cycles from the request and a window read about
10, against about 300 ns available at 20 MHz. If the answer has not come back by edge ``32 + 32 n``
(an SCK far above 20 MHz), the word reads as 0.

The input and output budgets of ``spi_mosi`` and ``spi_miso`` are 45% of the SPI period (22.5 ns at
20 MHz) against the ``spi_sck`` pad. The input budget counts from the falling edge, on which a mode-0
host launches each bit, and the output budget from the rising edge. ``spi_cs_n`` is never sampled on
``spi_sck``: it resets the frame logic directly and reaches the core clock through a synchronizer, so it
is timed as an asynchronous input. The host lets at least 25 ns pass from ``spi_cs_n`` falling to the
first rising SCK edge, and from the last falling SCK edge to ``spi_cs_n`` rising.

Reads and writes of registers and windows act in the ``clk`` domain between the end of a word and about
20 core cycles later, well before the next word ends.

Registers
---------

Registers are 32 bits at word addresses. Unlisted addresses read 0 and ignore writes. Fields not listed
read 0.

=======  ===================  ====  ========================================================================
address  name                 type  fields (default)
=======  ===================  ====  ========================================================================
0x0000   ``ID``               RO    [31:16] 0x07C1, [15:8] version 2, [7:0] LANES
0x0001   ``CTRL``             RW    [0] run (0)
0x0002   ``STATUS``           RO    [0] frame active, [3:1] phase, [6:4] slot, [7] sinogram cleared,
                                    [8] AFE busy, [9] BIST busy
0x0003   ``IRQ_STATUS``       W1C   [0] frame_done, [1] frame_dropped, [2] afe_error, [3] window_refused,
                                    [4] bist_done, [5] bist_refused, [6] vsync_overrun, [7] config_refused,
                                    [8] bins_illegal
0x0004   ``IRQ_ENABLE``       RW    same bits as ``IRQ_STATUS`` (0)
0x0005   ``SOFT_RESET``       W     [0] units, [1] AFE domain; reads the reset in progress
0x0006   ``TONE_BINS0``       RW    [4:0] k0 (1), [12:8] k1 (2), [20:16] k2 (4), [28:24] k3 (8), written
                                    only while stopped
0x0007   ``TONE_BINS1``       RW    [4:0] k4 (9), [12:8] k5 (13), [20:16] k6 (15), [28:24] k7 (16), written
                                    only while stopped
0x0008   ``TRACK``            RW    [10:0] limit (128), [19:16] shift (3)
0x0009   ``IMAGE``            RW    [3:0] shift (4)
0x000A   ``PEAK``             RW    [7:0] threshold (32), [12:8] pen_size (6)
0x000B   ``BIST``             W     [0] start
0x000C   ``BIST_STATUS``      RO    [0] busy, [1] done, [2] pass, [25:16] failing macros
0x000D   ``FRAME_COUNT``      RO    [15:0] completed frames
0x000E   ``READOUT_CYCLES``   RO    [15:0] longest slot readout of the last completed frame
0x000F   ``CONTACT_SEQ``      RO    [15:0] contact list sequence
0x0010   ``CONTACT_COUNT``    RO    [3:0] contacts in the list
0x0020   ``CONTACT0`` to      RO    [5:0] x, [11:6] y, [19:12] peak value, [24:20] size, [25] finger,
to       ``CONTACT9``               [31] valid
0x0029
0x0040   ``UNMIX``            RW    [15:0] signed weight with 12 fractional bits, ``WQ[g][j][k]`` at
to                                  0x0040 + 20 ``g`` + 5 ``j`` + ``k`` for ``k`` = 0 to 3 and ``WI[g][j]``
0x0067                              at ``k`` = 4 (defaults below), written only while stopped
0x1000   path window          RW    record ``p`` at 0x1000 + ``p`` (0 to 3,071), only while stopped
to
0x1BFF
0x2000   image window         RO    pixels ``4i`` to ``4i + 3`` (raster order, byte 0 first) at 0x2000 +
to                                  ``i``, only while stopped
0x23FF
=======  ===================  ====  ========================================================================

``STATUS.phase`` is 0 idle, 1 slot (lock-in), 2 readout (path processor), 3 filter, 4 backprojection,
5 peak finder, 6 sinogram clear and 7 BIST. The clear that runs during the peak finder shows as 5.

``STATUS.slot`` is the slot of the running frame. Between frames it keeps the slot that the last frame
reached, which is 7 after a completed frame and the slot of the drop after a dropped one. It reads 0 after
``rst_n`` or ``SOFT_RESET.units`` until the next frame starts. For ``s`` below 7 it steps to ``s`` + 1
when the readout of slot ``s`` ends, so ``STATUS`` shows phase 1 with slot ``s`` + 1 for the rest of
that gap, and a drop there shows ``s`` + 1.

Of ``CONTACT0`` to ``CONTACT9``, the entries from ``CONTACT_COUNT`` up read 0.

``IRQ_STATUS`` bits are set by their events and cleared by writing 1. An event in the same cycle as a
write of 1 to its bit leaves the bit set. ``BIST`` reads 0. A ``SOFT_RESET`` write with a bit at 1 holds
that reset for 16 core cycles, and a write of 0 does nothing. ``irq`` is the registered OR of the bits
of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, and the host reads it as a level.

``BIST_STATUS.busy`` and ``STATUS`` bit 9 read 1 from an accepted ``BIST`` start, also one that waits
for a clear or a drain to end, until the run ends. ``done``, ``pass`` and the failing-macro bits read 0
from the accepted start and give the run's result when it ends. ``pass`` is 1 when the run ended with no
failing macro. The failing-macro bits are, from bit 16 up, ``u_iq_i``, ``u_iq_q``, ``u_path0`` to
``u_path2``, ``u_sino0`` to ``u_sino3`` and ``u_image``. The register file holds the result of the last
run that ended, so ``SOFT_RESET.units`` leaves it, while a run cut off by ``SOFT_RESET.units`` leaves
``done`` at 0.

The path record layout is given in the specification's Path processor section. The host loads every
record after power-up, since the path memory is not initialized: the bin, ``enable``, and ``valid`` at 0
so that the first frame sets the baselines. The sinogram adds the paths of a bin without normalizing,
so the host enables one path a bin. The reference model enables the path nearest the bin's centre, which
gives 1,506 enabled paths that cover 1,506 of the 2,048 bins.

The frame engine is stopped when ``CTRL.run`` is 0, no frame runs and no BIST run is active. A window
access at any other time is refused: a write is dropped, a read returns 0 and
``IRQ_STATUS.window_refused`` is set. Writes to the image window are ignored at any time and never set
``window_refused``. The host writes bits 31:29 of a path record as 0, and only the addressed half of the
64-bit word is written.

``TONE_BINS0``, ``TONE_BINS1`` and ``UNMIX`` are written only while the frame engine is stopped. A write
at any other time is dropped and sets ``IRQ_STATUS.config_refused``, and reads are always answered. A
frame therefore runs on the bins and weights that it started with. Bits 31:16 of an ``UNMIX`` register
read 0 and are ignored on a write, so a negative weight reads as its 16-bit two's complement (-65 reads
0x0000FFBF).

A bin set is legal when its eight bins are distinct values from 1 to 16, four of them odd and four even.
The chip judges the set in ``TONE_BINS`` on the ``vsync`` edge that would start a frame, and never on a
write, so the host can write a new set in either order although the set in between may be illegal. On
an illegal set the frame does not start, that ``vsync`` edge is used up and ``IRQ_STATUS.bins_illegal``
is set. The next ``vsync`` edge is judged again. The chip does not check that the weights belong to the
bins, and a frame runs on whatever weights are stored. After a change of bins the host writes the
weights of the new set, computed as below.

The ``UNMIX`` registers reset to the weights of the default bins, in which group 0 holds tones 0, 4, 5
and 6 and group 1 tones 1, 2, 3 and 7:

=====  =====  =====  ===================  =====  =====  =====  =====  =========
``g``  ``j``  tone   addresses            k = 0  k = 1  k = 2  k = 3  k = 4 (WI)
=====  =====  =====  ===================  =====  =====  =====  =====  =========
0      0      0      0x0040 to 0x0044     3990   -65    -1     209    338
0      1      4      0x0045 to 0x0049     -444   4003   -55    -2     291
0      2      5      0x004A to 0x004E     -212   -447   3997   -74    291
0      3      6      0x004F to 0x0053     -157   -231   -470   3959   338
1      0      1      0x0054 to 0x0058     3958   -470   -231   -157   339
1      1      2      0x0059 to 0x005D     -74    3996   -447   -213   291
1      2      3      0x005E to 0x0062     -3     -56    4003   -444   291
1      3      7      0x0063 to 0x0067     209    -1     -65    3990   339
=====  =====  =====  ===================  =====  =====  =====  =====  =========

Unmixing weights
~~~~~~~~~~~~~~~~

The path processor measures the four paths of a group (a detector and the four tones with bins of one
parity) together, as the specification's Path processor section describes. Its weights depend on the
bin set alone, and the host computes them for a legal set as follows. ``round`` is Python's, with ties
to even. Double precision gives the same weights as exact arithmetic for every legal set. Some weights
lie within 1e-4 of a rounding boundary, so single precision is not safe.

1. Group ``g`` = 0 holds the tones whose bin is odd and ``g`` = 1 those whose bin is even. ``tone(g, j)``
   is the ``j``-th tone of group ``g`` (``j`` = 0 to 3) in increasing tone order.
2. The references are ``COS34[m] = round(511 cos(2 pi m / 34))`` and
   ``SIN34[m] = round(511 sin(2 pi m / 34))`` for ``m`` = 0 to 33, as in the lock-in.
3. The drive of tone ``u`` in round ``r`` is ``x_u(r) = level(u, r)`` (AFE section), 1 or 0, for ``r`` = 0
   to 33.
4. For every pair of tones ``t`` and ``u``, ``C[t][u]`` is the sum over ``r`` = 0 to 33 of
   ``x_u(r) COS34[(k[t] r) mod 34]``, and ``Sn[t][u]`` the same sum with ``SIN34``. They are the I and Q
   of the bin of tone ``t`` per unit of tone ``u``.
5. For group ``g``, with ``t_j = tone(g, j)``, the 8 x 4 matrix ``A`` has the rows
   ``A[j][k] = C[t_j][t_k]`` and ``A[4 + j][k] = Sn[t_j][t_k]`` for ``j`` and ``k`` = 0 to 3.
6. ``P = (A^T A)^-1 A^T``, the 4 x 8 pseudo-inverse of ``A``.
7. ``n_j = sqrt(C[t_j][t_j]^2 + Sn[t_j][t_j]^2)``, the magnitude of an isolated tone.
8. ``WQ[g][j][k] = round(4096 n_j P[j][4 + k])`` for ``k`` = 0 to 3, and
   ``WI[g][j] = round(4096 n_j (P[j][0] + P[j][1] + P[j][2] + P[j][3]) / 4)``.

The host writes ``WQ[g][j][k]`` to 0x0040 + 20 ``g`` + 5 ``j`` + ``k`` and ``WI[g][j]`` to
0x0040 + 20 ``g`` + 5 ``j`` + 4, as 16-bit two's complement in bits 15:0. For a legal set the first four
rows of ``A`` are equal, every entry 511 in group 0 and 512 in group 1, because the I value of a bin
carries only the sum of its group. That is why one weight on the sum of the four I values stands in for
four. No weight of a legal set exceeds 1.06 in magnitude (4,339 as written).

For the default bins, group 0 holds tones 0, 4, 5 and 6 with bins 1, 9, 13 and 15. Rows 0 to 3 of ``A``
are 511 throughout, and rows 4 to 7 are

    ``[5514, -94, -198, -466]``, ``[466, 5514, -94, -198]``, ``[198, 466, 5514, -94]``,
    ``[94, 198, 466, 5514]``

so ``n_j`` = sqrt(511^2 + 5514^2) = 5,537.627 for every ``j``. Row 0 of ``P`` is 1.49206e-5 in each of
its first four columns and 1.759115e-4, -2.859970e-6, -4.321820e-8 and 9.232263e-6 in the last four.
Then ``WQ[0][0][0]`` = round(4096 x 5,537.627 x 1.759115e-4) = round(3,990.05) = 3,990, and the other
three give round(-64.87) = -65, round(-0.98) = -1 and round(209.41) = 209.
``WI[0][0]`` = round(4096 x 5,537.627 x 4 x 1.49206e-5 / 4) = round(338.43) = 338. These are the defaults
of row ``g`` = 0, ``j`` = 0 in the table above.

Conflicts and order
-------------------

======================================  ================================================================
case                                    outcome
======================================  ================================================================
host window access while a frame runs   refused and flagged (``window_refused``); the frame is not
or BIST is active                       disturbed
contact list read while it is updated   ``CONTACT_SEQ`` is odd from the start of the update to its end,
                                        when it is even again. The host reads it before and after the
                                        list and repeats the read if it was odd or has changed
``vsync`` while a frame runs            ignored and counted in ``vsync_overrun``
``vsync`` while the engine waits for    ignored, no flag; the frame starts at the next ``vsync`` edge
a clear, the AFE or BIST                after the wait ends
``BIST.start`` while a frame runs       refused and flagged (``bist_refused``)
``BIST.start`` while idle               accepted; the sinogram is no longer cleared, and no frame starts
                                        until the BIST run and the clear that follows have finished
``BIST.start`` while BIST runs          refused and flagged (``bist_refused``), and the run goes on
(``STATUS.phase`` 7)
``BIST.start`` while an accepted start  taken as the same start, no flag
waits for a clear or a drain
``BIST.start`` in the cycle in which a  refused and flagged (``bist_refused``), and the frame runs
``vsync`` edge starts a frame
a ``vsync`` edge and a write of 0 to    the order is free, and exactly one outcome takes effect, as if the
``CTRL.run``, or ``SOFT_RESET.units``   other came later
and the end of a frame, in one cycle
``CTRL.run`` set to 0 during a frame    the frame completes, no new one starts
``TONE_BINS`` or ``UNMIX`` write while  dropped and flagged (``config_refused``); the frame and the
the engine is not stopped               stored values are not disturbed. The host clears ``CTRL.run``
                                        and waits for ``STATUS`` to show no frame and no BIST run
                                        before it writes them
``TONE_BINS`` or ``UNMIX`` read         answered with the stored value at any time
track, image or peak settings written   take effect at the next frame start, since a frame works on the
during a frame                          copy taken at its start
``vsync`` that would start a frame on   the frame does not start, the edge is used up and
an illegal bin set                      ``bins_illegal`` is set; the next edge is judged again
a ``SOFT_RESET`` write during a frame   the reset acts at once and the frame is dropped, except by
                                        ``SOFT_RESET.afe`` after the last readout has ended (Resets)
the two ports of an I/Q memory          never on one word in one cycle, by the lock-in's schedule; the
                                        host has no access
======================================  ================================================================

Resets
------

========================  =============================================================================
reset                     effect
========================  =============================================================================
``rst_n`` low             Every domain is reset and the registers return to their defaults. The SPI
                          frame logic is held in reset, so a frame in progress is lost. After release
                          the ``clk`` side ignores SPI frames until it has seen ``spi_cs_n`` high, so
                          the rest of a frame that was cut by the reset is never decoded. The sinogram
                          is then cleared. The host must leave at least 200 ns from ``rst_n`` rising to
                          ``spi_cs_n`` falling. The tone bins and the ``UNMIX`` weights return to the
                          default bins and their weights, and the AFE starts its next frame with the
                          pause of round 0.
``SOFT_RESET.units``      ``u_seq``, ``u_lockin``, ``u_pathproc``, ``u_recon``, ``u_peak`` and
                          ``u_mbist`` are reset for 16 core cycles. The register file keeps its state.
                          A frame in flight is dropped (``frame_dropped``), ``u_afe`` returns to idle,
                          the FIFO is reset on both sides, the contact list is emptied and a BIST run
                          is cut off. ``FRAME_COUNT``, ``READOUT_CYCLES`` and ``CONTACT_SEQ`` return
                          to 0. The sinogram is cleared afterwards. SPI access goes on throughout. A
                          slot readout in progress is abandoned with the frame. ``TONE_BINS`` and the
                          ``UNMIX`` weights keep their values.
``SOFT_RESET.afe``        The AFE domain is reset for 16 core cycles and the FIFO on both sides. A
                          reset before the last readout of a frame ends drops the frame
                          (``frame_dropped``) and the sinogram is cleared, and a reset after it leaves
                          the frame to run to its end. The AFE outputs are low while the domain is in
                          reset, and the domain returns to idle with ``emit_tone`` low and its round
                          and pause counts cleared. The AFE pins stay idle until the next frame
                          starts, which begins with the pause of round 0. A ``vsync`` edge while the
                          reset is held starts no frame. ``TONE_BINS`` and the ``UNMIX`` weights are
                          not affected.
``spi_cs_n`` high         The SPI frame logic is reset, which ends any frame.
========================  =============================================================================

The host sees the length of a units reset in the time that the frame engine takes to accept a
``vsync`` edge again. The write starts the reset 5 core cycles after the SCK edge that completes it,
after the request's synchronizer and the decode. The reset lasts 16 cycles, the reset synchronizer
releases it 2 cycles later, and the sinogram clear then takes 516 cycles. Counting rising ``clk`` edges
from that SCK edge, a ``vsync`` edge that rises before ``clk`` edge 535 is ignored, and one that rises
after edge 540 starts a frame when ``CTRL.run`` is 1 and the AFE is idle. The two limits leave room for
a cycle in each of the synchronizers of the SPI request and of ``vsync``.

A frame dropped in a slot (``STATUS.phase`` 1) by ``SOFT_RESET.afe`` is timed in the same way. The write
starts the AFE domain reset 5 core cycles after the SCK edge that completes it, and the frame is dropped
in that cycle. The FIFO is reset with the domain and no ``clk`` unit is left to end, so the drain takes
its least, 64 cycles, and the sinogram clear 516 cycles after it. Counting rising ``clk`` edges from that
SCK edge, a ``vsync`` edge that rises before ``clk`` edge 580 is ignored, and one that rises after edge 586
starts a frame when ``CTRL.run`` is 1. A drop at any other time drains for at least as long.

No port accepts a transfer while the logic behind it is in reset. AFE samples are ignored while the AFE
domain or the ``clk`` processing units are in reset, and SPI frames while the ``clk`` domain is. A
register access that reaches the register file in the first cycle after a reset ends is served as at
any other time. An ``UNMIX`` read then returns the stored weight (the default after ``rst_n``), and a
write is taken if the frame engine is stopped.

Test
----

In shift mode (``test_mode`` and ``scan_en`` high, ``rst_n`` high, ``clk`` at 25 MHz) the four scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. ``afe_clk`` and ``spi_sck`` domains are clocked by
``clk`` through clock muxes, every reset synchronizer is bypassed, and every clock gate is open. The chains
are balanced to within one flop and their lengths are given in the scan report of each run.

Releases 1.1 to 2.0.1
---------------------

Releases 1.1 to 2.0.1 (also ``ID`` version 2) differ from releases 2.1 and 2.2 as follows. Everything else on
this page holds for them.

=========================================  ===========================================================
case                                       releases 1.1 to 2.0.1
=========================================  ===========================================================
``SOFT_RESET.afe`` after the last readout  the AFE pins run the frame's slots again from slot 0 while
of a frame has ended                       the frame ends, and stop in the middle of a round
``BIST.start`` in the cycle in which a     not refused: the frame runs, then the BIST run, which leaves
``vsync`` edge starts a frame              every memory at 0
a ``BIST.start`` accepted while a clear    ``BIST_STATUS.busy`` and ``STATUS`` bit 9 read 0, with the
or a drain runs                            last run's ``done`` and ``pass``, until the run begins
``SOFT_RESET.units`` after a run           ``pass`` and the failing-macro bits read 0
=========================================  ===========================================================

Release 1.0
-----------

Release 1.0 (``ID`` version 1) differs from release 1.1 at the pins and registers as follows. Everything
else on this page holds for both.

====================  ==========================================  ==========================================
item                  release 1.0                                 release 1.1
====================  ==========================================  ==========================================
round                 256 AFE cycles, no pause                    260 AFE cycles, starting with a pause of
                                                                  four
slot and frame        8,704 AFE cycles a slot, 2.48 ms a frame    8,840 AFE cycles a slot, 2.52 ms a frame
``afe_conv``          high through the 8,704 cycles of a slot     low in the pause of every round
``afe_sync``          round cycle 0, the first conversion         round cycle 4, the first conversion
``emit_tone[t]``      ``((k[t] * n) mod 8704) < 4352`` in slot    ``level(t, r)``, changing only in the
                      cycle ``n``, changing in any cycle          second cycle of a pause or of the gap
``TONE_BINS`` writes  taken at any time, used from the next       taken only while the engine is stopped,
                      frame start                                 otherwise refused (``config_refused``)
bin set               never judged                                judged at frame start (``bins_illegal``)
``UNMIX``, bits 7     not present, read 0                         as in Registers
and 8 of ``IRQ_*``
path level            from the magnitude of the path's own bin    from the unmixed amplitude of its group,
                                                                  as in 1.0 for a path whose group is
                                                                  otherwise dark
====================  ==========================================  ==========================================
