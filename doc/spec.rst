Hematite-OTC specification
==========================

Hematite-OTC is the optical tomography processor of a display's pen and touch controller. Sixty-four
emitters and 64 detectors line the glass, 16 of each on every edge. An external analog front end (AFE)
digitizes the detectors. The chip drives the emitters with square-wave tones, demodulates the detector
samples, turns them into a sinogram of 32 angles by 64 offsets, reconstructs a 64 x 64 attenuation image
by filtered backprojection and reports up to ten contacts, each sized and classed as pen or finger, to a
host over SPI. It is one flat IHP SG13G2 chip, ``otc_chip``, with its own ring of 64 pads.

The ports, registers and protocols are in the interface specification. This document gives the
function, exactly enough for the reference model in ``model/`` to match the RTL bit for bit, and then the
clocking, floorplan and power plan with the sizes and margins derived from the targets.

This is release 2.2 (``ID`` version 2). Release 2.0 laid out release 1.2's RTL again on a larger outline
(Floorplan), release 2.1 repairs four controls of ``u_seq`` and ``u_regs`` on that outline (RTL
freeze), and release 2.2 lays release 2.1's RTL out again with the core ring's lines further apart
(Power). Release 1.1 removed the coupling between the tones of a slot that release
1.0 (the design of commit f483b00, ``ID`` version 1) left open: the emitters hold their drive for a round
and change it in a short pause, and the path processor unmixes the tones of a slot before it takes their
magnitude. The Tones and Path processor sections describe both changes and what 1.0 did instead, and the
interface specification lists what the host and the AFE see differently.

Frame
-----

A frame has eight slots. In slot ``s`` the emitters ``8s`` to ``8s+7`` are driven at once, emitter
``8s+t`` with tone ``t``, and every detector is sampled. Emitters and detectors are numbered by edge:
0 to 15 south, 16 to 31 east, 32 to 47 north and 48 to 63 west, so slots 0 and 1 drive the south
emitters, 2 and 3 the east, 4 and 5 the north and 6 and 7 the west. The 48 detectors that are not on the
emitters' edge are the cross-edge detectors of the slot, which gives 8 x 48 = 384 paths a slot and 3,072
a frame.

The AFE runs on ``afe_clk`` (29 MHz, 34.48 ns). It converts one sample per cycle while ``afe_conv`` is
high and scans the detectors 0 to 63 in a round, four samples each. A round is a pause of four AFE cycles
followed by the 256 conversions, 260 AFE cycles (8.97 us). A slot is 34 rounds, 8,840 AFE cycles
(304.8 us), and is followed by a gap of 290 AFE cycles (10 us) in which ``afe_conv`` is low. Slot and gap
take 9,130 AFE cycles (314.8 us), and the eight slots of a frame 73,040 AFE cycles, 2.52 ms. Release 1.0
had no pause, so its rounds were 256 cycles and its frame 2.48 ms.

=====================  =====================================================  ==========================
phase                  work                                                   length at LANES = 2
=====================  =====================================================  ==========================
slot                   lock-in accumulates I and Q for 512 (detector, tone)   35,360 core cycles
                       entries
gap                    path processor reads the 384 cross-edge entries, a     768 + pipeline, at most
                       (detector, group) at a time                            1,000 of 1,160 core cycles
ramp filter            four engines, one per sinogram bank, in place          1,567 cycles
backprojection         LANES lanes, one interpolated update each per cycle    131,072 / LANES + 9 = 65,545
peak finder            one pass over the image, then sizing of up to ten      1,544 + 10 per peak
                       peaks, sinogram cleared meanwhile
idle                   unit clocks gated, waiting for ``vsync``               rest of the frame period
=====================  =====================================================  ==========================

Tones
~~~~~

Tone ``t`` has the bin ``k[t]`` from the ``TONE_BINS`` registers (defaults 1, 2, 4, 8, 9, 13, 15, 16).
Each emitter holds one level for a whole round. In round ``r`` (0 to 33) of a slot, tone ``t`` is high
when

    ``level(t, r) = ((k[t] * r) mod 34) < 17``

which is a 50% square wave of exactly ``k[t]`` periods a slot, sampled once a round. The bins must form
a legal set (the interface specification, Registers), which ``u_seq`` checks when a frame starts.

Every round starts with a pause of ``P`` = 4 AFE cycles in which ``afe_conv`` is low. The AFE converts the
256 samples of the round in round cycles 4 to 259, and the levels of the round go out in the second
cycle of the pause. ``emit_slot`` carries the slot number from the first cycle of the slot to the end of
its gap, and 0 while idle. The interface specification (AFE) gives every cycle of a round at the pins.

The pause follows from the AFE's sampling instant and from the settling of the drive. The AFE may take
the sample of a conversion up to one cycle after the edge at which it sees ``afe_conv`` high. The last
conversion of a round (detector 63, round cycle 259) can then be sampled on the edge that starts cycle 1
of the next round. That is the edge that launches the new levels, so the sample still sees the old ones,
whereas levels launched a cycle earlier would reach it. Detector 0's first conversion is requested in
cycle 4, which gives the emitter, the glass and the detector amplifier the ``P - 1`` = 3 cycles 1 to 3
(103 ns) to settle. The chip assumes that they settle in that time. The AFE samples that conversion no
earlier than the end of cycle 4, which leaves a further cycle for the output pads and the flex. The
pause lengthens the slot and the frame by about 1.5%, and the sample count, the framing checks, the
sample FIFO and the lock-in are as they were in release 1.0.

