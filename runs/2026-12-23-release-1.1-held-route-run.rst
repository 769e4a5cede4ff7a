Release 1.1: clean ``make signoff`` with the held-Metal5 route
==============================================================

This record follows "ECO 1: routing that leaves Metal5 and TopMetal1 as they were" (same day),
which gives the new route and the working-tree figures. It gives the clean ``make signoff`` of
both levels that followed, in a fresh clone of commit 26b1194 with an empty build folder, and how
it ended.

The run
-------

``make signoff`` of 26b1194 started at 06:38:49 UTC and stopped after 3,946 s (65 min 46 s) with
exit status 2:

- Level ``mfec``: ``SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, setup slack +0.449 ns, hold +0.045 ns, the same figures as the release run of 14ac7e2.
  Compliance rules 1 to 4, the reserved-track DRC, the scan shift simulation (SCAN PASS), the reset
  simulations (XPROP PASS), the views and their check and the pin table passed.
- The ECO: the patch (1,502 touched nets, 1,024 new cells, chain lengths 763 779 763 764 763 762
  764 421), the global route of the touched nets, and the route in three rounds:

  .. list-table::
     :header-rows: 1

     * - Round
       - Free nets (freed after a violation, with wires on Via4 and above)
       - Violations left after twelve iterations
       - Held nets that they named
       - Time
     * - 1
       - 3,760 (0)
       - 66
       - 56
       - 1,142 s (beside the sign-off of ``mfec``)
     * - 2
       - 3,816 (56, 6)
       - 3
       - 3
       - 429 s
     * - 3
       - 3,819 (59, 7)
       - 0
       - 0
       -

  The splice replaced the 1,502 touched nets and 745 free nets that the router had moved, kept
  3,074 free nets (two of them written otherwise with the same shapes) and 30,821 held nets, and
  found no violation left; the database read back from the spliced DEF matched the placed one.
- The antenna check then found two violations. Their repair routed net ``_09897_`` globally on
  Metal5, since the flow's layer range was still set, and the detailed route below Metal5
  stopped::

      [ERROR DRT-0155] Guide in net _09897_ uses layer Metal5 (10) that is outside the allowed
      routing range [Metal2 (4), Metal4 (8)] with via access on [Metal1 (2)].

  ``make`` stopped there, so the ECO's own checks, their planted faults and the sign-off of
  ``mfec_eco1`` did not run in it.

Commit dd7c015 sets the range to Metal2 to Metal4 ahead of the antenna repair. The clone was
fast-forwarded to it and ``make signoff-eco1`` run in the same build folder, which redid the ECO
from the antenna stage on (the stages before it have the same inputs) and then its checks and
sign-off. This is a resumed run, not a clean one: the frozen level and the ECO's route come from
26b1194, the rest from dd7c015, whose other files are the same.

Own checks of the resumed run
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation of the ECO's final netlist, and of the patched RTL, its proc form and the
       resynthesized netlist
     - XPROP PASS in all four
   * - Scan shift through all eight chains (763 779 763 764 763 762 764 421)
     - SCAN PASS
   * - Compliance rules 1 to 4
     - PASS, no violation
   * - Reserved-track DRC
     - PASS
   * - Views of the ECO's layout, and the delivered 1.1 views (with the 1.0.1 abstract)
     - views check: PASS on both
   * - Abstract and pin order against 1.0.1
     - views compare: PASS. The layout's own abstract has 32 Metal5 shapes fewer than 1.0.1's and
       none more; TopMetal1 is equal; the 1.0.1 abstract covers it; the delivered abstract is the
       1.0.1 file byte for byte; the pin tables are equal (3,321 lines).
   * - [frozen] table against this build
     - PASS (338 removed, 0 moved, 16 added sinks)
   * - Planted faults (``make eco1-check-faults``)
     - PASS, 16 cases: the nine of the comparison and the table check as before, and seven on the
       splice of the route (a touched net moved to Metal5, a pin left out of its connections, a
       router violation on a touched net, and a free net's paths reordered or one point moved by a
       track), all as planted.

Sign-off of ``mfec_eco1`` in the resumed run
--------------------------------------------

``make signoff-eco1`` in the resumed clone took 2,451 s and exited with status 2::

    OPEN  goals        9 of 10 items passed
            fail nets_rerouted: 2585 (at most 1800) [open: ...]
    FAIL  grid         6 of 7 items passed
            fail pins: 168274 supply pins are on no net of their kind (global_connect ties cells
            that were added late): FILLER_273_4361/VDD, FILLER_273_4361/VSS, ...
    ERROR ir           0 of 1 items passed
            error run: the current of ANTENNA_108, ANTENNA_107 cannot be counted, since their
            supply pins are on no supply net
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL mfec_eco1 (not signed off): 28 passed; failed: grid, ir; open: goals;
    not applicable: rebuilt, levels, faults

Every other check passed: frozen (0 changes beyond the listed ones), equiv, slack, clocks, drc
(862 KLayout rules, no marker), lvs (119,778 instances, 36,144 nets, 475 ports), antenna, power,
bench, coverage, mutants (survivor 26 as before), gatesim and rtl.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0.1 (``mfec``, this run)
     - 1.1 (``mfec_eco1``, resumed run)
   * - Setup, func, slow / typical / fast (ns)
     - +0.449 / +2.428 / +2.835
     - +0.050 / +2.426 / +2.834
   * - Hold, func, slow / typical / fast (ns)
     - +0.120 / +0.077 / +0.045
     - +0.120 / +0.077 / +0.045
   * - Setup / recovery / hold, shift, slow (ns)
     - as in the record of 14ac7e2
     - +4.082 / +0.720 / +0.294
   * - ``reg_rdata`` output setup, slow / typical / fast (ns)
     - as in the record of 14ac7e2
     - +2.339 / +2.832 / +3.102
   * - Port register skew, ``clk``, slow (ns)
     - 0.107
     - 0.108
   * - Power, workload, typical (mW)
     - 74.54
     - 74.68
   * - Static IR drop
     - 0.16%
     - not measured (``ir`` stopped)
   * - Cell area (um2)
     - 661,781
     - 668,770
   * - Wire length (um)
     - 2,392,900
     - 2,462,400

The worst slow setup path of 1.1 is ``msg_field[6]`` to ``u_csr.nak_duplicate[11]``, the new
counter's carry.

Cause of the supply failures: a DEF carries no global connection rules, so the database that
``load_def.tcl`` reads back from the spliced DEF had none, and every cell that a later stage placed
(the fillers that the antenna repair and the final stage put back, and the two antenna diodes)
stayed on no supply. The working tree's build had been checked for slack, goals and frozen only,
which do not see it. ``load_def.tcl`` now copies the placed database's five rules and stops when a
supply pin is on no net; the working tree's ECO rebuilt with it from the load stage on, and
sign-off's ``grid``, ``ir`` and ``slack`` pass on it (7 of 7, 2 of 2 and 39 of 39; slow setup
+0.037 ns). The other checks were not run again on it.

Release 1.1 stays open: the fix needs a clean ``make signoff`` of its commit, which did not fit in
this session, and ``nets_rerouted`` misses its target in any case (``signoff/pending``).
