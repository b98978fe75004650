Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it: normal operation, limits, errors and mode changes, and the budgets. A second
review of the plan followed with six more cases (S1 to S6). Each row gives the failing case, its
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
     - Open. Cancelling the known leakage before the magnitude needs a coefficient table per detector and
       tone pair and about 28 more products a path, which is an architecture change still to be
       reviewed. The specification lists it under open points. With one path four times as strong as
       the other, a touch on the strong path moves the weak one by -78.8% to +41.7% of its own change
       over every detector and tone pair.
     - ``make coupling-unequal``, a measurement on the reference model with no limit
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
