Hematite-OTC integration notes
==============================

``otc_chip`` is a complete IHP SG13G2 die, 2,686 um square, with its own ring of 64 pads: 46 signals,
five VDD and five VSS pads for the core and one IOVDD and one IOVSS pad on each edge. It is built as one
flat level, so the views below cover the whole chip. These notes are for the package, the board, the
tester and the host software. The pins, registers and protocols are defined in the interface
specification, and the function in the specification.

Hand-off views
--------------

Every view is written from the final database ``build/otc_chip/6_final.odb``, the routed layout of
release 2.0 after its ECO rounds (functional, shift, then hold at every corner).
``make handoff`` rebuilds the database and the GDS first if they are out of date, so the views are
always made from the database beside them.

==============  =======================================  ================  ===============================
view            file in ``build/otc_chip/handoff/``      target            notes
==============  =======================================  ================  ===============================
layout          ``otc_chip.gds``                         ``make handoff``  copy of ``6_final.gds``,    
                                                                           with seal ring and fill
abstract        ``otc_chip.lef``                         ``make handoff``  occupied layers blocked
timing models   ``otc_chip_slow.lib``,                   ``make handoff``  func mode, one corner each
                ``otc_chip_typ.lib``,
                ``otc_chip_fast.lib``
netlist         ``otc_chip.v``                           ``make handoff``  fill cells and bond pads left
                                                                           out
parasitics      ``otc_chip.slow.spef``,                  ``make handoff``  routed extraction, one file a
                ``otc_chip.typ.spef``,                                     corner
                ``otc_chip.fast.spef``
constraints     ``otc_chip.func.sdc``,                   ``make handoff``  each mode's constraints, every
                ``otc_chip.shift.sdc``                                     clock propagated
==============  =======================================  ================  ===============================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The timing models
are made in func mode from ``func_views.sdc``, which is written beside them and leaves out the board
driver, because the model would otherwise count the driver into every arc. The hand-off constraints,
``otc_chip.func.sdc`` and ``otc_chip.shift.sdc`` here and ``6_final.func.sdc`` and ``6_final.shift.sdc``
beside the final database, propagate every clock unconditionally, so each stands alone on the routed
netlist with a SPEF. The flow's own constraints in ``flow/constraints`` keep the clocks ideal until the
tree is built. Shift is timed on the netlist with the SPEF and ``otc_chip.shift.sdc``. The three SPEF
files come from one extraction with the kit's rules. The typical file is nominal, and the slow and fast
files scale the capacitance unit by 1.12 and 0.88 and leave the resistance nominal. Sign-off's own
extraction is kept in ``build/signoff/otc_chip/parasitics/``.

A release hands over the views of the release run named in the README. That run's final database stays
in ``build/otc_chip/`` beside them, its sign-off report in ``build/signoff/otc_chip/``
(``report.json``, with the verdict as the last line of ``build/signoff/otc_chip.log``), and its stage, power and drop
reports with the per-rail drop maps in ``build/otc_chip/reports/``. ``make signoff`` builds all of them
from an empty build folder. None of these files is kept in the repository.

Pads
----

The pads are listed as the floorplan places them, the west and east edges from north to south and the
north and south edges from west to east, with bus bits from the most significant down. Cell names drop
the ``sg13g2_`` prefix. Every input is budgeted from an ``sg13g2_buf_4`` board driver and every output
into 10 pF. The budgets are those of func mode, taken against the pad of the clock named.

======  =================================  ======  ============  ============================================
edge    pads in order                      dir     cell          budget
======  =================================  ======  ============  ============================================
west    IOVDD, VDD                         supply  see below
west    ``afe_data[11:6]``                 in      IOPadIn       input delay 2.0 to 22.4 ns on ``afe_clk``
west    ``afe_clk``                        in      IOPadIn       clock, 34.48 ns
west    ``afe_valid``, ``afe_first``       in      IOPadIn       input delay 2.0 to 22.4 ns on ``afe_clk``
west    ``afe_data[5:0]``                  in      IOPadIn       input delay 2.0 to 22.4 ns on ``afe_clk``
west    VSS, IOVSS                         supply  see below
north   IOVDD                              supply  see below
north   ``afe_sync``, ``afe_conv``,        out     IOPadOut30mA  output delay 22.4 ns on ``afe_clk``, leaving
        ``emit_slot[2:0]``,                                      within 12 ns of the ``afe_clk`` pad edge
        ``emit_tone[7:0]``
north   VDD, VSS, IOVSS                    supply  see below
east    IOVDD, VDD, VSS                    supply  see below
east    ``spi_sck``                        in      IOPadIn       clock, period 50 ns or more
east    ``spi_cs_n``                       in      IOPadIn       asynchronous, 8.62 ns to its synchronizer,
                                                                 25 ns before the first and after the last
                                                                 SCK edge
