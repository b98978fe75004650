Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it: normal operation, limits, errors and mode changes, and the budgets. A second
review of the plan followed with six more cases (S1 to S6). Release 1.1, which holds the tone drive for a
round and unmixes the tones in the path processor to close case S3, was reviewed in the same way from the
requirements, its plan and the release 1.0 specification, by working cases through a small model of the
changed arithmetic and through trial syntheses (U1 to U6). Release 1.2, which places the sinks of the
ungated clock root beside the clock root to lower idle power, was reviewed from the requirements, the
specification and the flow change, by working through it a ``vsync`` edge in the first cycle after
idle, a FIFO push as a gate closes, an ``afe_error`` in idle, each soft reset and ``rst_n`` in idle, a
window access in idle, scan shift with every gate open, a root gate's enable timing at the slow
corner, the paths that get longer and the port registers (V1 to V6). Those cases held, since the RTL
does not change; the faults were in the flow change and in what the specification said of it. Its
second attempt, which holds the FIFO's read side in the same region and gates the clock muxes' test
clocks with ``test_mode``, was reviewed from the requirements, the specification and the change, with
the same cases and the Gray pointer's crossing over 1.7 mm, the read reset's recovery and removal,
mode changes with ``clk`` running, the gated test clock in the timer and stuck-at faults on the new
gates, measured on the tree stage of the first attempt and of the change (W1 and W2). Release 2.0's
floorplan, which sizes the core for 52% after placement, was reviewed from the requirements and the
specification alone, by working through it the area against the outline, the AFE output time over the
longer pad wires, the drop from pads farther from the centre, the ungated tree from the clock pad and
its idle power, and hold at the AFE inputs (X1 to X5). Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 32 rounds a slot no set of eight bins keeps the folded 3rd, 5th and 7th harmonics of the
       square-wave tones off the other tones, and the best set couples 20% of one tone into another, so a
       finger on one path shows as attenuation on another path of its slot.
     - high
     - Slots of 34 rounds with the default bins 1, 2, 4, 8, 9, 13, 15 and 16, which clear the harmonics
       up to the 7th and leave a static coupling that the baselines absorb. 64 rounds were rejected
       because a 5 ms frame breaks the partial-load budget.
     - ``model/coupling.py`` table; coupling frame in ``soft_afe``; contacts in ``workload``
   * - R2
     - The SPI reset synchronizer is released by SCK edges, which run only inside a frame, so the first
       frame after ``rst_n`` loses two bits and writes the wrong register.
     - high
     - The SPI frame logic is reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high and is
       released while SCK is idle. The ``clk`` side ignores SPI requests until its reset has ended and it
       has seen ``spi_cs_n`` high. The interface gives 200 ns from ``rst_n`` rising to ``spi_cs_n``
       falling.
     - ``reset_spi``
   * - R3
     - Nothing clears the sinogram after power-up, a dropped frame or a ``clk`` soft reset, so the next
       frame adds onto stale sums.
     - high
     - ``u_seq`` clears the sinogram after every reset release, dropped frame and BIST run. The cleared
       flag resets to "not clear", and a frame starts only when it is set.
     - ``soft_units``, ``soft_afe`` and ``bist_afe_errors``
   * - R4
     - ``irq`` under the catch-all budget of 40% of 8.62 ns into 10 pF fails by about 1 ns at the slow
       corner whatever the layout, since the 30 mA pad alone takes 4.1 ns.
     - high
     - ``irq`` is a registered level read asynchronously, with an output budget of zero against the clock
       pad.
     - sign-off timing in ``func``
   * - R5
     - In shift mode a zero shifted through a reset synchronizer would reset its domain in mid-shift.
     - high
     - ``rst_n`` is held high in shift mode, and every reset synchronizer and the SPI reset are bypassed by
       the raw ``rst_n`` under ``test_mode``. No chain ends on a synchronizer's first stage.
     - ``tests/scan/run_scan.py``; sign-off timing in ``shift``
   * - R6
     - With memory clocks behind the unit gates, host loads of the path memory and image reads while the
       engine is idle would be lost or stale.
     - high
     - One root clock gate per memory group, enabled a cycle ahead by the OR of its users' requests, the
       host window included. Host windows are served only while the engine is stopped and are refused and
       flagged otherwise.
     - ``registers`` (windows while stopped and during BIST); ``workload`` (refused during a frame)
   * - R7
     - The ramp filter's figures did not add up: the planned cycle count fits a 7-tap kernel with a DC gain
       of 10% of the centre tap, and a full kernel in place needs every raw value of an angle first.
     - high
     - A 15-tap band-limited ramp kernel with a zero DC gain, streamed in place with a 16-value window,
       symmetric pre-add and two multipliers per engine, about 1,700 cycles.
     - filtered sinogram and image in ``workload``; ``ready_cycles`` goal
   * - R8
     - The locked cell limit of 64,000 passes a netlist of 96,000 cells, and core utilization is not a
       locked limit.
     - medium
     - None to the limits. The planned 32,000 cells are held by the project's own count at each synthesis
       and the choice of LANES, and the project's own script measures core utilization.
     - cell count in every run record; ``flow/checks/floorplan_check.py``
   * - R9
     - Only 2 or 4 lanes were allowed, although 2 to 8 are accepted, and four single-port banks give only
       four reads a cycle for 8 lanes.
     - medium
     - LANES takes 2, 4 or 8. At 8 the filter writes half of the angles into the idle I/Q memories, which
       lanes 4 to 7 read through both ports.
     - ``tests/run_lanes.sh``
   * - R10
     - The centre region left about 69% local density for ``u_recon`` beside the four banks, in the area
       named as the routing risk.
     - medium
     - Centre channel widened to 460 um, about 55% local density.
     - global-route overflow 0 in run ``placement-two-lanes``
   * - S1
     - After a reset of the AFE domain alone, ``u_afe`` returns to its default tone bins while the lock-in
       still demodulates the bins that the host wrote, so every path of a changed tone shows a false
       attenuation with no flag.
     - high
     - ``u_afe`` loads its whole configuration from the held frame configuration at every frame start,
       before it leaves idle, and the lock-in uses the same copy.
     - ``soft_afe`` (written bins held across AFE domain resets)
   * - S2
     - After a reset of the ``clk`` units alone, ``u_afe`` goes on scanning the dropped frame, and a frame
       started soon after takes old samples from the middle of a round as detector 0 of slot 0.
     - high
     - ``frame_run`` from ``u_seq`` is a level that the units reset clears, and ``u_afe`` returns to idle
       as soon as it falls. A frame starts only after ``u_afe`` reports idle and the FIFO is empty.
     - ``registers`` (units reset in slot 0, then a frame whose emitter sequence the AFE model checks)
   * - S3
     - The coupling limit holds only for paths of equal strength. Where a strong path leaks into a weak
       one of the same detector, a touch on the strong path moves the weak one by a large share of its
       own change, with either sign.
     - high
     - Fixed by release 1.1. In release 1.0, with one path four times as strong as the other, a touch on
       the strong path moved the weak one by -78.8% to +41.7% of its own change over every detector and
       tone pair. Release 1.1 holds each emitter's level for a round and changes it in a pause, so the
       leakage no longer depends on the detector, and the path processor solves each group of four
       tones by least squares (U1 to U6). The weak path's share must stay within +-1%.
     - ``make coupling-unequal`` over every detector and ordered tone pair at 4 to 1 and 1 to 1, with the
       AFE sampling on time and one cycle late; ``soft_afe``, the unequal-strength cases through the RTL
       with the AFE sampling one cycle late
   * - S4
     - The host can read a contact list that mixes two frames when its read overlaps the next update.
     - medium
     - ``CONTACT_SEQ`` is odd while the list is being updated and even otherwise. The host reads it before
       and after the list and repeats the read if it was odd or has changed.
     - ``workload`` (``CONTACT_SEQ`` protocol)
   * - S5
     - A short ``rst_n`` pulse inside a long SPI write restarts the bit counter, so the remaining data bits
       are decoded as a new command.
     - high
     - After its reset the ``clk`` side discards SPI requests until it has seen the synchronized
       ``spi_cs_n`` high.
     - ``reset_spi``
   * - S6
     - A frame and a BIST run can use the SRAMs at the same time, so lock-in writes are lost and the clear
       after BIST erases a slot of the running frame.
     - high
     - A BIST start is refused and flagged while a frame runs. An accepted start resets the cleared flag,
       so no frame starts until BIST and the clear that follows have finished.
     - ``workload`` (BIST start refused in a frame); ``bist_afe_errors`` (``vsync`` during BIST)
   * - U1
     - A level changed at the round boundary goes out on the edge at which the AFE may sample detector
       63's last conversion, one cycle before detector 0's first. Sampled one cycle late, detector 63
       shows a share of -13.8% to +23.2% at 4 to 1, and 5% of a burst left unsettled on detector 0 gives
       -2.6% to +4.5%. The model's and the bench's AFE took the level of the launching cycle, so the
       planned bench run would have passed all the same.
     - high
     - Every round starts with a pause of four AFE cycles with ``afe_conv`` low, and the levels change in
       its second cycle. The interface states the AFE's sampling instant and the settling that the chip
       assumes.
     - the model's and the bench's AFE with a sampling lag of one cycle, in ``make coupling-unequal`` and
       ``soft_afe``; ``make coupling-unequal-test`` requires the model run to fail without the pause
   * - U2
     - ``sat16`` clips an isolated tone above about 1,520 counts, 37% of the ADC's range. At 2,000 and
       500 counts the weak path takes 26.5% to 40.7% of a touch, and since the clipped Q value enters
       every row of its group, tone 6 moves by 17.6%.
     - medium
     - I and Q are taken to 18 bits (``sat18``), ``M`` to 34 bits and ``L`` to 14 bits, so a tone at the
       ADC's full scale never saturates.
     - the full-scale case of ``make coupling-unequal`` and ``soft_afe``: a detector at 4,095 counts, one
       tone at 4,000 and a weak path of its group at 95, the weak one touched
   * - U3
     - Four new 16 x 16 multiply-accumulates and a weight file of 1,024 bits come to about 13,000 cells,
       44,000 in all and 61% utilization, against the 3,500 cells planned.
     - medium
     - The I values of a group are equal for every legal bin set, so a path needs four products on Q and
       one on the group's I sum. Three multiply-accumulates and a 640-bit weight file make about 7,000
       cells, 38,500 in all and about 58% utilization.
     - cell count of the first synthesis of 1.1 in its run record
   * - U4
     - Judging the bins on each register write refuses most legal sets. With the default bins
       ``TONE_BINS0`` holds one odd bin and ``TONE_BINS1`` three, so the set 1, 3, 5, 7 with 2, 4, 6, 8 is
       refused in either order of the two writes, and so is a swap of two bins.
     - medium
     - Bin and weight writes are taken whenever the frame engine is stopped. The set is judged when a
       frame is to start, and a frame on an illegal set does not start and is flagged.
     - ``bist_afe_errors``: legal sets written in both orders, a swap, and an illegal set refused at
       frame start; ``registers``: ``bins_illegal`` through ``irq``
   * - U5
     - In the new read order the same-bin pair of the corner case (records 1034 and 1035) lies eight
       paths apart, so no bench case forwards a sinogram sum and a mutant with the forwarding switched
       off would survive.
     - medium
     - The bench's path tables get same-bin pairs that are adjacent in the new order, and one pair that
       spans the two groups of a detector.
     - ``soft_units``: the corner frame with same-bin paths back to back within a group, across the two
       groups of a detector and across slots; a mutant that disables the forwarding
   * - U6
     - Per-word clock gates for the weight file on the ungated clock of ``u_regs`` cost about 0.11 mW in
       idle and take idle power from 13.9% to about 14.8% of full load.
     - medium
     - One clock gate over the whole weight file, opened only by an accepted ``UNMIX`` write.
     - idle power of the 1.1 sign-off run against release 1.0's 13.9%
   * - V1
     - The clock tree stage gives the short ungated tree only to sinks within 500 um of the root, and
       one west corner of the region lies over 500 um away, so a held sink there joins the far tree.
       A far trunk then sits between the FIFO and that sink, near the middle of the die, and its
       clock runs 1 mm west and back on wires that toggle in idle.
     - medium
     - Every sink inside the region counts as near as well.
     - tree stage log of run ``release-1-2``: ``ungated tree: N near and M far sinks``
   * - V2
     - The region keeps no cell in it: neither placer reads a region without a group, and with a group
       it becomes a fence that keeps other cells out. The plan said that the region holds the sinks.
     - low
     - The flow moves the sinks in after global placement and the legalizer leaves them where they
       land; the specification and the script say so. The count of held sinks outside the box is
       printed after global and detailed placement, and no check fails on it (listed).
     - placement logs of run ``release-1-2``
   * - V3
     - The move into the region ignored cell width, so a wide flop at the east end could be set past
       the core's east edge.
     - low
     - Each cell is placed its width inside the region's east edge.
     - placement log of run ``release-1-2``; ``check_placement``
   * - V4
     - The table of sinks left out the FIFO read pointer's register gate, which is on the ungated root,
       and the long branch also feeds the AFE clock mux.
     - low
     - The gate stays with the FIFO (left out of the region by the flops that it clocks) and the table
       counts it with the FIFO's read side, 13 sinks. The placement step checks only that at least 50
       sinks are held, not the exact count (listed). Since the second attempt every sink but a macro
       is held, the step stops on a clock mux that takes ``clk`` straight, and it needs 100 held.
     - placement log: 99 held, 15 left with their units; run ``release-1-2b``: 114 held, 0 left
   * - V5
     - The plan holds the register gates, not the registers behind them, so the enable and
       configuration registers and the 640 ``UNMIX`` weights stay by their loads, and their gated
       clock now runs from the region to them. The weights feed the multipliers in one cycle, so their
       later clock costs setup there.
     - low
     - The specification lists these gated branches among the paths that change. They are timed and
       repaired as every other path.
     - setup and hold of run ``release-1-2`` in both modes at every corner
   * - V6
     - The plan gave two figures for release 1.1's ungated tree, 0.56 mW in the script and 0.46 mW
       with 0.17 mW of repeaters in the specification.
     - low
     - One figure, 0.46 mW for the tree's buffers and 0.17 mW for the repair's repeaters on it, from
       the per-instance idle power of run ``release-1-1c``.
     - run record of ``region-trial-1-2``
   * - W1
     - The scan stitch ties the test enable of every ``sg13g2_slgcp_1`` that is not on ``scan_en`` to
       ``scan_en``, so the two new test gates of the clock muxes leave it with ``SCE`` on ``scan_en``
       where the RTL has ``test_mode`` (stitch report: ``clock_gates_joined 162`` against 160). In the
       legal modes the gate behaves the same, since its own enable is ``test_mode``, and equivalence
       runs with ``scan_en`` at 0, so no check sees the difference.
     - low
     - Release 1.2.1 moves both pins to ``test_mode`` in a metal-only ECO on release 1.2's final
       database (the specification's Metal-only ECO section): a Via1 cut on each ``scan_en`` branch
       and a Metal1 strap from ``SCE`` to ``GATE`` inside each cell. Release 2.0's stitch takes only
       the gates whose test enable synthesis tied low (stitch report: ``clock_gates_joined 160``,
       ``clock_gates_kept 2``, both test gates on ``test_mode_core``), so no ECO is needed.
     - ``make test-enable-check`` on the final netlist of run ``release-2-0`` (it fails on release
       1.2's); in release 1.2.1 ``make netlist-diff`` and the frozen check of run ``release-1-2-1``;
       ``make idle-clock`` (closed in
       ``func``, on the RTL), ``make scan-check`` (chains through the AFE and SPI domains shift on the
       final netlist)
   * - W2
     - The plan said that the test gate adds its delay to the ``shift`` clock of the AFE and SPI
       domains. The gate takes the place of the far trunk's detour, so at the tree stage both muxes'
       test inputs see ``clk`` earlier than in the first attempt (2.693 against 2.856 ns and 2.002
       against 2.362 ns at the slow corner), and the shift port skew falls from about 0.81 to 0.65 ns.
     - low
     - The specification gives the measured arrivals.
     - tree stage of the run of the second attempt against that of ``release-1-2``, placement
       parasitics; port skew of the sign-off run
   * - X1
     - The plan put the east region of the ungated sinks both centred on the clock pad's height and
       20 um clear of the banks. With the pads spread evenly the clock pad's centre lies near
       y 1,094 to 1,126 um, and a 430 um region centred there would reach 31 to 43 um into the lower
       bank's keep-clear zone, so the plan's coordinates followed the bank and not the pad.
     - medium
     - The region is centred on the pad as far as the 20 um clearance allows and must span the pad's
       centre. The specification gives the pad's place and the region's box on release 2.0's die, and
       the floorplan check fails when the region leaves the core's east edge or the pad's height.
     - placement log and floorplan check of runs ``outline-trial-2-0`` and ``release-2-0`` (pad centre
       y 1,126 um inside the region's 942.1 to 1,372.1 um)
   * - X2
     - The AFE output bound of 12 ns leaves out the clock uncertainty, the 5% OCV and the wire from
       the flop to the pad. Ten of the 13 north output pads lie east of the north-west corridor, and
       their wires run up to 1.3 mm between the core and the pads. A worked case for
       ``emit_tone[0]`` (2.6 mm from ``u_afe``) gives about 9.3 ns against the 11.05 ns that the
       port budget leaves after the uncertainty.
     - low
     - No change. The port budget in the constraints holds the uncertainty and OCV, and our own AFE
       timing check measures the output time on the extracted layout from the ``afe_clk`` pad edge,
       wires included, against 12 ns.
     - ``make afe-timing`` and the sign-off timing of run ``release-2-0``
   * - X3
     - The plan put the scan chains' heads on the ungated ``clk`` tree without saying where they lie,
       so an ungated branch might run from the region to the south ``scan_in`` pads, about 1.5 to 2 mm,
       and switch about 0.5 pF in idle.
     - low
     - No change to the flow. The heads are ungated flops among the sinks held in the east region, and
       only the ``scan_in`` data wires, constant in ``func``, run to them. The specification now says
       so.
     - scan report of the stitch (heads ``u_seq.state[0]``, ``[1]`` and ``[3]``) and the floorplan
       check's region test of run ``release-2-0``
   * - X4
     - The plan gave no sizes for the ring and the meshes and no expected drop, so the drop from pads
       42 um farther out could not be checked from it. A resistive estimate with assumed sizes gives
       about 6 mV against 24 mV.
     - low
     - The specification gives the ring's and the straps' widths and pitches. The drop is measured on
       the layout, fed from the pads alone.
     - ``make ir-check`` and sign-off's ir check of run ``release-2-0``
   * - X5
     - Stale text: the region table and the density paragraph still gave the 460 um channel, the
       opening still called the design release 1.1, and the EM table's places came from an older die.
     - low
     - The specification names release 2.0, the 546 um channel and the density estimate on it, and
       the EM table is replaced by release 2.0's figures.
     - the specification at release 2.0's commit
