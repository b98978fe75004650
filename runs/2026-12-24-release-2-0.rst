Release 2.0
===========

Run ``release-2-0``: ``make signoff`` on a clean clone of commit 5aca749 with an empty build folder,
8 threads, 12:44 to 14:33, then ``signoff run signoff/otc_chip.toml --release`` on that build, and
``make extra-drc`` on its GDS beside both (sha256 of ``6_final.gds`` ebee1325...). The RTL is release
1.2's (9fca972), laid out again on the outline of the specification's Floorplan section, with the scan
stitch that leaves the clock muxes' test gates on ``test_mode``.

Verdicts::

    SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
    levels, faults, record
    OWN CHECKS PASS
    SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt,
    levels, faults        (release run, 14:35 to 15:10; record 22 of 22)

The routing check's ``top_layer`` item is the same ``tool:`` row as in every release (46 bond-pad
nets). ``make extra-drc``: drc 3 of 3, 863 KLayout rules and density, 0 markers, 2,620 s (851
``Pad.fR_*`` markers inside the kit's pad cells noted and not counted, as before).

Release notes
-------------

Release 1.2 had kept release 1.0's core although release 1.1 had added 7,887 cells, so it placed at
56.64% against the 52% that the core was sized for. Release 2.0 sizes the core from the cells that
placement leaves (run ``outline-trial-2-0``): 1,963.68 x 1,965.60 um on a die of 2,686 um, with the
added height in the centre channel (546 um) and the added width in the east strip (285 um). The pads
spread over the longer edges by the same script, and the east region of the ungated ``clk`` sinks is
placed from the clock pad. The first full layout on it dropped its hold round over a 16 ps setup loss
(run ``hold-round-2-0``), so the hold repair now keeps 0.1 ns of setup.

The scan stitch joins to ``scan_en`` only the gates whose test enable synthesis tied low (stitch
report: ``clock_gates_joined 160``, ``clock_gates_kept 2``). ``make test-enable-check`` traces every
gate's ``SCE`` through the repair's buffers::

    TEST ENABLE PASS: 172 clock gates; held: 160 tied low in synthesis now on u_pad_scan_en/p2c,
    10 kept on u_pad_scan_en/p2c, 2 kept on u_pad_test_mode/p2c

and fails on release 1.2's final netlist (both test gates traced through 8 and 6 buffers to
``u_pad_scan_en/p2c``). The power and drop scripts both drop the ``spi_sck`` clock, so its pad's
repeaters take the simulation's toggles.

The testbench's new run ``test_entry`` enters test mode in mid-transfer with ``clk`` high and catches
mutant 21 (``21,all,caught,test=test_entry``). Mutant 16 survives, since it changes nothing at the
ports and the sign-off command refuses a bench that reaches inside the chip (``fail bench/inside``, seen
on a trial bench); ``make idle-clock`` catches it.

Figures
-------

==============================================  ========================  ========================
figure                                          release 1.2.1             release 2.0
==============================================  ========================  ========================
die                                             2,603 um, 6,775,609 um2   2,686 um, 7,214,596 um2
utilization after placement, final              56.64%, 59.05%            51.96%, 54.10%
cells, final                                    51,342                    51,405
setup, func slow (worst path)                   +0.142 ns                 +0.066 ns
worst functional path, func slow                (not read)                +0.471 ns
hold, worst scene                               +0.022 ns                 +0.018 ns
port skew func / shift, clock-pin slew          0.318 / 0.463 ns, 123 ps  0.313 / 0.509 ns, 118 ps
``clk`` spread at the slow corner               3.412 ns                  3.656 ns
AFE output time, AFE input hold                 7.623 ns, +2.850 ns       7.548 ns, +2.811 ns
power (sign-off, backprojection)                22.524 mW                 22.533 mW
idle, partial                                   12.3%, 25.4%              12.0%, 25.2%
IR drop VDD / VSS                               1.47 / 1.98 mV            1.79 / 1.71 mV
EM worst wire VDD / VSS                         12.9% / 24.7%             17.5% / 18.7%
wire length (sign-off)                          3.604 m                   3.574 m
mutants, control                                28 of 30, 20 of 20        29 of 30, 20 of 20
LVS, DRC, antenna, gatesim                      26/26, 3/3, 1/1, 14/14    26/26, 3/3, 1/1, 16/16
==============================================  ========================  ========================

The worst setup path is now a scan path timed in func, from ``scan_in[0]`` into the head of chain 0
(``u_afe.sample_data[2]_reg/SCD``), where the hold round put its delay cells. The worst functional
path has 0.471 ns (``u_fifo.g_read_gray_sync[2].u_sync.d_reg`` to a register gate's ``GATE``).

EM: the worst VDD wire is a Metal1 rail at (1663.6, 1444.0) in the centre channel just below
``u_sino1``, between the via stacks at x 1636.0 and 1736.0. The cells on it are 16 of the bank's
wrapper logic, six clock buffers (``clkbuf_4_10_0_clk_recon_regs``, ``clkbuf_4_11_0_clk_recon_regs``,
``clkbuf_5_20_0_clk_recon_regs``, ``clkbuf_5_21_0_clk_recon_regs``, ``clkbuf_5_24__f_clk_sino_regs``,
``clkbuf_5_26__f_clk_sino_regs``) and repeaters. The worst VSS wire is at the core's east edge,
(2323.6, 578.3), between the last strap and the ring, under nine cells of the image read path. The
worst drop sits at ``clkbuf_5_20_0_clk_recon_regs`` (VDD, 1.77 mV) and ``clkbuf_ungated_branch_2``
(VSS, 1.70 mV).

.. image:: 2026-12-24-release-2-0.png

Not checked or left open: the routing ``tool:`` row; mutant 16; the sign-off command's own notes
(README, Open items). The cell count per unit and the congestion map of this build were not read
apart from run ``outline-trial-2-0``, whose placement this run repeats (51.96%, 47,321 cells).
