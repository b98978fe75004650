Hold repair on the extraction
=============================

Run ``clean-signoff`` missed hold by 62 ps at the fast corner on six scan hops, such as
``u_pathproc.update_baseline[14]_reg/Q`` into ``u_pathproc.path_record[13]_reg/SCD``, and by 42 ps and
11 ps at the typical and slow corners. The ECO rounds repaired hold on placement estimates, which did
not see these misses, because the SPEF of a net that the round had just split still held the whole
net's wire.

Cause
-----

We first moved hold repair into a round of its own on the extraction of the second round's result.
That round found the 28 misses, but it inserted 4 buffers, reported them met, and after routing the fast
corner still read -0.027 ns::

    0 |  0 |  0 | ... |  -0.062 |  -0.115 | u_pathproc.path_record[13]_reg/SCD
    [WARNING GRT-0304] Fail to restore routing segments from guides for net ...
    final |  0 |  4 | ... |   0.020 |   0.000 | u_recon.g_engine[2].u_engine.window[233]_reg/D

With incremental global routing started, the resizer reads global-route parasitics for the nets it
touches and their neighbours, not the SPEF, so its view left sign-off's after the first buffers. In a
session with only the SPEF and no routing, the same repair inserted 26 buffers and met hold in every
scene.

Fix
---

The hold round (``6_3_eco``) now has four sessions: the kit's extraction of ``6_2_eco`` at slow,
typical and fast; a repair session with six scenes (``func`` and ``shift`` at each corner, as sign-off
times them), which writes the buffers it added and the cells it resized to a Tcl file; a routing session
that inserts them again with ``insert_buffer -load_pins`` under incremental global routing and routes the
changed nets; and a fresh extraction, on which the round is judged and dropped if any slack got worse.
The scene set reproduced sign-off's figures on the final database of ``clean-signoff`` exactly
(func slow setup +0.131, hold -0.011, typical -0.042, fast -0.062).

Figures
-------

On the ``6_2_eco`` database of run ``clean-signoff``, with the committed hold round (4 threads),
worst slack in ns before and after, each from the kit's extraction:

============  ===============  ===============
scene         before           after
============  ===============  ===============
func slow     +0.131 / -0.011  +0.131 / +0.103
func typ      +2.408 / -0.042  +2.408 / +0.046
func fast     +3.360 / -0.062  +3.360 / +0.020
shift slow    +2.026 / -0.011  +2.025 / +0.103
shift typ     +4.589 / -0.042  +4.589 / +0.046
shift fast    +6.060 / -0.062  +6.060 / +0.019
============  ===============  ===============

(setup / hold). 26 hold buffers, 52 nets rerouted, no antenna or routing violation after the round.
The slew misses of that layout are not touched by this round and stay for the next layout (run
``closure-signoff``). The figures after the round were not run through the sign-off command.
