Hematite-OTC specification
==========================

Hematite-OTC is the optical tomography processor of a display's pen and touch controller. Sixty-four
emitters and 64 detectors line the glass, 16 of each on every edge. An external analog front end (AFE)
digitizes the detectors. The chip drives the emitters with square-wave tones, demodulates the detector
samples, turns them into a sinogram of 32 angles by 64 offsets, reconstructs a 64 x 64 attenuation image
by filtered backprojection and reports up to ten contacts, each sized and classed as pen or finger, to a
host over SPI. It is one flat IHP SG13G2 chip, ``otc_chip``, with its own ring of 64 pads.

The ports, registers and protocols are in the interface specification (``doc/interface.rst``). This
document gives the function, exactly enough for the reference model in ``model/`` to match the RTL bit for
bit, and then the clocking, floorplan and power plan with the sizes and margins derived from the targets.

Frame
-----

A frame has eight slots. In slot ``s`` the emitters ``8s`` to ``8s+7`` are driven at once, emitter
``8s+t`` with tone ``t``, and every detector is sampled. Emitters and detectors are numbered by edge:
0 to 15 south, 16 to 31 east, 32 to 47 north and 48 to 63 west, so slots 0 and 1 drive the south
emitters, 2 and 3 the east, 4 and 5 the north and 6 and 7 the west. The 48 detectors that are not on the
emitters' edge are the cross-edge detectors of the slot, which gives 8 x 48 = 384 paths a slot and 3,072
a frame.

The AFE runs on ``afe_clk`` (29 MHz, 34.48 ns). It converts one sample per cycle while ``afe_conv`` is
high and scans the detectors 0 to 63 in a round, four samples each, so a round is 256 AFE cycles
(8.83 us). A slot is 34 rounds, 8,704 AFE cycles (300.1 us), and is followed by a gap of 290 AFE cycles
(10 us) in which ``afe_conv`` is low. Slot and gap take 8,994 AFE cycles (310.1 us), and the eight slots
of a frame 2.48 ms.

=====================  =====================================================  ==========================
phase                  work                                                   length at LANES = 2
=====================  =====================================================  ==========================
slot                   lock-in accumulates I and Q for 512 (detector, tone)   34,816 core cycles
                       entries
gap                    path processor reads the 384 cross-edge entries        779 of 1,160 core cycles
ramp filter            four engines, one per sinogram bank, in place          1,567 cycles
backprojection         LANES lanes, one interpolated update each per cycle    131,072 / LANES + 9 = 65,545
peak finder            one pass over the image, then sizing of up to ten      1,544 + 10 per peak
                       peaks, sinogram cleared meanwhile
idle                   unit clocks gated, waiting for ``vsync``               rest of the frame period
=====================  =====================================================  ==========================

Tones
~~~~~

Tone ``t`` has the bin ``k[t]`` from the ``TONE_BINS`` registers (defaults 1, 2, 4, 8, 9, 13, 15, 16).
With ``n`` the AFE cycle within the slot (0 to 8,703), the emitter output is

    ``emit_tone[t] = ((k[t] * n) mod 8704) < 4352``

which is a 50% square wave of exactly ``k[t]`` periods a slot. Outside the 8,704 cycles of a slot every
``emit_tone`` bit is low. ``emit_slot`` carries the slot number from the first cycle of the slot to the
end of its gap, and 0 while idle. ``afe_sync`` is high in cycle ``n`` when ``n mod 256 = 0``, and
``afe_conv`` is high for the 8,704 cycles of the slot.

The bins keep the folded 3rd, 5th and 7th harmonics of every square wave off the other tones' bins. Higher
harmonics, folded by the sampling once a round, still couple tones of one slot. The reference model gives
the coupling for the default bins, measured on the RTL's own arithmetic (``model/coupling.py``, table in
``tests/cases/coupling.txt``). The worst pair couples 12.53% of the interfering tone's amplitude (tone 7
into bin 8 at detector 32), and every other pair 9.9% or less. Being static, the coupling is
absorbed by the path baselines for a panel at rest, and a touch on one path changes another path of its
slot by at most the coupling times its own change when both paths have equal strength. Paths of unequal
strength are discussed under open points below.

Samples and bursts
~~~~~~~~~~~~~~~~~~

The AFE returns 12-bit unsigned samples in the order of conversion, with ``afe_valid`` on every sample and
``afe_first`` on the first of each burst of four. The chip expects exactly 8,704 samples a slot and
``afe_first`` on every fourth one, starting with the first. Sample ``i`` of a slot belongs to round
``r = i div 256`` and detector ``d = (i mod 256) div 4``. The framing errors, which drop the frame and set
``IRQ_STATUS.afe_error``, are listed in the interface specification.

The burst sum ``S[d, r]`` is the sum of the four samples of the burst (14 bits, unsigned).

