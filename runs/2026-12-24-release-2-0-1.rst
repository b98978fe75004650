Release 2.0.1
=============

Run ``release-2-0-1``: ``make signoff`` on a clean clone of commit fc95ad4 with an empty build folder,
8 threads, 16:01 to 18:12 (130 minutes), then ``signoff run signoff/otc_chip.toml --release`` on that build. The RTL
is release 1.2's (9fca972) and the flow release 2.0's; only the testbench, its runs in ``design.json``
and the own checks changed.

Verdicts (``runs/signoff.csv`` is the ``--record`` of ``make signoff``)::

    SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
    levels, faults, record
    OWN CHECKS PASS
    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt,
    levels, faults        (release run, 18:20 to 19:02; record 22 of 22)

The routing check's ``top_layer`` item is the same ``tool:`` row as in every release: 46 bond-pad nets
on the pads' own TopMetal2 (``afe_clk`` at 105.000 1446.000 um and 41 more). Every other check passed in
both runs.

Cause of the failure from random initial values
-----------------------------------------------

Release 2.0 listed one failure without a cause: with ``+verilator+rand+reset+2 +verilator+seed+7``
every run of the testbench failed at 1,511.3 ns with ``spi_miso high before edge 2, outside read data``.
``make reset-trace`` builds ``tests/random_init/otc_reset_trace.sv`` around the unchanged bench and
prints the twelve asynchronous reset nets of the chip and the SPI frame state that reaches ``spi_miso``.
Its build draws other start values than the bench's own build, and seed 2 gives the same failure there
(``make reset-trace RESET_TRACE_SEED=2 RESET_TRACE_PATCH=tests/cases/random_init/bench_2_0.patch``,
release 2.0's bench)::

    TRACE      0.0 ns time 0, after #0  rst_n 1 spi_cs_n 1 spi_sck 0 frame_rst_n 0 | count 12 header_done 1 reading 0 shifting_out 1 shifter[31] 1 miso 0 spi_miso 0
    RESETS    20.0 ns                   rst_n_core 0 frame_rst_n 0 clk_rst_n 0 units_rst_n 0 afe_rst_n 0 fifo_wr_rst_n 0 fifo_rd_rst_n 0
    RESET EDGE missing: u_spi.frame_rst_n had no falling edge from rst_n's fall at 20.0 ns to its rise at 437.3 ns (level 0)
    RESET EDGE missing: afe_rst_n had no falling edge from rst_n's fall at 20.0 ns to its rise at 437.3 ns (level 0)
    TRACE   1437.3 ns spi_cs_n changed  rst_n 1 spi_cs_n 0 spi_sck 0 frame_rst_n 1 | count 12 header_done 1 reading 0 shifting_out 1 shifter[31] 1 miso 0 spi_miso 0
    TRACE   1462.3 ns miso changed      rst_n 1 spi_cs_n 0 spi_sck 1 frame_rst_n 1 | count 13 header_done 1 reading 0 shifting_out 1 shifter[31] 0 miso 1 spi_miso 1
    BENCH FAIL spi_miso high before edge 2, outside read data at 1511.3 ns

The register is ``u_spi.miso``, loaded from ``u_spi.shifter[31]`` on every SCK edge while
``u_spi.shifting_out`` is 1. Both held their random start values (1 and 1, with ``count`` 12 and
``header_done`` 1) from time 0 to the first frame, through the bench's whole reset, so the first SCK
edge of the first frame (1,462.3 ns) shifted a 1 out. The reset that should have cleared them is the SPI
frame reset, ``frame_rst_n = rst_n && !spi_cs_n`` in ``func``. The bench set ``rst_n`` to 1 and the SPI
host set ``spi_cs_n`` to 1 at time 0, so ``frame_rst_n`` was 0 from time 0 and never fell; ``rst_n``
falling at 20 ns did not change it, and no ``spi_sck`` edge comes while ``spi_cs_n`` is high. In
Verilator's two-state simulation an ``always_ff @(posedge spi_sck or negedge frame_rst_n)`` block runs
only on one of those edges, so the reset branch never ran.

The chip is right and the bench was wrong. The specification's Clocks, resets and modes section says
that the SPI frame logic is reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and the
interface specification's Resets section that with ``rst_n`` low the SPI frame logic is held in reset
and that ``spi_cs_n`` high resets it. That is a level: the flops' asynchronous clear in silicon holds
them at 0 whatever they powered up with. Only the bench's two-state power-up lacked the edge that a
simulator needs to act on that level. The four-state reset run (``make xcheck``) passed because it
starts ``rst_n`` at 0 and ``spi_cs_n`` at 1 from X at time 0, and Verilog counts X to 0 as a falling
edge, so the reset branch ran there. The sign-off command's gate-level runs from random starts passed
on release 2.0's netlists; their cell models are the sign-off command's and were not read.

Every asynchronous reset
~~~~~~~~~~~~~~~~~~~~~~~~

The reset edge check of ``make random-init`` fails a run in which any of the twelve nets has no falling
edge after time 0 between ``rst_n``'s first fall and its rise. On release 2.0's bench it failed from all
21 starts (``make random-init-test``):

- ``rst_n_core``, the ``rst_n`` pad's output: fell at 20 ns from every start. Behind it: ``u_spi``'s
  handshake and answer synchronizer.
- ``u_spi.frame_rst_n``: never fell (21 of 21 starts). Behind it: the SPI frame logic, whose
  ``spi_sck`` is stopped while ``spi_cs_n`` is high. This is the failure: 8 of the 20 seeds fail every
  run at or after the first frame.
- Each reset synchronizer's flop reset (``rst_n`` with a soft reset bit, which starts random): no edge
  from 3 to 5 of 21 starts (seeds 1, 14, 15, 19 and all ones), where the soft bit started at 1. Behind
  it: the synchronizer's two flops, which ``clk`` or ``afe_clk`` clears during the reset.
- The synchronizers' outputs: ``clk_rst_n`` fell from every start, ``units_rst_n`` had no edge from 6
  starts, ``fifo_rd_rst_n`` from 10, ``afe_rst_n`` and ``fifo_wr_rst_n`` from 16, since the first
  ``afe_clk`` edge comes at 23.1 ns, after ``rst_n`` fell at 20 ns. Behind them: the domains' registers,
  which their running clock clears during the reset where they are on an ungated root.

The registers that a running clock does not reach during the reset are the SPI frame logic (while
``spi_cs_n`` is high) and the units behind the root clock gates, whose enable flops are cleared by
``clk_rst_n`` and close the gates: a units register whose ``units_rst_n`` had no edge kept its start
value in the two-state simulation until its gate opened. The AFE domain while ``afe_clk`` is stopped:
``afe_rst_n`` is held low for two ``afe_clk`` edges after ``rst_n`` rises, and the AFE registers are on
the ungated ``afe_clk`` root, so its first two edges clear them before the release even when
``afe_rst_n`` never fell; in silicon the level holds them throughout. The test-mode bypasses put the
raw ``rst_n`` on the SPI frame reset and on each synchronizer's flop reset and output, so under
``test_mode`` every reset net is the pad's, which the bench drives with an edge; the bench enters test
mode only after its reset, with ``rst_n`` high. The soft reset bits clear themselves 16 ``clk`` cycles
after a write, or after power-up with ``clk_rst_n`` high.

The fix
-------

The bench now powers the chip up before its first reset as a board does (specification, Verification):
``rst_n`` high and ``spi_cs_n`` low, the host's select line not yet driven, for 413.76 ns (12
``afe_clk`` and 48 ``clk`` periods). Every reset net rises in that time; then ``rst_n`` falls, and 10 ns
later the host's ``spi_cs_n`` is connected and goes high. The SPI host and every existing run and check
are unchanged; the reset and everything after it come 413.76 ns later with both clocks in the same
phase. The eight earlier runs printed the same lines as on release 2.0's bench, with ``bp_start_ns`` and
``bp_end_ns`` 413.8 ns later and 48 ``clk`` and 12 ``afe_clk`` edges more (``signoff run --only
design,bench`` on both benches). The same trace on the fixed bench, seed 2::

    RESETS   433.8 ns a reset net changed  rst_n_core 0 frame_rst_n 0 clk_rst_n 0 units_rst_n 0 afe_rst_n 0 fifo_wr_rst_n 0 fifo_rd_rst_n 0
    TRACE    443.8 ns spi_cs_n changed     rst_n 0 spi_cs_n 1 spi_sck 0 frame_rst_n 0 | count 0  header_done 0 reading 0 shifting_out 0 shifter[31] 0 miso 0 spi_miso 0
    RESET EDGES PASS: all 12 reset nets fell with rst_n at 433.8 ns
    BENCH PASS