In release 1.0 the emitters toggled on AFE cycles (``emit_tone[t] = ((k[t] * n) mod 8704) < 4352`` in
slot cycle ``n``), while detector ``d`` was sampled in cycles ``4d`` to ``4d + 3`` of each round. Each
detector saw its own once-a-round sequence of every tone, so the folded harmonics that land in each
lock-in bin depended on the detector. No bin set clears all of them, and with a binary drive no sequence
can null one odd bin without nulling all of them. With the default bins, 1.0 coupled up to 12.53% of a
tone's amplitude into the bin of another tone (tone 7 into bin 8 at detector 32).

With the drive held for a round, every detector and all four samples of a burst see one level of each
tone in a round. The response of a bin to a tone is then a fixed pair of I and Q numbers that depends on
the bins alone, not on the detector. The references of an odd bin change sign after 17 rounds and those
of an even bin repeat. The drive of an even tone repeats after 17 rounds too, and that of an odd tone is a
constant plus a part that changes sign. An odd tone therefore leaks only into odd bins and an even tone
only into even bins, apart from the constant part, which reaches the even bins through the rounding of
their references (about 0.02%). A legal set has four tones of each parity. The tones with an odd bin form
group 0 and those with an even bin group 1. With the default bins, group 0 holds tones 0, 4, 5 and 6
(bins 1, 9, 13 and 15) and group 1 tones 1, 2, 3 and 7 (bins 2, 4, 8 and 16).

Within a group, the Q value of a bin carries its own tone with some leakage from the other three, and the
I value carries only the sum of the group. A square wave that is high in the first half of its period
has the same cosine sum at every bin of its parity when it is sampled once a round, so over a slot a tone
of one count adds 4 x 511 to the I value of every bin of group 0 (4 x 512 in group 1), its own included.
With the default bins the same tone adds 4 x 5,514 to the Q value of its own bin and at most 4 x 466 to
the Q values of the other bins of its group, which together with I makes up to 12.5% of its magnitude.
The path processor recovers the four amplitudes of a group from its eight I and Q values (Path
processor).

The reference model gives the coupling that remains for the default bins, measured on the RTL's own
arithmetic (``model/coupling.py``, table in ``tests/cases/coupling.txt``). It must stay at 0.1% or below.
With weights of 12 fractional bits the residual coupling and the gain error are each about 0.02%, and
the worst pair of the table couples 0.018% of the interfering tone's amplitude (tone 2 into the path of
tone 3 at detector 0). Being static, the remainder is absorbed by the path baselines for a panel at
rest, and a touch on one path changes another path of its slot by at most the coupling times its own
change. Paths of unequal strength are discussed under open points below.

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

In the gap after slot ``s`` the path processor works through the slot one (detector, group) at a time:
the cross-edge detectors in increasing order, for each detector group 0 and then group 1, and within a
group the positions ``j`` = 0 to 3. Position ``j`` of group ``g`` is ``tone(g, j)``, the ``j``-th tone of
the group in increasing tone order, taken from the bins of the frame. The path index is
``p = 384 s + 48 t + c``, where ``t = tone(g, j)`` and ``c`` is the rank of the detector among the slot's
cross-edge detectors. With the default bins the first detector of slot ``s`` gives the paths
``384 s`` + 0, 192, 240 and 288 (group 0, tones 0, 4, 5, 6) and then ``384 s`` + 48, 96, 144 and 336
(group 1, tones 1, 2, 3, 7). Release 1.0 read the same paths tone by tone, ``t`` = 0 to 7 and within a
tone the detectors in increasing order. Record ``p`` is half ``p mod 2`` (0 is bits 31:0) of word
``w = p div 2`` of the path memory, which is ``u_path0``, ``u_path1`` and ``u_path2`` for ``w div 512``
= 0, 1 and 2, at address ``w mod 512``.

=======  ========  ========================================================================
bits     field     meaning
=======  ========  ========================================================================
15:0     baseline  path baseline ``B``, log2 of power in units of 1/1024
26:16    bin       sinogram bin ``a * 64 + o`` (angle ``a`` 0 to 31, offset ``o`` 0 to 63)
27       valid     the baseline holds a measurement
28       enable    the path adds into the sinogram
31:29    (zero)
=======  ========  ========================================================================

For detector ``d`` and group ``g``, with ``t_j = tone(g, j)`` and ``I[d, t_j]`` and ``Q[d, t_j]`` from entry
``d * 8 + t_j`` of the I/Q memories, the path processor computes the amplitudes of the four paths:

1. ``i18[j] = sat18(I[d, t_j] >>> 10)`` and ``q18[j] = sat18(Q[d, t_j] >>> 10)`` for ``j`` = 0 to 3,
   where ``>>>`` is an arithmetic shift and ``sat18`` clamps to -131,071 to 131,071. The range is
   symmetric, so that a square fits 34 bits.
2. ``S = i18[0] + i18[1] + i18[2] + i18[3]``, the I sum of the group (20 bits, signed).
3. For each ``j``, ``acc = WQ[g][j][0] q18[0] + WQ[g][j][1] q18[1] + WQ[g][j][2] q18[2] + WQ[g][j][3] q18[3]
   + WI[g][j] S``, exact, and ``a = clamp(acc >>> 12, -131071, 131071)``. The weights ``WQ`` and ``WI``
   are the ``UNMIX`` registers, 16-bit two's complement with 12 fractional bits.
