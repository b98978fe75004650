Release 1.2.1 sign-off run
==========================

Run ``release-1-2-1``: ``make signoff`` on a fresh clone of commit 8e4353a with an empty build folder,
the clone beside the repository so that the lock is compared, 8 threads for the flow and 8 jobs for the
sign-off command, ``RUN_NAME=release-1-2-1``, from 05:20 to 07:43. The run built release 1.2's layout
from its unchanged RTL and flow scripts, made the metal-only ECO on its final database, and judged the
ECO's layout with ``signoff/otc_chip_eco.toml`` and every own check. ``signoff run
signoff/otc_chip_eco.toml --release --out build/signoff_release -j 8`` followed on the same build from
07:11 to 07:46, beside the own checks, and ``make extra-drc`` ran on the ECO's GDS (sha256
9ef3d19b...3a538857e) from 06:28 to 07:30. No file of the clone was changed before these three had
ended. So 8e4353a is the release commit of 1.2.1, on release 1.2 at 9fca972.

.. image:: 2026-12-24-release-1-2-1-strap.png

Metal1 (blue), Via1 (black) and Metal2 (red) at ``u_afe_clk_mux.u_test_gate``, release 1.2 on the
left and 1.2.1 on the right, made by ``make eco-strap`` from the run's two GDS files. The Via1 on ``SCE``
(the tall pin on the left) is cut, and the Metal1 strap joins ``SCE`` to ``GATE``, which keeps its
own Via1 and Metal2. The Metal2 stub above the cut stays on the ``scan_en`` net.

The ECO
-------

``build/otc_chip/reports/6_final_eco.eco.txt``::

    moved u_afe_clk_mux.u_test_gate/SCE from net16918 to net15911
    cut net16918: Metal1 ( 1911360 1260840 ) Via1_YY
    strap net15911: Metal1 ( 1911315 1260780 ) ( 1911860 * )
    moved u_spi_sck_mux.u_test_gate/SCE from net16946 to net15911
    cut net16946: Metal1 ( 2077440 1351560 ) Via1_YY
    strap net15911: Metal1 ( 2077395 1351500 ) ( 2077940 * )
    nets_rerouted 3 (net15911 net16918 net16946)
    cells_changed 0
    antenna_violations 0
    ECO PASS

``net15911`` is the ``test_mode`` net that both gates' ``GATE`` pins were already on. The script takes
under a minute (36 s on the build of run ``eco-router-trial``, which gave the same nets and
coordinates).

The frozen check, from release 1.2's ``6_final.odb``::

    PASS  frozen       17 of 17 items passed, 271 s
    ports, placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
    layer/Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The netlist and the masks, against release 1.2's netlist and GDS of the same run::

    difference pin u_afe_clk_mux.u_test_gate/SCE: net16918 -> net15911
    difference pin u_spi_sck_mux.u_test_gate/SCE: net16946 -> net15911
    NETLIST DIFF PASS: the netlists differ in exactly the 2 expected connections

    layer                      gds class     xor polygons   xor area um2  only base  only eco
    Metal1.drawing             8/0 metal                4          0.106          2         2
    Metal2.drawing            10/0 metal                2          0.018          2         0
    Via1.drawing              19/0 metal                2          0.072          2         0
    MASK XOR PASS: front-end identical; changed masks: Metal1 Via1 Metal2

Sign-off's equiv and rtl checks hold ``scan_en`` and ``test_mode`` at 0, where the old and the new
connection agree, so these two lines are what shows the change in the netlist. Every other of the 57
layers in use, the kit's metal fill included, is identical. Metal2 loses the two
cut vias' landing pads. Both checks failed on their bad inputs in the same run (``netlist-diff-test``:
release 1.2's netlist and one further moved pin; ``mask-xor-test``: a logic cell moved by 0.48 um and a
missing GDS).

Verdicts
--------

``make signoff``::

    SIGNOFF OPEN otc_chip_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    OWN CHECKS PASS

The release run::

    FAIL  routing      5 of 6 items passed, 1145 s
            fail top_layer: 46 nets above Metal5: afe_clk on TopMetal2 at 105.000 1402.000 um, ...
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL otc_chip_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The one failing item is the ``tool:`` row of the bond pads, now keyed ``otc_chip*:routing:top_layer``
so that it covers this configuration, and tried again on this layout with the same 46 nets. The release
run compares its figures with ``runs/signoff.csv``, which ``make signoff`` wrote with ``--record``; the
command refuses ``--record`` together with ``--release``. The kit's extra DRC rules::

    PASS  drc          3 of 3 items passed, 3733 s
    ran 863 KLayout rules, density; 0 markers besides the 851 Pad.fR_* markers of the pad ring, not counted

