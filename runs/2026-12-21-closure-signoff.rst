Sign-off run of the closure fixes
=================================

``make signoff RUN_NAME=closure-signoff`` ran on a fresh clone of commit cf9042f with an empty build
folder: the flow with the new ungated tree, the leaf buffers beside their flops, the repair margins at
global route and the hold round of the ECO, then the full sign-off run with ``--record`` and the own
checks, among them the new layer, utilization, clock, AFE, electromigration, BIST fault and idle clock
checks. The flow took 75 minutes on 8 threads (21:02 to 22:17), the sign-off run 80 minutes on 8 jobs (22:25 to 23:45, drc the longest part at 80 minutes) and the own
checks 32 minutes.

Flow
----

========================  ================================================================
stage                     figures (slack in ns, slow corner unless named)
========================  ================================================================
synthesis                 31,430 cells
placement                 setup +0.710
clock tree                ungated tree: 11 near and 90 far sinks, 3 + 23 leaves, 5 chain
                          buffers; 168 leaf buffers moved to their flops; 806 hold buffers;
                          setup +0.263, hold fast +0.043; no clock pin over 0.19 ns
shift repair              147 hold buffers; shift setup +0.951, hold fast +0.044
global route              no overflow, 3.61 m; repair with margins 45/40 buffered 176 nets,
                          493 hold buffers; after fill setup +0.259, hold fast +0.008
detailed route            0 violations, 16 minutes
ECO, functional round     extracted before: setup +1.213, hold slow +0.006, fast -0.044;
                          1 slew and 2 capacitance pins; 9 buffers, 1 cell resized; kept
ECO, shift round          shift setup +2.573, hold slow -0.746, fast -0.294; nothing to
                          repair; kept
ECO, hold round           42 endpoints over six scenes, 36 buffers; scan_in[0] into
                          u_fifo.words[147]_reg/SCD left at -0.161 (RSZ-0064); after
                          routing and extraction func setup +0.580, hold +0.123 / +0.066 /
                          +0.020, shift hold -0.203 / -0.115 / -0.060; kept
final                     utilization 54.74%
========================  ================================================================

Sign-off
--------

``SIGNOFF FAIL otc_chip (not signed off): 25 passed; failed: slack, clocks; open: routing``. DRC passed
with the kit's deck, its extra rules and density (no marker; 1,112 fill-space markers in run
``clean-signoff``), LVS is clean, and electrical passed at every corner (40 slew and capacitance pins
before). Clock-pin slew at the typical corner is 146.6 ps at worst (``u_regs.path_men[2]_reg/CLK``), 0 of
5,454 pins over 150 ps (7 before). The two failures:

::

    fail hold/shift/slow_1p08V_125C: -0.20255 ns (at least 0), scan_in[0] to u_fifo.words[147]_reg/SCD;
         1 of 12392 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 1.2309 ns (at most 0.5), u_regs.irq_reg/CLK at 1.744,
         mean 2.975; 3 of 3 port registers over

The hold miss is the only shift endpoint left, at all three corners (-0.203, -0.115, -0.060 ns). In
shift the AFE domain takes ``clk`` through its clock mux at the far end of the ungated tree, 3.5 ns after
the pad at the slow corner, while ``scan_in`` has a minimum input delay of 0. The ECO's hold round added
two cells on the path and then gave up (``[WARNING RSZ-0064] Unable to repair all hold checks within
margin``); the same path has 0.58 ns of setup in func, where it is a crossing bounded at one core period.
Commit fd328e6 adds delay cells from a ladder sized to the pin's setup slack. Run on this run's
``6_2_eco`` database, it put three cells on the path and, after routing and the kit's extraction, met
every scene: shift hold +0.123, +0.066 and +0.020 ns, func setup +0.033 ns at the slow corner.

The port skew comes from the new ungated tree. ``u_regs.irq_reg`` sits by its pad on the part of the
tree at the root (1.744 ns at the slow corner), and the chain heads ``u_seq.clear_leading_reg`` and
``u_seq.pathproc_busy_reg``, the ungated flops nearest their scan_in pads, on the far trunk (about
3.6 ns). At the tree stage, on placement parasitics, the three read 2.05, 2.36 and 2.40 ns, so the
estimate hid 1.5 ns of the far trunk's latency. Commit 40436d5 starts the clk-domain chains on the root
gates' enable flops, which the tree stage puts in the root column beside ``irq_reg``'s part of the tree.
In shift, the 41 port registers are mostly AFE and SPI registers behind the clock muxes, and
``irq_reg`` is 1.250 ns ahead of their mean against 1.2; the new heads lower the mean by an amount that
no run has measured.