Lock-in
~~~~~~~

For every burst and every tone ``t`` the lock-in forms, with ``m = (k[t] * r) mod 34``,

    ``I[d, t] += S[d, r] * COS34[m]`` and ``Q[d, t] += S[d, r] * SIN34[m]``

where ``COS34[m] = round(511 cos(2 pi m / 34))`` and ``SIN34[m] = round(511 sin(2 pi m / 34))``
(Python's ``round``, ties to even). ``I`` and ``Q`` are 32-bit two's complement and wrap. In round 0 the
product is written instead of added, so the I/Q memories need no clearing. Entry ``d * 8 + t`` of
``u_iq_i`` holds ``I[d, t]`` and the same entry of ``u_iq_q`` holds ``Q[d, t]``. A burst takes eight
cycles (one I and one Q product a cycle), half of the 16 core cycles that a burst lasts, so the lock-in
keeps up with an AFE clock up to twice its nominal rate.

Path processor
~~~~~~~~~~~~~~

In the gap after slot ``s`` the path processor reads the paths of that slot in the order ``t`` = 0 to 7,
and within a tone the cross-edge detectors in increasing order. The path index is
``p = 384 s + 48 t + c``, where ``c`` is the rank of the detector among the slot's cross-edge detectors.
Record ``p`` is half ``p mod 2`` (0 is bits 31:0) of word ``w = p div 2`` of the path memory, which is
``u_path0``, ``u_path1`` and ``u_path2`` for ``w div 512`` = 0, 1 and 2, at address ``w mod 512``.

=======  ========  ========================================================================
bits     field     meaning
=======  ========  ========================================================================
15:0     baseline  path baseline ``B``, log2 of power in units of 1/1024
26:16    bin       sinogram bin ``a * 64 + o`` (angle ``a`` 0 to 31, offset ``o`` 0 to 63)
27       valid     the baseline holds a measurement
28       enable    the path adds into the sinogram
31:29    (zero)
=======  ========  ========================================================================

For each path, with ``I`` and ``Q`` from entry ``d * 8 + t``:

1. ``i16 = sat16(I >>> 10)`` and ``q16 = sat16(Q >>> 10)``, where ``>>>`` is an arithmetic shift and
   ``sat16`` saturates to -32,768 to 32,767.
2. ``M = i16 * i16 + q16 * q16`` (unsigned, 32 bits at most).
3. ``L = 0`` for ``M = 0``. Otherwise ``e = floor(log2 M)``, the mantissa bits below the leading one
   ``f = (M << 8 >> e) mod 256``, and ``L = 256 e + f``. ``L`` is log2 of the power in units of 1/256,
   with a linear 8-bit mantissa (13 bits, at most 8,191).
4. ``L10 = 4 L`` (15 bits).
5. If ``valid`` is 0, the record gets ``baseline = L10`` and ``valid = 1``, and nothing is added.
6. Otherwise ``D = baseline - L10`` (signed, positive for a darkened path). The attenuation is
   ``A = clamp(D >>> 2, 0, 1023)``, and when ``enable`` is 1 it is added to the sinogram word of the bin.
   When ``D < TRACK.limit`` the baseline moves toward the measurement,
   ``baseline = baseline - (D >>> TRACK.shift)``, and otherwise it holds, so that a touched path keeps
   its untouched baseline. The defaults are ``limit = 128`` and ``shift = 3``.
7. The record is written back with the new baseline and ``valid = 1``. Fields ``bin`` and ``enable`` are
   unchanged.

The plan reads one path every two cycles, 768 cycles for the 384 paths plus the pipeline, inside the
1,160 cycles of the gap. Two paths of one slot can share a bin, so the read-modify-write of the sinogram
forwards a sum that is still in flight to a later read of the same word.

Sinogram
~~~~~~~~

Angle ``a`` is stored in bank ``u_sino[a mod 4]`` at word ``(a div 4) * 64 + o``. During the slots a word
holds the raw sum of the attenuations of its bin (32 bits, unsigned). The sinogram is all zero before the
first slot of a frame: ``u_seq`` clears the four banks (512 cycles, the four banks at once) during the peak
finder, after every reset release, after a dropped frame and after a BIST run. A cleared flag resets to
"not clear", is set when a clear ends and is reset when a frame starts, and a frame starts only while it is
set.

Ramp filter
~~~~~~~~~~~

Each bank has one filter engine, which filters its eight angles in place, one angle at a time, from
offset 0 up. With ``raw[o] = min(word, 65535)`` for ``o`` in 0 to 63 and ``raw[o] = 0`` outside,

    ``g[o] = 244 raw[o] - 104 (raw[o-1] + raw[o+1]) - 12 (raw[o-3] + raw[o+3])
    - 4 (raw[o-5] + raw[o+5]) - 2 (raw[o-7] + raw[o+7])``

    ``f[o] = sat16(g[o] >>> 6)`` for ``o`` in 0 to 63, and ``f[64] = 0``.

The taps are the band-limited ramp (Ram-Lak) kernel at offsets 1, 3, 5 and 7 scaled by 1,024 and rounded,
and the centre tap is set so that the DC gain is exactly zero (244 = 2 (104 + 12 + 4 + 2)). After the
filter, word ``(a div 4) * 64 + o`` holds the pair ``f[o]`` (bits 15:0) and ``f[o+1]`` (bits 31:16), so
that one read gives both neighbours of an interpolation. The engine keeps a window of 16 raw values (15
flops and the word in the wrapper's read register). In its period ``p`` it reads raw word ``p``,
computes output ``p - 8`` and writes the pair ``p - 10``, so a raw word is read before it is
overwritten. Each output takes five products (centre and four symmetric pre-added pairs) on two
shift-and-add constant multipliers, three cycles, which gives 8 x 64 x 3 = 1,536 cycles a bank plus the
pipeline (1,567 cycles from start).

Backprojection
~~~~~~~~~~~~~~

The image has 64 x 64 pixels ``(x, y)``. For angle ``a`` the tables are

    ``DX[a] = round(46340.95 cos(pi a / 32))``, ``DY[a] = round(46340.95 sin(pi a / 32))``,
    ``U0[a] = 2097152 - floor(63 (DX[a] + DY[a]) / 2)``

(46,340.95 is 65,536 / sqrt 2: the 64 offsets span the diagonal of the image). The offset coordinate of
pixel ``(x, y)`` at angle ``a`` is ``u = U0[a] + x DX[a] + y DY[a]``, in units of 1/65,536 offset, and
lies between 0.5 and 63.5 offsets. With ``k = u >> 16`` and ``frac = (u >> 8) mod 256``, the update is

    ``v = f[k] + ((frac * (f[k+1] - f[k])) >>> 8)``

and the pixel sum is ``P = sum of v over the 32 angles``. The pixel is ``clamp(P >>> IMAGE.shift, 0, 255)``
with ``IMAGE.shift`` 4 by default. Pixel ``(x, y)`` is byte ``x mod 8`` (bits ``8(x mod 8) + 7`` down to
``8(x mod 8)``) of word ``8 y + x div 8`` of ``u_image``.

Lane ``l`` of ``LANES`` accumulates the angles with ``a mod LANES = l``. The lanes visit the pixels in
raster order, ``x`` fastest, and spend ``32 / LANES`` cycles on each, so the image takes
``4096 * 32 / LANES`` = 131,072 / ``LANES`` cycles. Every cycle each lane makes one registered 32-bit bank
read and one interpolation multiply, and an adder tree sums the lanes into the pixel accumulator. At 2 and
4 lanes each lane reads only its own banks. At 8 lanes the four single-port banks give only four reads a
cycle, so the filter writes the angles with ``a mod 8`` from 4 to 7 into the two I/Q memories, which are
idle from the last readout to the next frame, and lanes 4 to 7 read them through both ports. Lane
``4 + i`` reads angle ``8 j + 4 + i`` from ``u_iq_i`` for ``i`` = 0, 1 and from ``u_iq_q`` for ``i`` = 2,
3, at word ``((i mod 2) * 4 + j) * 64 + o``, through port A for even ``i`` and port B for odd ``i``.
Filter engine ``i`` writes these angles through the port that lane ``4 + i`` reads. Port A's angles lie
in words 0 to 255 and port B's in 256 to 511, so the two ports never meet on one word. The order of
the angles within a pixel is free, because the 21-bit sum is exact.

Peak finder
~~~~~~~~~~~

A pixel of value ``p`` is a peak when ``p >= PEAK.threshold`` (default 32), ``p`` is greater than each of
its neighbours that come earlier in raster order (the three pixels of row ``y - 1`` and the pixel to
its left) and at least each of those that come later. Pixels outside the image count as 0. Of the peaks, the ten largest are
kept, and a tie goes to the earlier peak in raster order. Each kept peak gets a size, the number of pixels
``q`` in the 5 x 5 window around it, inside the image, with ``2 q >= p`` (1 to 25), and a class, pen
when the size is at most ``PEAK.pen_size`` (default 6) and finger otherwise. The contact list holds the
kept peaks sorted by value, largest first, a tie again to the earlier one.

A pixel of value 0 is never a peak, whatever the threshold, because of the strict test against the
earlier neighbours.

The finder reads, for each word of the image, the words above, at and below it, three cycles a word, and
tests eight pixels at once. The scan takes 1,539 cycles, including a last strip that tests pixel
(63, 63), and rows outside the image are not read, which leaves 1,520 reads. It then reads the 5 x 5
window of each kept peak, at most two words in each of its five rows, in ten cycles a peak. The list is
complete 1,544 + 10 n cycles after the start for n kept peaks. At the start of an update the list is
emptied and ``CONTACT_COUNT`` is 0. During the scan the entries appear in value order with size and
class at 0, and the sizes and classes are written in the second pass.

Sequencing
~~~~~~~~~~

The frame engine is stopped while ``CTRL.run`` is 0. With ``CTRL.run`` at 1 a frame starts at the next
rising edge of ``vsync`` once the sinogram is cleared, ``u_afe`` reports idle, the sample FIFO is empty and
no BIST run is active. At the start ``u_seq`` copies the tone bins, tracking and image settings into a
held frame configuration that neither the host nor the AFE domain can change until the frame ends, and
``u_afe`` loads its own copy of the bins from it before it leaves idle. The frame ends with the contact
list, ``IRQ_STATUS.frame_done`` and an increment of ``FRAME_COUNT``. A ``vsync`` edge while a frame runs
is counted in ``IRQ_STATUS.vsync_overrun`` and otherwise ignored.

A frame is dropped on an AFE framing error or a FIFO overflow, on a reset of the AFE domain before the
last readout, and on a reset of the ``clk`` processing units at any time. A drop stops ``u_afe`` (it
returns to idle within a few AFE cycles), sets ``IRQ_STATUS.frame_dropped``, lets a unit that has
already started run to its end, drains the sample FIFO and leads to a clear of the sinogram. The peak
finder is not started for a dropped frame, so the contact list of the last good frame stays, except
after a units reset, which empties it. A reset of the AFE domain after the last readout does not touch
the frame.

Frame timing
~~~~~~~~~~~~

After the last sample of slot 7, the frame needs the last readout (779 cycles), the filter (1,567),
backprojection (131,072 / ``LANES`` + 9), the peak finder (at most 1,648) and the hand-offs between
them. At ``LANES`` = 2 this is about 69,600 cycles against the limit of 3,000 + 180,000 / 2 = 93,000,
at 4 lanes 36,800 against 48,000 and at 8 lanes 20,400 against 25,500. A back-to-back frame at 2
lanes is 8 x 310.1 us plus 0.60 ms, 3.08 ms. At 60 frames/s the frame engine is active 18% of the
time.

The chip is built with ``LANES`` = 2. The first synthesis gave 34,747 cells at 4 lanes and 31,324 at
2, against the planned 32,000, so 2 lanes is the nearest value (the run record of the first synthesis
has the counts by unit). Two lanes also halve the density of the lanes in the centre channel and the
current drawn there during backprojection.

Clocks, resets and modes
------------------------

===========  ======  ==================================  =================================
clock        pad     period                              domain
===========  ======  ==================================  =================================
``clk``      east    8.62 ns (116 MHz), 40 ns in shift   everything not listed below
``afe_clk``  west    34.48 ns (29 MHz)                   ``u_afe`` and the FIFO write side
``spi_sck``  east    50 ns (20 MHz)                      ``u_spi``
===========  ======  ==================================  =================================

The three clocks are asynchronous. The crossings are:

================================  =====================================================================
crossing                          scheme
================================  =====================================================================
samples, AFE to ``clk``           asynchronous FIFO of 16 words with Gray pointers, two-stage synchronizers
frame run, ``clk`` to AFE         level, two-stage synchronizer; the held frame configuration is sampled
                                  only after it rises
AFE busy and error, AFE to        levels, two-stage synchronizers
``clk``
SPI request, SPI to ``clk``       toggle with held command, address and data, two-stage synchronizer
SPI answer, ``clk`` to SPI        toggle with held read data, two-stage synchronizer in ``spi_sck``
``spi_cs_n``, ``vsync``           two-stage synchronizers into ``clk``
``rst_n``                         reset synchronizer in each of ``clk`` and ``afe_clk``
================================  =====================================================================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period (8.62 ns).

``rst_n`` resets the ``clk`` and ``afe_clk`` domains through a reset synchronizer each (asynchronous
assertion, synchronous release). The SPI frame logic is reset asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high. The host can reset the ``clk`` processing units (``u_lockin``, ``u_pathproc``,
``u_recon``, ``u_peak``, ``u_seq``, ``u_mbist``) or the AFE domain alone through ``SOFT_RESET``, and the
register file keeps its state. The sample FIFO is reset on both sides whenever either side is reset. The
effect of each reset is given in the interface specification.

The modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both
are 1, ``rst_n`` is held high, ``clk`` runs at 25 MHz and the ``afe_clk`` and ``spi_sck`` domains are
clocked from ``clk`` through ``otc_clock_mux`` wrappers. Under ``test_mode`` every reset synchronizer and
the SPI reset are bypassed by the raw ``rst_n``, so shifting never resets a domain. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Scan outputs are ANDed with ``scan_en``, so they
are constant in ``func``. No chain ends on a synchronizer's first stage.

Clock gating is hierarchical. One gate per unit sits near the root of ``clk`` (``u_lockin``,
``u_pathproc``, ``u_recon``, ``u_peak``, ``u_mbist``) and one per memory group (I/Q, path, sinogram,
image). The root gates see an early clock, so their enables are computed a cycle ahead by ``u_seq`` and
registered by a flop inside each ``otc_clock_gate``, beside the gate on the ungated root. A unit's first
gated edge comes two cycles after its enable rises, so ``u_seq`` raises an enable at least two cycles
before the unit's start pulse and lowers it no earlier than two cycles after its done pulse. Register
gates below the root gates come from synthesis.

Clock tree bounds
~~~~~~~~~~~~~~~~~

The insertion delay of a clock runs from its port, driven as the constraints drive it, to a register,
latch or macro clock pin, gated branches included. It is the late arrival of the rising edge in
``func``, with the 5% OCV derate and sign-off's extraction of the final layout. The skew of a clock is
the insertion delay of its latest sink less that of its earliest. The budgets give these bounds:

=============  =========================================  ===========================================
clock          figure                                     bound
=============  =========================================  ===========================================
``clk``        latest sink after the earliest root gate   6.5 ns
``afe_clk``    latest sink                                2.55 ns slow, 2.31 ns typical, 2.18 ns fast
``spi_sck``    latest sink                                20 ns
=============  =========================================  ===========================================

The root gates bound ``clk``. A root gate takes the clock ahead of every tree buffer, while its enable
comes from a register of ``u_seq`` through the enable flop beside the gate, and both registers are
sinks of the tree. Both paths of an enable (``u_seq`` to flop, flop to gate) can therefore start on a
later branch than they end, by as much as the spread from the earliest root gate to the latest sink.
Each path is a clock to output, a short wire and a setup time, at most 1.8 ns at the slow corner on the
final layout of run ``clean-signoff``, which leaves 8.62 - 0.26 - 1.8 = 6.5 ns for the spread. The same
bound holds at the faster corners, where every delay shrinks.

The AFE port bounds ``afe_clk``. An output must leave within 12 ns of the pad edge, and at the slow
corner its register's clock to output takes 1.05 ns and the 30 mA pad 5.04 ns into 10 pF, which leaves
5.9 ns for the tree. The inputs give the tighter bound, because we want them to meet hold against the
tree with no delay cell on their path. The AFE holds its data for 2 ns after the pad edge, and the data
takes ``d`` through the board driver and the input pad, so the capture flop's clock may come at most
2.0 + ``d`` - ``h`` - 0.05 ns after the edge, where ``h`` is the flop's hold time and 50 ps is the hold
uncertainty. Every ``afe_clk`` sink is held to it.

=========  ========  =========  ========
corner     ``d``     ``h``      bound
=========  ========  =========  ========
slow       0.33 ns   -0.28 ns   2.55 ns
typical    0.21 ns   -0.16 ns   2.31 ns
fast       0.13 ns   -0.10 ns   2.18 ns
=========  ========  =========  ========

The SPI port bounds ``spi_sck`` only loosely. ``spi_miso`` is launched on the rising edge and must
arrive within 50 - 1.5 - 22.5 = 26 ns, and its path from the clock pin (clock to output, a buffer and
the pad into 10 pF) takes 5.96 ns at the slow corner, so the tree may take 20 ns. ``spi_mosi`` has a
minimum input delay of 0, which no tree meets on its own, so its hold rests on delay cells on the input
path and is left to the sign-off hold check.

No budget bounds the skew of ``afe_clk`` and ``spi_sck`` beyond their port registers, which sign-off
holds within 0.5 ns of the mean clock arrival over all of their clock's registers (1.2 ns in shift).
Inside a domain, skew matters only through setup and hold, which sign-off checks path by path.

The port registers of ``clk`` are ``u_regs.irq_reg``, which drives ``irq``, and the heads of the scan
chains that start in the ``clk`` domain, which take ``scan_in``. All of them are on the ungated tree,
which reaches its sinks about 1.2 ns before the mean of ``clk`` at the slow corner, since the gated
trees pass a root gate, its root buffer and the register gates. The tree stage therefore delays each
one's clock pin by a buffer and delay cells onto the mean. ``irq`` bounds ``irq_reg`` from the other
side: the interrupt must leave its register within the cycle, and its 30 mA pad takes 4.3 to 5.3 ns
into 10 pF at the slow corner, so ``irq_reg`` sits beside its pad and aims 0.3 ns ahead of the mean
once routed, between the 0.5 ns that sign-off allows and the output's own setup.

The final layout of run ``clean-signoff`` gives these figures (insertion delay as minimum, mean and
maximum, all in ns):

=============  =======  ===================  =====  ===============  =====
clock          corner   insertion            skew   judged           bound
=============  =======  ===================  =====  ===============  =====
``clk``        slow     1.74 / 2.96 / 3.65   1.91   spread 2.93      6.5
``clk``        typical  1.10 / 1.87 / 2.32   1.22   spread 1.87      6.5
``clk``        fast     0.74 / 1.25 / 1.56   0.82   spread 1.27      6.5
``afe_clk``    slow     1.60 / 1.93 / 2.14   0.54   latest 2.14      2.55
``afe_clk``    typical  1.00 / 1.21 / 1.33   0.33   latest 1.33      2.31
``afe_clk``    fast     0.66 / 0.79 / 0.87   0.21   latest 0.87      2.18
``spi_sck``    slow     1.78 / 1.93 / 2.10   0.32   latest 2.10      20
``spi_sck``    typical  1.13 / 1.22 / 1.33   0.20   latest 1.33      20
``spi_sck``    fast     0.75 / 0.82 / 0.88   0.13   latest 0.88      20
=============  =======  ===================  =====  ===============  =====

The root gates take ``clk`` at 0.72 ns at the slow corner. On the same layout the AFE outputs leave
8.01 ns after the pad edge at the slow corner (``emit_slot[1]``), and the inputs hold with 2.78 ns to
spare at the fast corner (``afe_data[9]``), 1.25 ns of it from delay cells that the flow's hold repair
placed on the input.

Memories
--------

Every SRAM sits behind a wrapper that ties ``*_DLY`` to 1, drives the BIST port from ``u_mbist`` and
registers the read data straight at the macro pins. A request made in cycle ``n`` is taken by the macro
at the end of cycle ``n`` and its read data is valid from the wrapper's register in cycle ``n + 2``. At
the slow corner the macros give read data 6.4 to 6.7 ns after the clock, so nothing may stand between
``DOUT`` and that register.

=================  =================================  ==========================================
instance           macro                              users
=================  =================================  ==========================================
``u_iq_i``,        RM_IHPSG13_2P_512x32_c2_bm_bist    lock-in (port A read, port B write), path
``u_iq_q``                                            processor (port A read in the gap), at 8
                                                      lanes the filter and lanes 4 to 7
``u_path0`` to     RM_IHPSG13_1P_512x64_c2_bm_bist    path processor, host window
``u_path2``
``u_sino0`` to     RM_IHPSG13_1P_512x32_c2_bm_bist    path processor, filter, lanes, clear
``u_sino3``
``u_image``        RM_IHPSG13_1P_512x64_c2_bm_bist    lanes (write), peak finder, host window
=================  =================================  ==========================================

The two ports of a 2P macro never address one word in the same cycle, because the macro has no conflict
handling. The lock-in reads entry ``e`` on port A and writes it on port B three cycles later, when port A
reads another entry. A word is hit again only 64 bursts later, so the lock-in needs no forwarding.

Each unit drives its memory requests to zero while it does not own the memory, and ``otc_chip`` ORs the
requests of all users. The owner follows from the frame phase, and the host windows are served only
while the frame engine is stopped. Each memory group has its own clock gate, enabled by the OR of its
users' requests a cycle ahead: the phase enables from ``u_seq``, the BIST enable and the host window
request, after which ``u_regs`` waits two cycles before its first access. ``MEN`` is high only in the
cycles that use a memory.

Memory BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over all ten macros at
once through their BIST ports, port A of the 2P macros, followed by a read of every word through port B
of the 2P macros. It takes about 5,700 cycles. A start is refused while a frame runs.

Floorplan
---------

The core is sized for 52% utilization, cells and macros over the core area. The ten macros take
1.22 mm2: two 2P macros of 685.5 x 219.8 um (150,650 um2), four 512x64 macros of 784.5 x 191.3 um
(150,100 um2) and four 512x32 macros of 416.6 x 191.3 um (79,720 um2). With about 32,000 cells of
20 um2 on average (0.64 mm2, an estimate until the first synthesis), the core needs
1.86 / 0.52 = 3.6 mm2, about 1.9 mm a side. The pad ring adds about 0.36 mm on each side.

The first synthesis at two lanes gave 0.50 mm2 of cells, so 52% would need a core of 1,820 um. The
plan's east column sets it instead: ``u_image``, two sinogram banks, ``u_path2`` and ``u_path0`` stacked
with two pin channels of at least 180 um, the 460 um centre channel and the 100 um gap between the
backs of ``u_path2`` and the upper banks need 1,879 um. The core is 1,879.2 x 1,882.4 um and the die
2,603 um square, and the utilization is 48.7% at the floorplan and 52.3% after placement, once repair
and scan have grown the cells (run ``placement-two-lanes``).

Utilization counts every standard cell (logic, flops, the clock trees, tie cells and antenna diodes)
and the macros, and leaves out fill and decap cells. The clock trees, their hold buffers and the ECO
add cells after placement, so the final layout of run ``clean-signoff`` reads 54.2%, 2.2 points over
the 52% that the core was sized for. The final layout is bounded by the density to which global
placement holds every bin, 60% of the rows with one site of padding on either side of each cell. The
rows cover 2.05 mm2 of the 3.54 mm2 core, the rest being the macros (1.22 mm2) and the rows cut for
their 20 um halos. The padding adds 21% to the cell area of that layout, so the cells may take at most
0.60 x 2.05 / 1.21 = 1.02 mm2 and the utilization at most (1.22 + 1.02) / 3.54 = 63%.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section. The die outline is 2,603 x 2,603 um with the
core at (361.92, 359.10) um, 1,879.2 x 1,882.4 um, which gives 52% utilization once repair and scan have
grown the cells. A later change to the RTL needs a reason from a report, a review or a failing test,
and its run record names that reason.

Macros are placed R0 (pins on the south edge) or MX (pins north) only, so that their Metal2 pins are
reached straight, and every pin edge faces the logic that uses it across a channel of at least 180 um.

========================  ========================================================================
region                    contents
========================  ========================================================================
south-west                ``u_iq_i`` on the south edge (MX) and ``u_iq_q`` above it (R0), with
                          ``u_lockin`` in the channel between them
west                      ``u_afe`` and the sample FIFO next to the west pads, and the path
                          processor's I/Q readout pipeline
north                     ``u_path0`` and ``u_path1`` on the north edge (R0), ``u_path2`` below
                          ``u_path0`` (MX), ``u_pathproc`` in the channel between them; the
                          north-west corner stays free for the AFE outputs
centre                    ``u_sino2`` and ``u_sino3`` (MX) at the bottom, ``u_sino0`` and ``u_sino1``
                          (R0) at the top, the filter engines, lanes and adder tree in the 460 um
                          channel between them
south-east                ``u_image`` on the south edge (MX) with ``u_peak`` above it
east                      ``u_regs``, ``u_seq``, ``u_mbist``, ``u_spi``, the clock root and the unit
                          gates, next to the east pads
========================  ========================================================================

The backprojection lanes are the densest logic and lie farthest from the pads. With the centre
channel at 460 um, ``u_recon`` fills about 55% of the free area there, against about 25% elsewhere.

Power
-----

The grid uses Metal1 rails, Metal5 stripes over the SRAMs (crossing their Metal4 supply pins), and
TopMetal1 and TopMetal2 meshes tied to a core ring that every supply pad joins. The mesh is denser over
the centre. Signals use Metal1 to Metal5.

The static drop is at most 2% (24 mV) per rail at 1.25 times the backprojection-phase power of a
full-load frame. Static drop is linear in current, so at the measured power the limit is 1.6%, and it is
measured fed from the pads alone. The chip is one level, so the whole budget belongs to it.

The power budgets rest on the clock gating and on SRAM enables. Idle standard-cell power must be at
most 15% of full load, and partial-load power (touch-only scanning at 60 frames/s, the time-weighted sum
of per-phase runs), SRAMs included, at most 35% of full load.

In idle (``STATUS.phase`` 0) in functional mode, the gated clock of the I/Q memories (``clk_iq``, from
``u_cg_iq``) has no edge, and that of the path memories (``clk_path``, from ``u_cg_path``) has edges only
during a host window access and up to five cycles after it. The idle target counts on this, because a
gate held open clocks its group's macros and read-data registers in every cycle.

Below the nine unit gates, synthesis gives every group of four or more flops that share a load enable a
register gate of its own. In idle only the flops of the ungated root then see the clock, so the RTL
loads a register only when its value can change. The host-window staging registers of ``u_regs`` load
only inside a window access, the interrupt status only on an event or a clear, the control pulses,
enables and hold counts of ``u_seq`` only while some unit is wanted, and the FIFO pointers only on a push
or a pop. This brought the idle power from 19.5% to 10.9% of full load at the clock tree stage, and the
partial load from 28.3% to 23.9% (run ``register-gating``). On the routed layout, with extracted
wires, idle reads 15.1% and partial load 26.7% (run ``clean-signoff``), since the repeaters on the long
branches of the ungated tree and its root wires toggle in idle too.

Electromigration
~~~~~~~~~~~~~~~~

Electromigration is a step of its own in the same sign-off as the static drop. It judges the average
current density of wires and the current per cut of vias, and no ratio may exceed 100% (*What is the
standalone RedHawk static IR/EM flow?*, Technical Explanation and Healthy, Suspicious & Hard-stop
Results). Sign-off's IR run writes the current of every wire segment and via of each rail at the
measured backprojection-phase power. Our check ``signoff/scripts/em_check.py`` (``make em-check``)
scales these currents by 1.25 and holds them to the ``DCCURRENTDENSITY AVERAGE`` of each layer, read
from the kit's technology LEF in place. A wire segment is as wide as the narrowest cross-section of the
rail's metal under it. The solver merges nearby via nodes, so the current of a via array is summed over
its rows and shared evenly over its cuts. Segments that leave the rails for the pins of cells, SRAMs and
pads are held to the same limits. The LEF gives:

====================  ==============================
layers                limit
====================  ==============================
Metal1                1 mA per um of width
Metal2 to Metal5      2 mA per um of width
TopMetal1             15 mA per um of width
TopMetal2             16 mA per um of width
Via1 to Via4          0.4 mA per cut
TopVia1               1.4 mA per cut
TopVia2               10 mA per cut
====================  ==============================

On the layout of run ``clean-signoff`` the worst shares at 1.25 times the backprojection power are:

====  =============================================  =============================================
rail  worst wire                                     worst via
====  =============================================  =============================================
VDD   Metal1 rail at (1716.9, 1602.7) um, 0.056 mA   Via1 to Via4 stack under a TopMetal1 stripe,
      in 0.44 um, 12.8%                              4.2 uA per cut, 1.0%
VSS   Metal1 rail at (2240.1, 578.3) um, between     TopVia1 array over ``u_path1``, 19 uA per
      the last stripe and the ring, 0.094 mA, 21.4%  cut, 1.4%
====  =============================================  =============================================

The narrower pin metal of the cells next to the rails reaches 13.5% (VDD) and 22.5% (VSS), and every
TopMetal wire stays under 3%. The LEF gives no unit for the cut layers. We read their values per cut,
and read per um2 of cut area instead they would put the worst via at 31%. With every limit cut to a
tenth the check fails, at 128% and 214% on Metal1 (``make em-check-test``).

Verification
------------

The reference model in ``model/`` follows this document bit for bit and writes the workload's stimulus and
expected results into ``tests/cases/``. The testbench ``tb/otc_chip_tb.sv`` is written from this document
and the interface specification.

The testbench times ``vsync`` edges against a units reset (the interface specification's Resets
section) and reads ``STATUS.slot`` after completed and dropped frames. Two mutants of the sign-off
command's draw survive it, and both hold a memory group's clock gate open (``u_cg_iq.enable_q`` stuck at
1, and ``want[6]`` of ``u_seq`` stuck at 1). They break only the idle clock rule of the Power section, on
nets inside the chip, and the sign-off rules keep the testbench at the ports of ``otc_chip``, so no run
of it can see them. Our own check ``make idle-clock`` covers this rule with a testbench that reads the
phase in ``u_seq`` and counts the edges out of ``u_cg_iq`` and ``u_cg_path`` inside the chip, and
``make idle-clock-test`` shows it failing on each of the two mutants. In sign-off's draw both still count
as survivors.

Open points
-----------

Tones of one slot couple through folded harmonics. The baselines absorb the static part, and for paths of
equal strength a touch on one path moves another by at most the coupling. When two paths of a detector
differ much in strength, the leakage of the stronger one is a large part of the weaker one's signal, and a
touch on the stronger path can move the weaker one by a large share of its own change, with either sign.

We measure this on the reference model with ``model/coupling_unequal.py`` (``make coupling-unequal``).
Two paths of one detector are set to 1,000 and 250 counts (4 to 1) with the detector's other tones dark,
and the stronger one is touched to 80% of its amplitude. The table below gives the weak path's change in
L10 as a share of the touched path's change. A negative share means that the weak path seems to gain
light, so the frame adds no attenuation for it but its baseline follows.

==========================================================================  =================
case                                                                        weak path's share
==========================================================================  =================
4 to 1, every detector and ordered tone pair                                -78.8% to +41.7%
4 to 1, tone 7 on tone 3 at detector 32 (worst pair of the coupling table)  +33.1%
1 to 1, every detector and ordered tone pair                                -12.1% to +8.9%
==========================================================================  =================

Cancelling the known leakage before the magnitude needs a coefficient table per detector and tone pair
and about 28 more products a path, which is an architecture change that the design review has not yet
seen. The reference model carries the same coupling, so the benches do not show the effect.

In-glass touches attenuate a path by only a few percent of its amplitude. At the default
``TRACK.limit`` of 128 (about 8% of power) most touched paths of the workload lie below the limit, so a
touch that rests for many frames fades by about an eighth of its attenuation a frame. The host should
set the limit to the panel's noise floor. The single touch frame of the workload is not affected.

At 8 lanes the filter writes the angles with ``a mod 8`` from 4 to 7 only into the I/Q memories, and the
bank words of those angles are left as they were.
