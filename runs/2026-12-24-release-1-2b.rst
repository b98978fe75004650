Release 1.2 sign-off run, second attempt
========================================

Run ``release-1-2b``: ``make signoff`` on a fresh clone of commit 9fca972 with an empty build folder,
the clone beside the repository so that the lock is compared, 8 threads for the flow and 8 jobs for the
sign-off command, started at 23:51. No file of the clone was changed during the run. The GDS was
written at 00:36 and the sign-off command ended at 01:22. ``signoff run signoff/otc_chip.toml
--release --out build/signoff_release -j 6`` followed on the same build from 01:24, beside the own
checks, and ``signoff run signoff/otc_chip_extra_drc.toml --only drc -j 4`` ran on the run's GDS from
00:48 (run ``extra-drc-1-2b``). So 9fca972 is the release commit of this run.

It carries the second attempt of release 1.2 against the first (run ``release-1-2``, commit 2a55af5).
The first attempt left a chain of repeaters that carried the ungated ``clk`` 1.7 mm west to the FIFO's
read side and to the AFE clock mux's test input, about 0.29 mW of idle power. Commit 9fca972 removes
that chain in ``func``:

- ``otc_clock_mux`` gates its test clock with ``test_mode`` at an ``sg13g2_slgcp_1`` of its own, which
  is placed by the clock root. This is release 1.2's only RTL change, made for idle power alone and
  reviewed first (design review W1 and W2).
- Placement holds every sink of the ungated root in the east region, the FIFO's read side (its ten
  write-pointer synchronizer flops, ``u_fifo_rd_rst`` and the read pointer's register gate) and both
  test gates included. The FIFO's words and pointers stay in the west.
- The tree stage's walk from the clock pad to the muxes passes the test gates.

Flow
----

==============================  =====================  ===================
figure                          release-1-2            this run
==============================  =====================  ===================
cells at synthesis              39,211                 39,224
sinks held in the region        99 of 114, 0 outside   114 of 114, 0 outside
ungated tree, tree stage        90 near, 15 far        105 near, 0 far
                                                       (22 leaves, 3 branches)
setup after the tree, slow      +0.047 ns              -0.339 ns
setup at global route           -1.095, -0.067 ns      -2.335, -0.054 ns
                                before and after       before and after
                                repair                 repair
router violations               0                      0
utilization after placement     56.60%                 56.64%
utilization, final              59.09%                 59.05%
ungated tree wire, typical      889 fF                 520 fF
ungated tree pins, typical      714 fF                 570 fF
==============================  =====================  ===================

The ungated tree's capacitances are summed over the nets from the clk pad through buffers and delay
cells to the 114 sinks (48 nets), on the ECO's typical extraction of the final database. The sign-off
extraction gives the same sums. After the shift repair the worst func paths at the slow corner were
``scan_in[0]`` into ``u_afe.sample_data[1]_reg`` (-0.446 ns), the chain head's squeeze that release
1.1's ECO also closed, and paths inside ``u_recon``'s first engine (-0.362 ns), in the flow's report
of that stage. The ECO closed them. The read pointer's register gate now sits on the early clock, with
its enable 1.7 mm away at the lock-in, and its setup at the tree stage was +0.705 ns (review of the
plan).

ECO, final rounds (``build/otc_chip/6_3_eco.log``)::

    eco func_slow setup 0.142 hold 0.087
    eco func_typ setup 2.210 hold 0.053
    eco func_fast setup 3.217 hold 0.022
    eco shift_slow setup 1.142 hold 0.062
    eco shift_typ setup 4.229 hold 0.035
    eco shift_fast setup 5.973 hold 0.022

Sign-off
--------

``make signoff``'s own run (with ``--record``) ended::

    SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

It is open only on the ``tool:`` row ``otc_chip:routing:top_layer``, the same 46 bond-pad nets, tried
again with signoff 1.6d on this run. Every other check passed: lock, design, size, structure,
placement, bench (12 of 12), equiv, parasitics, electrical (19 of 19), slack (42 of 42), crossings
(16 of 16), corners, antenna, coverage, clocks (16 of 16), exceptions, constrained, sdc, grid, macros,
gatesim (14 of 14), power (5 of 5), mutants (2 of 2), lvs (26 of 26), ir (2 of 2), drc (3 of 3), rtl
(7 of 7) and goals. Figures: setup +0.142 ns, hold +0.022 ns, power 22.524 mW (first attempt 22.518,
1.1 22.387), synth_cells 39,224, wire length 3.604 m. The worst clock pin's slew at the typical corner
is 123.19 ps (``u_pathproc.path_men[1]_reg``, limit 150), and port skew is 0.318 ns in ``func`` and
0.463 ns in ``shift`` (first attempt 1.047 ns, bound 1.2), where the SPI port registers now come
earlier, as the review of the plan found at the tree stage (design review W2).

