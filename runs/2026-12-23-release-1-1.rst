Release 1.1 sign-off run, second attempt
========================================

Run ``release-1-1``: ``make signoff`` on a fresh clone of commit 762d671 with an empty build folder,
the clone beside the repository so that the lock is compared, 11 threads for the flow and 8 jobs for
the sign-off command; ``signoff run signoff/otc_chip.toml --release`` (4 jobs) beside it on the same
build. It follows run ``release-1-1-signoff``, which ended without a verdict, and carries three
changes: the ECO fixes for electrical (b205180), the metal fill for the density windows and the
smaller buffers on the ungated clock tree for idle power (11510d9, 762d671).

How it ran
----------

- First attempt, commit 11510d9 (clone ``rel11b``, 05:03): the flow reached the GDS, but the ECO's
  hold round left a shift hold miss on the first flop of scan chain 0 (section Idle power, below).
  The flow was stopped after the GDS; its layout then served the kit's extra DRC rules (below).
- Commit 762d671 put the buffers on the clk path to the AFE clock mux back to their release 1.0 sizes.
  ``make signoff`` started on a fresh clone of it at 06:17 (clone ``rel11c``). At 07:13, during the
  ECO's func round, the clone was fast-forwarded to commit c9e7d16, which changes only
  ``signoff/otc_chip.toml`` (the extra DRC rules left out, as at a release; no flow stage reads the
  file). The sign-off command started at 08:00 on c9e7d16's configuration, so c9e7d16 is the release
  commit of this run.
- 08:01: the release run, and the own checks other than ``ir-check`` and ``em-check`` beside the
  sign-off command, once its extraction existed; ``ir-check`` and ``em-check`` after its report.

Flow
----

==========================  ===================  ===================
figure                      release-1-1-signoff  this run
==========================  ===================  ===================
cells at synthesis          39,211               39,211 (same unit counts)
utilization (final)         58.87%               58.83%
setup after the tree        +0.020 ns            +0.097 ns
setup at global route       -1.466, +0.026 ns    -1.072, +0.040 ns
                            after repair         after repair and fill
router violations           0                    0
==========================  ===================  ===================

The ECO's hold round moved the same two far clock drivers of ``u_regs`` to their flops and split the
clock buffer of 16 loads (commit b205180)::

    eco: clkbuf_0__12848_ drove 16 clock loads, now split into 2 groups
    eco: _27256_ over the slew limit, buffered at its driver _59473_/Y
    eco func_slow setup 0.236 hold 0.026
    eco func_typ setup 2.103 hold 0.021
    eco func_fast setup 3.150 hold 0.020
    eco shift_slow setup 1.409 hold 0.026
    eco shift_typ setup 4.305 hold 0.021
    eco shift_fast setup 5.941 hold 0.020

Sign-off
--------

The release run ended::

    SIGNOFF FAIL otc_chip (not signed off): 27 passed; failed: routing, clocks, record; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=39137 ... cell_area_um2=8.6061e+05 wire_length_um=3.4614e+06 power_mw=22.486 period_ns=8.62 setup_slack_ns=0.23625 hold_slack_ns=0.019732 timed_endpoints=39962 exceptions=16 excepted_endpoints=13606 ...

``record`` fails there because ``runs/signoff.csv`` still holds release 1.0's figures (cell area,
synthesised cells, wire length and excepted endpoints moved by more than 2%, and the unequal-strength
share is a new figure); only ``make signoff``'s ``--record`` renews it. ``make signoff``'s own
sign-off run had finished every check but rtl, with the same results as below, when the release
landed; its rtl check was still running after two hours, so that run has no verdict line and no
``--record`` output.

