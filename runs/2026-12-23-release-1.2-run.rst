Release 1.2 run
===============

Release 1.2 is the 1.1 function with clock gates, built as a new layout on the outline and pins
of 1.1. This record holds the release run and the comparison with release 1.1 (its release run
of a1fd607, level ``mfec_eco1``).

Runs
----

- ca4c544, clean ``make signoff`` in a fresh clone (started 19:55:45 UTC, 3,422 s): every own
  check before the sign-off passed (scan shift, the reset simulation in four forms with the
  final netlist's, views, pin table, abstract), and the sign-off ended ``SIGNOFF FAIL`` on two
  checks. ``mutants`` could not start: the power bench failed on the unmutated design, because
  the mutant run reads the design flat and the bench's bound checkers found no unit. ``record``
  failed on setup slack and wire length, since ``runs/signoff.csv`` came from the development run
  of 262cc84, before the gated registers moved into their own generate blocks. The power bench
  now passes without its checkers where none can be bound and says so, and the record was
  written from this run. A mutant run with the fixed bench passed (28 of 30, 20 of 20) and left
  survivor 6, the saturation compare of FRAMES_REPLAY in bit 5, which the power bench now
  reaches (commit 06a2d4d).
- 06a2d4d, the release run: clean ``make signoff`` in a fresh clone, started 21:08:21 UTC,
  3,727 s, exit status 0. ``SIGNOFF PASS mfec: 30 passed`` with ``power_mw=63.96`` against the
  goal of 67.0, ``record 20 of 20``, mutants 29 of 30 and 20 of 20 (the survivor is the
  ``msg_type`` reset, which ``make mutant-proof`` settles). Scan shift, the reset simulation in
  four forms, views, pin table, abstract, reserved-track DRC and the compliance report's four
  rules all passed. Its figures equal those of ca4c544 except the RTL simulation time.
  ``signoff run --release`` was not run on these results.
- CI (``.ci/run`` on a clean clone of a8145f5, empty ``HOME``) passed in 447 s.

Both runs build the same layout: the RTL, constraints and flow are equal in the two commits.

Before and after
----------------

1.1 figures are from the release run of a1fd607, 1.2 figures from the run of ca4c544. Power is
the workload at the typical corner. The units' figures come from ``flow/power/breakdown.py``,
whose combinational part of each unit is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Power, total (mW)
     - 74.66
     - 63.96
   * - Clock network (mW)
     - 14.77
     - 9.80
   * - Sequential (mW)
     - 32.67
     - 27.86
   * - Combinational (mW)
     - 13.08
     - 12.17
   * - SRAMs (mW)
     - 14.13
     - 14.13
   * - Registers clocked every cycle without a change
     - 926 (5.41 mW, baseline)
     - 122 (0.73 mW)
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.224 / +2.426 / +2.834
     - +0.512 / +2.042 / +2.576
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.120 / +0.077 / +0.045
     - +0.128 / +0.076 / +0.031
   * - Setup slack, shift, slow (ns)
     - +0.739
     - +0.476
   * - Cells: synthesized / placed
     - 29,073 / 35,120
     - 28,143 / 34,534
   * - Cell area (um2)
     - 664,203
     - 653,930
   * - ``clk`` insertion at the port registers, slow (ns)
     - 2.047
     - 2.745
   * - ``clk`` skew, slow (ns)
     - 0.407
     - 0.727
   * - Clock slew at the registers, typical (ps, limit 150)
     - 77
     - 147
   * - Port-register skew, ``clk`` (ns, limit 0.5)
     - 0.105
     - 0.260
   * - Clock buffers / clock gates
     - 1,446 / 26
     - 1,674 / 47
   * - IR drop
     - 0.16%
     - 0.16%

Power by unit (mW; the clock tree shared out by the registers below each buffer):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - ``(ports)``
     - 0.21
     - 0.25
   * - ``u_assembler``
     - 3.45
     - 4.26
   * - ``u_csr``
     - 2.18
     - 0.88
   * - ``u_ctrl``
     - 2.15
     - 0.28
   * - ``u_enc``
     - 9.34
     - 9.24
   * - ``u_fifo``
     - 13.03
     - 12.36
   * - ``u_gearbox``
     - 5.06
     - 4.87
   * - ``u_merge``
     - 6.49
     - 6.40
   * - ``u_messages``
     - 1.61
     - 1.58
   * - ``u_parser``
     - 0.16
     - 0.16
   * - ``u_reset``
     - 0.02
     - 0.02
   * - ``u_ring``
     - 25.01
     - 18.06
   * - ``u_scrambler``
     - 2.10
     - 1.98
   * - ``u_vbus``
     - 3.86
     - 3.61

The savings lie where the plan put them: ``replay_ring`` (25.01 to 18.06 mW), ``csr`` (2.18 to
0.88) and ``replay_ctrl`` (2.15 to 0.28), and the clock network (14.77 to 9.80 mW). The plan
expected 8.6 mW from the gates and up to 3.5 mW from the smaller tree buffers; the total fell by
10.7 mW. ``frame_assembler`` reads 0.8 mW more, in its registers; we did not trace why.

What the tree cost
------------------

The tree of sg13g2_buf_4 is slower and wider: 2.20 to 2.92 ns at the slow corner (1.1: 1.86 to
2.26), skew 0.727 ns at sign-off, and a clock slew of 147 ps against a limit of 150 ps. The
port-register skew (0.260 ns) and every slack pass.
