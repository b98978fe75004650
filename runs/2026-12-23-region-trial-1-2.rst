Region trial for release 1.2
============================

Run ``region-trial-1-2``: ``make signoff`` on a fresh clone of commit ab6bf50, 8 threads, started at
18:33 and stopped in detailed routing at 19:10, once its global route had been read. It was the first
full run of release 1.2's idle power plan (the specification's Power section): the sinks of the
ungated clk root, but for the FIFO's read side and the clock muxes, moved into a region beside the
clock pad after global placement.

Cause
-----

Per-instance idle power of release 1.1's final layout (run ``release-1-1c``, idle window 1 of
``test=idle``, 11,601 quiet cycles, sign-off's typical extraction; ``signoff/scripts/idle_instances.tcl``
and ``idle_map.py``, picture ``2026-12-23-release-1-1c-idle.png``) gave 1.354 mW of cells. The
ungated tree's buffers took 0.46 mW, the repair's repeaters on its wires 0.17 mW, and the port
registers' delay cells 0.04 mW. Its 105 sinks below the root gates sat mostly 0.9 to 1.3 mm west of
the root, where the placer had drawn the flops and register gates of ``u_seq`` and ``u_regs``
towards the logic they drive (tree stage: 12 near and 93 far sinks). The sinks themselves, whose
clock pins see every edge, took ``u_seq`` 0.173, ``u_regs`` 0.120 and ``u_fifo`` 0.064 mW.

What the run showed
-------------------

Placement held 100 sinks in the region (14 left with their units) and kept them there through
detailed placement. The tree stage then found 90 near and 15 far sinks, but the tree builder had
moved 20 of the held register gates back to the middle of their flops, up to 1.4 mm west
(``_62300_`` from 2,074, 1,164 um to 1,232, 1,599 um; ``u_regs.u_cg_unmix.u_gate`` to 960, 1,274 um;
the FIFO read pointer's gate ``_32556_`` to 515, 1,603 um). Each gate then hung on its own ungated
wire from the region, and the repair put 39 ``sg13g2_buf_4`` repeaters on those wires, each toggling
at the clock rate.

Idle power of the global-routed database (``5_1_grt``) with global-route parasitics and release
1.1's idle activity, against the same figure for ``release-1-1c``'s global route:

==============================  ===============  ===================
figure                          release-1-1c     region-trial-1-2
==============================  ===============  ===================
idle cells, mW                  1.486            2.028
top level (repeaters), mW       0.296            0.817
clock tree buffers, mW          0.681            0.701
hot repeaters over 2 uW         17               55
func setup, slow, tree stage    -0.832 ns        -1.699 ns
func setup, slow, global route  +0.021 ns        -0.091 ns (after repair)
func hold, global route         +0.124 / -0.044  +0.056 / +0.025 ns
global route overflow           0                0
==============================  ===============  ===================

The picture ``2026-12-23-region-trial-1-2-idle.png`` shows the repeater trails from the region (green)
to the register gates in the centre channel.

Fix
---

Commit 2a55af5 fixes the held register gates while the tree builder runs (``flow/scripts/cts.tcl``),
counts every sink in the region as near the root (review case V1), leaves the FIFO read pointer's gate
with the FIFO (V4) and maps cells inside the region's east edge by their width (V3). On the tree stage
of ``region-trial-1-2``'s placement the builder then returned none of the 21 held gates, and func setup
at the slow corner read -0.457 ns before repair and +0.146 ns after (scratch build, not recorded as a
run). The next run is ``release-1-2``.

Not checked: this run's routed layout, extraction and own checks; its idle figure rests on release
1.1's activity annotated onto this netlist by name, which fits since synthesis did not change.
