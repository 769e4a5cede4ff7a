Release 1.3 first full run
==========================

A clean ``make signoff`` of commit 8b028ed (fresh clone, empty build folder, started 06:21 UTC)
ran the 1.3 flow to GDS with the spare cells, the views and the full sign-off. It ended in
``SIGNOFF FAIL`` on one check, ``record``, whose figures were still those of release 1.2; every
other check passed (29 passed). It decided two changes of the tree and one of the spare reach.

What passed
-----------

Sign-off's figures, ns unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, ``func150``
     - +0.234
     - +1.921
     - +2.375
   * - Setup, ``func``
     - +1.067
     - +2.337
     - +2.792
   * - Setup, ``shift``
     - +23.518
     - +26.083
     - +26.713
   * - Hold, ``func`` and ``func150``
     - +0.119
     - +0.080
     - +0.057
   * - Hold, ``shift``
     - +0.172
     - +0.115
     - +0.072

Workload power in ``func`` 60.63 mW (1.2: 63.96, goal 67.0), of which the clock network is
6.77 mW. Port-register skew 0.328 ns, insertion delay 2.922 ns at the slow corner, IR drop 0.16%,
0 DRC markers, LVS clean, coverage 100% / 97.9%, mutants 29 of 30. ``make rate150-check`` passed
on the run's coverage logs (64.00 cycles a frame at 6.664 ns, NAK latency 88.00 cycles, video bus
2 cycles), and the equivalence checks, the reserved-track DRC, the compliance report (rules 1 to
4), the bound check, the scan shift and the four reset simulations passed. ``make rate-power``
gave 68.13 mW for the workload at 6.664 ns over its own window (6,656 cycles, every pin's activity
from the trace), against 71.86 mW for release 1.2's database by the same script.

What missed
-----------

::

    slew/func/typ_1p20V_25C 144.87 ps (at most 150), u_ring.bank_data[158]$_DFF_P_/CLK
    spare check: 5780 registers, the farthest 150.9 um from a group (u_fifo.entry[1082]$_DFF_P_), reach 150.0 um

- Clock slew 144.9 ps against the plan's 140 ps. Only one leaf is above 121 ps: an sg13g2_buf_4
  in the east channel whose seventh sink, ``u_ring.bank_data[158]``, stands 340 um away. The tree
  step hangs each flop that the tree builder left on a trunk net on the nearest leaf with room,
  however far. Fix: no leaf beyond the clustering diameter (60 um) is a candidate, and such flops
  get new leaf buffers in groups of at most 8.
- Skew 0.619 ns against the plan's 0.60 ns, set by the CSR counters' branches (3.21 to 3.34 ns
  against an ungated mean of 2.86 ns). The sizing step had turned the tree builder's own delay
  stages (``delaybuf_*``) from sg13g2_buf_16 into sg13g2_buf_4, which made every branch behind
  them about 0.3 ns later. Fix: those stages keep their size. At the tree stage the skew estimate
  fell from 0.519 to 0.333 ns, and the branch delays then balance the CSR branches from the early
  side.
- The spare check's reach of 150 um had been set to the tile's size, with no room for the group
  centre's offset from the tile centre. Half a tile's perimeter is 148.8 um, so the reach is now
  160 um.
- ``record`` failed on the figures of 1.2 (power, setup, exceptions 11 against 14, timed
  endpoints 25,334 against 38,449, the longest bound 7.5 against 84.167 ns). runs/signoff.csv now
  holds this run's figures.

Not run
-------

``make signoff`` stopped at the sign-off command's verdict, so the project's checks that follow it
were run by hand on the same results, in the same order. The spare check failed, and the rate
check and ``rate-power`` were then run on their own. The release run of the fixed flow is run
record *Release 1.3 run*.
