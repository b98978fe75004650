Outline trial for release 2.0
=============================

Run ``outline-trial-2-0``: ``make place`` and then ``make gds`` in the working tree at the flow of
commits ec96f41 and 5b45acf (release 1.2's RTL at 9fca972), 8 threads, empty build folder but for a
stale synthesis that the stamps replaced. Release 1.2's figures come from the build of run
``release-1-2-1`` (the same flow as ``release-1-2b`` up to ``6_final``), and both congestion maps from
``make congestion-map`` with ``CONGESTION_STAGE=5_1_grt`` (4 threads).

The floorplan stage now sizes the core for 52% after placement: the synthesized cells (613,519 um2)
grown by release 1.2's factor of 1.278, plus the macros (1,220,590 um2), over 0.52. That gives a core
of 1,963.68 x 1,965.60 um at (360.96, 359.10) and a die of 2,686 um square (7,214,596 um2, inside the
locked 7,100,000 to 7,400,000). The first try stopped in the macro stage::

    Error: macros.tcl, 116 u_path2 to u_path0: 179.94 um, under 180.0 um

since ``u_path0`` and ``u_path2`` both snap down onto the 0.42 um tracks and the channel between them
no longer had the half of the spare height that used to absorb it. Their channel now keeps one pitch
over 180 um, and the rest of the spare height goes to the centre channel. The second try placed.

============================================  =====================  =====================
figure                                        release 1.2            release 2.0 trial
============================================  =====================  =====================
die                                           2,603 um               2,686 um
core                                          1,879.2 x 1,882.4 um   1,963.7 x 1,965.6 um
centre channel, east strip, NW corridor       460, 200, 290 um       546.4, 284.9, 374.7 um
utilization at the floorplan                  51.8%                  47.5%
utilization after placement                   56.64%                 51.96%
cells after placement                         47,174, 782,959 um2    47,321, 784,779 um2
worst slack after placement (func, slow)      -0.093 ns              -0.060 ns
global route before repair (slow setup)       -2.335 ns              -0.123 ns
global route after repair (slow setup, hold)  -0.054, +0.062 ns      +0.043, +0.119 ns
global route wire length                      4.667 m                4.622 m
Metal2 / Metal3 mean usage at global route    33.3% / 30.0%          30.8% / 28.1%
gcells at 80% or more, Metal2 / Metal3        20,016 / 7,897         19,958 / 7,926
============================================  =====================  =====================

The own utilization check reads the placed database::

    PASS utilization check: 51.96% against the ceiling of 63% and the sizing figure of 52% (-0.04 points);
    47,321 cells of 784,779 um2 (logic, flops, clock tree, ties, diodes) and 10 macros of 1,220,589 um2
    over a core of 3,859,809 um2

and on release 1.2's placed database ``make utilization-placed`` fails, as it must::

    FAIL utilization check placed: 56.64% against the band of 51.5% to 52.5% around the sizing figure
    of 52% (+4.64 points)

The scan stitch of this flow joined 160 register gates to ``scan_en`` and kept two on their own net
(``clock_gates_kept 2 u_afe_clk_mux.u_test_gate:test_mode_core u_spi_sck_mux.u_test_gate:test_mode_core``).
Placement put the east region at (1,983.64, 942.14) to (2,324.64, 1,372.14) um, against the core's
east edge and level with the clock pad (its centre at y 1,126 um), and held all 114 ungated sinks in it.

.. image:: 2026-12-24-outline-trial-2-0-congestion.png

Global-route usage, worst of Metal2 to Metal5 per gcell, release 1.2 on the left and this trial on the
right. The larger outline lowers the mean usage of Metal2 and Metal3 by about two points, and the
global route's slack before repair is 2.2 ns better (which paths gained was not read). The count of gcells at 80% or more hardly moves, because the placer keeps its 60% target
density and spreads the cells over more of the core rather than thinning the crowded bins. Neither map
overflows. The timing figures of the finished flow are those of run ``release-2-0``, which repeats
this flow from a clean checkout.
