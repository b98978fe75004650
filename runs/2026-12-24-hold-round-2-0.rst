Hold round on release 2.0's first layout
========================================

Run ``hold-round-2-0``: the first full layout on release 2.0's outline, ``make gds`` after the
placement of run ``outline-trial-2-0`` (commits ec96f41 and 5b45acf), 8 threads, then ``signoff run
signoff/otc_chip.toml`` on it without ``--record``. Then the ECO rounds again from the routed database
with the fix below (a copy of the same build, the flow of commit 6481326), and ``signoff run --only
parasitics,electrical,slack,clocks,corners`` on that.

The first layout failed sign-off on timing and on one clock buffer, with every other check passing
(routing open on its ``tool:`` row, record failing against release 1.2's figures, as expected)::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__12848_/X 16 (at most 8)
    fail hold/func/fast_1p32V_m40C: -0.073586 ns, path_rdata[60]_reg/Q to u_pathproc.record_enable_reg/D
    fail removal/shift/slow_1p08V_125C: -0.18412 ns, u_regs.soft_afe_reg/Q to u_fifo_wr_rst.synced_reg/RESET_B
    fail hold/shift/slow_1p08V_125C: -0.23752 ns, scan_in[0] to u_afe.sample_data[2]_reg/SCD
    SIGNOFF FAIL otc_chip (not signed off): 26 passed; failed: slack, electrical, record; open: routing

These were the misses that the hold round exists to repair, and its log shows why they stayed. The
round split the clock buffer and inserted 50 hold buffers, which took ``func_slow`` setup from
+0.495 ns to +0.043 ns in the repair session's view. Routed and extracted, the same buffers read
-0.016 ns, and the round's own rule drops a round that leaves a met slack missed::

    eco func_slow setup -0.016 hold 0.115
    eco: hold round dropped at func_slow

So the final database was the shift round's, with its hold misses. On release 1.2's die the same round
had kept enough setup to pass the rule.

The hold repair now keeps 0.1 ns of setup in its own view (``repair_timing -setup_margin``), and the
delay-cell ladder that follows steps down to a shorter cell below the same margin. That allows for the
0.06 ns that routing the new buffers took here. Rerun from the routed database:

===============================  ================  ================
figure (sign-off)                first layout      with the margin
===============================  ================  ================
hold round                       dropped           kept, 49 buffers
setup, func slow                 +0.474 ns         +0.066 ns
hold, worst scene                -0.238 ns         +0.018 ns
slack items                      34 of 42          42 of 42
electrical items                 13 of 19          19 of 19
clocks items                     16 of 16          16 of 16
===============================  ================  ================

The worst setup path of the kept round was not read here; run ``release-2-0``, which repeats this flow
from a clean checkout, gives it.