east    ``spi_mosi``                       in      IOPadIn       input delay 45% of ``spi_sck`` (22.5 ns)
                                                                 from its falling edge
east    ``spi_miso``                       out     IOPadOut30mA  output delay 45% of ``spi_sck`` (22.5 ns)
east    ``irq``                            out     IOPadOut30mA  output delay 0 ns on ``clk``, read as a level
east    ``clk``                            in      IOPadIn       clock, 8.62 ns (40 ns in shift)
east    ``rst_n``, ``vsync``               in      IOPadIn       asynchronous, 8.62 ns to their synchronizers
east    VDD, VSS, IOVSS                    supply  see below
south   IOVDD                              supply  see below
south   ``test_mode``, ``scan_en``         in      IOPadIn       static, low in func
south   ``scan_in[3:0]``                   in      IOPadIn       shift: input delay 16 ns (40% of 40 ns)
south   ``scan_out[3:0]``                  out     IOPadOut30mA  shift: output delay 16 ns (40% of 40 ns)
south   VDD, VSS, IOVSS                    supply  see below
======  =================================  ======  ============  ============================================

All minimum delays are 0 except on the AFE inputs, where the AFE must hold its data for 2 ns after the
``afe_clk`` edge. ``make afe-timing`` holds the AFE outputs to their 12 ns and the AFE inputs to their
hold on the final layout. In shift every synchronous signal pin is budgeted at 16 ns against ``clk``,
and the asynchronous inputs keep their bound of one core period. ``scan_out`` is ANDed with
``scan_en``, so it stays low in func.

Pad places
~~~~~~~~~~

Each edge's pads are spread evenly between the corner cells. The table gives each pad's centre along
its edge in um from the die's south-west corner (y on the west and east edges, x on the north and
south edges), from release 2.0's final layout (run ``release-2-0``), which releases 2.1 and 2.2 keep. Pad cells
are 80 um wide and 180 um deep, and their bond pads (70 x 70 um) lie 70 um in from the die edge.

======  =======  ==================================================================================
edge    pitch    centres
======  =======  ==================================================================================
west    106 um   IOVDD 2294, VDD 2188, ``afe_data[11]`` 2082 down to ``afe_data[6]`` 1552,
                 ``afe_clk`` 1446, ``afe_valid`` 1340, ``afe_first`` 1234, ``afe_data[5]`` 1128 down
                 to ``afe_data[0]`` 598, VSS 492, IOVSS 386
north   118 um   IOVDD 398, ``afe_sync`` 516, ``afe_conv`` 634, ``emit_slot[2]`` 752 to
                 ``emit_slot[0]`` 988, ``emit_tone[7]`` 1106 to ``emit_tone[0]`` 1932, VDD 2050,
                 VSS 2168, IOVSS 2286
east    141 um   IOVDD 2254, VDD 2113, VSS 1972, ``spi_sck`` 1831, ``spi_cs_n`` 1690,
                 ``spi_mosi`` 1549, ``spi_miso`` 1408, ``irq`` 1267, ``clk`` 1126, ``rst_n`` 985,
                 ``vsync`` 844, VDD 703, VSS 562, IOVSS 421
south   141 um   IOVDD 421, ``test_mode`` 562, ``scan_en`` 703, ``scan_in[3]`` 844 to ``scan_in[0]``
                 1267, ``scan_out[3]`` 1408 to ``scan_out[0]`` 1831, VDD 1972, VSS 2113, IOVSS 2254
======  =======  ==================================================================================

Supplies
~~~~~~~~

=======  ==============================  ====  =====================  ===================================
net      voltage                         pads  cell                   instances
=======  ==============================  ====  =====================  ===================================
VDD      1.2 V (1.08 to 1.32 V)          5     ``sg13g2_IOPadVdd``    ``u_pad_vdd_west``, ``_north``,
                                                                      ``_south``, ``_east_0``, ``_east_1``
VSS      0 V                             5     ``sg13g2_IOPadVss``    ``u_pad_vss_west``, ``_north``,
                                                                      ``_south``, ``_east_0``, ``_east_1``
IOVDD    3.3 V (3.0 to 3.6 V)            4     ``sg13g2_IOPadIOVdd``  ``u_pad_iovdd_west``, ``_north``,
                                                                      ``_east``, ``_south``
IOVSS    0 V                             4     ``sg13g2_IOPadIOVss``  ``u_pad_iovss_west``, ``_north``,
                                                                      ``_east``, ``_south``
=======  ==============================  ====  =====================  ===================================

The ranges are those of the pad ring's Liberty corners. Every core supply pad must be bonded, because
the drop was solved with the current spread over all ten, and fed from one pad alone a rail drops up
to about three times as much (see the table under IR drop and power).

