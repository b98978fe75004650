Compact region trial
====================

Run ``compact-region-trial``: the flow of commit f88f707 with the region of the ungated sinks cut from
x 1,900 to 2,241 um and y 940 to 1,370 um to x 2,040 to 2,241 um and y 960 to 1,260 um (a local edit
of ``flow/scripts/place.tcl``, not committed), from the synthesis and floorplan of run ``release-1-2``
to global route, 4 threads. It asks how much of release 1.2's idle power at global route is the near
tree's spread over the region.

Idle power at global route, global-route parasitics, release 1.1's idle activity (window 1 of
``test=idle``) annotated by name, by ``signoff/scripts/idle_instances.tcl``, in mW:

=================================  ============  ============  =====================
part                               release-1-1c  release-1-2   compact-region-trial
=================================  ============  ============  =====================
idle cells                         1.486         1.421         1.369
ungated tree near the root                       0.371         0.342
ungated chain and leaves, west                   0.195         0.194
repeaters on it, west of x 1,900                 0.098         0.096
``u_seq``, ``u_regs`` sinks        0.293         0.293         0.293
FIFO read side sinks               0.074         0.074         0.074
``afe_clk`` tree                   0.110         0.110         0.110
=================================  ============  ============  =====================

The tree stage made 17 leaves for the 90 near sinks instead of 21. Setup at global route was worse:
-1.842 ns before repair and -0.115 ns (TNS -0.539 ns) after, against -1.095 and -0.067 ns in
``release-1-2``, since the held flops sit farther from the logic they drive.

What limits idle power now, from these tables: the clock pins of the ungated sinks themselves
(0.37 mW with the unit gates), the tree near the root (0.34 to 0.37 mW, 21 ``sg13g2_buf_4`` leaves,
three ``sg13g2_buf_8`` branches and an ``sg13g2_buf_16`` trunk for 90 sinks), the chain of six
repeaters, the far trunk and the wire repeaters that carry clk 1.7 mm west to the FIFO's read side and
the AFE clock mux (0.29 mW), and the ``afe_clk`` tree and ``u_afe``, which run in idle (0.16 mW).
The compact region saves 0.05 mW of the near tree. The west chain serves 13 FIFO sinks and the AFE
clock mux's test input, which toggles in ``func`` although ``func`` never selects it; it is the next
cause to remove, and it needs either the FIFO's read side by the clock root (a change of the west
region) or a gate on the mux's test clock (an RTL change), each with its own review. Neither was made
in this session.

The picture ``2026-12-23-compact-region-trial-idle.png`` shows the trial's idle map, and
``2026-12-23-release-1-2-grt-idle.png`` that of run ``release-1-2`` at the same stage.
