Release 1.2 sign-off run, first attempt
=======================================

Run ``release-1-2``: ``make signoff`` on a fresh clone of commit 2a55af5 with an empty build folder,
the clone beside the repository so that the lock is compared, 8 threads for the flow and 8 jobs for the
sign-off command, started at 19:12. No file of the clone was changed during the run. The GDS was
written at 21:15 and the sign-off command ended at about 22:30. ``signoff run
signoff/otc_chip_extra_drc.toml --only drc -j 4`` ran on the run's GDS from 21:21 (run
``extra-drc-1-2``). The release run (``--release``) was not made, because the idle goal was missed.

It carries release 1.2's plan against release 1.1 (run ``release-1-1c``): the 99 sinks of the ungated
clk root, but for the FIFO's read side and the clock muxes, moved after global placement into a region
beside the clock pad (x 1,900 to 2,241 um, y 940 to 1,370 um), and their 20 register gates held there
while the tree builder runs (commits ab6bf50 and 2a55af5; trial ``region-trial-1-2``). The RTL and
synthesis are release 1.1's.

Flow
----

==============================  ===================  ===================
figure                          release-1-1c         this run
==============================  ===================  ===================
cells at synthesis              39,211               39,211 (same RTL)
sinks held in the region        none                 99 of 114, 0 outside
ungated tree, tree stage        12 near, 93 far      90 near, 15 far
setup after the tree, slow      +0.094 ns            +0.047 ns
setup at global route           -1.413, +0.021 ns    -1.095, -0.067 ns
                                before and after     before and after
                                repair               repair
router violations               0                    0
utilization after placement     56.47%               56.60%
utilization, final              58.87%               59.09%
ungated tree wire, typical      1,147 fF             889 fF
ungated tree pins, typical      710 fF               714 fF
==============================  ===================  ===================

The ungated tree's capacitances are summed over the nets from the clk pad through buffers and delay
cells to the 114 sinks, on the ECO's typical extraction of each final database.

ECO, final rounds (``build/otc_chip/6_3_eco.log``)::

    eco func_slow setup 0.203 hold 0.100
    eco func_typ setup 2.079 hold 0.059
    eco func_fast setup 3.132 hold 0.021
    eco shift_slow setup 1.723 hold 0.100
    eco shift_typ setup 4.486 hold 0.059
    eco shift_fast setup 6.080 hold 0.021

Sign-off
--------

``make signoff``'s own run (with ``--record``) ended::

    SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Open only on the ``tool:`` row ``otc_chip:routing:top_layer`` (the 46 bond-pad nets, tried again with
signoff 1.6d on this run). Every other check passed: lock, design, size, structure, placement, bench
(12 of 12), equiv, parasitics, electrical (19 of 19), slack (42 of 42), crossings, corners, antenna,
coverage, clocks (16 of 16), exceptions, constrained, sdc, grid, macros, gatesim (14 of 14), power
(5 of 5), mutants (2 of 2, survivor 16 ``u_cg_iq.enable_q`` stuck at 1), lvs (26 of 26), ir (2 of 2),
drc (3 of 3), rtl (7 of 7), goals. Figures: setup +0.203 ns, hold +0.021 ns, port skew 1.047 ns (in
shift, bound 1.2), clock skew 2.907 ns, power 22.518 mW (1.1: 22.387), synth_cells 39,137, placed
cells 51,354. The rtl check's notes are release 1.1's: compared only with ``scan_en`` and ``test_mode``
at 0, ``scan_out`` not compared, and 14 of 21,594 compare points on 20,000 random cycles
(``u_pathproc.power[14]`` and 13 more). Routing notes that nets with a non-default rule were held to
the LEF's spacing, not to that rule's.

Idle power
----------

Own copy of ``make power-check`` on this run's final database and sign-off's typical extraction
(the same scripts, started at 22:18 into a folder of its own while the sign-off command ran)::

    POWER PHASES PASS: 6 phases, backprojection 22.382 mW core (18.123 cells, 4.259 SRAM)
    POWER IDLE PASS: idle cells 1.311 mW, 13.7% of full load 9.582 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.710 mW, 26.2% of full load 14.151 mW (limit 35%)

Release 1.2's goal is at most 13.0% and at most 1.234 mW, so this attempt misses it, by 0.7 points
and 0.077 mW. By unit in idle, against ``release-1-1c``:

==============  ==========  ==========
unit            1.1 (mW)    1.2 (mW)
==============  ==========  ==========
clock tree      0.557       0.576
top             0.285       0.226
``u_seq``       0.173       0.173
``u_regs``      0.119       0.119
``u_fifo``      0.064       0.064
idle cells      1.351       1.311
full load       9.493       9.582
==============  ==========  ==========

The ungated tree's wire fell by 22% but its buffers did not: the tree near the root needs 21 leaves,
three branches and a trunk for the 90 sinks in the region, where release 1.1 had 20 leaves in the
centre, and the chain of six repeaters, the far trunk and its wire repeaters still carry clk 1.7 mm
west to the FIFO's read side and the AFE clock mux's test input (0.29 mW at global route, run
``compact-region-trial``). The repair's repeaters on the ungated wires fell from 0.17 to
0.10 mW (window 1 of each run's idle activity on its final layout). The idle map (``2026-12-23-release-1-2-idle.png``, window 1 of this run's idle activity)
shows the remaining hot cells: the region, the chain along y 1,096 um and the FIFO's corner.

.. image:: 2026-12-23-release-1-2-idle.png

Not run or not finished
-----------------------

- ``make signoff``'s own checks after the power check (IR, EM, layer, utilization, clock, AFE, BIST
  fault, idle clock and coupling checks) were still running when this record was written, and the
  session's end stops them; xcheck, scan (its line is in the run's log), lanes and model checks had
  passed. The utilization check was run by hand on the final database: 59.09%.
- The release run was not made.
- ``extra-drc-1-2`` passed 3 of 3 items with 0 markers in 6,218 s (its own record).
