Sign-off run of the closing commit, and the release run
=======================================================

The run of record, ``release-signoff``: ``make signoff`` on a fresh clone of commit f483b00 with an
empty build folder, then ``signoff run signoff/otc_chip.toml --release`` on the same build.

How it ran
----------

- ``make signoff`` started on a fresh clone of f483b00's parent 2ab16e7 with an empty build folder, the
  clone placed beside the repository so that the sign-off run compares the locked limits
  (``NUM_CORES=14``, 15:58). Synthesis to GDS, hand-off views and stage reports took 55 minutes
  (flow 15:58 to 16:38, GDS and views to 16:53). Commit f483b00 changes only ``signoff/pending``; the
  clone was fast-forwarded to it at 16:44, before the sign-off command started at 17:00.
- The sign-off command ran in full on 8 jobs with ``--record`` (17:00 to 18:38; drc the longest part at
  92 minutes). ``make signoff`` then ran ``make own-checks``.
- The release run, ``signoff run signoff/otc_chip.toml --release --out build/signoff_release -j 6``,
  read the same build beside it (17:05 to 18:06).

Flow
----

The flow gave the same figures as run ``final-signoff`` up to the ECO's hold round. That round now
resized the drivers of the two flops' clock pins over 140 ps at the typical corner (commit e58057b)::

    eco: u_lockin.iq_b_wdata[48]_reg/CLK at 0.1527 ns, its driver wire13689 from sg13g2_buf_8 to sg13g2_buf_16
    eco: u_mbist.bist_a_addr[4]_reg/CLK at 0.1528 ns, its driver max_length13706 from sg13g2_buf_8 to sg13g2_buf_16
    eco: 2 clock drivers resized for flops' clock pins over 140 ps at the typical corner
    eco: 62 hold buffers written to build/otc_chip/reports/6_3_eco.hold_buffers.tcl
    eco func_slow setup 0.127 hold 0.143
    eco func_typ setup 2.007 hold 0.066
    eco func_fast setup 3.078 hold 0.021

Utilization 54.80%, 41,823 cells placed, 0 router violations, 2.794 m of signal wire.

Sign-off
--------

``SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
levels, faults, record``. The one open item is the ``tool:`` row of ``signoff/pending``::

    fail top_layer: 46 nets above Metal5: afe_clk on TopMetal2 at 105.000 1402.000 um, afe_conv on TopMetal2 at 619.000 2498.000 um, ...

The check counts each port's pin as signal wiring (its help: 'ports count too'). The 46 signal ports of
this chip are its bond pads, whose pins stand on the pads' own TopMetal2; the final DEF's NETS section
holds no TopMetal1 or TopMetal2 shape, and ``make layer-check`` finds no signal or clock wire or via
above Metal5.

==========================  ===============================  ===============================
figure                      run ``final-signoff``            this run
==========================  ===============================  ===============================
setup, func slow            +0.132 ns                        +0.127 ns (scan_in[0] into
                                                             u_fifo.words[147]_reg/SCD)
setup, shift slow           +4.163 ns                        +4.163 ns
irq output, slow            +0.413 ns                        +0.413 ns
hold, func and shift        +0.143 / +0.066 / +0.021 ns      +0.143 / +0.066 / +0.021 ns
port skew, clk, func        0.359 / 0.227 / 0.138 ns         0.359 / 0.227 / 0.138 ns
port skew, clk, shift slow  0.635 ns of 1.2                  0.635 ns of 1.2
clock-pin slew, typical     152.87 ps, 4 of 5,454 over       116.43 ps, 0 of 5,454 over
electrical                  19 of 19                         19 of 19
drc markers / lvs           0 / clean                        0 (863 rules, density) / clean
                                                             (173,643 instances, 42,225 nets,
                                                             50 ports)
IR, VDD / VSS at 1 x        0.126% / 0.162%                  0.126% / 0.162%
cells, buffers and ties     31,336 (41,823 placed)           31,336 (41,823 placed)
aside
mutants                     28 of 30, control 20 of 20       28 of 30, control 20 of 20
lock                        N/A (clone outside)              pass
==========================  ===============================  ===============================

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote.

The release run
---------------

``SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt,
levels, faults``. Under ``--release`` nothing may be open, so the ``tool:`` row of the routing check
(``top_layer``, the same 46 bond-pad nets) fails it; every other check passed, record included
(21 of 21 figures against the ``runs/signoff.csv`` of run ``final-signoff``, then committed). Release 1.0 is therefore not signed off by the command.

Own checks
----------

``make own-checks`` ran on this run's build after the sign-off run (18:38 to 19:11). Each named check
ran with its bad-input test, which failed as it must; all passed (``OWN CHECKS PASS``).

===========================  ======================================================================
check                        figure
===========================  ======================================================================
four-state reset, scan       no control output unknown; four chains of 1,363 flops shift through
lanes, model                 2, 4 and 8 lanes match the model; the committed cases match
idle and partial power       idle cells 1.292 mW, 13.9% of full load 9.316 mW; partial load
                             3.639 mW, 26.0% of 14.000 mW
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

The figures equal those of run ``final-signoff`` within 4 uW: the two resized clock drivers are the
only change to the layout.

Pictures
--------

``2026-12-22-release-signoff.png`` is this run's final layout (``make stage-reports``), and ``-ir-vdd.png``
and ``-ir-vss.png`` its drop maps (``make ir-check``), each on its rail's own scale with the limit marked.

Release notes
-------------

Release 1.0 is the design of commit f483b00, and the commits that followed it within release 1.0
changed only records and documents. The release is not signed off by the sign-off command, on the
``tool:`` row of the routing check alone, and ``make layer-check`` stands in for that row. Its
hand-off views are rebuilt from a clean checkout by ``make signoff`` (or ``make gds handoff
stage-reports``). The rtl check of this run rested 9 of 18,822 compare points on random cycles
(``u_pathproc.square[14]`` and others), which the documents of release 1.0 did not state.
