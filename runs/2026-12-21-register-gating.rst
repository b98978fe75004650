Register gating for the idle budget
===================================

The clock tree study left idle standard-cell power at 19.5% of full load against 15%. Synthesis
already put a register gate on every group of four or more flops that share a load enable, and every
flop behind such a gate was quiet in the idle window of the activity. The idle power came from flops
on the ungated root whose RTL gave synthesis no enable to find, and almost all of it was clock-pin
power, since their data barely toggles in idle:

==========  ==============  ===============================================================
unit        ungated flops   what they were
==========  ==============  ===============================================================
``u_regs``  88              host-window staging (59, written every cycle, zero outside the
                            access cycle), interrupt status (7, written every cycle)
``u_seq``   66              the nine unit enables and their 2-bit hold counts (27, each count
                            with its own 2-bit enable, below the gate's minimum of four),
                            seven control pulses
``u_fifo``  38              binary and Gray pointers of both sides, loaded every cycle
==========  ==============  ===============================================================

Fix
---

Each register now loads only when its value can change, which keeps the function as it was. The
staging registers of ``u_regs`` load only in ``STATE_WINDOW`` (they are zero outside it), the interrupt
status only on an event or a clear, the enables and hold counts of ``u_seq`` under one common enable
(the hold count stops at zero in its data path, so all 27 bits share it), the control pulses only
while the sequencer is or will be outside ``S_IDLE``, and the FIFO pointers only on a push or a pop.
Synthesis then left 22, 32 and 20 ungated flops in the three units and added two register gates to
each.

The bench passed all 12 runs on the changed RTL, and coverage stayed at 99.68% of lines and rose to
99.49% of branches (``signoff run signoff/otc_chip.toml --only bench,coverage``). Mutants were not run
on this change before it landed.

Figures
-------

Measured with ``signoff/scripts/power_activity.py`` and ``power_phases.py`` on the database after the
clock tree (``4_2_shift.odb``, placement parasitics, typical corner), built by the committed flow
scripts of the time, whose tree is that of run ``clock-tree-study``::

    POWER IDLE PASS: idle cells 0.786 mW, 10.9% of full load 7.207 mW (limit 15%)

==========================  ==============  ==============  =======
figure                      before          after           limit
==========================  ==============  ==============  =======
idle, cells                 1.478 mW        0.786 mW
full load, cells            7.565 mW        7.207 mW
idle against full load      19.5%           10.9%           15%
partial load, SRAMs in      28.3%           23.9%           35%
idle ``u_regs``             0.446 mW        0.112 mW
idle ``u_seq``              0.335 mW        0.163 mW
idle ``u_fifo``             0.121 mW        0.064 mW
idle clock tree             0.359 mW        0.218 mW
==========================  ==============  ==============  =======

The tree stage of that build closed setup at the slow corner except ``u_regs.irq_reg`` to the ``irq``
pad (-0.078 ns), whose clock latency grew from 1.96 to 2.67 ns once the ungated tree had fewer sinks.
The figures rest on the kit's typical SRAM power tables and are estimates. They were not measured on a
routed layout here.
