Release 1.1 sign-off run
========================

The run of record of release 1.1, ``release-1-1-signoff``: ``make signoff`` on a fresh clone of
commit 6a140d5 (the 1.1 RTL, bench, model and documents) with an empty build folder, the clone beside
the repository so that the lock is compared, 11 threads for the flow and 8 jobs for the sign-off
command. ``signoff run signoff/otc_chip.toml --release`` ran beside it on the same build.

How it ran
----------

- 00:43 to 01:40: synthesis to the ECO's shift round. The hold round stopped::

      eco: u_regs.path_addr[3]_reg/CLK at 0.2064 ns, its driver wire16963 from sg13g2_buf_8 to sg13g2_buf_16
      eco: u_regs.path_wdata[2]_reg/CLK at 0.1994 ns, its driver max_length16964 from sg13g2_buf_8 to sg13g2_buf_16
      Error: eco.tcl, 210 clock pin u_regs.path_wdata[6]_reg/CLK at 0.1740 ns, driven by sg13g2_buf_16, which has no larger buffer

  Four path-window flops of ``u_regs`` stand by the path memories, and a repair buffer on their clock
  (``wire16963``) stood 290 um away at the source end of the wire. Commit d36954b moves such a driver to
  the middle of its flops instead of growing it. The clone was fast-forwarded to d36954b and ``make gds
  handoff stage-reports`` went on from the changed ECO stages (01:45 to 02:16); the stages before them
  depend on inputs that did not change. The hold round then read::

      eco: u_regs.path_addr[3]_reg/CLK at 0.2064 ns, its driver wire16963 moved 306 um to the middle of its 4 flops
      eco: u_regs.path_wdata[2]_reg/CLK at 0.1994 ns, its driver max_length16964 moved 300 um to the middle of its 1 flops
      eco func_slow setup 0.329 hold 0.065
      eco func_typ setup 2.169 hold 0.040
      eco func_fast setup 3.199 hold 0.003

- 02:16: the sign-off command with ``--record`` (as ``make signoff`` runs it), and the release run at
  02:17. The own checks ran from 02:29 beside the sign-off command, once its extraction existed, and
  ``ir-check`` and ``em-check`` after its report.

Flow
----

==========================  ===================  ===================
figure                      release 1.0          this run
==========================  ===================  ===================
cells at synthesis          31,324               39,211
cells placed (final)        41,823               51,022
utilization (final)         54.80%               58.87%
setup after the tree        (not recorded)       -0.838, +0.020 ns after repair
setup at global route       (not recorded)       -1.466, +0.026 ns after repair
router violations           0                    0
==========================  ===================  ===================

Sign-off
--------

When this record was written, the sign-off command had passed lock, design, size, structure, antenna,
placement, grid, bench, equiv, crossings, parasitics, slack, coverage, corners, macros, exceptions,
clocks, constrained, sdc, lvs, gatesim, power, mutants, ir and rtl, failed ``electrical`` (11 of 19),
and left ``routing`` open on its ``tool:`` row. Of drc, the front, back, wells, density and five extra
decks had finished and the sixth extra deck was still running (80 minutes) when the session ended, so
the run has no verdict line and no ``--record`` output. The density deck marked four 800 um windows::

    M2Fil.h  window (400,800)-(1200,1600) um, Metal2 24.7% against 25%
    M5Fil.h  windows (400,800)-(1200,1600), (800,800)-(1600,1600), (800,1200)-(1600,2000) um,
             Metal5 23.3% to 24.8% against 25%

``flow/scripts/fill.py`` adds its own fill on Metal2 to Metal4 only; Metal5 met the minimum with the
kit's fill in release 1.0, and the west now holds the unmixing and the register file. The back deck lists
851 ``Pad.fR_*`` items of the pad ring. The release run beside it
had failed ``electrical`` and ``routing`` (where ``--release`` allows nothing open).

The electrical failure::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _59433_/A1 2.784 ns (at most 2.507), _59422_/Y 2.781 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__12848_/X 16 (at most 8)

