The kit's extra DRC rules on release 1.2's first layout
=======================================================

Run ``extra-drc-1-2``: ``signoff run signoff/otc_chip_extra_drc.toml --only drc --out
build/signoff_extra_drc -j 4`` in the clone of run ``release-1-2`` (commit 2a55af5), on that run's
final GDS (sha256 538322a3...fffc0c26), from 21:21 to 23:05, beside the sign-off command and the own
checks of that run, so not alone on its cores::

    PASS  drc          3 of 3 items passed, 6218 s
            note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL otc_chip_extra_drc (not signed off): 1 passed; not run: lock, design, ...

0 markers of any rule beyond the kit's 851 ``Pad.fR_*`` markers of the pad ring, which the command
notes and does not count. The kit's SRAMs, pads and fillers are black boxes. This layout is not a
release: the run missed release 1.2's idle goal, so a later attempt's layout needs its own run.