4. ``M = a * a`` (unsigned, below 2^34).
5. ``L = 0`` for ``M = 0``. Otherwise ``e = floor(log2 M)``, the mantissa bits below the leading one
   ``f = (M << 8 >> e) mod 256``, and ``L = 256 e + f``. ``L`` is log2 of the power in units of 1/256,
   with a linear 8-bit mantissa (14 bits, at most 8,703), and ``L10 = 4 L`` (16 bits, at most 34,812).

Each of the four paths, in the order of ``j``, then updates its record with its own ``L10``:

6. If ``valid`` is 0, the record gets ``baseline = L10`` and ``valid = 1``, and nothing is added.
7. Otherwise ``D = baseline - L10`` (signed, positive for a darkened path). The attenuation is
   ``A = clamp(D >>> 2, 0, 1023)``, and when ``enable`` is 1 it is added to the sinogram word of the bin.
   When ``D < TRACK.limit`` the baseline moves toward the measurement,
   ``baseline = baseline - (D >>> TRACK.shift)``, and otherwise it holds, so that a touched path keeps
   its untouched baseline. The defaults are ``limit = 128`` and ``shift = 3``.
8. The record is written back with the new baseline and ``valid = 1``. Fields ``bin`` and ``enable`` are
   unchanged.

Release 1.0 took the magnitude of each path from its own bin instead of steps 1 to 5:
``i16 = sat16(I >>> 10)`` and ``q16 = sat16(Q >>> 10)`` (saturating to -32,768 to 32,767),
``M = i16 * i16 + q16 * q16`` (32 bits), and ``L`` and ``L10`` as above (13 and 15 bits). The record
steps are the same in both releases.

The weights are the least-squares solution for the four amplitudes of a group from its eight I and Q
values. Because the four I values of a group are equal, their four columns collapse into one weight on
``S``, which leaves five products a path. The weights are scaled so that ``a`` of a path with the other
three tones of its group dark equals the magnitude ``sqrt(i^2 + q^2)`` that release 1.0 computed, and the
log, baseline and sinogram steps keep their meaning. They depend on the bin set alone. The host computes
them for any legal set by the procedure in the interface specification (Registers, Unmixing weights),
and the reference model computes them by the same procedure in exact rational arithmetic
(``unmix_weights`` in ``model/otc_model.py``). Over every legal set the matrix of a group has a
condition number below 2 and no weight exceeds 1.06 in magnitude.

A tone of one count gives an amplitude of about 21.6 after the shift, so a tone at the ADC's full scale
(4,095 counts) reaches about 88,600 and needs 18 signed bits. A burst sum lies between 0 and 4 x 4,095,
so no sample sequence takes I or Q beyond 88,587 after the shift, and ``sat18`` never acts on what the
AFE can deliver. Release 1.0's ``sat16`` clipped a tone above about 1,520 counts, and after unmixing a
clipped Q value would spoil all four paths of its group.

For example, take tone 0 alone at 1,000 counts, with the default bins and the detector's offset at 0. The
I/Q memories hold 2,044,000 in I for the four bins of group 0, and 22,056,000, 1,864,000, 792,000 and
376,000 in Q for bins 1, 9, 13 and 15. Then ``i18`` is 1,996 for each tone and ``S`` = 7,984, and
``q18`` is 21,539, 1,820, 773 and 367. The path of tone 0 gets ``acc`` = 88,596,832, ``a`` = 21,630,
``M`` = 467,856,900, ``L`` = 7,358 and ``L10`` = 29,432, the same ``L10`` that release 1.0 computed for
it. The paths of tones 4, 5 and 6 get ``a`` = 0, 1 and -4, where release 1.0 gave tone 4 a magnitude of
2,701, 12.5% of tone 0.

The weights are read straight from ``u_regs``. ``UNMIX`` and ``TONE_BINS`` writes are refused while the
frame engine is not stopped, so the weights are static through a frame and always belong to the bins
that the frame started with.

A (detector, group) takes eight cycles: four reads of each I/Q memory on port A, 20 products on three
18 x 16 multiply-accumulates pipelined for 8.62 ns, four squares and four record read-modify-writes. The
96 (detector, group) pairs of a slot take 768 cycles plus the pipeline, 789 cycles in all (779 in
release 1.0), which must stay within 1,000 of the 1,160 cycles of the gap. Two paths of one slot can share a bin, whether in one group, in the two
groups of a detector or at different detectors, and they can be adjacent in the read order or far apart.
The read-modify-write of the sinogram therefore forwards a sum that is still in flight to any later read
of the same word, so that the sum of a bin does not depend on the distance between its paths.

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
rising edge of ``vsync`` once the sinogram is cleared, ``u_afe`` reports idle, ``SOFT_RESET.afe`` is
not held, the sample FIFO is empty and no BIST run is active. At the start
``u_seq`` copies the tone bins, tracking and image settings into a held frame configuration that
neither the host nor the AFE domain can change until the frame ends, and ``u_afe`` loads its own copy
of the bins from it before it leaves idle. The frame ends with the contact list,
``IRQ_STATUS.frame_done`` and an increment of ``FRAME_COUNT``. A ``vsync`` edge while a frame runs is
counted in ``IRQ_STATUS.vsync_overrun`` and otherwise ignored.

``u_afe`` starts a frame on a rise of the synchronized ``frame_run``, the level that ``u_seq`` holds high
from slot 0 to the end of the frame. A reset of the AFE domain clears that synchronizer, so once the AFE
domain is reset during a frame, ``u_seq`` holds ``frame_run`` low until the frame ends, and ``u_afe``
sees no rise before the next frame. A frame that starts while the AFE domain is still leaving its reset
reaches ``u_afe`` as a rise when the reset ends.

