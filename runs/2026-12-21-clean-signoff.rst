Sign-off run from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit 5e5249d with an empty build folder: synthesis, the
floorplan, scan, grid, placement, the clock trees, routing, the two ECO rounds, the final database and
GDS, the hand-off views and the stage reports, then ``signoff run signoff/otc_chip.toml --record`` on
both modes at every corner, then the project's own checks. The flow took 87 minutes on 8 threads, the
sign-off run 92 minutes on 8 jobs (17:13 to 18:45 by the times of its files).

Flow
----

========================  ================================================================
stage                     figures (slack in ns, slow corner unless named)
========================  ================================================================
synthesis                 31,430 cells, 2.64 mm2 with the SRAMs and pads
placement                 utilization 52.5%, setup +0.944
clock tree                ungated tree of 101 sinks on 25 leaves; 716 hold buffers; setup
                          +0.206, hold fast +0.040; no clock pin over 0.19 ns
shift repair              160 hold buffers; shift setup +0.354, hold fast +0.038
global route              no overflow, 3.62 m of wire; after repair setup +0.101, after
                          antennas and fill +0.106, hold fast +0.015
detailed route            0 violations in 11 passes, 24 minutes
ECO, functional round     extracted before: setup -0.245 (TNS -0.283), hold slow -0.012,
                          fast -0.062; after: setup +0.131, hold slow -0.011, fast -0.062;
                          11 buffers, 14 cells resized, 2 hold buffers; kept
ECO, shift round          shift setup +2.026, hold fast -0.062 before and after; kept
final                     utilization 54.2%
GDS                       seal ring, the kit's metal fill, our Metal2 to Metal4 fill and
                          Activ and GatPoly fill, 14 minutes
========================  ================================================================

The worst setup path before the ECO ran from ``u_regs.access_address[11]_reg`` through an
``sg13g2_buf_1`` that drove 404 fF at 2.5 ns of slew::

     1    0.404    2.545    1.839    9.294 ^ place10325/X (sg13g2_buf_1)
                                    -0.245   slack (VIOLATED)

That buffer came from the timing-driven global placement, which keeps the buffers of its own repair
(3,295 on this build, 2,823 of them ``sg13g2_buf_1``) and did not yet have the repair's dont-use list.
Commit 777ca66 gives it the list; in a placement of its own that left no ``sg13g2_buf_1`` among the
same number of buffers. That change is not in this run.

Sign-off
--------

