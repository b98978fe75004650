The kit's extra DRC rules on release 1.2's layout
=================================================

Run ``extra-drc-1-2b``: ``signoff run signoff/otc_chip_extra_drc.toml --only drc --out
build/signoff_extra_drc -j 4`` in the clone of run ``release-1-2b`` (commit 9fca972, the release
commit of 1.2), on that run's final GDS (sha256 fe410d60...90383e91), from 00:48 to 01:38, beside the sign-off
command and then the own checks and the release run, so neither alone on its cores nor at the start
of a session::

    PASS  drc          3 of 3 items passed, 2965 s
            note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL otc_chip_extra_drc (not signed off): 1 passed; not run: lock, design, ...

The deck item reads 'ran 863 KLayout rules, density', against 591 in the sign-off run's own drc,
which leaves the extra rules out. 0 markers of any rule beyond the kit's 851 ``Pad.fR_*`` markers of
the pad ring, which the command notes and does not count. The kit's SRAMs, pads and fillers are black
boxes. The run took under half the time of ``extra-drc-1-2`` (6,218 s) on this session's machine,
whose flow also ran faster.

Run ``extra-drc-1-2b-alone`` repeated it on the same GDS with nothing else running on the machine,
from 02:24 to 03:08, with ``--out build/signoff_extra_drc_alone``::

    PASS  drc          3 of 3 items passed, 2630 s

again 863 rules and 0 markers. It came two hours and a half into the session, after the run of
record had ended, not at its start.