The bin set is judged on the ``vsync`` edge that would start a frame, and never on a register write, so
the host can change a set with its two ``TONE_BINS`` writes in either order. If the set is not legal, the
frame does not start, that ``vsync`` edge is used up and ``IRQ_STATUS.bins_illegal`` is set. The
``UNMIX`` weights are not copied, because ``u_regs`` takes ``UNMIX`` and ``TONE_BINS`` writes only while
the frame engine is stopped, and the path processor reads them straight from the register file. The
path processor takes its groups from the frame's copy of the bins.

A frame is dropped on an AFE framing error or a FIFO overflow, on a reset of the AFE domain before the
last readout ends, and on a reset of the ``clk`` processing units at any time. A drop stops ``u_afe`` (it
returns to idle within four AFE cycles), sets ``IRQ_STATUS.frame_dropped``, lets a unit that has
already started run to its end, drains the sample FIFO and leads to a clear of the sinogram. The peak
finder is not started for a dropped frame, so the contact list of the last good frame stays, except
after a units reset, which empties it. A reset of the AFE domain after the last readout has ended leaves
the frame to run to its end, and ``u_afe`` stays idle until the next frame starts.

Frame timing
~~~~~~~~~~~~

After the last sample of slot 7, the frame needs the last readout (at most 1,000 cycles), the filter
(1,567), backprojection (131,072 / ``LANES`` + 9), the peak finder (at most 1,648) and the hand-offs
between them. With the readout at its limit this is about 69,800 cycles at ``LANES`` = 2 against the
limit of 3,000 + 180,000 / 2 = 93,000, 37,000 at 4 lanes against 48,000 and 20,600 at 8 lanes against
25,500.
A back-to-back frame at 2 lanes is 8 x 314.8 us plus 0.60 ms, 3.12 ms (3.08 ms in release 1.0). At
60 frames/s the frame engine is active 18.7% of the time.

The chip is built with ``LANES`` = 2. The first synthesis gave 34,747 cells at 4 lanes and 31,324 at
2, against the planned 32,000, so 2 lanes is the nearest value (the run record of the first synthesis
has the counts by unit). Two lanes also halve the density of the lanes in the centre channel and the
current drawn there during backprojection. Release 1.1 keeps 2 lanes (Floorplan gives its cells).

Clocks, resets and modes
------------------------

===========  ======  ==================================  =================================
clock        pad     period                              domain
===========  ======  ==================================  =================================
``clk``      east    8.62 ns (116 MHz), 40 ns in shift   everything not listed below
``afe_clk``  west    34.48 ns (29 MHz)                   ``u_afe`` and the FIFO write side
``spi_sck``  east    50 ns (20 MHz)                      ``u_spi``
===========  ======  ==================================  =================================

The three clocks are asynchronous. ``clk`` and ``afe_clk`` may each be up to 1% from their nominal
frequencies, in any phase. The crossings are:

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
clocked from ``clk`` through ``otc_clock_mux`` wrappers. Each wrapper gates its ``clk`` input with
``test_mode`` at an ``sg13g2_slgcp_1`` of its own (``u_test_gate``, enabled by ``test_mode``), placed
by the ``clk`` root, so in ``func`` the wire that carries ``clk`` to the mux has no edge (Power). Under
``test_mode`` every reset synchronizer and
the SPI reset are bypassed by the raw ``rst_n``, so shifting never resets a domain. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``, except the two test gates, whose test enable is
``test_mode`` (Scan stitch and test enables). Scan outputs are ANDed with ``scan_en``, so they
are constant in ``func``. No chain ends on a synchronizer's first stage. A chain that starts in the
``clk`` domain starts on the ungated flop nearest its ``scan_in`` pad, one of the sinks held in the east
region (Power), so only the ``scan_in`` data wire, constant in ``func``, runs there from the south pads.

Clock gating is hierarchical. One gate per unit sits near the root of ``clk`` (``u_lockin``,
``u_pathproc``, ``u_recon``, ``u_peak``, ``u_mbist``) and one per memory group (I/Q, path, sinogram,
image). The root gates see an early clock, so their enables are computed a cycle ahead by ``u_seq`` and
registered by a flop inside each ``otc_clock_gate``, beside the gate on the ungated root. A unit's first
gated edge comes two cycles after its enable rises, so ``u_seq`` raises an enable at least two cycles
before the unit's start pulse and lowers it no earlier than two cycles after its done pulse. Register
gates below the root gates come from synthesis. One more ``otc_clock_gate`` (``u_regs.u_cg_unmix``)
sits on the ungated root and clocks the ``UNMIX`` weights (Power).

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
the pad into 10 pF) takes 5.96 ns at the slow corner, so the tree may take 20 ns. ``spi_mosi`` is
constrained from the falling edge of ``spi_sck``, on which a mode-0 host launches each bit, and the chip
samples it on the next rising edge. Its input budget of 45% of the period counts from that falling edge,
so at 20 MHz the bit reaches the pad 2.5 ns before the capturing edge, 1.0 ns after the 1.5 ns setup
uncertainty. Its hold is checked against the rising edge half a period before the launch, so the input
path needs no delay cells for hold. Shift mode times it from the falling edge of ``clk`` in the same way,
because a hold check against the rising edge there would put those cells back. Its setup slack at the slow corner is +0.640 ns, into
``u_spi.reading_reg`` (``make mosi-report``, run ``release-2-2``).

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
of the 2P macros. It takes about 5,700 cycles. A start is refused while a frame runs. ``u_mbist`` hands
the result of each run to ``u_regs``, which holds that of the last run that ended for ``BIST_STATUS``.