Clocks and modes
----------------

=============  ====  ========================  ==================  ==========================
clock          pad   func                      shift               setup uncertainty
=============  ====  ========================  ==================  ==========================
``clk``        east  116 MHz (8.62 ns)         25 MHz (40 ns)      0.26 ns, 1.2 ns in shift
``afe_clk``    west  29 MHz (34.48 ns)         from ``clk``        1.035 ns
``spi_sck``    east  20 MHz at most (50 ns)    from ``clk``        1.5 ns
=============  ====  ========================  ==================  ==========================

The three clocks are mutually asynchronous and need no phase relation. ``afe_clk`` is the AFE's own
clock, so that its conversions and the emitter tones stay aligned. Both SDC files add a hold
uncertainty of 50 ps and a 5% derate on cells and wires.

=======  =============  ===========  ===========  ===============================================
mode     ``test_mode``  ``scan_en``  ``rst_n``    clocking
=======  =============  ===========  ===========  ===============================================
func     0              0            in use       three pad clocks, every clock gate on its enable
shift    1              1            held high    ``clk`` through the clock muxes to every domain,
                                                  reset synchronizers bypassed, clock gates open
=======  =============  ===========  ===========  ===============================================

Only these two modes are constrained. A capture cycle (``test_mode`` high, ``scan_en`` low) has no
constraints of its own, so sign-off does not time it.

Bring-up
--------

A host brings the chip up as follows.

1. Ramp IOVDD and VDD with ``test_mode`` and ``scan_en`` tied low, ``rst_n`` low, ``spi_cs_n`` high and
   ``spi_sck`` low.
2. Start ``clk`` and ``afe_clk``. Reset is asserted asynchronously and released through a
   synchronizer in each domain, so both clocks must run when ``rst_n`` rises. The testbench holds it
   low for 417 ns, about twelve ``afe_clk`` periods.
3. Release ``rst_n`` and wait at least 200 ns before the first SPI frame. The chip then clears its
   sinogram, and ``STATUS`` bit 7 is set when the clear ends.
4. Read ``ID`` (0x0000). It holds 0x07C1 in bits 31:16, the version in bits 15:8 (2 for releases 1.1 and 1.2,
   1 for release 1.0) and the lane count in bits 7:0, which is 2 in this build.
5. Run memory BIST as described under Memory BIST and check that ``pass`` is 1.
6. Load all 3,072 path records through the path window, with ``valid`` at 0, because the path memory is
   not initialized. Then write the tone, tracking, image and peak settings that the panel needs. Tone
   bins other than the defaults need their ``UNMIX`` weights, computed by the procedure of the interface
   specification, and both are written while ``CTRL.run`` is 0.
7. Enable the interrupts in ``IRQ_ENABLE`` and set ``CTRL.run``. A frame starts at the next rising edge
   of ``vsync``. The first frame sets the baselines and reports no contacts.

The chip leaves ``rst_n`` in a known state whatever its flops powered up with. Every control register
has an asynchronous reset, held by the level of ``rst_n`` while it is low: the ``clk`` and ``afe_clk``
domains through their reset synchronizers, and the SPI frame logic through its own reset, low while
``rst_n`` is low or ``spi_cs_n`` is high, with no ``spi_sck`` edge needed. Only data registers that are
written before they are read (the SRAMs' read-data flops and the peak finder's window) and the SRAMs
themselves have no reset, so the path records are loaded at step 6. In run ``release-2-2`` every run
of the testbench passed from 20 seeds of random initial values and from all ones (``make random-init``),
with every asynchronous reset net of the chip falling with ``rst_n`` in each, and the four-state reset
run on the final netlist (``make xcheck``) found no control output unknown after reset.

Test
----

Scan
~~~~

Four chains run from ``scan_in[i]`` to ``scan_out[i]`` and are shifted at 25 MHz on ``clk`` in shift
mode. They are balanced to within one flop, and the scan report (``build/otc_chip/reports/scan.txt``)
gives their lengths. In run ``release-2-2`` each chain holds 1,597 flops, two lockup latches sit
where a chain passes from one clock domain to another, and a full load takes 63.9 us. In shift the
tester changes ``spi_mosi`` only after a falling edge of ``clk``, as a mode-0 host does after a falling
edge of ``spi_sck``, and the other inputs within 40% of the period after a rising edge.

``make scan-check`` simulates the shift on the final netlist with Verilator. It flushes every chain
with a single marker, then 0011, all ones, all zeros and random bits, and compares what comes out. It
fails on a broken or corrupted chain, on chains that differ by more than one flop or from the scan
report, on a synchronizer stage that does not take both 0 and 1, and on any reset net seen low during
the shift. It passed in run ``release-2-2``.

Memory BIST
~~~~~~~~~~~