The sign-off command (``make signoff``'s run with ``--record``) passed lock, design, size, structure,
placement, antenna, bench, equiv, crossings, parasitics, electrical (19 of 19), slack (42 of 42),
corners, coverage, constrained, grid, exceptions, sdc, macros, power, drc (3 of 3), lvs (26 of 26),
ir (2 of 2), gatesim (14 of 14) and mutants (2 of 2; survivor 16, ``u_cg_iq.enable_q`` stuck at 1),
left ``routing`` open on its ``tool:`` row (the same 46 bond-pad nets with signoff 1.6d), and failed
``clocks``::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.628 ns (at most 1.2), u_spi.wdata[31]_reg/CLK at 4.681, mean 3.053; 1 of 41 port registers over

In shift the SPI port registers take clk through the SPI clock mux, which hangs on the far part of
the ungated tree (``clkbuf_ungated_far_leaf_16`` under ``clkbuf_ungated_far_branch_3``), and the
buffers on that path were ``sg13g2_buf_4`` in this run: commit 762d671 had restored the old sizes on
the AFE mux's path only. Run ``release-1-1-signoff``, with the old sizes everywhere, passed clocks 16
of 16. Commit 0c30c82 restores the SPI mux's path too; it has been run to the tree stage only
(``flow/scripts/cts.tcl`` gives its figures).

The drc check ran the kit's main, wells and density decks and passed, noting 851 ``Pad.fR_*`` markers
where the kit's bond pads meet their I/O cells (not counted) and that the extra rules were not run
(``decks.extra_rules = false``). The density deck, which marked four 800 um windows on Metal2 and
Metal5 in run ``release-1-1-signoff``, found none: the fill of commit 11510d9 adds Metal5 and fills
each gap with 3 um squares first, then 1 um squares on two lattices. On that run's GDS the worst
windows went from 24.7% to 26.0% on Metal2 and from 23.3% to 33.9% on Metal5, and the kit's metal and
fill rules (M1 to M5 a to i, MnFil.c, MnFil.a2) and its density deck found nothing.

The kit's extra rules ran on the layout of the first attempt (clone ``rel11b``, commit 11510d9, same
fill code and placement) with ``signoff run --only drc`` and the extra rules on::

    PASS  drc          3 of 3 items passed, 5487 s
        note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The rtl check of the release run passed 7 of 7 items in 6,789 s, noting 'not a full proof: 14 of
21594 compare points rest on 20000 random cycles (u_pathproc.power[14], u_pathproc.power[15],
u_pathproc.power[16] and 11 more)', as in run ``release-1-1-signoff``; equiv compares only with
``scan_en`` and ``test_mode`` at 0 and leaves out ``scan_out[3:0]``.

Timing of the final database, worst slack in ns by mode and corner, from the flow's own reports
(``make stage-reports``, ``build/otc_chip/reports/6_final.*.txt``, the ECO's extraction); the
sign-off command's slack check passed 42 of 42 items on its own extraction:

=======  ==========  ==========  ==========
mode     slow        typical     fast
=======  ==========  ==========  ==========
func     +0.236 /    +2.103 /    +3.150 /
         +0.026      +0.021      +0.020
shift    +1.409 /    +4.305 /    +5.941 /
         +0.026      +0.021      +0.020
=======  ==========  ==========  ==========

Setup then hold.

Own checks
----------

Run beside the sign-off command (``make own-checks`` with the list below, then the rest)::

    XCHECK PASS
    SCAN PASS: chains of 1594, 1594, 1594, 1594 flops, 44 synchronizer stages took 0 and 1, no reset asserted in shift
    LANES PASS at 2, 4 and 8
    CHECK PASS: the committed cases match the model
    POWER IDLE FAIL: idle cells 1.449 mW, 15.1% of full load 9.590 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.825 mW, 27.0% of full load 14.159 mW (limit 35%)
    PASS layer check: 51393 signal and clock nets (51347 routed, 711124 wire and via shapes), 0 nets with 0 shapes above Metal5; ...
    PASS utilization check: 58.83% against the ceiling of 63% ...; 51,011 cells of 860,610 um2 ...
    PASS clock check slow, ns: clk 5909 sinks, insertion 0.884/3.190/4.375, skew 3.490, root gates 0.720, spread 3.654 (bound 6.5); afe_clk 385 sinks, ... skew 0.470 (bound 2.55); spi_sck 96 sinks, ... skew 1.252 (bound 20)
    PASS clock check at slow, typ and fast
    PASS AFE timing slow: output time 7.434 ns at emit_tone[7] (limit 12); input hold slack 4.161 ns from afe_data[3] ...
    PASS AFE timing fast: output time 3.110 ns at emit_tone[7] (limit 12); input hold slack 2.849 ns from afe_data[3] ...
    worst setup path in func at slow: slack 0.236 ns from scan_in[0] to u_afe.sample_data[0]_reg/SCD
    worst functional path at slow (1 scan paths ahead of it): slack 0.444 ns from u_regs.irq_reg/Q to irq
    BIST FAULT PASS: 11 runs on the netlist, each stuck cell failed its own macro alone
    IDLE CLOCK PASS: no clk_iq edge in 14357 idle cycles, every clk_path edge in idle within 5 cycles of a window access
    COUPLING UNEQUAL PASS: worst share +0.00% (4 to 1, lag 0, ...), limit +-1%
    OWN CHECKS FAIL: power-check

Each check's ``-test`` target failed its bad input as required. ``ir-check`` and ``em-check`` read
the report of ``make signoff``'s sign-off run, which had not been written when the release landed, so
they did not run.

By unit in idle (``reports/power_phases.txt``)::

    clock tree           0.613 mW   (release-1-1-signoff 0.636)
    top                  0.327 mW   (0.346)
    u_seq                0.173 mW
    u_regs               0.119 mW
    u_fifo               0.064 mW

The ECO's func round was dropped in this run (its result was worse than its input), and Tcl's ``file
copy`` gave ``6_1_eco.odb`` the routed database's file time, older than the stage's stamp. Each own
check that depends on ``6_final.odb`` therefore ran the func round again (the same content each time)
until this was seen; ``6_1_eco.odb`` was then touched. Commit 4b8aae9 sets the copy's time.

Idle power by cell
------------------

Run ``release-1-1-signoff`` read idle cell power at 15.5% of full load (1.491 of 9.610 mW). By
instance, with that run's idle activity (the longest quiet window of the idle bench, 11,601 cycles) and
its typical extraction, the clock distribution took most of it (1.487 mW in all by instance)::

    ungated tree of clk: leaves, branches, trunks, chain, root-gate drivers      0.514 mW
    flops (136 of them clocked in idle: u_afe 40 on afe_clk, u_seq 34,
      u_regs 23, u_fifo 20, reset and gate-enable flops)                         0.491 mW
    repair_clock_nets buffers on the ungated tree (wire*, max_length*)           0.199 mW
    afe_clk, spi_sck and gated-root buffers                                     0.110 mW
    pad buffer, port delay cells and port buffers                                0.083 mW
    register gates (sg13g2_slgcp_1)                                              0.063 mW
    the rest                                                                     0.027 mW

The ungated sinks are single-bit control and status flops of ``u_seq`` and ``u_regs``, reset and
crossing synchronizers and the register gates of ``u_regs``; gating them would take an RTL change.
93 of the 105 sinks stand more than 500 um from the root buffer by the clk pad (up to 2.1 mm in x
plus y), in the west, and the tree that reaches them
is a chain of five repeaters, a far trunk, five branches and twenty leaves, with ten repair buffers
on its longer nets. Those buffers' internal power (about 9 uW each for ``sg13g2_buf_8``, 17 uW for
``sg13g2_buf_16``) is what a smaller buffer saves; the wire's own switching stays.