Release 1.2's targets on the ECO's layout
-----------------------------------------

=====================================  ======================  ======================
figure                                 release-1-2b (1.2)      this run (1.2.1)
=====================================  ======================  ======================
setup, func, slow corner               +0.142 ns               +0.142 ns
hold, worst of both modes and corners  +0.022 ns               +0.022 ns
slack, clocks, electrical              42, 16, 19 of each      42, 16, 19 of each
port skew, func and shift (slow)       0.318 and 0.463 ns      0.318 and 0.463 ns
clock-pin slew, typical                123.19 ps               123.19 ps
AFE output time, slow                  7.623 ns                7.623 ns
AFE input hold, fast                   +2.850 ns               +2.850 ns
``clk`` spread, slow                   3.412 ns                3.412 ns
power of the workload                  22.524 mW               22.524 mW
idle, cells                            1.135 mW, 12.3%         1.135 mW, 12.3%
partial load                           3.497 mW, 25.4%         3.497 mW, 25.4%
IR drop VDD, VSS                       1.47, 1.98 mV           1.47, 1.98 mV
EM worst wire VDD, VSS                 12.9%, 24.7%            12.9%, 24.7%
EM on pins, VSS                        37.2%                   37.2%
utilization, final                     59.05%                  59.05%
cells                                  51,342                  51,342
LVS, DRC, antenna                      26/26, 3/3, 1/1         26/26, 3/3, 1/1
gatesim, mutants, rtl                  14/14, 28 of 30, 7/7    14/14, 28 of 30, 7/7
BIST faults on the netlist             11 of 11                11 of 11
scan chains                            4 x 1,594 flops         4 x 1,594 flops
=====================================  ======================  ======================

