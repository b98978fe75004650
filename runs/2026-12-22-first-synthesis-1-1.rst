First synthesis and placement of release 1.1
============================================

Run ``first-synthesis-1-1`` took the 1.1 RTL (the design of commit 99f0ef6, which commit 6a140d5 leaves
unchanged) through ``flow/scripts/synth.tcl`` and the flow's stages to global routing, in the build
folder ``build/trial11`` with six threads. We stopped it in detailed routing to give the cores to the
release run, so it has no routed figures.

Cells
-----

The synthesis gave 39,211 cells against the plan's estimate of about 38,500 (1.8% over) and the 31,324
of release 1.0. The unit counts come from ``reports/synth_units.txt`` (flops in brackets):

==============  ===============  ===============  =========
instance        release 1.0      release 1.1      change
==============  ===============  ===============  =========
``u_pathproc``  3,336 (356)      8,719 (696)      +5,383
``u_regs``      1,524 (220)      3,951 (865)      +2,427
``u_seq``       726 (217)        1,057 (219)      +331
``u_afe``       1,190 (233)      861 (170)        -329
other units     24,548           24,623           +75
total           31,324           39,211           +7,887
==============  ===============  ===============  =========

The plan's 7,000 cells for the change are met within 13%. The path processor's multiplier tree (a radix-4
Booth tree that gives the three products of a cycle in carry-save form) is about 3,000 cells of its
growth, the rest is 340 more flops with their enables, the weight selection and the wider squarer and
log. In ``u_regs`` the 640 weight flops take about 376 inverters because they reset to ones without a
set flop, and the 40-word read multiplexer about 500 cells. ``u_afe`` shrank because the per-cycle tone
phase accumulators became six-bit round phases. The legality check in ``u_seq`` is about 310 cells.

Placement
---------

Placed at 8.62 ns, the design reached 56.47% utilization (cells and macros over the core of 3.537 mm2)
against 52.3% for release 1.0 at the same stage, with no placement violation, no illegal macro and
global-route overflow 0. With ideal clocks the worst func setup slack was +0.622 ns (1.0: +1.107 ns).

.. image:: 2026-12-22-first-synthesis-1-1-place.png

The placer put the unmixing where its data flows, and we did not constrain it:

- The I/Q collection registers (``q_collect``, ``i_sum``, ``i_saturated``) sit at about x 330, y 730 to
  800 um in core coordinates, in the west region just above the I/Q memories' pins.
- The 640 weight flops of ``u_regs`` were pulled about 250 um west of the rest of the register file (which
  stands at x 770 to 900 um), to about x 545, y 960 um, between the I/Q collection and the multiplier
  tree, because each weight drives the selection logic of the tree and only the write data comes from
  the register file. Being behind their own
  gate, they draw no clock power in idle wherever they stand.
- The multiplier tree's sum and carry registers (``partial_sum``, ``amplitude_sum``) are at about x 290,
  y 1,140 to 1,200 um, at the top of the west region.
- The square, log and record update (``power``, ``log_value``, ``path_record``) follow in the north
  channel between ``u_path0``, ``u_path1`` and ``u_path2`` (y about 1,540 um), and the sinogram sum
  (``sino_sum``) sits at x 1,330, y 880 um beside the sinogram banks.

The congestion map below is drawn by ``make congestion-map`` from the global router's own capacity and
usage per gcell (7.2 um), the worst of Metal2 to Metal5, with the tracks that obstructions and the layer
adjustment take already removed. Because the Metal2 adjustment leaves only one to five free tracks in a
gcell, much of the cell area reads near 100% on Metal2 without any overflow; Metal3 has 2,450 and Metal4
717 gcells with every free track taken. The worst gcells lie along the west edge of the core beside the
I/Q memories (x 0 to 40, y 350 to 630 um in core coordinates).

.. image:: 2026-12-22-first-synthesis-1-1-congestion.png

Clock tree and global routing
-----------------------------

=================================  =================  =================
stage (slow corner, func)          setup, ns          hold, ns
=================================  =================  =================
after the tree, before repair      -0.838             -2.198
after the tree's repair            +0.020             +0.148 (fast +0.041)
global route, before repair        -1.466 (TNS -18.3) -0.201 (fast -0.259)
global route, after repair         +0.026             -0.016 (fast -0.098)
=================================  =================  =================

The setup misses at global routing were eight endpoints of ``u_pathproc.sino_sum``, the sinogram
read-modify-write adder, which has the structure of release 1.0: a bank's read register, the forwarding
multiplexer and a 32-bit add. The repair met them by sizing ten cells. The hold round at global routing
left ``RSZ-0064`` on a scan input of ``u_recon``'s lanes (-0.098 ns at the fast corner), which the ECO's
hold round of the full flow handles. This run reached no detailed route, so DRC, extracted timing and
power come from the release run.