``SIGNOFF FAIL otc_chip (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical,
record; open: clocks``. The run passed design, size, structure, placement, antenna, bench, grid,
crossings, equiv, parasitics, corners, coverage, constrained, exceptions, sdc, macros, gatesim (all 14
bench runs on the final netlist, BIST included), power (22.44 mW), ir (worst 0.15%, 1.76 mV on VSS),
mutants, rtl and goals. Some of the failures are rows of ``signoff/pending`` that nothing fails under any
more: the grid's VDD-VSS short (routing and lvs), the pad-join slits and TopVia2 faults, the GatPoly,
Activ and density rules of the fill, the setup miss, the capacitance misses at the typical and fast
corners, and the missing ``runs/signoff.csv``, which this run recorded. LVS is clean apart from that
stale row.

=========================  ===============================  ===============================
figure                     run ``first-signoff``            this run
=========================  ===============================  ===============================
setup, func slow           -1.672 ns (25 endpoints)         +0.131 ns
setup, shift slow          +0.674 ns                        +2.026 ns
hold, fast                 -0.026 ns (1)                    -0.062 ns (6)
hold, slow / typical       +0.194 / +0.044 ns               -0.011 / -0.042 ns (1)
slew pins over, slow       150                              32
capacitance pins, slow     22 / 10 / 3                      8 / 0 / 0
/ typ / fast
clock pins over 150 ps     44, worst 207.7 ps               7, worst 204.5 ps
port skew of clk           1.119 ns                         1.033 ns
routing shorts, lvs        1 VDD-VSS short                  none
drc                        21,406 GFil.j, 9 GFil.d, 2       99 M2Fil.b, 317 M3Fil.b,
                           AFil.c1, 17 density windows,     696 M4Fil.b
                           12 slit, 256 TopVia2
=========================  ===============================  ===============================

The hold misses are scan hops, for instance ``u_pathproc.update_baseline[14]_reg/Q`` straight into
``u_pathproc.path_record[13]_reg/SCD`` with 0.37 ns more clock at the capture flop. The ECO's hold
repair ran on placement estimates of the wires, which put those nets slower than the extraction, so it
did not see them. The fill-space markers are squares of two fill gaps that meet at a corner, 0.07 um
apart, since ``fill.py`` chose an origin for each gap. Commit 05ba2c8 puts every square on one lattice;
on two clips of this layout the kit's maximal deck then found no MnFil.b marker (10, 24 and 36 before),
and the density deck passed on the whole die. The three port registers of ``clk`` (``u_regs.irq_reg``
and the chain heads ``u_regs.run_reg`` and ``u_seq.pathproc_busy_reg``) all hang on the ungated tree,
whose leaves are not balanced: ``u_regs.run_reg/CLK`` arrives at 1.765 ns against a mean of 2.799 ns.

The project's own checks on the same build: the four-state reset simulation of the final netlist
passed, the scan shift through the four chains of 1,363 flops passed, the lane check passed at 2, 4 and
8 lanes, and the committed cases matched the model. The power and drop scripts ran on the final
database with sign-off's typical extraction and the activity of the workload and idle runs on its
netlist, so ``make signoff`` ended with ``OWN CHECKS FAIL: power-check``::

    POWER PHASES PASS: 6 phases, backprojection 22.278 mW core (18.019 cells, 4.259 SRAM)
    POWER IDLE FAIL: idle cells 1.448 mW, 15.1% of full load 9.571 mW (limit 15%)
    POWER PARTIAL PASS: partial load 3.813 mW, 26.7% of full load 14.254 mW (limit 35%)
    IR DROP PASS: VDD 1.53 mV (0.13%), VSS 1.76 mV (0.15%) against 19.2 mV (1.6%)
    IR SUPPLY PADS PASS: 10 of 10 supply pads joined to the grid
    IR POWER MATCH PASS: ... largest difference 0.13% (limit 5%)

Idle power misses by a tenth of a point. At the tree stage of run ``register-gating`` it was 10.9%, on
placement parasitics: the clock tree now idles at 0.471 mW (0.218 then) and the top-level buffers at
0.486 mW (0.077), which is where the repeaters on the long ungated branches and the extracted root
wires went. The drop maps are ``2026-12-21-clean-signoff-ir-vdd.png`` and ``-ir-vss.png``. The power
figures rest on the kit's typical SRAM power tables and are estimates.


What is open
------------

- Hold at the scan hops (-0.062 ns at the fast corner): the ECO needs a hold round on the extraction
  itself, after the round that splits nets, since a split net keeps the parasitics of the whole net.
  A round so ordered was tried on the wire-estimates layout and left setup and hold worse (run
  ``wire-estimates``), so it is not in the flow yet.
- 32 slew and 8 capacitance pins at the slow corner, mostly long nets in ``u_pathproc``: the ECO's
  ``repair_design`` found 54 slew and 49 capacitance misses on the extraction and fixed few of them.
- Idle power 15.1% against 15%: the ungated tree's repeaters and root wires toggle in idle; shorter
  ungated branches (the register file, sequencer and FIFO read side placed near the clock root) would
  take them out.
- Port skew of ``clk`` (1.033 ns): the ungated tree needs balancing, or the chain heads need to sit
  under one leaf with ``irq_reg``.
- Clock-pin slew at the typical corner, 7 pins up to 204.5 ps.
- The fill-space rule and the ``sg13g2_buf_1`` buffers of global placement, fixed in commits 05ba2c8 and
  777ca66, wait for the next sign-off run.
- The bench of this run is that of commit 5e5249d; the checks added in commit 019cc1c, which kill two
  more mutants, ran in their own sign-off run (bench, coverage and mutants passed).

