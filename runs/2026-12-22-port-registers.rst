Port registers of clk on the mean of the tree
=============================================

Run ``closure-signoff`` failed the port skew of ``clk`` (1.231 ns at the slow corner against 0.5). The
fix after it, commit 40436d5, started the scan chains of the ``clk`` domain on the root gates' enable
flops, next to ``irq_reg``'s part of the ungated tree. A flow of 668ce97 (``make finish``, 6 threads,
no sign-off run) was then judged by ``signoff run --only clocks`` on its final database, and failed
further::

    fail port_skew/func/slow_1p08V_125C/clk: 1.9802 ns (at most 0.5), u_cg_iq.enable_q_reg/CLK at 0.9613, mean 2.942; 4 of 4 port registers over
    fail port_skew/func/typ_1p20V_25C/clk: 1.2413 ns (at most 0.5), u_cg_iq.enable_q_reg/CLK at 0.6053, mean 1.847; 4 of 4 port registers over
    fail port_skew/shift/slow_1p08V_125C/clk: 2.0032 ns (at most 1.2), u_cg_iq.enable_q_reg/CLK at 0.9613, mean 2.965; 4 of 42 port registers over
    fail slew/func/typ_1p20V_25C: 184.51 ps (at most 150), u_regs.path_men[2]_reg/CLK; 3 of 5454 pins over

Cause
-----

