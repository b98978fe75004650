Release 2.1
===========

Run ``release-2-1``: ``make signoff`` on a clean clone of commit 74f9d71 with an empty build folder, 8
threads, 08:25 to 10:56 (151 minutes, the first 50 beside the candidate's runs), then ``signoff run signoff/otc_chip.toml --release`` on that build at
commit f364ebc, which adds the ``--record`` of the first run as ``runs/signoff.csv`` (10:16 to
11:08). The kit's extra DRC rules ran on the same GDS beside them (``signoff_extra_drc``, 4 threads).
The RTL, the testbench and every script but ``flow/scripts/place.tcl`` are those of run
``candidate-2-1`` (``synth.v`` has the same sha256, b241cafa...), whose record gives the four RTL
repairs, their tests, the MOSI constraint and the hand-off SDC files.

Verdicts::

    make signoff (74f9d71):   SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
                              OWN CHECKS PASS (random-init 273 of 273, mosi-report +0.641 ns)
    release run (f364ebc):    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults (record 22 of 22)
    extra DRC rules:          PASS drc 3 of 3 items (863 rules), 0 markers, 3,488 s
    CI (.ci/run at 74f9d71):  CI PASS (16 min 29 s)

The routing check's ``top_layer`` item is the same ``tool:`` row as in every release: 46 bond-pad nets
on the pads' own TopMetal2 (``afe_clk`` at 105.000 1446.000 um and 45 more).

What changed from the candidate
-------------------------------

The candidate layout failed CI's floorplan check with two ungated sinks under the east region's bottom
edge (run ``candidate-2-1``). The placement step now moves a sink that legalization leaves outside to
the region's middle row at its own x and legalizes again::

    ungated sinks moved back into the east region after legalization: 2
    ungated sinks outside the east region: 0 of 115

``make floorplan-check`` on this run's placement::

    ungated sinks of clk_core: 115 checked (115 in region ungated_east, 115 loads besides macros), 0 outside
    ok   region ungated_east: all 115 ungated sinks inside (1984.12, 942.14) to (2325.12, 1372.14) um
    PASS floorplan check

Placement slack before the tree is the candidate's (-1.440 ns). The routed layout differs from there on.

Figures
-------

=======================================  ==================  ==================  ==================
figure                                   release 2.0.1       candidate-2-1       release-2-1
=======================================  ==================  ==================  ==================
func setup, slow                         +0.066 ns           +0.196 ns           +0.156 ns
worst functional path, slow              +0.471 ns           +0.516 ns           +0.553 ns
MOSI setup, slow, from the falling edge  not measured        +0.702 ns           +0.641 ns
shift setup, slow                        +1.739 ns           +2.468 ns           +2.375 ns
hold, fast                               +0.018 ns           +0.005 ns           +0.020 ns
clock-pin slew, typical                  118.03 ps           138.98 ps           123.22 ps
port skew, func and shift                0.313 and 0.509 ns  0.321 and 0.371 ns  0.322 and 0.437 ns
cells at synthesis, final                39,224, 51,405      39,249, 51,478      39,249, 51,449
utilization placed, final                51.96%, 54.10%      51.98%, 54.18%      51.98%, 54.17%
ungated sinks in the east region         114 of 114          113 of 115          115 of 115
idle, partial load                       12.0%, 25.2%        12.1%, 25.3%        12.0%, 25.3%
IR VDD, VSS                              1.79, 1.71 mV       1.69, 1.73 mV       1.89, 1.73 mV
EM worst wire VDD, VSS                   17.5%, 18.7%        11.7%, 18.0%        14.7%, 18.1%
AFE output time, input hold              7.548, 2.811 ns     7.494, 2.843 ns     7.657, 2.842 ns
mutants, control mutants                 29/30, 20/20        29/30, 20/20        29/30, 20/20
=======================================  ==================  ==================  ==================

Hand-off constraints on this layout (``make handoff-sdc-check``)::

    worst setup slack 0.156 ns, worst hold slack 0.137 ns (slow corner)
    PASS hand-off SDC check otc_chip.func.sdc: 3 clocks propagated
    worst setup slack 2.375 ns, worst hold slack 0.091 ns (slow corner)
    PASS hand-off SDC check otc_chip.shift.sdc: 1 clocks propagated
    worst setup slack -1.119 ns, worst hold slack -0.410 ns (slow corner)
    FAIL hand-off SDC check func.sdc: ideal clocks clk afe_clk spi_sck      (the test, on the flow's own func.sdc)

Not checked in this run: the four new tests at 4 and 8 lanes and at clocks off their nominal
frequencies; a late AFE reset in backprojection or the peak finder (the test resets in the filter
phase); the BIST start after a drop in backprojection. The floorplan check is CI's and not one of
``make signoff``'s own checks; it was run by hand on this run's placement, as shown above.