Trials on that run's placement, at the tree stage (placement parasitics, the same idle activity),
idle cell power:

- the tree of run ``release-1-1-signoff``: 1.169 mW, no clock pin over 0.19 ns;
- ``sg13g2_buf_4`` branches and chain, an ``sg13g2_buf_8`` far trunk and every clock repair buffer
  ``sg13g2_buf_4``: 1.047 mW, but ten clock pins over 0.19 ns (repeaters of the gated trees);
- as above with only the ungated tree's repair buffers resized, the pad buffer ``sg13g2_buf_8`` and
  no near trunk over a single branch (commit 11510d9): 1.015 mW, none over;
- the path from the pad to the AFE clock mux at release 1.0's sizes (commit 762d671, this run):
  1.096 mW, none over;
- the SPI clock mux's path too (commit 0c30c82): 1.112 mW, none over.

The third was the first attempt of this run (commit 11510d9, clone ``rel11b``): its ECO hold
round left -0.485 ns of shift hold at ``u_afe.sample_data[0]_reg/SCD``, the first flop of scan chain
0, whose clock in shift comes through the AFE clock mux at the far west end of the ungated tree, with
0.105 ns of func setup left for a delay cell::

    eco func_slow setup 0.006 hold 0.024
    eco shift_slow setup 1.617 hold -0.389
    eco shift_typ setup 4.424 hold -0.175
    eco shift_fast setup 6.000 hold -0.057

Commit 762d671 sets the buffers on that path back to their release 1.0 sizes; the run of record is
built from it.

On the routed layout of this run, with the AFE mux's path restored, idle cell power read 1.449 mW,
15.1% of full load: the tree's part fell from 0.636 to 0.613 mW and the top level's from 0.346 to
0.327 mW, and the limit is still missed. Restoring the SPI mux's path as well (commit 0c30c82, for the
port skew) reads 1.112 mW at the tree stage against 1.096 mW for this run's tree. Smaller buffers
alone do not reach 15%: the ungated sinks have to move nearer the clk pad, or fewer of them be clocked
in idle.
