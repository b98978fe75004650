Release 1.1 sign-off run, fourth attempt
========================================

Run ``release-1-1c``: ``make signoff`` on a fresh clone of commit 29d172d with an empty build folder,
the clone beside the repository so that the lock is compared, 8 threads for the flow and 8 jobs for
the sign-off command; ``signoff run signoff/otc_chip.toml --release --out build/signoff_release -j 4``
beside it on the same build once the flow had ended. No file of the clone was changed during the run,
so 29d172d is the release commit of this run.

It follows run ``release-1-1`` (record ``2026-12-23-release-1-1.rst``), which missed the port skew in
shift and idle power, and run ``release-1-1b`` below, and carries one change against ``release-1-1b``:
the ungated clock tree on a routing rule of twice the minimum spacing (commit 29d172d).

How it ran
----------

- Run ``release-1-1b``: ``make signoff`` on a fresh clone of commit cb40db3 (the SPI clock mux's path
  at release 1.0's sizes, commit 0c30c82), 11 threads, started at 10:33. The sign-off command ended at
  about 12:25 with
  ``SIGNOFF FAIL otc_chip (not signed off): 27 passed; failed: clocks; open: routing``::

      fail port_skew/shift/slow_1p08V_125C/clk: 1.3806 ns (at most 1.2), u_spi.wdata[31]_reg/CLK at 4.401, mean 3.021; 1 of 41 port registers over

  Its own checks read idle cell power at 1.456 mW, 15.3% of full load 9.537 mW (``POWER IDLE FAIL``),
  partial load 27.1%, IR and EM passing; they were stopped at the clock check, once this run had
  started. Its release run was not made.
- The ungated tree's nets in run ``release-1-1`` (51 nets from the clk pad through buffers to the
  flops, register gates and clock muxes) held 1,801 fF of wire against 668 fF of pins at the typical
  corner, 10.7 mm of Metal2 to Metal5 at about 0.17 fF/um: most of the charge that the tree switches in
  idle goes into coupling to neighbouring wires at the minimum spacing. Commit 29d172d gives those
  nets alone a rule of twice the minimum spacing on Metal2 to Metal5 before global routing
  (``flow/scripts/route.tcl``); the gated trees and every signal net keep the default rule.
- This run: ``make signoff`` started at 11:31 on commit 29d172d (clone ``rel13``); the GDS was written
  at 13:06 and the sign-off command's run with ``--record`` ended at 14:08, the own checks at about
  14:55. The release run started at 13:27 and ended at about 14:58.