Every figure held to the last digit printed. The added ``SCE`` pin (2.3 fF) and 0.7 um of Metal1 on
``test_mode`` move no timed path, since ``test_mode`` is a constant in both modes. The mutants are the
same two survivors, 16 (``u_cg_iq.enable_q``) and 21 (the AFE mux's ``test_mode`` stuck at 1 at its
test gate's ``SCE``), which ``make idle-clock`` catches.

Electromigration on VSS
-----------------------

``make em-check`` on this layout, at 1.25 times the backprojection power::

    EM VDD PASS: worst wire Metal1 12.9% (0.057 mA in 0.44 um), on pins Metal1 13.8%, worst via Via1 1.1% (0.0043 mA a cut)
    EM VSS PASS: worst wire Metal1 24.7% (0.109 mA in 0.44 um), on pins Metal1 37.2%, worst via Via3 1.4% (0.0057 mA a cut)

We located the worst segments on the fresh build of release 1.2 in run ``spi-sck-idle``, whose
``make em-check`` printed the same two lines, with sign-off's IR run on it. The ECO changes nothing
there. The worst VSS wire segment runs from (1617.61, 1357.02) to (1617.87, 1357.02) um, on the Metal1 rail
between rows 263 and 264, 5.7 um east of a VSS via stack at x 1611.92 (the next one is at 1686.92).
The worst VSS pin segment, (1627.21, 1357.02) to (1627.39, 1357.52), enters the VSS pin of
``clkbuf_4_10_0_clk_recon_regs`` on the same rail. That stretch lies at the south mouth of the 20 um
channel between ``u_sino0`` and ``u_sino1``, whose bottom edge is at y 1383.9. The cells on the rail
strip (100 x 7.56 um) draw 197.6 uW in backprojection, read from sign-off's IR inputs:

====================================  ==============  =========  ============================================
cell                                  place (um)      power      drives
====================================  ==============  =========  ============================================
``clkbuf_5_20_0_clk_recon_regs``      1641.6, 1357.0  53.3 uW    ``wire17297`` 250 um north
``clkbuf_1_1_1_clk_recon``            1660.8, 1357.0  40.3 uW    ``wire17295`` 250 um north
``clkbuf_5_21_0_clk_recon_regs``      1641.1, 1353.2  35.4 uW    ``wire17298`` 250 um north
``max_length17302``                   1611.8, 1353.2  17.7 uW    the clock of ``u_sino0``
``clkbuf_4_11_0_clk_recon_regs``      1633.9, 1353.2  15.2 uW    two level-5 buffers
``clkbuf_3_5_0_clk_recon_regs``       1675.2, 1357.0  13.3 uW    two level-4 buffers
``clkbuf_4_10_0_clk_recon_regs``      1621.4, 1357.0  11.7 uW    two level-5 buffers
====================================  ==============  =========  ============================================

So the current comes from levels 1 and 3 to 5 of the ``u_recon`` clock trees, stacked where their
branches turn north through the channel, at 159 clock-switching cells per 100 x 100 um against 25 over
the core. The worst segments lie about 280 um west of the east region, whose own worst VSS rail
segment reads 13.2%. Why release 1.2 moved the recon trees' buffers
onto this strip is given in the next section.

Release 1.1 against 1.2 on that strip
-------------------------------------

We rebuilt release 1.1 (commit 29d172d, ``make finish`` at 8 threads) and ran ``signoff run
signoff/otc_chip.toml --only parasitics,power,ir -j 4`` and ``make em-check`` on it (run
``em-1-1-rebuild``). Its check printed the lines of run ``release-1-1c`` exactly, at the same power
(22.387 mW)::

    EM VDD PASS: worst wire Metal1 12.8% (0.056 mA in 0.44 um), on pins Metal1 18.1%, worst via Via3 1.1% (0.0044 mA a cut)
    EM VSS PASS: worst wire Metal1 13.8% (0.061 mA in 0.44 um), on pins Metal1 14.7%, worst via TopVia1 1.4% (0.0192 mA a cut)

Release 1.1's worst VSS segments lie elsewhere, on the rail at y 578.34 in the south-east among the
image read-data registers. On the strip of release 1.2's worst segments, every cell on the rail at
y 1357.02 between x 1600 and 1700, the two releases read, at 1.25 times the power:

====================================  ===============================  ===============================
strip                                 release 1.2                      release 1.1
====================================  ===============================  ===============================
cells                                 79                               67
power drawn                           211.6 uW                         74.5 uW
largest cells                         three fanout-1 recon buffers     ``wire17039`` 36.9 uW and
                                      that cross the channel (129 uW)  ``max_length17047`` 16.8 uW
                                      and their three parents (40 uW)
worst rail segment                    24.7%, x 1617.6                  11.7%, x 1689.7
worst pin segment                     37.2%                            about 5%
VSS via stacks on the rail            1611.92, 1686.92, 1711.92        the same
``u_cg_recon.u_gate``                 (2224, 1136)                     (2215, 1132)
====================================  ===============================  ===============================

So the unit gate did not move: release 1.1's tree stage already put every unit gate in a column at the
core's east edge, and both releases feed the recon trees from the east along rows 263 and 264 into the
channel. What differs is where the tree builder left the buffers that make the crossing. In release 1.1
two buffers, 77 uW together, sit in the 25 um span between the stacks at 1686.92 and 1711.92, and the
level-4 and level-5 buffers stand north of the channel beside their sinks. In release 1.2 three buffers
drive one sink each through the channel on 1,050 to 1,341 um of wire, and they stand with their parents
in the middle of the 75 um span between the stacks at 1611.92 and 1686.92, so about three times the
current flows along a rail piece three times as long. We did not show why the tree builder placed them
so. The east region of release 1.2, which moved the ungated sinks and so the tree's starting points, is
the likely cause and was not tested. The solver's rail currents also jump from near zero to their full
value between neighbouring segments, so a worst segment marks a neighbourhood, not a single cell.

Notes
-----

- The idle figure above still counts 18.5 uW on the ``spi_sck`` pad's five repeaters. Commit dea08ef,
  after the release, fixes our power script (run ``spi-sck-idle``). Run on this build with the fix
  (``RUN_NAME=release-1-2-1-idle``, ``make power-check`` with commit dea08ef's ``power_phases.tcl``,
  07:44 to 07:57, after the release run)::

      POWER IDLE PASS: idle cells 1.117 mW, 12.2% of full load 9.187 mW (limit 15%)
      POWER PARTIAL PASS: partial load 3.479 mW, 25.3% of full load 13.756 mW (limit 35%)

  the same figures as on release 1.2's database in run ``spi-sck-idle``.
- The ECO's configuration holds every layer from Via2 up unchanged. Its ``layers`` key names the
  layers that the check holds, so it lists the layers that the change does not need.
- The sign-off command's notes are those of release 1.2 (README, Open items).
