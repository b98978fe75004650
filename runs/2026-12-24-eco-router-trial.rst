Router trial of the release 1.2.1 ECO
=====================================

Run ``eco-router-trial``: the first form of the ECO on a fresh build of release 1.2 (``make gds`` at
commit b0630a0, whose RTL and flow scripts are those of 9fca972, 8 threads; total wire length 3.604 m
as in run ``release-1-2b``). The script moved ``SCE`` of both test gates onto the net of their
``GATE`` pins, destroyed the wires of the three nets whose pins changed (``net15911``, the
``test_mode`` net of both gates, and the ``scan_en`` branches ``net16918`` and ``net16946``), and ran
``global_route -start_incremental``/``-end_incremental`` and ``detailed_route`` as the flow's own ECO
rounds do. The router finished without a violation or an antenna in about 2 minutes. A second trial
destroyed only the two ``scan_en`` branches and kept the ``test_mode`` net's wire, and gave the same
result, since the router routes a net whose pins changed again in full.

Comparing the NETS sections of the two DEFs, six nets changed their wiring:

=============================  ====================================================================
net                            change
=============================  ====================================================================
``net15911`` (``test_mode``)   routed again in full, 58 path statements before and 76 after
``net16918``, ``net16946``     routed again in full, without the ``SCE`` pins
``clknet_ungated_branch_1``    9 statements moved near the AFE test gate
``clknet_ungated_leaf_12``     20 statements out, 17 in
``sino_rdata[5]``              9 statements out, 16 in
=============================  ====================================================================

The statements that changed lay on every routing layer: 14 on Metal1, 164 on Metal2, 95 on Metal3,
32 on Metal4 and 10 on Metal5. Two of the moved neighbours are nets of the ungated clock tree, whose
wire the release 1.2 idle figure rests on, and the change would have reached five metal masks and
their vias for two pins.

The ECO therefore draws its own edit (``flow/scripts/eco_test_gates.py``, the specification's
Metal-only ECO section): the Via1 that lands each ``scan_en`` branch on ``SCE`` is cut, and a Metal1
strap inside the cell joins ``SCE`` to ``GATE``. On the same database it ran in 36 s and changed the
three nets alone::

    moved u_afe_clk_mux.u_test_gate/SCE from net16918 to net15911
    cut net16918: Metal1 ( 1911360 1260840 ) Via1_YY
    strap net15911: Metal1 ( 1911315 1260780 ) ( 1911860 * )
    moved u_spi_sck_mux.u_test_gate/SCE from net16946 to net15911
    cut net16946: Metal1 ( 2077440 1351560 ) Via1_YY
    strap net15911: Metal1 ( 2077395 1351500 ) ( 2077940 * )
    nets_rerouted 3 (net15911 net16918 net16946)

``signoff run signoff/otc_chip_eco.toml --only frozen`` on that result first listed Metal1 and Via1
under ``layers``, which names the layers that the check holds, and failed on them. It then
failed on Metal2 alone, because a cut Via1 takes its Metal2 landing pad with it. With every layer from
Via2 to TopMetal2 held, it passed 17 of 17 items: ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=3``.
