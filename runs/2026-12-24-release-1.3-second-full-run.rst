Release 1.3 second full run
===========================

A clean ``make signoff`` of commit 3093293 (fresh clone, empty build folder, 07:53 to 08:58 UTC,
3,906 s) ran the flow with the tree fixes of the first full run. It ended in ``SIGNOFF FAIL`` on
three checks, 27 passed::

    slack setup/func150/slow_1p08V_125C -0.18273 ns (at least 0), u_fifo.read_pointer[1]$_DFFE_PN0P_/Q
      to head_word[5]$_DFF_P_/D; 4 of 12078 endpoints miss, by 0.4131 ns in all
    electrical capacitance/func150/slow_1p08V_125C 1 pins over; worst fanout19096/X 315.4 fF (at most 300)
    record setup_slack_ns -0.18273, recorded as 0.23359 (within 0.15)

The tree now meets every target of the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First full run
     - This run
   * - Clock slew at the registers, typical
     - 140 ps
     - 144.9 ps
     - 138.5 ps
   * - Skew, slow
     - 0.60 ns
     - 0.619 ns
     - 0.376 ns
   * - Insertion delay, slow
     - 3.4 ns
     - 2.922 ns
     - 2.780 ns
   * - Port-register skew, slow
     - 0.35 ns
     - 0.328 ns
     - 0.179 ns
   * - Workload power, ``func``
     - 67.0 mW
     - 60.63 mW
     - 61.39 mW

Setup in ``func`` is +0.650 / +2.290 / +2.772 ns and hold +0.208 / +0.132 / +0.061 ns (slow,
typical, fast); ``func150`` keeps +1.873 and +2.356 ns at the typical and fast corners.

Cause
-----

The flow's routed repair timed the slow corner on OpenROAD's extraction as it is, and read
+0.014 ns for the worst ``func150`` path. The sign-off raises that extraction's capacitance by
12% at the slow corner, and the four failing paths are reads of the ingress FIFO, where
``read_pointer`` fans out to the 20 entries' multiplexers over long wires, so they lost about
0.2 ns there. The capacitance miss is a fanout buffer that the setup repair added after the
design repair had run, so no step checked its load.

Fix
---

The routed repair stage writes a second SPEF with coupling and ground capacitance raised by 12%
(``adjust_rc``) and times the slow corner on it, as the sign-off does, and runs the design repair
again after the setup repair. The ECO stage was rerun on this run's routed database to judge the
fix before the next clean run (run record *Release 1.3 run*).
