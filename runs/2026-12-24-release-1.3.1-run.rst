Release 1.3.1 run
=================

Release 1.3.1 is built by commit 144a0ac: the gearbox's escape match compares the unit with the
FILL of the cycle that places it (a25364f), and the routed repair and final report time the block
as the sign-off does (15715a0, run record *Routed timing gap between the flow and the sign-off*).
The clean ``make signoff`` of 144a0ac (fresh clone, empty build folder, 21:15 to 22:28 UTC, flow
1,713 s) gave::

    OPEN  goals        8 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mfec (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The only open item is the clock skew goal (0.652 ns against 0.60), listed in signoff/pending.
Every other check passed, ``drc`` (1,629 s) and ``lvs`` among them. The flow and its routed repair
repeated the development build exactly (the same repair log and final report).

Two earlier attempts did not reach a verdict:

- The clean ``make signoff`` of d7fdbb2 failed ``lock``, because the restart cases had been added
  to the locked top bench. They moved to a bench of their own (``mfec_fill_tb``), and the run was
  stopped before ``drc`` ended.
- The clean run of e4a8350 was stopped during the flow, to take in that bench.

Project checks
--------------

The ``make signoff`` of 144a0ac ran the scan shift and four-state simulations, the views, pin and
abstract checks, the reserved-track DRC, compliance, the power breakdown, the bound and spare checks
(all PASS), and then stopped in ``rate150-check``::

    run mfec_nak_tb: 2 logs named period_ns=6.666.log under build/signoff/mfec/coverage: FAIL

The fill restart bench's 6.666 ns run shares the NAK bench's log name. The check now takes the log
whose opening line is that of the run's bench (4667e83), with a new planted case. On the same
results ``make rate150-check rate-power timing-agreement`` and ``make -j 3 equiv equiv-controls``
were then run from 4667e83, whose flow is that of 144a0ac:

::

    nak_latency_cycles: 88.00 in mfec_nak_tb at 6.666 ns, limit 96: PASS
    rate150 check: PASS
    power at 6.664 ns: 68.85 mW
    slow setup: flow +0.060 ns, sign-off +0.0602 ns, difference -0.0002 ns (at most 0.005): PASS
    slow hold: flow +0.105 ns, sign-off +0.1051 ns, difference -0.0001 ns (at most 0.005): PASS
    fast setup: flow +2.367 ns, sign-off +2.3686 ns, difference -0.0016 ns (at most 0.005): PASS
    fast hold: flow +0.051 ns, sign-off +0.0513 ns, difference -0.0003 ns (at most 0.005): PASS
    timing agreement: PASS
    equiv-replay_ctrl: PASS, PASS: outputs equal for 16 cycles after reset, and in every reachable state
    equiv-replay_ring: PASS, PASS: outputs equal for 16 cycles after reset, and in every reachable state
    equiv-csr: PASS, PASS: outputs equal for 12 cycles after reset, and in every reachable state

The three equivalence controls (a narrowed gate enable planted in each unit) differed, as they
must.

``make check-faults`` on the same results, from 2218bd6 (which plants the four-state fault on
chain 3, since chain 6 of this netlist holds no register that the case needs), gave::

    check-faults: PASS, 77 results, every check failed on its fault and passed on the clean copy

Before and after
----------------

Slack in ns, slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1
   * - Setup, ``func150``
     - +0.234 / +1.921 / +2.375
     - +0.060 / +1.891 / +2.369
   * - Setup, ``func``
     - +1.067 / +2.337 / +2.792
     - +0.893 / +2.308 / +2.785
   * - Setup, ``shift``
     - +23.518 / +26.083 / +26.713
     - +23.483 / +26.063 / +26.717
   * - Hold, all modes
     - +0.119 / +0.080 / +0.057
     - +0.105 / +0.073 / +0.051
   * - Workload power, 7.5 ns (sign-off)
     - 60.63 mW
     - 61.27 mW (clock network 6.94 mW)
   * - Workload power, 6.664 ns (``make rate-power``)
     - 68.13 mW
     - 68.85 mW
   * - Clock slew at the registers, typical
     - 144.9 ps
     - 121.0 ps
   * - Clock skew / insertion, slow
     - 0.619 / 2.922 ns
     - 0.652 / 2.969 ns
   * - Port-register skew, slow
     - 0.328 ns
     - 0.235 ns
   * - Cells, synthesized / placed
     - 28,143 / 35,950
     - 28,181 / 36,621
   * - Cell area
     - 660,059 um2
     - 667,305 um2
   * - Spare groups, farthest register
     - 82, 150.9 um
     - 84, 153.8 um
   * - IR drop
     - 0.16%
     - 0.155% (1.86 mV)

The worst ``func150`` path is now the escape match, from the FILL register behind the
configuration clock gate through the compare with the gearbox unit to the output word. The
routed repair took it from -0.024 to +0.066 ns on the sign-off's parasitics, with 26 cells new
or resized and 56 nets routed again.

Clean run of the final 1.3.1 commit
-----------------------------------

A clean ``make signoff`` of 5c10cfd (fresh clone, empty build folder, 23:05 on 2026-12-24 to 00:33
UTC, flow 1,670 s) ran to its end with exit status 0. Its flow repeated 144a0ac's exactly (the
same routed repair log and final timing report), the sign-off gave the same verdict, ``SIGNOFF
OPEN mfec (not signed off): 29 passed; open: goals``, with ``record`` passing, and every project
check in the target passed::

    views check: PASS
    pin check: PASS, 473 pins of build/flow/reports/pin_order.rst equal to doc/integration.rst
    abstract check: PASS, outline and 475 pins of build/views/mfec.lef equal to flow/checks/abstract_1.1.txt
    reserved drc: PASS
    compliance: PASS, no violation (16 s)
    bound check: PASS (func150, func, shift)
    spare check: PASS, build/flow/results/6_final.odb
    nak_latency_cycles: 88.00 in mfec_nak_tb at 6.666 ns, limit 96: PASS
    rate150 check: PASS
    power at 6.664 ns: 68.85 mW
    timing agreement: PASS
    equiv-replay_ctrl, equiv-replay_ring, equiv-csr: PASS
    equiv-control-csr, equiv-control-replay_ring, equiv-control-replay_ctrl: PASS (DIFFER)

The scan shift and the four-state simulations (RTL, proc form, synthesized and final netlists)
passed before the sign-off. ``make check-faults`` was not run again on these results.

Not run
-------

- ``signoff run --release``, since the skew goal stands open.

CI (``.ci/run``, a fresh clone of 2218bd6, empty HOME) passed in 498 s.
