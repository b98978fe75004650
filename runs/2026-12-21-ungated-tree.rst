Idle power: the ungated tree and the east control region
========================================================

Idle standard-cell power read 15.1% of full load on the routed layout of run ``clean-signoff``
(1.448 mW against 9.571 mW), where the target is 13.5% or less. By instance, with that run's idle
activity and typical extraction, the top level and the tree held 0.958 mW of it:

==============================================  ============  ==========
cells                                           count         idle uW
==============================================  ============  ==========
repeaters of repair_clock_nets (``wire*``,      28            403
``max_length*``), 20 of them ``sg13g2_buf_16``
ungated tree buffers (trunk, branches, leaves)  30            339
root buffers and root-gate drivers              23            138
``afe_clk`` tree                                20            91
==============================================  ============  ==========

The ungated sinks (101: the register file's and sequencer's flops and register gates, the FIFO read
side, the root gates' enable flops and the reset synchronizers) lay in two groups: 11 next to the clk
pad at x = 2,230 um and 90 at x = 530 to 1,200 um, where the placer had pulled ``u_regs`` and ``u_seq``.
The tree over all of them put its trunk at their centre, 850 um west of the pad, and ran branches back
east to the root column, and repair_clock_nets lined every long wire with ``sg13g2_buf_16``.

First attempt: the east control region
--------------------------------------

The floorplan puts ``u_regs``, ``u_seq`` and ``u_spi`` in the east column, so we gave their flops,
register gates and the SPI clock mux an inclusive region of 195 x 500 um beside the clk pad. The placer
holds a region (579 members, all inside after global placement), but the attempt failed for the flow:

- Timing-driven global placement stops in its own repair whenever the region exists, with the reset
  synchronizers in it or not: ``[CRITICAL RSZ-2008] buffering pin _24650_/Y: wire step options empty``
  (the driver of the core reset), three times.
- Without timing-driven placement the placed design misses setup by 5.419 ns (TNS -2,249 ns) in the
  backprojection lanes, against +0.710 ns for timing-driven placement without the region.
- The legalizer crashes on the grouped cells (``Signal 11`` in ``dpl::PlacementDRC::checkPadding``)
  unless the region is removed before it.
- Incremental global placement from the timing-driven result, with the members unplaced and the region
  set, did not converge (overflow 0.40 for 200 iterations, HPWL 2.80 against 1.65 m).

The region was dropped and the placement stays timing-driven.

Second attempt: the tree itself
-------------------------------

The tree now treats the two groups apart: sinks within 500 um of the root get a tree of their own
there, and the far ones leaves, branches and one trunk where they are, fed from the root by a chain of
``sg13g2_buf_8`` every 280 um. repair_clock_nets may not use ``sg13g2_buf_16``. Clock leaf buffers more
than 40 um from the centre of their flops go there, or just outside a macro on the flops' side.

Trial layouts from one placement (4 threads, placement parasitics up to the tree, global-route
estimates after), slack in ns:

===================================  ============  ============  ============
figure                               old tree      new tree      and leaves
                                     (clean run)                 moved
===================================  ============  ============  ============
setup after tree repair, slow        +0.206        +0.279        +0.263
hold at global route before repair,  -0.088        -0.267        -0.177
fast
setup after fill, slow               +0.106        +0.165        +0.259
hold after fill, fast                +0.015        -0.021        +0.008
clock pins over 0.19 ns at slow      0             2             0
(tree stage)
===================================  ============  ============  ============

The first column is run ``clean-signoff``, on its own placement; the other two share the trial
placement, with the old tree's repair margins at global route replaced by 45% and 40%. The chain and
the far trunk replaced the 28 repeaters by 5 chain buffers and 4 ``sg13g2_buf_8`` repeaters. The
idle power of the new tree is measured on the routed layout of run ``closure-signoff``; it was not
measured on the trial layouts. The port registers of ``clk`` (``u_regs.irq_reg``, ``u_regs.run_reg``
and ``u_seq.pathproc_busy_reg``) sat at 2.052, 2.360 and 2.403 ns of clock latency at the tree stage
(slow corner, placement parasitics), within 0.22 ns of their mean.
