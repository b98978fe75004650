Release 2.2
===========

Run ``release-2-2``: ``make signoff RUN_NAME=release-2-2`` on a clean clone of commit 930a6ed with an
empty build folder, 8 threads, 07:47 to 10:05 (138 minutes; flow to 08:43, sign-off run to 09:20, own
checks to 10:05), then ``signoff run signoff/otc_chip.toml --release`` on that build at commit b2d15ad,
which adds the ``--record`` of the first run as ``runs/signoff.csv`` (09:37 to 10:12). The kit's extra
DRC rules ran on the same GDS beside them (``signoff_extra_drc``, 4 threads, 08:53 to 09:47). The RTL is
release 2.1's (``synth.v`` has the same sha256, b241cafa...). The flow differs from release 2.1's in
``flow/scripts/pdn.tcl`` alone: ``add_pdn_ring -spacings {5.0 5.0}`` in place of ``{3.0 3.0}``.

Verdicts::

    make signoff (930a6ed):   SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
                              OWN CHECKS FAIL: ir-check   (ModuleNotFoundError: No module named 'matplotlib')
    make ir-check, rerun:     IR DROP PASS: VDD 1.89 mV (0.16%), VSS 1.74 mV (0.14%) against 19.2 mV (1.6%)
                              IR SUPPLY PADS PASS: 10 of 10 supply pads joined to the grid
                              IR POWER MATCH PASS: ... largest difference 0.11% (limit 5%)
    release run (b2d15ad):    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults (record 22 of 22)
    extra DRC rules:          PASS drc 3 of 3 items (863 rules), 0 markers, 3,248 s
    CI (.ci/run at eef70d0):  CI PASS (22 min 1 s)

The machine was new this session and had no matplotlib, which ``ir-check`` needs for its drop maps;
once it was installed (``python3 -m pip install matplotlib``), ``make ir-check RUN_NAME=release-2-2``
passed on the same build. Every other own check passed in ``make signoff``'s own pass. The routing
check's ``top_layer`` item is the same ``tool:`` row as in every release: 46 bond-pad nets on the pads'
own TopMetal2 (``afe_clk`` at 105.000 1446.000 um and 45 more).

TM2.bR
------

The kit recommends 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um.
Release 2.1's core ring drew its two lines 10 um wide and 3 um apart along the south and north core
edges. The sign-off command's DRC, which runs the kit's deck with its recommended rules, passed every
release: the deck measures TM2.bR as a separation from every TopMetal2 line to the lines wider than
5 um, and KLayout gave no marker for that separation between two wide lines (on a test layout of two
6 um lines 4 um apart over 60 um, in flat and deep mode, while the same layout with one line 4 um wide
gave one). ``flow/checks/tm2_wide_space.drc`` adds the space between wide lines.

On release 2.1's layout (rebuilt from 7f72173 in this session, 8 threads) ``make tm2-space-check``
gives::

    TM2.bR marker at 1343.04,2341.2 ((345.96,2339.7;2340.12,2339.7) to (2344.12,2342.7;341.96,2342.7))
    TM2.bR marker at 1343.04,342.6 ((2340.12,344.1;345.96,344.1) to (341.96,341.1;2344.12,341.1))
    TM2 SPACE CHECK FAIL: TM2.bR 2 markers in .../6_final.gds

and on this run's layout (at b2d15ad, on the build of ``make signoff``)::

    TM2 SPACE CHECK PASS: TM2.bR 0 markers in /var/cache/hematite-r1/otc_chip/6_final.gds
    PASS the TM2.bR check fails on both pairs of tests/cases/tm2_space_bad.py

The kit's own tables topmetal2, mim and npnsubstratetie (``run_drc.py``, flat) gave no marker on
either layout; they ran as ``make recommended-drc`` in this run's own checks (commit 930a6ed), a check
that commit e4cab29 replaced with ``make tm2-space-check``.

The drain and clear after a drop
--------------------------------

With ``clear_start = 1'b1`` in place of ``1'b0`` in the drop branch of ``rtl/otc_seq.sv`` (line 389),
every test passed before this release. The new test ``afe_drop_ready`` (after ``bist_pending_status``
in the ``reset_spi`` run) gives, on a local Verilator build of the bench::

    RTL:                        BENCH PASS
    RTL with that line changed: BENCH FAIL no frame from a vsync after clk edge 586 after a drop by an AFE domain reset at 1041011.0 ns

A sweep on the RTL, with the edge in the middle of ``clk`` cycle N after the ``SOFT_RESET.afe``
write's last SCK edge, gave no frame for N = 578 to 583 and a frame for N = 584 to 596; the interface
specification's Resets section now gives 580 and 586 as the limits. The sign-off bench passed 17 of 17
items with it, and ``mutants`` passed 2 of 2 items with survivor 16 alone (a ``--only
bench,coverage,mutants`` run at 1bc2667).

Figures
-------

=======================================  ==================  ==================
figure                                   release-2-1         release-2-2
=======================================  ==================  ==================
func setup, slow                         +0.156 ns           +0.179 ns
worst functional path, slow              +0.553 ns           +0.546 ns
MOSI setup, slow, from the falling edge  +0.641 ns           +0.640 ns
shift setup, slow                        +2.375 ns           +2.386 ns
hold, fast                               +0.020 ns           +0.022 ns
clock-pin slew, typical                  123.22 ps           120.41 ps
port skew, func and shift                0.322 and 0.437 ns  0.322 and 0.437 ns
cells at synthesis, final                39,249, 51,449      39,249, 51,449
utilization placed, final                51.98%, 54.17%      51.98%, 54.17%
ungated sinks in the east region         115 of 115          115 of 115
idle, partial load                       12.0%, 25.3%        12.0%, 25.2%
IR VDD, VSS                              1.89, 1.73 mV       1.89, 1.74 mV
EM worst wire VDD, VSS                   14.7%, 18.1%        15.4%, 18.4%
AFE output time, input hold              7.657, 2.842 ns     7.579, 2.844 ns
TM2.bR as written, tm2-space-check       2 markers           0 markers
mutants, control mutants                 29/30, 20/20        29/30, 20/20
=======================================  ==================  ==================

``make floorplan-check`` on this run's placement (by hand; it is CI's check)::

    ungated sinks of clk_core: 115 checked (115 in region ungated_east, 115 loads besides macros), 0 outside
    ok   region ungated_east: all 115 ungated sinks inside (1984.12, 942.14) to (2325.12, 1372.14) um
    PASS floorplan check

Hand-off constraints on this layout (``make handoff-sdc-check``)::

    worst setup slack 0.179 ns, worst hold slack 0.125 ns (slow corner)
    PASS hand-off SDC check otc_chip.func.sdc: 3 clocks propagated
    worst setup slack 2.386 ns, worst hold slack 0.092 ns (slow corner)
    PASS hand-off SDC check otc_chip.shift.sdc: 1 clocks propagated

Not checked in this run: ``afe_drop_ready`` at 4 and 8 lanes and at
clocks off their nominal frequencies, and a drop by an AFE framing error, in a readout or by a units
reset timed against ``vsync``; the kit's rules other than TM2.bR were not written again as their text
gives them.
