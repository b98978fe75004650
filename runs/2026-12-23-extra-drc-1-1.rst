The kit's extra DRC rules on release 1.1's layout
=================================================

Run ``extra-drc-1-1``: ``signoff run signoff/otc_chip_extra_drc.toml --only drc --out
build/signoff_extra_drc -j 4`` (the command of ``make extra-drc``) in a fresh clone of commit b6dd953,
whose build folder was that of run ``release-1-1c``. Between 29d172d and b6dd953 only the sign-off
configuration's files and the Makefile changed, so the design, the RTL and the flow are release 1.1's.
The GDS is release 1.1's final layout (sha256 7db8fc6c...ae0c53f, the input that the run's report names).

It started at 17:55, 11 minutes after the session's first step, on a machine with nothing else
running; from 18:20 trial runs of four and eight threads ran beside it. It ended at 19:26::

    PASS  drc          3 of 3 items passed, 5472 s
            note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL otc_chip_extra_drc (not signed off): 1 passed; not run: lock, design, ...

The items are ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0 cells
differ) and ``deck`` (863 KLayout rules and density). With four jobs the command split the kit's
extra rules into six decks (``extra0`` to ``extra5``) besides the main, wells and density decks, and
the largest, ``extra0``, ran from 18:08 to 19:26 on one thread. The 851 ``Pad.fR_*`` markers are the
kit's bond pads against its I/O cells, which the command notes and does not count; every other rule
has 0 markers. The kit's SRAMs, pads and fillers are black boxes and were not checked inside.

The previous session's run with a run-time copy of the configuration, on the same GDS with one job,
had ended at 16:07 with the same verdict in 9,578 s; the release 1.1 record first said that it had been
stopped unfinished, which was wrong.
