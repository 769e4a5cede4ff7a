Release 1.3.2 run
=================

Release 1.3.2 is the layout of release 1.3.1's RTL and routed repair with two flow changes
(commit 39498cf): the tree builder's delay stages keep their size and a flop left on a trunk net
joins no leaf beyond 60 um, and a session after the last antenna repair mends any fanout that the
diodes put over its limit.

Development build
-----------------

A copy of the build folder of 144a0ac's clean run, in a clone with the tree change, so that the
stamps redid the stages from ``4_cts`` (8 threads, 23:07 to 23:36 UTC on 2026-12-24).

At the tree stage the slow ``clk`` skew estimate was 0.380 ns (1.3.1: 0.507 ns). Global routing
began the repair at -0.396 ns in ``func150`` (1.3.1: -0.567 ns) and reached +0.050 ns with 19 new
cells. The routed repair, timing the sign-off's parasitics, read +0.284 ns and had no setup to
repair; it added 2 pin buffers, 10 driver buffers, 19 design-repair cells and one hold cell.

The flow's final report then listed one fanout miss::

    fanout20019/X                             8     10     -2 (VIOLATED)

Five of the ten loads are sg13g2_antennanp diodes, two of them added by the antenna repair that
follows the routed repair, which counts no fanout. The sign-off's ``electrical`` check reads the
same report, so the build could not pass. A development sign-off run on this database was
stopped, and ``eco_fanout.tcl`` was added as a session after the antenna repair. Run on the same
database, its log reads::

    1 drivers over their fanout limit after the antenna repair
    fanout buffer 0 on net20010 (fanout20019/X, fanout 10 against 8): 3 loads at 1300.1 432.8 um, worst slack moved 5.332 ns
    1 cells new or resized, 2 nets routed again, 0 clock trunks among them

The detailed route ended with 0 markers, the antenna check found 0 violations, and the final
report's electrical section was empty. The routed repair's log was the same as before its code
moved into ``eco_route.tcl``. A first version of the session extracted parasitics to rank the
loads; the detailed router then refused the extracted nets' wires (DRT-1010, non-orthogonal
wire), and ``estimate_parasitics`` on the routed database stopped with EST-0104, so the loads are
ranked on pin loads alone.

``signoff run signoff/mfec.toml -j 6 --out build/signoff-dev`` on that database (23:50 to 00:19
UTC) passed every check but two::

    goals   fail pending/clock_skew_ns: nothing fails under the pending row mfec:goals:clock_skew_ns: remove the row
    record  fail setup_slack_ns: 0.28259, recorded as 0.06022 (within 0.15)
    SIGNOFF FAIL mfec (not signed off): 28 passed; failed: goals, record

Both are records of 1.3.1: the skew goal passes (0.337 ns), so its pending row is removed, and
runs/signoff.csv now holds this run's figures. On the same run ``make timing-agreement`` passed
(largest difference 1.5 ps, fast setup), as did ``make spare-check pin-check bound-check
compliance``.

Clean run
---------

The clean ``make signoff`` of f5b8eb6, whose flow is that of 39498cf and whose records are those of
the development build (fresh clone, empty build folder, 00:20 to 01:46 UTC, flow 1,954 s, ``drc``
1,545 s) ran to its end with exit status 0. Its flow repeated the development build exactly (the
same routed repair log, fanout repair log, final timing and clock reports), and its sign-off gave
the development run's figures::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check in the target passed::

    SCAN PASS
    rtl, rtl_proc, synth, final: XPROP PASS
    views check: PASS
    pin check: PASS, 473 pins of build/flow/reports/pin_order.rst equal to doc/integration.rst
    abstract check: PASS, outline and 475 pins of build/views/mfec.lef equal to flow/checks/abstract_1.1.txt
    reserved drc: PASS
    compliance: PASS, no violation (10 s)
    bound check: PASS (func150, func, shift)
    spare check: PASS, build/flow/results/6_final.odb
    rate150 check: PASS
    power at 6.664 ns: 69.71 mW
    slow setup: flow +0.283 ns, sign-off +0.2826 ns, difference +0.0004 ns (at most 0.005): PASS
    slow hold: flow +0.080 ns, sign-off +0.0802 ns, difference -0.0002 ns (at most 0.005): PASS
    fast setup: flow +2.367 ns, sign-off +2.3655 ns, difference +0.0015 ns (at most 0.005): PASS
    fast hold: flow +0.053 ns, sign-off +0.0542 ns, difference -0.0012 ns (at most 0.005): PASS
    timing agreement: PASS
    equiv-replay_ctrl, equiv-replay_ring, equiv-csr: PASS
    equiv-control-csr, equiv-control-replay_ring, equiv-control-replay_ctrl: PASS (DIFFER)

``signoff run signoff/mfec.toml --release -j 6 --out build/signoff-release`` on the same results
(01:44 to 01:53 UTC) gave ``SIGNOFF PASS mfec: 30 passed``. At the release bars the mutants count
the locked top bench alone (93.3%, against 85%). Its ``drc`` ran 590 KLayout rules and notes that
the kit's extra rules were not run, since the release has over 10,000 cells; the full run's
``drc`` ran 862. Both runs' ``drc`` note that the SRAM macros were not checked inside (the kit's
black boxes) and that density was not checked.

``make check-faults FAULTS_DIR=/var/cache/mfec-r6-build/faults`` on the same results (01:48 to
02:19 UTC) gave::

    check-faults: PASS, 77 results, every check failed on its fault and passed on the clean copy

Before and after
----------------

Slack in ns, slow / typical / fast. The development sign-off run and the clean run gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.3.2
   * - Setup, ``func150``
     - +0.060 / +1.891 / +2.369
     - +0.283 / +1.900 / +2.366
   * - Setup, ``func``
     - +0.893 / +2.308 / +2.785
     - +1.116 / +2.316 / +2.782
   * - Setup, ``shift``, slow
     - +23.483
     - +23.650
   * - Hold, all modes
     - +0.105 / +0.073 / +0.051
     - +0.080 / +0.085 / +0.054
   * - Workload power, 7.5 ns (sign-off)
     - 61.27 mW (clock network 6.94 mW)
     - 62.03 mW (clock network 7.81 mW)
   * - Workload power, 6.664 ns (``make rate-power``)
     - 68.85 mW
     - 69.71 mW
   * - Clock slew at the registers, typical
     - 121.0 ps
     - 121.9 ps
   * - Clock skew / insertion, slow
     - 0.652 / 2.969 ns
     - 0.337 / 2.786 ns
   * - Port-register skew, slow
     - 0.235 ns
     - 0.160 ns
   * - Cells placed, cell area
     - 36,621, 667,305 um2
     - 36,689, 668,942 um2
   * - Spare groups, farthest register
     - 84, 153.8 um
     - 84, 153.8 um
   * - IR drop
     - 0.155% (1.86 mV)
     - 0.154% (1.85 mV)

The worst ``func150`` paths in the flow's final report are now the replay controller's
``occupied`` count (+0.28 ns) and the ingress FIFO read into ``head_word`` (+0.29 ns); the escape
match into ``geared_word``, 1.3.1's worst path, follows at +0.32 ns. The clock network's power
rose by 0.87 mW; the delay stages that keep their size are the change in the tree, but the
share of each part was not measured.

CI (``.ci/run``, a fresh clone of 443a492, empty HOME) passed in 474 s.
