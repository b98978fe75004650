Release 2.1 candidate
=====================

Run ``candidate-2-1``: ``make signoff`` on a clean clone of commit 47c3918 with an empty build folder, 8
threads, 05:23 to 07:47 (144 minutes, beside other runs), then on that build, at commit 31e86dc (the testbench's reset_spi check
and the documents changed, no input of the flow), ``signoff run signoff/otc_chip.toml --record``
(06:45 to 07:35, which wrote ``runs/signoff.csv``) and ``make random-init``, and at commit 2eb2dbe
``signoff run signoff/otc_chip.toml --release`` (07:36 to 08:21). The kit's extra DRC rules ran on the
same GDS beside them (``signoff_extra_drc``, 4 threads). A first layout of the same RTL and scripts
(commit 8be0173, clone ``r21``) gave every database and the GDS of this run with the same sha256
(``6_final.odb`` ae6f53f9..., ``synth.v`` b241cafa...) and its own checks passed; it is where the layout
figures below were first read.

Verdicts::

    make signoff (47c3918):   SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing
                              OWN CHECKS PASS
    --record run (31e86dc):   SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing
    make random-init:         RANDOM INIT PASS: 273 of 273 runs passed
    release run (2eb2dbe):    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing (record 22 of 22)
    extra DRC rules:          PASS drc 3 of 3 items (863 rules), 0 markers, 3,552 s
    CI (.ci/run at 2eb2dbe):  CI FAIL: floorplan-check floorplan-region-test (16 min)

The routing check's ``top_layer`` item is the same ``tool:`` row as in every release: 46 bond-pad nets
on the pads' own TopMetal2 (``afe_clk`` at 105.000 1446.000 um and 45 more).

Four repairs in the RTL
-----------------------

Each case has a test in the testbench that fails on release 2.0.1's RTL and passes on this one (the
specification's Verification section). The sign-off command takes at most twelve bench runs, so each
test runs after an existing one, after a chip reset (``+then=``). Their failures on release 2.0.1
(``signoff run --only bench`` on a checkout of release 2.0.1 with the new bench, 13 of 17 items)::

    BENCH FAIL AFE outputs left idle after SOFT_RESET.afe in phase 3 (afe_conv 0 afe_sync 0 emit_slot 0 emit_tone ff) at 3278416.0 ns
    BENCH FAIL IRQ_STATUS in a frame started 2 cycles after BIST was written (address 0003): read 00000000, expected 00000020 at 7431654.0 ns
    BENCH FAIL BIST_STATUS right after BIST written in the clear after a units reset: read 00000002, expected 00000001 at 436561.3 ns
    BENCH FAIL BIST_STATUS right after an idle units reset (address 000c): read 00000002, expected 00000006 at 6784563.4 ns

``afe_reset_late``. ``u_afe`` starts a frame on a rise of its synchronized ``frame_run``, and an AFE
domain reset clears that synchronizer. ``u_seq`` held ``frame_run`` high through filter, backprojection
and peak finder, so after a reset there the synchronizer rose again and the AFE pins ran the frame's
slots a second time. ``u_seq`` now holds ``frame_run`` low from an AFE reset during a frame until the
frame ends (``afe_reset_late``) and starts no frame while ``SOFT_RESET.afe`` is held. The second half of
the test raises ``vsync`` 0 to 60 cycles after an idle AFE reset: the bench prints ``dd`` then ``i`` up
to 17 cycles and ``f`` from 18 (dropped by the reset, ignored, frame started), and every later frame
completes. On release 2.0.1 the edges at 0 to 16 cycles started a frame that the held reset dropped and
flagged, which the new rule forbids. A repair in ``u_afe`` alone (wait for ``frame_run`` low after its
reset) would hang a frame that ``u_seq`` starts during the AFE reset; here such a frame reaches
``u_afe`` as a rise when its reset ends, since ``frame_run`` is never left high from an earlier frame. A
first version that also made ``u_seq`` wait for a ready level from ``u_afe`` failed the existing check
``no frame from a vsync edge right after an idle AFE domain reset`` (bench ``bist_afe_errors``, a
``vsync`` 230 ns after the write) and was dropped before any layout.

``bist_frame_start``. ``bist_accept`` tested only ``~frame_live``, which is 0 in the ``S_IDLE`` cycle in
which ``frame_start`` moves the engine on, so a start in that cycle was taken with the frame and run
after it. It now excludes ``frame_start``: for ``vsync`` 0 to 5 cycles after the write the bench prints
``rrrbbb`` (refused and flagged, the frame undisturbed, for 0 to 2; BIST first, the edge ignored, for 3
to 5).

``bist_pending_status``. A start accepted during a clear or a drain waits in ``u_seq``'s
``bist_pending``, which the registers did not show. ``u_seq`` now gives ``bist_active`` (pending, lead
or run), and ``BIST_STATUS.busy`` and ``STATUS`` bit 9 read it ORed with ``u_mbist``'s busy. ``done``,
``pass`` and the failing bits clear on its rise.

``bist_units_reset``. ``pass`` and the failing bits lived in ``u_mbist``, which ``SOFT_RESET.units``
clears. ``u_regs`` now takes them at ``bist_done`` and holds them.

The mutant draw of the new RTL has a control mutant that release 2.0.1's bench caught only through the
BIST result: 105, ``test_rst_n`` inverted in ``u_units_rst``'s flop reset, which gives the units a reset
when test mode ends. On the first layout's run (the bench without the check) it survived, control 19 of
20. The reset_spi run now reads ``STATUS`` at once after test mode, inside the 516-cycle clear that such
a reset starts; with the mutant applied by hand both reset_spi runs fail (``read 0000000c, expected
00000080 at 258281.1 ns``), and the draw catches it (``--record`` run and release run: 29 of 30, control 20 of 20).

