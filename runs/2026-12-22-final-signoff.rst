Sign-off run of the port-register fix
=====================================

The run of record for this round, ``final-signoff``: the flow of commit 8cec384 from a fresh clone with an
empty build folder, the full sign-off run with ``--record``, and the own checks.

How it ran
----------

- ``make signoff`` started on a fresh clone of b46e79b with an empty build folder (``NUM_CORES=7``, 04:03).
  Synthesis to detailed placement took 5 minutes. The flow stopped in the hold round of the ECO at
  04:56: ``repair_timing -hold`` legalized its buffers among the fill cells and failed
  (``[ERROR DPL-0036] Detailed placement failed`` on ``FILLER_0_1734``, ``FILLER_1_1718`` and
  ``iq_b_rdata[1]_reg``). Its input already missed shift hold by 0.864 ns at the slow corner on
  ``scan_in[0]`` into ``u_fifo.words[147]_reg/SCD``, since b46e79b had put a buffer in front of the AFE
  clock mux.
- Commit 8cec384 gives far-sink buffers to flops only and removes the fill in the hold round's repair
  session. The clone was fast-forwarded to it and ``make gds handoff stage-reports`` went on from the
  tree stage, which make's content stamps chose (``NUM_CORES=14``, 05:00 to 05:52; synthesis,
  floorplan and placement were those of the clean start, whose inputs 8cec384 does not change).
- The sign-off command ran in full on 8 jobs with ``--record`` (05:50 to 07:22; drc the longest part at 88 minutes), and the own checks
  of ``make own-checks`` ran beside it, those that read sign-off's report after it.
- The clone sat outside the folder that holds the locked limits, so the sign-off run's lock check read
  N/A; ``signoff lock`` in the repository at the same commit gives ``LOCK PASS``.

Flow
----

========================  ================================================================
stage                     figures (slack in ns, slow corner unless named)
========================  ================================================================
clock tree                irq_reg beside its pad; ungated tree 12 near and 89 far sinks,
                          3 + 17 leaves, 1 + 3 branches, 5 repeaters; 14 buffers for flops
                          over 150 um from their leaf buffer; port registers irq_reg
                          1.050 -> 2.752, heads 3.258 and 3.088 against an estimated mean
                          of 3.180 (10 cells); after repair setup +0.218, hold +0.057 /
                          fast +0.043
global route              no overflow, 3.61 m; 585 hold buffers; after repair setup +0.123,
                          hold fast -0.002
detailed route            0 violations
ECO, functional round     extracted: setup +0.413, hold -0.077 / fast -0.103; 14 buffers
                          in 11 nets (fanout and capacitance)
ECO, shift round          shift setup +2.466, hold slow -0.714, fast -0.286; kept as is
ECO, hold round           60 buffers and delay cells over six scenes, two sg13g2_dlygate4sd1_1
                          on scan_in[0] into u_fifo.words[147]_reg/SCD; after routing and
                          extraction func setup +0.132, hold +0.143 / +0.066 / +0.021 in
                          both modes
final                     utilization 54.80%
========================  ================================================================

Sign-off
--------

``SIGNOFF FAIL otc_chip (not signed off): 26 passed; failed: clocks; open: routing; not applicable:
lock, frozen, rebuilt, levels, faults, record``. DRC passed with the kit's deck, its extra rules and
density (863 rules, no marker), LVS is clean (173,648 instances, 42,225 nets, 50 ports), slack passed in
both modes at every corner (42 of 42), electrical 19 of 19. The one failure::

    fail slew/func/typ_1p20V_25C: 152.87 ps (at most 150), u_lockin.sum_entry[2]_reg/CLK; 4 of 5454 pins over
    fail slew/shift/typ_1p20V_25C: 152.87 ps (at most 150), u_lockin.sum_entry[2]_reg/CLK; 4 of 5454 pins over

The routing check is open only on its ``tool:`` row (``top_layer``: the same 46 bond-pad nets).

==========================  ===============================  ===============================
figure                      run ``closure-signoff``          this run
==========================  ===============================  ===============================
setup, func slow            +0.580 ns                        +0.132 ns (scan_in[0] into
                                                             u_fifo.words[147]_reg/SCD)
setup, shift slow           +6.831 ns                        +4.163 ns
irq output, slow            \-                               +0.413 ns
hold, func                  +0.123 / +0.066 / +0.020 ns      +0.143 / +0.066 / +0.021 ns
hold, shift                 -0.203 / -0.115 / -0.060 ns      +0.143 / +0.066 / +0.021 ns
port skew, clk, func        1.231 / 0.782 / 0.524 ns         0.359 / 0.227 / 0.138 ns
                                                             (irq_reg 2.605 against 2.965)