BIST runs in func mode through SPI while the frame engine is idle. Writing 1 to ``BIST`` starts March
C- over all ten SRAMs at once, then a read of every word through port B of the two-port macros. A run
takes about 5,700 core cycles (49 us at 116 MHz). The host polls ``BIST_STATUS`` until ``busy`` (bit 0)
is 0 or waits for ``IRQ_STATUS.bist_done``, then reads ``done`` (bit 1), ``pass`` (bit 2) and one
failing bit per macro in bits 25:16. ``busy`` reads 1 from the accepted start, also while the start
waits for a clear or a drain to end, so the poll returns this run's result.

=====  ===========  ===================================
bit    instance     macro
=====  ===========  ===================================
16     ``u_iq_i``   RM_IHPSG13_2P_512x32_c2_bm_bist
17     ``u_iq_q``   RM_IHPSG13_2P_512x32_c2_bm_bist
18-20  ``u_path0``  RM_IHPSG13_1P_512x64_c2_bm_bist
       to
       ``u_path2``
21-24  ``u_sino0``  RM_IHPSG13_1P_512x32_c2_bm_bist
       to
       ``u_sino3``
25     ``u_image``  RM_IHPSG13_1P_512x64_c2_bm_bist
=====  ===========  ===================================

A start while a frame runs is refused and sets ``bist_refused``. After a run the sinogram is cleared
before the next frame. In run ``release-2-2`` the BIST runs of the testbench passed on the final
netlist.

``make bist-fault`` runs BIST on the RTL once without a fault and once for each stuck cell of
``tests/cases/bist/faults.txt``, one in each macro. The stuck cell goes into a run-time copy of the kit's
SRAM models. Each run must report exactly its own macro, so a cell of ``u_path1`` stuck at 0 must read
``BIST_STATUS`` 0x00080002 (``done`` with bit 19 alone). ``make bist-fault-netlist`` does the same on
the final netlist ``build/otc_chip/6_final.v``, and ``make bist-fault-test`` shows the check failing on
``tests/cases/bist/faults_bad.txt``. In run ``release-2-2`` the netlist runs passed, 11 of 11, and
the bad cases failed as they must.

IR drop and power
-----------------

The core has one supply, so VDD and VSS each carry the whole core current and the power rows read the
same on both rails. Drop and power are solved at the typical corner on extracted wires, the drop at the
power of the backprojection phase with each rail fed at its pads alone. Power figures that include the
SRAMs rest on the kit's typical SRAM power tables and are estimates. The electromigration figures are
at 1.25 times the backprojection power of sign-off's IR run. Every row is release 2.2's, from run
``release-2-2`` (record ``runs/2026-12-26-release-2-2.rst``).

==================================  ===================  ===================  =========  ===================
figure                              VDD                  VSS                  limit      run
==================================  ===================  ===================  =========  ===================
power in the drop solve             22.300 mW            22.300 mW                       ``release-2-2``
worst static drop at that power     1.89 mV (0.158%)     1.74 mV (0.145%)     19.2 mV    ``release-2-2``
average static drop at that power   1.04 mV              1.11 mV                         ``release-2-2``
worst static drop at 1.25 times     2.36 mV              2.17 mV              24 mV      ``release-2-2``
supply pads joined to the grid      5 of 5               5 of 5               every pad  ``release-2-2``
worst drop fed from one pad alone   6.05 mV (west)       5.42 mV (west)                  ``release-2-2``
instances off the grid              0                    0                    0          ``release-2-2``
solve power against the workload    +0.03%               +0.03%               5%         ``release-2-2``
EM, worst wire share at 1.25 times  15.4% (Metal1)       18.4% (Metal1)       100%       ``release-2-2``
EM, worst via share at 1.25 times   1.0% (Via1)          1.1% (TopVia1)       100%       ``release-2-2``
full load, core (cells 9.318 mW)    13.887 mW            13.887 mW                       ``release-2-2``
idle, core (cells 1.120 mW)         1.124 mW             1.124 mW                        ``release-2-2``
idle cells against full-load cells  12.0%                12.0%                15%        ``release-2-2``
partial load, core                  3.506 mW (25.2%)     3.506 mW (25.2%)     35%        ``release-2-2``
slot phase, core                    11.531 mW            11.531 mW                       ``release-2-2``
readout phase, core                 30.155 mW            30.155 mW                       ``release-2-2``
filter phase, core                  24.309 mW            24.309 mW                       ``release-2-2``
backprojection phase, core          22.294 mW            22.294 mW                       ``release-2-2``
peak finder phase, core             15.501 mW            15.501 mW                       ``release-2-2``
==================================  ===================  ===================  =========  ===================

The pads draw 0.013 to 0.155 mW by phase on their own (run ``release-2-2``) and are left out of every
figure above.