Floorplan
---------

The core is sized for 52% utilization after placement, cells and macros over the core area. The ten
macros take 1.22 mm2: two 2P macros of 685.5 x 219.8 um (150,650 um2), four 512x64 macros of 784.5 x 191.3 um
(150,100 um2) and four 512x32 macros of 416.6 x 191.3 um (79,720 um2). With about 32,000 cells of
20 um2 on average (0.64 mm2, an estimate until the first synthesis), the core needs
1.86 / 0.52 = 3.6 mm2, about 1.9 mm a side. The pad ring adds about 0.36 mm on each side.

The first synthesis at two lanes gave 0.50 mm2 of cells, so 52% would have needed a core of 1,820 um,
but the plan's east column set it instead. ``u_image``, two sinogram banks, ``u_path2`` and ``u_path0``
stacked with two pin channels of at least 180 um, the 460 um centre channel and the 100 um gap between
the backs of ``u_path2`` and the upper banks need 1,879 um. Releases 1.0 to 1.2 had that core,
1,879.2 x 1,882.4 um on a die of 2,603 um. Release 1.0 placed at 52.3% (run ``placement-two-lanes``).
Release 1.1 added 7,887 cells and kept the outline, so release 1.2 placed at 56.6% and ended at
59.05% (runs ``release-1-2b`` and ``release-1-2-1``).

Release 2.0 sizes the core for the cells that placement leaves. In release 1.2 synthesis gave
0.613 mm2 of cells, and placement grew them to 0.783 mm2 with scan flops, tie cells and repair
buffers, a factor of 1.278 (run ``release-1-2b``). The floorplan stage multiplies the synthesized cell
area by that factor, so the core needs (0.613 x 1.278 + 1.221) / 0.52 = 3.85 mm2. The core is
1,963.7 x 1,965.6 um at (360.96, 359.10) um and the die 2,686 um square (7.21 mm2). Utilization is
47.5% at the floorplan and 52.0% after placement, within the band of 51.5% to 52.5% that our own
check holds it to (run ``outline-trial-2-0``).

The added room goes where release 1.2 was short of it rather than to every region alike:

- The east column's stack still needs 1,878.8 um, so the 87 um that the taller core adds go to the
  centre channel, which grows from 460 to 546 um. In release 1.2 ``u_recon`` filled about 55% of that
  channel's free area against about 25% elsewhere, its first engine ended one of the two worst setup
  paths, and the congestion map of the global route had the channel and its east end with the fewest
  free Metal2 and Metal3 tracks.
- The 84 um of added width go to the east strip beside the lower and upper banks, which grows from 200
  to 285 um. ``u_recon``'s lanes spread east into it from the channel, and the clock root, ``u_seq``
  (the other worst path, ``u_seq.state[1]`` to ``u_seq.peak_busy``) and ``u_regs`` sit there.
- The north row takes the same 84 um in the north-west corridor of the AFE outputs (290 to 375 um).
  The pin channels, the back gap, the lock-in channel and the west regions keep their sizes.

The pad script spreads each edge's pads evenly along the longer edges, so pads now stand about 3%
farther apart and 42 um farther out from the core's centre. The east region that holds the ungated
sinks of ``clk`` (Power) is placed from the clock pad: 341 x 430 um against the core's east edge, at
the east end of the centre channel. It is centred on the pad's height as far as the 20 um clearance to
the banks allows, and must span the pad's centre. On release 2.0's die the pad's centre is at y 1,126 um
and the lower bank's top at 922.1 um, so the region starts at the clearance (942.1 um) rather than
centred (911 um).

Utilization counts every standard cell (logic, flops, the clock trees, tie cells and antenna diodes)
and the macros, and leaves out fill and decap cells. The clock trees, their hold buffers and the ECO
rounds add cells after placement. The final layout is bounded by the density to which global placement
holds every bin, 60% of the rows with one site of padding on either side of each cell. On release
2.0's core the rows cover 2.38 mm2 of the 3.86 mm2, the rest being the macros (1.22 mm2) and the rows
cut for their 20 um halos. The padding adds 21% to the cell area, so the cells may take at most
0.60 x 2.38 / 1.21 = 1.18 mm2 and the final utilization at most (1.22 + 1.18) / 3.86 = 62%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at release 1.2's commit (9fca972). A later change to the RTL needs a reason from a
report, a review or a failing test, and its run record names that reason. Release 1.1 changed
``u_afe``, ``u_pathproc``, ``u_regs``, ``u_seq`` and their wiring in ``otc_chip`` for design review case
S3, and release 1.2 changed ``otc_clock_mux`` alone, for idle power (Power): each wrapper gates its test
clock with ``test_mode``. Release 2.0 lays that RTL out again on the outline above. Release 2.1 changes
``u_seq``, ``u_regs`` and their wiring in ``otc_chip`` for four failing tests of the testbench
(``afe_reset_late``, ``bist_frame_start``, ``bist_pending_status`` and ``bist_units_reset``, Verification):
``u_seq`` holds ``frame_run`` low after an AFE reset late in a frame and refuses a BIST start that meets
a frame start, and ``u_regs`` shows a waiting BIST start as busy and holds the last BIST result.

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
                          (R0) at the top, the filter engines, lanes and adder tree in the 546 um
                          channel between them
south-east                ``u_image`` on the south edge (MX) with ``u_peak`` above it
east                      ``u_regs``, ``u_seq``, ``u_mbist``, ``u_spi``, the clock root and the unit
                          gates, next to the east pads
========================  ========================================================================

