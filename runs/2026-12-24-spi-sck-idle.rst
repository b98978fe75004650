Idle power of the spi_sck pad's repeaters
=========================================

Run ``spi-sck-idle``: ``make power-check`` with ``FINAL=6_final SIGNOFF_NAME=otc_chip`` on a fresh
build of release 1.2 (the clone of run ``eco-router-trial``, total wire length 3.604 m as in run
``release-1-2b``), with the typical extraction of ``signoff run signoff/otc_chip.toml --only
parasitics,ir,power``, once with release 1.2's power scripts and once with the fix below, 4 threads.

Release 1.2's idle figure counted 18.5 uW on the five repeaters between the ``spi_sck`` pad and
``u_spi_sck_mux.u_mux/A0``, although the idle window of the workload has no ``spi_sck`` edge. The
window's SAIF gives every one of those nets ``(TC 0)``, but the timer reported ``4.00000e+07 0.500
clock`` on each of their pins, the full 20 MHz of the clock, with the clock as its origin. Beyond the
mux the simulation's zero held (``u_spi_sck_mux.u_mux/X``: ``0 0 saif``).

==============  =================  ===========================  ======================
cell            master             output net                   idle, before the fix
==============  =================  ===========================  ======================
``wire17357``   ``sg13g2_buf_8``   ``net17356``                 2.248 uW
``wire17356``   ``sg13g2_buf_8``   ``net17355``                 3.074 uW
``wire17104``   ``sg13g2_buf_16``  ``net17103``                 3.582 uW
``wire17359``   ``sg13g2_buf_8``   ``net17358``                 2.332 uW
``wire17358``   ``sg13g2_buf_8``   ``net17357`` (to the mux)    7.302 uW
total                                                           18.539 uW
==============  =================  ===========================  ======================

The cause is in our own power script, not in the sign-off command's workload. ``power_setup.tcl`` reads
``func.sdc``, whose ``create_clock`` on the ``spi_sck`` port makes the pad and its repeaters a clock
network. The timer's activity propagation never starts at a clock's port, and a clock pin that it does
not reach takes the clock's own rate in place of the annotated one. The chain from the pad to the mux
is reached only from that port. The mux's output is reached through its other inputs, so the SAIF
holds from there on. The other clocks run in idle, and their 211 (``clk``) and 8 (``afe_clk``) pins
with the clock's rate agree with the simulation within 2%.

``power_phases.tcl`` now deletes the ``spi_sck`` clock before it reads the windows (commit dea08ef).
The five repeaters then read 0.005 uW in idle, their leakage, and nothing else in idle moves::

    before: POWER IDLE PASS: idle cells 1.135 mW, 12.3% of full load 9.202 mW (limit 15%)
    after:  POWER IDLE PASS: idle cells 1.117 mW, 12.2% of full load 9.187 mW (limit 15%)

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
idle, cells                 1.135 mW, 12.3%     1.117 mW, 12.2%
partial load                3.497 mW, 25.4%     3.479 mW, 25.3%
backprojection              22.389 mW           22.388 mW
==========================  ==================  ==================

The slot phase fell by 17.8 uW and the readout by 16.3 uW. In backprojection the bench clocks the SPI
port at nearly its full rate, so that phase hardly moves. The drop analysis (``ir_rails.tcl``) also
sources ``power_setup.tcl`` and still gives the five cells the clock's rate, about 0.8 uW at the
backprojection power, which we left as it is.