The mutants check passed with two survivors. Survivor 16 (``u_cg_iq.enable_q`` stuck at 1) is release
1.1's. Survivor 21 is new: ``u_afe_clk_mux.test_mode`` stuck at 1 at pin ``SCE`` of the new test gate,
which opens the gate in ``func``. It changes nothing at the ports and costs only idle power, so the
port-level testbench cannot see it. ``make idle-clock-test`` now shows the idle clock check failing on
it (``tests/cases/idle_clock/afe_test_enable_stuck.patch``, added after the release commit). The rtl
check's notes are release 1.1's.

The release run on the same build (01:24 to 02:12) ended::

    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

So release 1.2 fails the release bars on the ``tool:`` row ``otc_chip:routing:top_layer`` alone, as
release 1.1 did: under them nothing may be open. Every other check passed, record included (22 of 22
figures against ``runs/signoff.csv``).

Idle power
----------

Own copy of ``make power-check`` on this run's final database and sign-off's typical extraction (the
same scripts, started at 00:50 into a folder of its own while the sign-off command ran)::

    POWER PHASES PASS: 6 phases, backprojection 22.389 mW core (18.130 cells, 4.259 SRAM)
    POWER IDLE PASS: idle cells 1.135 mW, 12.3% of full load 9.202 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.497 mW, 25.4% of full load 13.771 mW (limit 35%)

``make signoff``'s own power check then gave the same figures (``build/otc_chip/reports/power_idle.txt``):
idle cells 1.135 mW, 12.3% of the full-load cells' 9.202 mW, with the SRAMs 0.3% of the idle core
power.

Release 1.2's goal is at most 13.0% and at most 1.234 mW, so this attempt meets it, with 0.7 points
and 0.099 mW to spare. Full load fell too, from 9.582 to 9.202 mW, so the percentage falls less than
the milliwatts. By unit in idle (window 1):

==============  ==========  ================  ==========
unit            1.1 (mW)    1.2, first (mW)   this (mW)
==============  ==========  ================  ==========
clock tree      0.557       0.576             0.419
top             0.285       0.226             0.205
``u_seq``       0.173       0.173             0.173
``u_regs``      0.119       0.119             0.120
``u_fifo``      0.064       0.064             0.064
idle cells      1.351       1.311             1.135
full load       9.493       9.582             9.202
partial load    26.5%       26.2%             25.4%
==============  ==========  ================  ==========

At global route the same change read 1.199 mW (global-route parasitics, the activity of that stage's
own netlist). The idle map (``2026-12-24-release-1-2b-idle.png``, window 1 of this run's idle
activity, typical extraction) shows the region and, in the west, the ``afe_clk`` tree of the AFE
domain, whose clock runs in idle. Of the 161 cells of the ungated ``clk`` tree and its sinks, all
lie in the region but two leaf buffers, 1 and 3 um past its edge. Of the 0.239 mW
west of x 1,890 um, most is the ``afe_clk`` tree and ``u_afe``. The five wire repeaters from the
``spi_sck`` pad to the SPI clock mux read 18.5 uW, although the idle activity has no ``spi_sck``
edge and the mux itself reads 0. Their input pins appear to take the clock's own activity from the
timer rather than the simulation's. This was not examined further, and it makes the figure err high.

.. image:: 2026-12-24-release-1-2b-idle.png

Own checks
----------