The backprojection lanes are the densest logic and lie farthest from the pads. With the centre
channel at 460 um, ``u_recon`` filled about 55% of the free area there in release 1.2, against about
25% elsewhere. At 546 um the same cells would fill about 46% of it (55% x 420 / 507 um of free
height between the halos).

Power
-----

The grid uses Metal1 rails, Metal5 stripes over the SRAMs (crossing their Metal4 supply pins), and
TopMetal1 and TopMetal2 meshes tied to a core ring that every supply pad joins. The mesh is denser over
the centre. The ring's lines are 10 um wide on both top metals and 5 um apart, the least space that the
kit recommends beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR), and each
mesh has 6 um straps of each rail every 100 um, with a second set halfway between them over the box of
the four sinogram banks. Every supply pad's strap meets the ring. Signals use Metal1 to Metal5.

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

In idle the ungated root of ``clk`` drives 115 sinks (run ``release-2-2``). They stay on it because each must see every
cycle or loads too rarely in too small a group for a gate of its own to pay:

=================================  =====  ===========================================================
sinks                              count  reason
=================================  =====  ===========================================================
unit gates and their enable flops     18  they open the gated trees
``u_regs.u_cg_unmix``                  2  as the unit gates, for the ``UNMIX`` weights
register gates from synthesis         20  one per group of four or more flops of ``u_seq`` and
                                          ``u_regs`` that share a load enable
``u_seq`` flops                       35  synchronizers of ``vsync``, AFE busy and error, edge
                                          detectors, and control bits that load in every cycle or
                                          in groups of fewer than four
``u_regs`` flops                      21  the ``spi_cs_n`` and SPI request synchronizers, the
                                          interrupt and BIST handshake bits, the soft reset bits
``u_clk_rst``, ``u_units_rst``         4  reset synchronizers
FIFO read side                        13  the write pointer's Gray synchronizers, ``u_fifo_rd_rst``
                                          and the read pointer's register gate
test gates of the clock muxes          2  ``clk`` in ``shift`` for the AFE and SPI domains, passed
                                          only under ``test_mode``
=================================  =====  ===========================================================