port skew, clk, shift slow  1.250 ns of 1.2                  0.635 ns of 1.2
clock-pin slew, typical     146.6 ps, 0 over                 152.87 ps, 4 of 5,454 over
drc markers / lvs           0 / clean                        0 / clean
IR, VDD / VSS at 1 x        0.127% / 0.161%                  0.126% / 0.162%
cells, buffers and ties     31,336                           31,336 (41,823 placed)
aside
utilization                 54.74%                           54.80%
mutants                     28 of 30                         28 of 30, control 20 of 20
==========================  ===============================  ===============================

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote.

Own checks
----------

The own checks of ``make own-checks`` ran on this run's build with ``RUN_NAME=final-signoff``: first
those that need no sign-off report, beside the sign-off run; ``power-check`` once the run had written
its typical extraction; ``ir-check``, ``em-check`` and ``em-check-test`` after it. Each named check ran
with its bad-input test, which failed as it must. ``utilization-check-test`` first reported a miss: the
check failed on its bad input (65.06% against 63%) as it must, but the test looked for a figure starting
with 64; commit e780faf matches the failure line by its ceiling, and the test then passed.

===========================  ======================================================================
check                        figure
===========================  ======================================================================
four-state reset, scan       no control output unknown; four chains of 1,363 flops shift through
lanes, model                 2, 4 and 8 lanes match the model; the committed cases match
idle and partial power       idle cells 1.292 mW, 13.9% of full load 9.313 mW (14.2% before);
                             partial load 3.638 mW, 26.0% of 13.996 mW
drop per rail, pads, match   VDD 1.52 mV (0.13%), VSS 1.94 mV (0.16%) against 19.2 mV; 10 of 10
                             supply pads; drop run 22.600 mW against 22.546 mW, 0.24%
electromigration             VDD wire 14.0% (Metal1), via 1.4% (Via1); VSS wire 21.6% (Metal1),
                             via 1.4% (TopVia1), at 1.25 x
signal layers                0 of 42,221 nets above Metal5
utilization                  54.80% against the ceiling of 63%
clock insertion and skew     clk 3.153 ns from the root gates to the latest sink (bound 6.5);
                             afe_clk latest 2.059 ns (bound 2.55); spi_sck 2.163 ns (bound 20)
AFE timing                   outputs 7.525 ns after the pad edge (12); input hold +2.790 ns fast
BIST faults, final netlist   11 of 11 runs, each stuck cell failed its own macro alone
idle clock                   no clk_iq edge in 14,357 idle cycles
===========================  ======================================================================

The clock-pin slew
------------------

The four pins over 150 ps hang two by two on two ``sg13g2_buf_8`` repeaters that ``repair_clock_nets``
put on long leaf nets of the tree builder, ``wire13689`` (235 um from ``u_lockin.sum_entry[2]_reg`` and
``u_lockin.iq_b_wdata[48]_reg``) and ``max_length13706`` (283 um from ``u_mbist.bist_a_addr[4]_reg`` and
``[8]``); the next worst pin reads 112.4 ps. The tree stage's own split of far sinks looked only at
buffers named by the tree builders, not at these repeaters. Counting them as well would have put 114
buffers in at the tree stage, on nets that read under 150 ps, so it was not committed. Commit e58057b
instead mends the pins on the extraction: the hold round's repair session reads every flop's clock-pin
slew at the typical corner and gives the driver of a pin over 140 ps the next larger buffer, which the
routing session replays with the hold buffers. A first version put a buffer in series beside the flops;
it mended the slew, but its delay on the launching clock took func setup at the slow corner to -0.037 ns
after routing, and the round was dropped.

On this run's ``6_2_eco`` database, the committed hold round (6 threads) resized ``wire13689`` and
``max_length13706`` to ``sg13g2_buf_16``; after routing and extraction func setup read +0.127 ns and hold
+0.143 / +0.066 / +0.021 ns. ``signoff run --only clocks,slack,electrical`` on that final database (own
--out): clocks 16 of 16 with 116.43 ps at worst, port skew 0.359 / 0.227 / 0.138 ns, slack 42 of 42,
electrical 19 of 19. No full sign-off run has judged it.

Pictures
--------

``2026-12-22-final-signoff.png`` is this run's final layout (``make stage-reports``), and ``-ir-vdd.png``
and ``-ir-vss.png`` its drop maps (``make ir-check``), each on its rail's own scale with the limit marked.