- A third candidate, commit e044145 (an ``sg13g2_buf_8`` beside each register gate of the SPI clock
  mux's tree, for the same port skew), was started at 12:50 and stopped at global route once this run
  had passed clocks; commit 167608b reverts it. At the tree stage of ``release-1-1b``'s placement it
  moved ``u_spi.wdata[31]_reg``'s clock from 4.076 to 3.934 ns (placement parasitics).

Wire of the ungated tree
------------------------

Both runs' routed databases (``5_2_route``) with the ECO's own slow-corner extraction, summed over the
51 nets found by walking from the clk pad through buffers:

=====================  ==================  ==================
figure                 release-1-1b        this run
=====================  ==================  ==================
pin capacitance        682.9 fF            682.9 fF
wire capacitance       1,953.6 fF          1,265.5 fF (-35%)
=====================  ==================  ==================

Global route with the rule had no overflow, Metal2 34.5% used (trial on ``release-1-1``'s tree stage).

Flow
----

==========================  ===================  ===================
figure                      release-1-1          this run
==========================  ===================  ===================
cells at synthesis          39,211               39,211 (same RTL)
utilization (final)         58.83%               58.87%
setup after the tree        +0.097 ns            +0.094 ns
setup at global route       -1.072, +0.040 ns    -1.413, +0.031 ns
                            after repair and     after repair and
                            fill                 fill
router violations           0                    0
==========================  ===================  ===================

The ECO's rounds (``build/otc_chip/6_*_eco.log``)::

    eco: u_regs.path_addr[3]_reg/CLK at 0.1895 ns, its driver wire16963 moved 306 um to the middle of its 4 flops
    eco: u_regs.path_wdata[2]_reg/CLK at 0.1744 ns, its driver max_length16964 moved 300 um to the middle of its 1 flops
    eco: clkbuf_0__12848_ drove 16 clock loads, now split into 2 groups
    eco: _27207_ over the slew limit, buffered at its driver _59422_/Y
    eco: 31 hold buffers written to build/otc_chip/reports/6_3_eco.hold_buffers.tcl
    eco func_slow setup 0.159 hold 0.126
    eco func_typ setup 2.029 hold 0.065
    eco func_fast setup 3.086 hold 0.020
    eco shift_slow setup 2.310 hold 0.126
    eco shift_typ setup 4.795 hold 0.065
    eco shift_fast setup 6.195 hold 0.020

Sign-off
--------

``make signoff``'s own run (with ``--record``, which wrote ``runs/signoff.csv``) ended::

    SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build ended::

    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=39137 ... cell_area_um2=8.6179e+05 wire_length_um=3.4754e+06 power_mw=22.387 setup_slack_ns=0.15862 hold_slack_ns=0.020377 timed_endpoints=39960 excepted_endpoints=13602 ...

So release 1.1 fails the release bars on the ``tool:`` row ``otc_chip:routing:top_layer`` alone (the
46 bond-pad nets, tried again with signoff 1.6d in this run); ``record`` passed 22 of 22 against the
``runs/signoff.csv`` that ``make signoff`` had written. Every other check passed: lock, design, size,
structure, placement, antenna, bench (12 of 12), equiv, crossings, parasitics, electrical (19 of 19),
slack (42 of 42), corners, grid, clocks (16 of 16), constrained, sdc, exceptions, coverage, macros,
lvs (26 of 26), gatesim (14 of 14), power (5 of 5), mutants (2 of 2), drc (3 of 3), ir (2 of 2), rtl
(7 of 7), goals.

In shift at the slow corner ``u_spi.wdata[31]_reg``'s clock came at 3.639 ns against 4.401 in run
``release-1-1b`` (``u_spi.shifter[30]_reg`` 2.965 against 3.243; ``u_regs.irq_reg`` 2.641 against
2.657), from the sign-off command's shift timing at the slow corner.

The sign-off command's notes on what it left out, in its own words where quoted:

- rtl: 'compared only with scan_en = 0, test_mode = 0'; 'outputs not compared: scan_out[0],
  scan_out[1], scan_out[2], scan_out[3]'; 'not a full proof: 14 of 21594 compare points rest on 20000
  random cycles (u_pathproc.power[14], u_pathproc.power[15], u_pathproc.power[16] and 11 more)'. The
  rtl check took 3,038 s in ``make signoff``'s run and 5,357 s in the release run.
- drc: 'the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000
  cells'; 851 ``Pad.fR_*`` markers where a bond pad meets its I/O cell, not counted; the kit's SRAMs,
  pads and fillers are black boxes to drc and lvs. ``signoff run --only drc`` with a run-time copy of
  the configuration that turns the extra rules on started on this run's GDS at 13:32. This record
  first said that it was stopped unfinished; its log, read in the next session, shows that it had
  ended at 16:07 with ``PASS drc 3 of 3 items passed, 9578 s`` and 0 markers. The committed
  configuration ``signoff/otc_chip_extra_drc.toml`` then ran on the same GDS (sha256 7db8fc6c...)
  and passed 3 of 3 items in 5,472 s (run ``extra-drc-1-1``).
- mutants: survivor 16, ``u_cg_iq.enable_q`` stuck at 1 (29 of 30 caught, control 20 of 20).
- power: glitch power left out; ir: the pads' own current left out, ideal supplies at the five
  points of each rail; routing: the router's checker skips some LEF58_ENCLOSURE rules.

Timing of the final database, worst slack in ns by mode and corner, from the flow's own reports (the
ECO's extraction); the sign-off command's slack check passed 42 of 42 items on its own extraction
(setup +0.159, hold +0.020):

=======  ==========  ==========  ==========
mode     slow        typical     fast
=======  ==========  ==========  ==========
func     +0.159 /    +2.029 /    +3.086 /
         +0.126      +0.065      +0.020
shift    +2.310 /    +4.795 /    +6.195 /
         +0.126      +0.065      +0.020
=======  ==========  ==========  ==========

Setup then hold.

Own checks
----------

``make signoff`` ran every own check after the sign-off command (``OWN CHECKS PASS``)::

    XCHECK PASS
    SCAN PASS: chains of 1594, 1594, 1594, 1594 flops, 44 synchronizer stages took 0 and 1, no reset asserted in shift
    LANES PASS at 2, 4 and 8
    CHECK PASS: the committed cases match the model
    POWER IDLE PASS: idle cells 1.351 mW, 14.2% of full load 9.493 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.727 mW, 26.5% of full load 14.062 mW (limit 35%)
    IR DROP PASS: VDD 1.62 mV (0.13%), VSS 1.77 mV (0.15%) against 19.2 mV (1.6%)
    IR SUPPLY PADS PASS: 10 of 10 supply pads joined to the grid
    IR POWER MATCH PASS: drop run 22.300 mW, power_phases.py, backprojection 22.249 mW, signoff power, less pads 22.278 mW, largest difference 0.23% (limit 5%)
    EM VDD PASS: worst wire Metal1 12.8% (0.056 mA in 0.44 um), on pins Metal1 18.1%, worst via Via3 1.1% (0.0044 mA a cut)
    EM VSS PASS: worst wire Metal1 13.8% (0.061 mA in 0.44 um), on pins Metal1 14.7%, worst via TopVia1 1.4% (0.0192 mA a cut)
    PASS layer check: 51477 signal and clock nets (51431 routed, 712870 wire and via shapes), 0 nets with 0 shapes above Metal5; 46 signal ports on the bond pads' TopMetal2, which are pins, not wiring
    PASS utilization check: 58.87% against the ceiling of 63% ...; 51,091 cells of 861,787 um2 ...
    PASS clock check slow, ns: clk 5909 sinks, insertion 0.866/3.116/4.102, skew 3.236, root gates 0.710, spread 3.392 (bound 6.5); afe_clk 385 sinks, insertion 1.590/1.886/2.067, skew 0.477 (bound 2.55); spi_sck 96 sinks, insertion 2.176/2.548/3.206, skew 1.031 (bound 20)
    PASS clock check at slow, typ and fast
    PASS AFE timing slow: output time 7.393 ns at emit_tone[5] (limit 12); input hold slack 4.173 ns from afe_data[3] ...
    PASS AFE timing fast: output time 3.098 ns at emit_tone[7] (limit 12); input hold slack 2.852 ns from afe_data[3] ...
    worst setup path in func at slow: slack 0.159 ns from scan_in[0] to u_afe.sample_data[0]_reg/SCD
    worst functional path at slow (1 scan paths ahead of it): slack 0.500 ns from u_regs.irq_reg/Q to irq
    BIST FAULT PASS: 11 runs on the netlist, each stuck cell failed its own macro alone
    IDLE CLOCK PASS: no clk_iq edge in 14357 idle cycles, every clk_path edge in idle within 5 cycles of a window access
    COUPLING UNEQUAL PASS: worst share +0.00% (4 to 1, lag 0, detector 0, t0 at 1000 and t1 at 250, t0 touched, seen on t1), limit +-1%
    OWN CHECKS PASS

Each check's ``-test`` target failed its bad input as required (``PASS the ... check fails on ...``
lines of the run's log).

Idle power
----------

By unit in idle (``build/otc_chip/reports/power_phases.txt``), against run ``release-1-1``::

    clock tree           0.557 mW   (0.613)
    top                  0.285 mW   (0.327)
    u_seq                0.173 mW   (0.173)
    u_regs               0.119 mW   (0.119)
    u_fifo               0.064 mW   (0.064)

Idle cell power fell from 1.456 mW (15.3%) in run ``release-1-1b`` to 1.351 mW (14.2%) with the same
placement and tree: 0.105 mW, against about 0.11 mW that 688 fF switched once a cycle at 116 MHz and
1.2 V would take (the capacitances are the slow-corner extraction's, so this is a rough match).
Release 1.0 read 13.9%.

IR drop and EM
--------------

Static drop at the backprojection power (22.300 mW), typical corner, extracted, each rail fed at its
own pads: VDD 1.62 mV worst and 0.94 mV average, VSS 1.77 and 1.12 mV, against 19.2 mV; 2.02 and
2.21 mV at 1.25 times against 24 mV. Fed from one pad alone, the worst pad is the west one on both
rails (5.32 mV VDD, 5.64 mV VSS). The maps:

.. image:: 2026-12-23-release-1-1c-ir-vdd.png

.. image:: 2026-12-23-release-1-1c-ir-vss.png

Picture
-------

.. image:: 2026-12-23-release-1-1c.png

The final layout of this run, from ``make stage-reports`` (``build/otc_chip/6_final.png``, reduced to
64 colours).

Release notes
-------------

Release 1.1 is commit 29d172d, and this run is its run of record. Against release 1.0 it removes the
coupling between the tones of a slot (design review case S3). Each tone's drive is held for a round
with a pause at the round's start, the path processor unmixes the tones of each group by least squares
with weights from the ``UNMIX`` registers, and ``ID`` reads version 2. The ungated clock tree is routed
at twice the minimum spacing (commit 29d172d). The earlier attempts were runs ``release-1-1-signoff``
and ``release-1-1``, each with its own record, and ``release-1-1b`` above. The kit's extra DRC rules
passed on this run's layout in run ``extra-drc-1-1``.