=========================  ===============================  ===============================
figure                     run ``clean-signoff``            this run
=========================  ===============================  ===============================
setup, func slow           +0.131 ns                        +0.580 ns
hold, func                 -0.011 / -0.042 / -0.062 ns      +0.123 / +0.066 / +0.020 ns
hold, shift                -0.011 / -0.042 / -0.062 ns      -0.203 / -0.115 / -0.060 ns (1)
slew and cap pins over     32 + 8 slow, 1 typical           0
clock pins over 150 ps     7                                0
port skew, clk, func slow  1.033 ns                         1.231 ns
drc markers                1,112                            0
lvs                        clean                            clean
IR, VDD / VSS at 1 x       0.13% / 0.15%                    0.127% / 0.161%
utilization                54.2%                            54.7%
=========================  ===============================  ===============================

Own checks
----------

``OWN CHECKS PASS``; ``make signoff`` ended ``SIGNOFF FAIL: sign-off`` on the sign-off run alone. Each
check below ran with its bad-input test, which failed as it must:

===========================  ======================================================================
check                        figure
===========================  ======================================================================
four-state reset, scan       no control output unknown; four chains of 1,363 flops shift through
lanes, model                 2, 4 and 8 lanes match the model; the committed cases match
idle and partial power       idle cells 1.327 mW, 14.2% of full load 9.333 mW (15.1% before);
                             partial load 3.670 mW, 26.2% of 14.017 mW
drop per rail, pads, match   VDD 1.53 mV (0.13%), VSS 1.94 mV (0.16%) against 19.2 mV; 10 of 10
                             supply pads; drop run 22.500 mW against 22.527 mW, 0.34%
electromigration             VDD wire 11.4%, via 1.3%; VSS wire 21.6%, via 1.4% at 1.25 x
signal layers                0 of 42,067 nets above Metal5
utilization                  54.74% against the ceiling of 63%
clock insertion and skew     clk 3.125 ns from the root gates to the latest sink (bound 6.5);
                             afe_clk latest 2.036 ns (bound 2.55); spi_sck 2.180 ns (bound 20)
AFE timing                   outputs 7.526 ns after the pad edge (12); input hold +2.912 ns fast
BIST faults, final netlist   11 of 11 runs, each stuck cell failed its own macro alone
===========================  ======================================================================

The idle clock check (``make idle-clock``) came after this commit and ran in CI, not in this run.

Idle power
----------

The new ungated tree took the idle power from 1.448 to 1.327 mW, 14.2% of full load. By instance, with
the idle activity and the typical extraction, the repeaters of repair_clock_nets fell from 403 to 117 uW
(28 to 14 cells), but the ungated tree's own 41 buffers take 505 uW, most of them on the far trunk
(23 leaves, 7 branches, the trunk and the 5-buffer chain), since the register file and sequencer stay
1.2 mm from the clk pad. The 13.5% that a
figure holding across runs needs is not reached. The next step is fewer, larger leaves on the far
trunk, where each leaf now drives four flops on average.

Pictures
--------

``2026-12-21-closure-signoff.png`` is this run's final layout, and ``-ir-vdd.png`` and ``-ir-vss.png``
its drop maps. All three were drawn after the run from its own files with the scripts of commit
f4406cf, which added the picture's legend and put each map on its rail's own scale with the limit
marked; the drop solve of that redraw gave the same figures as the run's own check (VDD 1.53 mV, VSS
1.94 mV, 10 of 10 pads, power match 0.34%).

After the run
-------------

The flow of commit 668ce97, which holds both fixes, ran through ``make finish`` on a clean clone (6
threads, no sign-off run). Its hold round put one ``sg13g2_dlygate4sd2_1`` in front of
``u_fifo.words[147]_reg/SCD`` and 19 other buffers; on the round's own extraction every scene met hold
(func +0.119 / +0.067 / +0.013 ns, shift +0.060 / +0.056 / +0.013 ns at slow / typical / fast) with
func setup +0.234 ns. The chains started on the ``u_cg_image``, ``u_cg_iq`` and ``u_cg_lockin`` enable
flops, whose clocks came at 1.037 ns at the slow corner (OpenSTA on that extraction, func), against
1.845 ns at ``u_regs.irq_reg``. The port skew of ``clk`` would then read about 0.61 ns against 0.5: the
fix halves it but does not close it, since ``irq_reg`` hangs one level deeper in the root's part of the
tree than the enable flops. Bringing ``irq_reg`` onto the same leaf level is the next step.