``make signoff``'s own checks ended ``OWN CHECKS PASS``, each with the test that shows it failing on a
bad input::

    XCHECK PASS
    SCAN PASS: chains of 1594, 1594, 1594, 1594 flops, 44 synchronizer stages took 0 and 1, no reset asserted in shift
    LANES PASS at 2, 4 and 8
    IR DROP PASS: VDD 1.47 mV (0.12%), VSS 1.98 mV (0.17%) against 19.2 mV (1.6%)
    IR SUPPLY PADS PASS: 10 of 10 supply pads joined to the grid
    EM VDD PASS: worst wire Metal1 12.9% (0.057 mA in 0.44 um), on pins Metal1 13.8%, worst via Via1 1.1% (0.0043 mA a cut)
    EM VSS PASS: worst wire Metal1 24.7% (0.109 mA in 0.44 um), on pins Metal1 37.2%, worst via Via3 1.4% (0.0057 mA a cut)
    PASS layer check: 51725 signal and clock nets (51679 routed, 716915 wire and via shapes), 0 nets with 0 shapes above Metal5; ...
    PASS utilization check: 59.05% against the ceiling of 63% and the sizing figure of 52% (+7.05 points); ...
    PASS clock check slow, ns: clk 5909 sinks, insertion 1.021/3.098/4.117, skew 3.095, root gates 0.705, spread 3.412 (bound 6.5); afe_clk 385 sinks, insertion 1.623/1.916/2.145, skew 0.522 (bound 2.55); ...
    PASS AFE timing slow: output time 7.623 ns at emit_slot[2] (limit 12); ...
    PASS AFE timing fast: output time 3.171 ns at emit_slot[2] (limit 12); input hold slack 2.850 ns from afe_data[3] at u_afe.sample_data[3]_reg, ...
    worst functional path at slow (0 scan paths ahead of it): slack 0.142 ns from u_seq.state[1]_reg/Q to u_seq.peak_busy_reg/D
    BIST FAULT PASS: 11 runs on the netlist, each stuck cell failed its own macro alone
    IDLE CLOCK PASS: no clk_iq edge in 14357 idle cycles, every clk_path edge in idle within 5 cycles of a window access, no test clock edge in func
    COUPLING UNEQUAL PASS: worst share +0.00% (4 to 1, lag 0, detector 0, t0 at 1000 and t1 at 250, t0 touched, seen on t1), limit +-1%

The worst VSS cell pin's Metal1 share rose from 22.5% (run ``clean-signoff``) to 37.2%, still well
under the limit. The clock muxes' test clocks have no edge in ``func`` in the idle clock check. The
release commit's ``make idle-clock-test`` covers the muxes' gates held open together, and the case of
survivor 21 alone was added after it.

Not run or not finished
-----------------------

- The flow's stitch moves the test gates' test enable to ``scan_en`` (design review W1). No check
  compares that pin, and it is listed in the README.
- The extra DRC rules ran beside the sign-off command (run ``extra-drc-1-2b``) and again alone on
  the machine after it (run ``extra-drc-1-2b-alone``), but not at the start of a session.
- The idle figure's 18.5 uW on the repeaters from the ``spi_sck`` pad was not examined further.

Release notes
-------------

Release 1.2 lowers idle power at the ungated clock tree (the specification's Power section) and holds
every other target of release 1.1. Its goals were idle cell power at most 13.0% of full load and at
most 1.234 mW (13% of release 1.1's full load), and partial load not above release 1.1's 26.5% (run
``release-1-1c``).

The first attempt, run ``release-1-2`` (commit 2a55af5), held 99 of the ungated root's 114 sinks in a
region beside the clock pad and read 13.7% (1.311 mW), which missed the goal. The chain of repeaters
that still carried ``clk`` 1.7 mm west to the FIFO's read side and the AFE clock mux's test input took
about 0.29 mW. This run, the second attempt on commit 9fca972, holds the FIFO's read side in the region
too and gates the clock muxes' test clocks with ``test_mode`` beside the root, so no ungated wire
leaves the region. It reads 12.3% (1.135 of 9.202 mW), which meets the goal, and partial load is 25.4%.
The ungated tree's wire fell from 1,147 fF in release 1.1 (run ``release-1-1c``) to 520 fF.

The kit's extra DRC rules passed with 0 markers on release 1.1's layout (run ``extra-drc-1-1``,
5,472 s), on the first attempt's (run ``extra-drc-1-2``, 6,218 s) and twice on this run's (run
``extra-drc-1-2b``, 2,965 s beside the sign-off command on a faster machine, and run
``extra-drc-1-2b-alone``, 2,630 s alone on the machine after the run of record had ended). Neither of
the two was made at the start of a session.

The commits that followed 9fca972 up to this record change only records, documents and the idle clock
check's test cases. Release 1.2 is not signed off by the sign-off command, on its ``tool:`` row alone,
as releases 1.0 and 1.1.