Every one of these sinks is placed in a region at the east end of the centre channel, beside the
clock pad and root (341 x 430 um against the core's east edge, level with the pad, Floorplan; on
release 2.0's die x 1,983.6 to 2,324.6 um, y 942.1 to 1,372.1 um), so the ungated tree is short and no
ungated wire leaves the region. The flow moves them there after global placement, and the clock
tree stage keeps the register gates there while the tree builder runs, since it would move each gate
to the middle of its flops. Other cells may be placed in the region. The wires that leave it are
gated branches, and data and enables that are quiet in idle.

The FIFO's read side in the region is its ten write-pointer synchronizer flops, ``u_fifo_rd_rst`` and
the read pointer's register gate; the FIFO's words, its read and write pointers and its write side
stay with ``u_afe`` in the west. The write pointer's Gray bits then cross about 1.7 mm to their
synchronizers, inside the crossing's bound of one core period, and a late bit is caught a cycle later
as before, since only one bit changes per push. The synchronized pointer, the released read reset
and the read pointer's gated clock come back west on wires that are quiet while nothing is pushed or
popped. Each clock mux stays with its domain, and its test gate stays in the region: in ``func`` the
gate is closed, so the 1.7 mm wire to the AFE clock mux has no edge, while in ``shift`` it passes
``clk`` with whole pulses, since its latch takes the static ``test_mode`` while ``clk`` is low. The
gate takes the place of the far branch that carried ``clk`` to the muxes before, so the ``shift``
clock of the AFE and SPI domains comes no later than in the first attempt (at the tree stage the AFE
mux's test input at 2.693 ns against 2.856 ns at the slow corner, design review case W2). When the
scan chains are stitched, the gate keeps its test enable on ``test_mode`` (from release 2.0, case W1),
like its own enable, so it is closed in ``func`` and open in ``shift`` and in capture.

In release 1.1 the placer drew 83 of these sinks 0.9 to 1.3 mm west of the root,
towards the logic they drive, and the ungated tree held 1,266 fF of wire against 683 fF of pins. Its
buffers took 0.46 mW of the 1.35 mW of idle power, and the repeaters that repair put on its branches
0.17 mW more (run ``release-1-1c``, idle window 1 with sign-off's typical extraction).

Release 1.2 changes where these sinks are placed, and adds the two test gates. The other gates, their
enables and every crossing are those of release 1.1, so nothing else is gated in idle that was not
gated before. The
registers behind the held register gates (the enables and hold counts of ``u_seq``, the control
pulses, the configuration and the 640 ``UNMIX`` weights) are placed by their loads as before, so
their gated clock now runs from the region to them. Their clock arrives later, which costs setup on
the paths that they launch, and the paths from the ungated flops of the region to the units get
longer. All of them are timed as before in both modes. The first run of this plan measured idle
at 13.7% of full load (cells, 1.311 of 9.582 mW) and partial load at 26.2% (run ``release-1-2``):
the tree's wire fell by a fifth, while its buffers near the root and the chain that carried clk to the
FIFO's read side and the AFE clock mux in the west remained, about 0.29 mW of idle power. The second
attempt holds the FIFO's read side in the region and gates the muxes' test clocks, which removes that
chain in ``func``. It measured idle at 12.3% of full load (cells, 1.135 of 9.202 mW) and partial load
at 25.4% (SRAMs included, 3.497 of 13.771 mW), with 520 fF of wire on the ungated tree (run
``release-1-2b``).

The 640 flops of the ``UNMIX`` weights sit behind one clock gate of their own, an ``otc_clock_gate`` in
``u_regs`` that only an accepted ``UNMIX`` write opens. Per-word gates on the ungated clock of ``u_regs``
would instead add about 0.11 mW in idle and take idle from 13.9% to about 14.8% of full load (design
review case U6). The new multipliers switch only in the gaps and the weights are static, so we expect
full-load power to move by about 1% and idle power by nothing measurable, while partial load grows with
the frame, which is about 1.5% longer. The sign-off run of release 1.1 measured idle at 14.2% of full
load (cells, 1.351 of 9.493 mW) and partial load at 26.5% (SRAMs included, 3.727 of 14.062 mW; run
``release-1-1c``), with the ungated tree's nets routed at twice the minimum spacing, which took a third
off their wire capacitance.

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

On release 2.2's layout (run ``release-2-2``) the worst shares at 1.25 times the backprojection power
are:

====  =============================================  =============================================
rail  worst wire                                     worst via
====  =============================================  =============================================
VDD   Metal1 rail at (1664.1, 1444.0) um under       Via1 to Via4 stack under a TopMetal1 strap
      ``u_sino1``, 0.068 mA in 0.44 um, 15.4%        at (2136.0, 1156.7) um, 4.0 uA per cut, 1.0%
VSS   Metal1 rail at (2324.1, 578.3) um, between     TopVia1 array, 16 uA per cut, 1.1%
      the last strap and the ring, 0.081 mA, 18.4%
====  =============================================  =============================================

The VDD rail feeds 15 tie cells of the bank's wrapper, a read register and six buffers, three of them in
the ``clk_recon`` and ``clk_sino`` trees, and the VSS rail seven image read registers at the core's east
edge. The narrower pin metal of the cells next to the rails reaches 18.9% (VDD) and 18.0% (VSS), and every TopMetal wire stays under
3%. The LEF gives no unit for the cut layers. We read their values per cut, and read per um2 of cut
area instead they would put the worst via at about 30%. With every limit cut to a
tenth the check fails, at 147% and 181% on Metal1 (``make em-check-test``).

Scan stitch and test enables
----------------------------

Release 1.2's scan stitch joined the test enable (``SCE``) of every ``sg13g2_slgcp_1`` to the
``scan_en`` tree, and that included the test gates of ``u_afe_clk_mux`` and ``u_spi_sck_mux``, whose
``SCE`` the RTL ties to ``test_mode`` like their ``GATE`` (design review W1). In ``func`` and in
``shift`` both nets carry the same value, so no mode behaved differently, but the netlist did not match
the RTL. Release 1.2.1 moved the two pins by a metal-only ECO on release 1.2's final database. That ECO,
with its script, sign-off configuration and comparisons, works on release 1.2's database only and is
kept at release 1.2.1's commit (8e4353a).

From release 2.0 the stitch joins to ``scan_en`` only the gates whose test enable synthesis tied low,
the register gates that synthesis inferred. The unit gates are on ``scan_en`` in the RTL already, and
the two test gates keep ``test_mode``, so the final netlist matches the RTL without an ECO. Our own
check ``make test-enable-check`` traces every gate's ``SCE`` in the final netlist back through the
repair's buffers to its pad and compares it with the synthesis netlist.

Verification
------------

The reference model in ``model/`` follows this document bit for bit and writes the workload's stimulus and
expected results into ``tests/cases/``. The testbench ``tb/otc_chip_tb.sv`` is written from this document
and the interface specification.

The AFE of the model and that of the testbench (``tb/otc_afe_model.sv``) answer a conversion of
detector ``d`` in slot ``s`` with ``min(4095, offset[d] + amplitude[d][8s + t] summed over the tones t
that are high)``. The levels are those that ``emit_tone`` shows in the cycle of the request (a sampling
lag of 0) or in the next cycle (a lag of 1), the latest sampling instant that the interface allows. The
model's unequal-strength and full-scale cases run with both lags, and the testbench runs them with a lag
of 1 (``soft_afe``).

The testbench times ``vsync`` edges against a units reset and against the drain and clear after a frame
dropped by an AFE domain reset (the interface specification's Resets section) and reads ``STATUS.slot`` after completed and dropped frames. The run ``test_entry`` enters
test mode in the middle of an SPI read and of an AFE round, with ``clk`` high and the domain's own clock
low. The test gate's latch takes ``test_mode`` only while ``clk`` is low, so ``spi_miso`` and the AFE
outputs must hold until the next rising edge of ``clk`` and then step once an edge. A test gate that is
already open in ``func`` passes the rest of the ``clk`` pulse at once, and the outputs move early. This
catches mutant 21 of the sign-off command's draw (``u_afe_clk_mux.test_mode`` stuck at 1 at the gate's
``SCE``), which changes nothing at the ports in steady ``func``.

Sign-off takes at most twelve runs, so four runs follow their first test, after a chip reset, with
further tests named by ``+then=``: one each, and two after ``reset_spi``. ``afe_reset_late`` resets the AFE domain in the filter phase, where the
AFE pins must stay idle until the next frame, and then raises ``vsync`` 0 to 60 cycles after an idle AFE
reset, where the engine must either start the frame or ignore the edge and start the next one.
``bist_frame_start`` raises ``vsync`` 0 to 5 cycles after a ``BIST`` write, and each case must give
exactly one of the two outcomes of the interface specification's Conflicts table.
``bist_pending_status`` starts BIST in the clear after a units reset and in the drain after a dropped
frame, and ``BIST_STATUS`` must read busy from the write on. ``bist_units_reset`` checks that the last
result survives both soft resets and that a run cut off by a units reset leaves ``done`` at 0.
``afe_drop_ready`` drops a frame in slot 0 by ``SOFT_RESET.afe`` and raises ``vsync`` in ``clk`` cycle
579 and, after another such drop, in cycle 586 counted from the write's last SCK edge: the first edge
must be ignored and the second must start a frame.

Mutant 16 (``u_cg_iq.enable_q`` stuck at 1) holds the I/Q memories' clock gate open. ``clk_iq`` clocks
only the two I/Q macros and their read-data flops, which copy the macros' outputs, and those change only
on an access that the design never makes with the gate closed. So the mutant breaks only the idle clock
rule of the Power section, on nets inside the chip, and no run at the ports can see it. The sign-off
rules keep the testbench at the ports (the bench check fails on a reference into ``dut``), and the
mutant run simulates a flattened netlist in which inner names do not exist. Our own check ``make
idle-clock`` covers the idle clock rules with a testbench that reads the phase in ``u_seq`` and counts
the edges out of ``u_cg_iq`` and ``u_cg_path`` inside the chip, and the edges of both clock muxes' gated
test clocks, which must have none in ``func``. ``make idle-clock-test`` shows it failing on this mutant,
on a gate request held high in ``u_seq``, on both muxes' test gates held open by their test enable and on
the AFE mux's gate alone held open.

Power-up and random initial values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Silicon powers up with every flop at an arbitrary value, and the reset level clears every register with
an asynchronous reset, whether or not its clock runs (the SPI frame logic while ``spi_cs_n`` is high, the
units behind closed clock gates). A two-state simulation takes a register into reset only on a falling
edge of its reset or on an edge of its clock, and a four-state one counts X to 0 at time 0 as that edge.
So the testbench powers the chip up as a board does, before its first reset: ``rst_n`` high and
``spi_cs_n`` low (the host's select line not yet driven) for 413.76 ns, 12 ``afe_clk`` and 48 ``clk``
periods. In that time every asynchronous reset net of the chip rises: the SPI frame reset at once, each
reset synchronizer's output after two edges of its clock once the soft reset bits, random at power-up,
have cleared themselves within their 16 cycles. ``rst_n`` then falls and every one of them falls with it,
after which the host takes ``spi_cs_n`` high. Both clocks keep their phase to the reset, so every run
after the reset is the same as before, 413.76 ns later.

Release 2.0's bench raised ``spi_cs_n`` at time 0 with ``rst_n`` high, so the SPI frame reset was low
from time 0 and never fell, and from some random starts the frame registers reached ``spi_miso`` at the
first frame (run ``release-2-0-1``). Four of the testbench's twelve runs start from random values
(Verilator's ``+verilator+rand+reset+2`` with seeds 7, 11, 13 and 4, each of which failed release 2.0's
bench), so the sign-off bench, gate-level and mutant checks cover power-up. ``make random-init`` runs
every run of the testbench from seeds 1 to 20 and from all ones, and around the unchanged bench checks
that each of the twelve asynchronous reset nets (the ``rst_n`` pad's output, the SPI frame reset, and
each reset synchronizer's flop reset and output) falls after time 0 with ``rst_n``.

Open points
-----------

When two paths of a detector differ much in strength, any leakage of the stronger one is a large part of
the weaker one's signal, and a touch on the stronger path moves the weaker one by a share of its own
change, with either sign. We measure this on the reference model with ``model/coupling_unequal.py``
(``make coupling-unequal``). Two paths of one detector are set to 1,000 and 250 counts (4 to 1), or both
to 1,000 counts (1 to 1), with the detector's other tones dark, and the stronger one is touched to 80% of
its amplitude. The share is the weak path's change in L10 over the touched path's change. A negative
share means that the weak path seems to gain light, so the frame adds no attenuation for it but its
baseline follows.

Release 1.0 left this open (design review case S3), and release 1.1 removes the coupling at its cause.
The share must stay within +-1% at 4 to 1 and at 1 to 1 over every detector and ordered tone pair, on
the reference model and in a testbench run on the RTL, with the AFE taking each sample at the earliest
and at the latest instant that the interface allows. A full-scale case drives a detector to the ADC's
full scale, one tone at 4,000 counts and another of its group at 95 with no offset, and touches the weak
one. ``make coupling-unequal`` gives:

==============================================  =================  ===============================
case                                            release 1.0        release 1.1, lags 0 and 1
==============================================  =================  ===============================
4 to 1, every detector and ordered tone pair    -78.8% to +41.7%   0.00%
1 to 1, every detector and ordered tone pair    -12.1% to +8.9%    0.00%
full scale                                      (not measured)     0.00%
==============================================  =================  ===============================

In release 1.0 the worst pair of its coupling table (tone 7 on tone 3 at detector 32) took +33.1% at
4 to 1. With the held drive but no pause, the same measurement with a lag of 1 reaches +23.2% at
detector 63, which is design review case U1, and ``make coupling-unequal-test`` requires the script to
fail on that drive, on the drive of release 1.0 and on weights that leave Q unmixed.

In-glass touches attenuate a path by only a few percent of its amplitude. At the default
``TRACK.limit`` of 128 (about 8% of power) most touched paths of the workload lie below the limit, so a
touch that rests for many frames fades by about an eighth of its attenuation a frame. The host should
set the limit to the panel's noise floor. The single touch frame of the workload is not affected.

At 8 lanes the filter writes the angles with ``a mod 8`` from 4 to 7 only into the I/Q memories, and the
bank words of those angles are left as they were.