Four runs from random values join the eight, making the twelve that the sign-off command allows
(``+test=reset_spi`` seed 7, ``idle`` seed 11, ``test_entry`` seed 13, ``bist_afe_errors`` seed 4, each
with ``+verilator+rand+reset+2``); each of these seeds failed every run on release 2.0's bench. The bench
check passed 17 of 17 items in 36 s, the twelve runs taking 25.0 s of simulation together (``signoff run
--only design,bench`` at fc95ad4; 27.8 s inside this run's ``make signoff``, under its other load).

``make random-init``
~~~~~~~~~~~~~~~~~~~~

===================================  ======================================  ================================
starts: seeds 1 to 20 and all ones   release 2.0's bench                     release 2.0.1
===================================  ======================================  ================================
12 bench runs, 21 starts each        8 of 21 starts fail every run (seeds    252 of 252 pass
                                     4, 7, 10 to 15)
reset edge check, 21 starts          0 of 21 pass                            21 of 21 pass
verdict                              ``RANDOM INIT FAIL: 117 of 273``        ``RANDOM INIT PASS: 273 of 273``
===================================  ======================================  ================================

Both ran on this machine at fc95ad4 (``make random-init``, ``make random-init-test``, each about 3
minutes with 8 jobs), and again inside ``make signoff`` of this run.

Layout and figures
------------------

The layout is release 2.0's. Synthesis netlist, every database from placement to ``6_final.odb``, the
final netlist and DEF have the same sha256 as in run ``release-2-0``, and so do every timing, clock,
design, scan and floorplan report of the flow. The GDS's sha256 differs (3b560556... against
ebee1325...). ``make gds-compare GDS_REF=`` release 2.0's stream gives why::

    records: 1533250 of 20985504 differ in place
    structure otc_chip: the same 3211474 elements in another order
    GDS COMPARE PASS: the same 395 structures with the same elements; only dates and the order of elements differ

