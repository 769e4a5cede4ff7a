Release 1.2: development run of 262cc84
=======================================

A clean ``make signoff`` of commit 262cc84 (fresh clone, empty build folder, 8 threads) took
60 min 4 s and ended ``SIGNOFF FAIL`` with 28 checks passed and two failed. Every own check
before the sign-off passed in it: scan shift through all eight chains, the reset simulation in
its four forms (the final netlist's among them), the views and their check, the pin table and
the abstract against release 1.1.

::

  pin check: PASS, 473 pins of build/flow/reports/pin_order.rst equal to doc/integration.rst
  abstract check: PASS, outline and 475 pins of build/views/mfec.lef equal to flow/checks/abstract_1.1.txt
  FAIL  electrical   17 of 19 items passed, 102 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring.captured[3]$_DFF_P_/Q 307.6 fF (at most 300)
  PASS  power        4 of 4 items passed, 240 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  record       15 of 20 items passed, 0 s
          fail power_mw: 64.821, recorded as 74.543 (within 1.49)
  figures: ... power_mw=64.821 period_ns=7.5 setup_slack_ns=0.23222 hold_slack_ns=0.009882 ...

The power goal is met: 64.82 mW against 67.0.

Capacitance
-----------

The capture flop ``u_ring.captured[3]`` (bank 0) drove the bank mux's NAND gate 730 um east and
90 um north with no buffer: 275 fF on the flow's extraction, 307.6 fF at sign-off, which scales
capacitance by 1.12 at the slow corner. The routed repair's ``repair_design`` runs with a 20%
margin, but there it estimates the wires itself (EST-0027) and saw nothing. The stage now
measures each driver on its own extraction and puts a buffer beside every driver above 80% of
its Liberty limit (commit 4d7c4d3). Rerun from this run's detailed route, it added 7 buffers
(240.7 to 288.3 fF, two of them capture flops), and sign-off's electrical, slack, routing and
antenna passed (setup +0.229 ns, hold +0.010 ns).

Record
------

``runs/signoff.csv`` still held release 1.0.1's figures. It was written again from this run
(``signoff run ... --record --only size,exceptions,slack,routing,power,placement``).

Figures
-------

Setup at slow, typical and fast +0.271 / +2.128 / +2.655 ns in ``func``; hold +0.106 / +0.057 /
+0.010 ns. The worst setup is in ``shift`` at the slow corner, +0.232 ns. ``clk`` insertion at
the slow corner 3.09 ns at the port registers' mean, skew 0.567 ns, worst clock slew 143 ps
(limit 150 ps), port-register skew 0.248 ns (limit 0.5). Cell area 658,275 um2, 34,713 placed
cells, IR drop 0.18%. Mutants 29 of 30 and 20 of 20; the survivor is the ``msg_type`` reset of
the message FIFO's head (as in 1.1).