The mean that sign-off measures against is the mean clock arrival over all 4,910 sinks of ``clk``
(2.942 ns there), not the mean of the port registers. The gated trees pass a root gate, its root
buffer and the register gates, so they end about 1.2 ns after the ungated tree. Every port register of
``clk`` is ungated: ``u_regs.irq_reg`` (1.731 ns, on a far leaf 1.2 mm from its pad) and the chain heads
(0.961 ns on the root gates' leaf). Moving the heads to the root made them earlier, not nearer the mean.

``irq`` bounds ``irq_reg`` from the other side. It must leave its register within the cycle (output
delay 0, 0.26 ns of uncertainty), and its 30 mA pad takes 4.3 to 5.3 ns into 10 pF at the slow corner,
so at the mean the output would miss by about 0.4 ns.

The clock-pin slew at ``u_regs.path_men[2]_reg`` comes from the tree builder's clustering, which put
that flop on a leaf whose three other flops stand about 265 um away.

Fix
---

Commit 7e6cd56:

- Chains of the ``clk`` domain start again on the ungated flop nearest their ``scan_in`` pad
  (``u_regs.irq_reg``, ``u_seq.clear_leading_reg``, ``u_seq.pathproc_busy_reg`` on this placement).
- The tree stage puts ``irq_reg`` and the buffer to its pad beside the pad, by the root column.
- After the tree, each port register of ``clk`` gets a buffer and delay cells on its clock pin, chosen
  by the slow corner's arrival until the heads sit on the estimated mean and ``irq_reg`` 0.42 ns
  ahead of it.
- The far part of the ungated tree is built from clusters grown by merging (at most 8 sinks, 100 um;
  branches at most 8 leaves, 300 um), and a branch of one leaf gets no buffer: 17 leaves and 3
  branches for 89 far sinks, against 23 and 7 from halving by count.

Commit b46e79b: a clock sink more than 150 um from its leaf buffer gets an ``sg13g2_buf_4`` beside it
(16 on this placement, 11 of them over 200 um, most where the legalizer had moved the leaf buffer).

Figures
-------

Trial of 7e6cd56 from 668ce97's global placement (3_1_gplace.odb): stitch to global route at 8
threads, detailed route and the ECO rounds at 6. The tree stage's log::

    irq register u_regs.irq_reg beside its pad, with 1 buffers
    ungated tree: 12 near and 89 far sinks, 3 + 17 leaves, 1 + 3 branches, 5 repeaters, 2 gate drivers
    port register u_regs.irq_reg/CLK: 1.050 -> 2.752 ns at the slow corner, mean 3.179 ns, aim -0.42
    port register u_seq.clear_leading_reg/CLK: 2.247 -> 3.258 ns at the slow corner, mean 3.179 ns, aim +0.00
    port register u_seq.pathproc_busy_reg/CLK: 2.312 -> 3.088 ns at the slow corner, mean 3.179 ns, aim +0.00
    port registers: 10 cells on their clock pins

Global route without overflow; slow setup +0.118 ns after repair (+0.139 on the flow of 668ce97).
After the ECO rounds, on the flow's own extraction, hold met in all six scenes (worst +0.008 ns) and
func slow setup +0.200 ns. ``signoff run --only clocks,slack,electrical`` on that trial's final
database (own --out, 4 jobs):

==========================  ==========================================  ====================
item                        figure                                      before (668ce97)
==========================  ==========================================  ====================
port skew, func, slow       0.342 ns, irq_reg 2.608 against mean 2.950  1.980
port skew, func, typical    0.217 ns                                    1.241
port skew, func, fast       0.131 ns                                    0.826
port skew, shift, slow      0.599 ns of 1.2 (u_spi.reading_reg)         2.003
irq output setup, slow      +0.426 ns                                   \-
setup, func, slow           +0.200 ns                                   \-
hold, func / shift, fast    +0.0076 / +0.0076 ns                        \-
hold, shift, slow           +0.133 ns (scan_in[0], 3 rows pending)      \-
electrical                  19 of 19                                    \-
clock-pin slew, typical     158.15 ps at path_men[2]_reg, 1 pin         184.51 ps, 3 pins
==========================  ==========================================  ====================

The slew fix of b46e79b came after this trial and was run only to the tree stage: worst clock-pin
slew at the slow corner on the placement's estimates 0.174 ns (0.190 without it), setup +0.218 ns and
hold +0.057/+0.042 ns after repair, the same as without it. Its routed figures are those of the next
sign-off run.

Idle power of the trial
-----------------------

The same trial's database, with ``power_activity.py`` and ``power_phases.py`` as ``make power-check``
runs them, on sign-off's typical extraction (``--only`` run above)::

    POWER IDLE PASS: idle cells 1.295 mW, 13.9% of full load 9.336 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.644 mW, 26.0% of full load 14.020 mW (limit 35%)

This is the third attempt at the 13.5% that the closure issue asks for (run ``closure-signoff``:
1.327 mW, 14.2%), and it falls 35 uW short. Per cell, on the longest idle stretch (OpenSTA's
instance power with that window's activity), the ungated tree's largest takers are::

    IDLE    40.73 uW top   wire13645                      sg13g2_buf_8
    IDLE    33.59 uW top   clk_root_buffer13635           sg13g2_buf_16
    IDLE    26.56 uW tree  clkbuf_ungated_far_trunk_0     sg13g2_buf_16
    IDLE    25.68 uW tree  clkbuf_ungated_far_branch_0    sg13g2_buf_8
    IDLE    19.91 uW tree  clkbuf_ungated_repeater_3      sg13g2_buf_8
    IDLE    18.30 uW tree  clkbuf_ungated_trunk_0         sg13g2_buf_16
    IDLE    17.16 uW top   wire13648                      sg13g2_buf_8
    IDLE    15.93 uW top   max_length13646                sg13g2_buf_8
    IDLE    13.32 uW top   wire13647                      sg13g2_buf_8

What limits it: the four buffers that ``repair_clock_nets`` puts on the far trunk's net take 87 uW.
Two of them (56.7 uW) feed one register clock gate, ``_49634_``, which placement put 560 um east of
the far cluster; the other two carry the trunk 450 um west to the FIFO read side. The root buffer and
the two trunk buffers are ``sg13g2_buf_16`` (78 uW), and the port registers' delay cells take about
5.5 uW each. Not tried: hanging such a lone sink on the nearest repeater of the chain, and
``sg13g2_buf_8`` at the root and trunks.