MOSI from its launching edge
----------------------------

``spi_mosi`` is now constrained from the falling edge of ``spi_sck`` in func and of ``clk`` in shift. The
four delay cells on the input in earlier layouts came from the shift mode's hold check against the
rising edge, not from func: with the new func constraint alone, a trial of the flow (stopped after the
tree stage) still had them and missed MOSI setup by 2.058 ns::

    25.000   25.000   clock spi_sck (fall edge)
    22.500   47.500 v input external delay
     0.775   48.521 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
     0.665   49.186 v hold18664/X (sg13g2_dlygate4sd3_1)
     0.703   49.889 v hold18659/X (sg13g2_dlygate4sd3_1)
     0.627   50.669 v hold18660/X (sg13g2_dlygate4sd3_1)
     0.628   51.421 v hold18661/X (sg13g2_dlygate4sd3_1)
            -2.058   slack (VIOLATED)

Their hold in shift was +0.080 ns at the fast corner. With both modes from the falling edge the hold
checks have half a period to spare and the final layout has no delay cell on the input
(``make mosi-report``)::

    25.000   25.000   clock spi_sck (fall edge)
    22.500   47.500 v input external delay
     0.818   48.564 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
     0.192   48.756 v place15899/X (sg13g2_buf_16)
     0.230   48.986 v place15898/X (sg13g2_buf_2)
     0.111   49.193 v _63584_/Y (sg13g2_o21ai_1)
    49.194   data arrival time
    51.763 ^ u_spi.reading_reg/CLK, -1.500 clock uncertainty, -0.367 library setup time
     0.702   slack (MET)

Hand-off constraints
--------------------

``write_routed_sdc`` writes ``handoff/otc_chip.MODE.sdc`` and ``6_final.MODE.sdc`` with the clock
propagation switch replaced by ``set_propagated_clock [all_clocks]``. ``make handoff-sdc-check`` reads
each into a fresh OpenSTA session with the hand-off netlist and slow SPEF::

    worst setup slack 0.196 ns, worst hold slack 0.124 ns (slow corner)
    PASS hand-off SDC check otc_chip.func.sdc: 3 clocks propagated
    worst setup slack 2.468 ns, worst hold slack 0.124 ns (slow corner)
    PASS hand-off SDC check otc_chip.shift.sdc: 1 clocks propagated
    worst setup slack -1.075 ns, worst hold slack -0.413 ns (slow corner)
    FAIL hand-off SDC check func.sdc: ideal clocks clk afe_clk spi_sck

The last two lines are ``make handoff-sdc-check-test`` on the flow's own ``func.sdc``, as a recipient read
the views of every earlier release.

Figures
-------

=======================================  ==================  ==================
figure                                   release 2.0.1       release 2.1
=======================================  ==================  ==================
func setup, slow                         +0.066 ns           +0.196 ns
worst functional path, slow              +0.471 ns           +0.516 ns
MOSI setup, slow, from the falling edge  not measured        +0.702 ns
shift setup, slow                        +1.739 ns           +2.468 ns
hold, fast                               +0.018 ns           +0.005 ns
clock-pin slew, typical                  118.03 ps           138.98 ps
port skew, func and shift                0.313 and 0.509 ns  0.321 and 0.371 ns
cells at synthesis, final                39,224, 51,405      39,249, 51,478
registers                                6,376               6,388
utilization placed, final                51.96%, 54.10%      51.98%, 54.18%
scan chains                              4 x 1,594           4 x 1,597
idle, partial load                       12.0%, 25.2%        12.1%, 25.3%
IR VDD, VSS                              1.79, 1.71 mV       1.69, 1.73 mV
EM worst wire VDD, VSS                   17.5%, 18.7%        11.7%, 18.0%
AFE output time, input hold              7.548, 2.811 ns     7.494, 2.843 ns
ungated clock sinks                      114                 115
=======================================  ==================  ==================

Why it is not the release
-------------------------

CI on commit 2eb2dbe failed on the floorplan check, which ``make signoff`` does not run::

    ungated sinks of clk_core: 115 checked (115 in region ungated_east, 115 loads besides macros), 2 outside
    FAIL ungated sinks: 2 of 115 outside region ungated_east (1984.12, 942.14) to (2325.12, 1372.14) um
    outside: u_cg_path.u_gate sg13g2_slgcp_1 at (2126.88, 933.66) to (2135.04, 937.44) um
    outside: u_cg_sino.enable_q_reg sg13g2_sdfrbpq_1 at (2124.00, 941.22) to (2140.80, 945.00) um

The same two cells lie outside in this run's placement at 8 threads (``ungated sinks outside the east
region: 2 of 115`` in ``3_3_place.log``), so the candidate layout misses the specification's rule that
every ungated sink lies in the east region. The region test failed with it, since its bad database then
holds three sinks outside, not one. The placer puts the sinks into the region after global placement,
and ``detailed_placement``, which does not hold cells to a region, moved the two into the rows under the
region's bottom edge, where the rows along the edge were full. Moving them 5 um inside the edge and
legalizing again put them back out, 13.5 um each time, for three rounds. Commit 74f9d71 moves a sink
left outside to the region's middle row at its own x and legalizes again: on this run's placement 2
moved, 0 of 115 outside, the floorplan check passes, and the placement slack is unchanged (-1.440 ns
before the tree). Release 2.1's layout is built again from that commit.

Not checked in this run: the four new tests at 4 and 8 lanes and at clocks off their nominal
frequencies; a late AFE reset in backprojection or the peak finder (the test resets in the filter
phase); the BIST start after a drop in backprojection.