Cause: the tree builder hung the 16 leaf buffers of one register gate (``_44765_``, in the west by the
unmixing) straight on its root buffer, and two 320 um nets driven by ``sg13g2_o21ai_1`` carry 0.165 pF
on the extraction. The ECO's func and shift rounds repair on estimated parasitics once incremental
routing is on, which put those nets under the limit. Fix b205180 splits a clock buffer's loads by
position into groups of eight and buffers every net that the extraction shows over the slew limit, in
the hold round's extracted session. Run ``eco-trial-1-1`` applied that round to this run's hold-round
input (``6_2_eco.odb``) in a scratch build::

    eco: clkbuf_0__12848_ drove 16 clock loads, now split into 2 groups
    eco: _27207_ over the slew limit, buffered at its driver _59422_/Y
    eco: _27256_ over the slew limit, buffered at its driver _59473_/Y
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.62 setup_slack_ns=0.32915 hold_slack_ns=0.019081

No full sign-off run has been made with that fix.

The rtl check's note: 'not a full proof: 14 of 21594 compare points rest on 20000 random cycles
(u_pathproc.power[14], u_pathproc.power[15], u_pathproc.power[16] and 11 more)', the squarer's upper
bits ``power[14]`` to ``power[27]``.

Timing of this run, worst slack in ns by mode and corner, from the sign-off command's reports:

=======  ==========  ==========  ==========
mode     slow        typical     fast
=======  ==========  ==========  ==========
func     +0.329 /    +2.169 /    +3.199 /
         +0.065      +0.040      +0.003
shift    +0.902 /    +4.012 /    +5.768 /
         +0.065      +0.040      +0.003
=======  ==========  ==========  ==========

Setup then hold. The worst func setup path runs from ``scan_in[0]`` into ``u_afe.sample_data[0]_reg/SCD``,
which ``scan_en`` held at 0 never selects. ``make functional-path`` gives the worst path that scan
neither starts nor ends: +0.442 ns from ``u_regs.irq_reg`` to ``irq``. Between registers the worst is
+0.762 ns (``u_peak.index_pipe[9]_reg`` to ``u_peak.hit_bits[4]_reg``).

Own checks
----------

::

    XCHECK PASS
    SCAN PASS: chains of 1594, 1594, 1594, 1594 flops, 44 synchronizer stages took 0 and 1, no reset asserted in shift
    LANES PASS at 2, 4 and 8
    CHECK PASS: the committed cases match the model
    POWER IDLE FAIL: idle cells 1.491 mW, 15.5% of full load 9.610 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.862 mW, 27.2% of full load 14.179 mW (limit 35%)
    PASS utilization check: 58.87% against the ceiling of 63% and the sizing figure of 52% (+6.87 points)
    PASS clock check at slow, typ and fast
    PASS AFE timing slow: output time 7.573 ns at emit_tone[5] (limit 12)
    PASS AFE timing fast: ... input hold slack 2.938 ns from afe_data[10] at u_afe.sample_data[10]_reg
    BIST FAULT PASS: 11 runs on the netlist, each stuck cell failed its own macro alone
    IDLE CLOCK PASS: no clk_iq edge in 14357 idle cycles, every clk_path edge in idle within 5 cycles of a window access
    PASS layer check: 51449 signal and clock nets ..., 0 nets with 0 shapes above Metal5
    COUPLING UNEQUAL PASS: worst share +0.00% (4 to 1, lag 0, ...), limit +-1%

Every other own check passed except ``power-check`` (idle) and ``functional-path`` (its own script, below);
``ir-check`` and ``em-check`` need the sign-off command's report and did not run.

``make functional-path`` failed twice on its own script in this run (a list passed to
``get_full_name``, then slack scaled as seconds and a crash of OpenSTA after its path report); commits
9a957df and a later one fixed it, and the figures above come from the fixed script on this build.

Idle power
----------

The idle figure missed the limit: 15.5% against 15%, up from 13.9% in release 1.0. By unit, in idle::

    clock tree           0.636 mW
    top                  0.346 mW
    u_seq                0.173 mW
    u_regs               0.119 mW
    u_fifo               0.064 mW

The weight file is behind its own gate (its flops draw no clock in idle), but the register file now
stands in the west beside the unmixing, more than 1.2 mm from the clk pad, so the ungated tree reaches
farther, and the full-load figure grew less than the idle one. The split by cell, as run
``port-registers`` made it for release 1.0, has not been made for this layout.
