Routed layout with wire estimates scaled to the extraction
==========================================================

The first sign-off run missed setup by 1.672 ns on long ``u_regs`` nets, with 150 slew and 22
capacitance misses, while the flow had read +0.026 ns at global route. We compared the flow's wire
capacitance with sign-off's extraction of that layout, net by net (one net in 40, nets over 50 fF):

======================  ==========  ==========
estimate                max RC      min RC
======================  ==========  ==========
placement               1.45 x      1.12 x
global route            1.27 x      0.98 x
======================  ==========  ==========

The flow now scales the platform's wire and layer capacitance by those factors at the slow and fast
corners, keeps ``sg13g2_buf_1`` out of repair and repairs with a slew margin of 20%. This run took
the old RTL and the old grid from placement to detailed routing with those scripts (working tree on
commit 0f147ac, the estimate and repair changes of commit 5e5249d), and sign-off judged
``5_2_route.odb`` with ``signoff run signoff/otc_chip.toml -D layout=5_2_route --only timing``.

Figures
-------

===================================  ==============================  ==============================
figure                               run ``first-signoff``           this run
===================================  ==============================  ==============================
placement, func slow                 +1.107 ns                       +0.650 ns
global route, repaired, slow / fast  +0.026 / hold -0.039 ns         +0.092 / hold +0.031 ns
detailed route                       0 violations, 13 min            0 violations, 17 min
setup, func slow, extracted          -1.672 ns (25 endpoints)        +0.001 ns
hold, fast, extracted                -0.026 ns (1)                   -0.010 ns (3)
slew pins over, slow                 150                             14
capacitance pins over, slow / typ    22 / 10                         18 / 3
clock pins over 150 ps, typical      44, worst 207.7 ps              93, worst 322.9 ps
port skew of clk, slow               1.119 ns                        0.976 ns
===================================  ==============================  ==============================

The clock slews got worse. The worst pins hang on our ungated leaves of ``sg13g2_buf_2`` whose
clusters of 8 sinks spanned more than 100 um, and on branch buffers of the tree builder that drive
register gates straight over long wires. The port skew is ``u_regs.irq_reg`` at 1.706 ns against a mean
of 2.683 ns over the four port registers of ``clk``, the other three being scan chain heads behind root
gates.

What followed
-------------

Commit 5e5249d builds the ungated leaves of ``sg13g2_buf_4`` over at most 100 um, gives the builder
``sg13g2_buf_8`` leaves over 80 um and puts repeaters on clock wires over 300 um. On the new RTL at the
tree stage that left no clock pin over 0.19 ns at the slow corner, where the first of these changes
alone had left 86. A chain that starts in the ``clk`` domain now starts on an ungated flop, so that all
port registers of ``clk`` in the functional mode share the ungated tree.

An ECO round on this layout stopped at ``DRT-1010`` (an unsupported non-orthogonal wire) on nets at the
SRAM pins. A plain ``detailed_route`` on the same database ran, and one after ``extract_parasitics``
failed, so the extraction changes the wires. The ECO now reads SPEF files that a session of their own
extracted. Its first round then routed clean, but hold went from -0.010 to -0.132 ns at the fast
corner and to -0.290 ns at the slow one: repair had buffered the long net of
``u_mbist.expected_reg/Q`` (263 fF, 1.35 ns of slew), whose remaining scan load kept the parasitics of
the whole net from the SPEF, so the hold repair saw the old slow edge. The ECO now repairs hold on
estimates and drops a round that leaves any slack worse. Run so on this layout, the round fixed hold at
the slow corner (+0.001 ns) but left setup at -0.083 ns and the fast hold at -0.010 ns, and was dropped.
A split into rounds on fresh extractions (electrical and setup, then hold, then shift) was tried on
the same layout and not kept: its first round, with no hold repair, left setup at -0.102 ns and hold
at -0.290 ns after routing, where repair on the SPEF had seen neither. The ECO stays in the flow with
the drop rule, and its repair on stale parasitics is still open.