A GDS stream holds the dates of its writing, and the flow's metal fill (``flow/scripts/fill.py``) runs
in parallel tiles, which write the top cell's fill shapes in the order in which the tiles end. The
comparison fails on the same layout's stream before the fill (``make gds-compare-test``).

Every figure of the sign-off report equals run ``release-2-0``'s except the bench's: ``bp_start_ns``
and ``bp_end_ns`` 413.8 ns later (the power-up), branch coverage 99.64% against 99.52% (the runs from
random values reach more branches) and the simulation time. The power figures agree to 1e-9 mW
(22.533 mW). The own checks' reports in ``build/otc_chip/reports`` equal release 2.0's apart from the run's name and build folder, and
one 0.0% pin row of the EM table that names another pad of equal current. So setup +0.066 ns, shift
setup +1.739 ns, hold +0.018 ns, port skew 0.313 / 0.509 ns, clock-pin slew 118.03 ps, AFE outputs
7.548 ns, AFE input hold +2.811 ns, idle 12.0% (1.111 of 9.287 mW), partial load 25.2% (3.493 of
13.856 mW), IR drop 1.79 / 1.71 mV, EM 17.5% (VDD) and 18.7% (VSS), utilization 51.96% placed and
54.10% final, 51,405 cells, LVS 26 of 26 and DRC 3 of 3 are this run's figures as well.

Sign-off's checks that ran the bench: bench 17 of 17 (with the four runs from random values), gatesim
24 of 24 (16 in release 2.0, two netlists for each added run), coverage 3 of 3, mutants 2 of 2 with 29
of 30 caught and control 20 of 20 (survivor 16, as before), power 5 of 5. Own checks: ``OWN CHECKS
PASS``, with ``RANDOM INIT PASS: 273 of 273 runs passed`` and ``random-init-test`` failing release 2.0's
bench as required.

The kit's extra DRC rules ran on this run's GDS beside the sign-off run (``signoff run
signoff/otc_chip_extra_drc.toml --only drc``, as ``make extra-drc``, 4 threads, 17:30 to 18:27): drc 3 of
3, 863 KLayout rules and density, 0 markers, 3,421 s (851 ``Pad.fR_*`` markers inside the kit's pad cells
noted and not counted, as before).

.. image:: 2026-12-24-release-2-0-1.png

The layout of ``6_final.png`` from this run, byte for byte the picture of run ``release-2-0``.

Not checked or left open: the routing ``tool:`` row (46 bond-pad nets, the same as in every release,
tried again by this run); mutant 16, which survives since it changes nothing at the ports; the sign-off
command's own notes (README, Open items).

