Runs
====

Slack in ns at the slow corner unless noted; hold is the worst over the corners that the run
timed. Each row's record is the file named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis
     - 64235db
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,738 cells at depth 16
     - 2026-12-21-first-synthesis.rst
   * - First placement
     - 8725c61
     - placement, global-route estimate
     - +1.04 (ideal clocks)
     - 0
     - -0.69 at SRAM pins, not repaired
     - 26
     - 
     - 524,532 um2 cells (scan netlist)
     - 2026-12-21-first-placement.rst
   * - First routed database
     - 9c7ef1d RTL, flow in progress
     - detailed route, early checks
     - +0.019
     - 0
     - -0.254
     - 0
     - router 0
     - 602,916 um2 cells
     - 2026-12-22-first-routed-trial.rst
   * - First full sign-off
     - 4a733de
     - GDS, full sign-off
     - +0.499
     - 0
     - +0.040 (fast)
     - 0
     - 0 (kit deck, density not run)
     - 646,901 um2 cells
     - 2026-12-22-first-full-signoff.rst
   * - Clean rebuild, make signoff
     - d433448
     - GDS, sign-off stopped in DRC
     - +0.292 (flow's report)
     - 0
     - -0.024 fast (flow's report); sign-off slack passed
     - 0
     - not reached
     - 
     - 2026-12-22-clean-rebuild.rst
   * - Tree-stage repair, 30% margin
     - 58b5a64
     - GDS, sign-off stopped in DRC
     - passed
     - 0
     - passed
     - 0
     - not reached
     - 
     - 2026-12-22-rebuild-with-tree-repair.rst
   * - Tree-stage repair, 50% margin
     - 52430e1
     - GDS, full sign-off
     - -0.054
     - -0.054
     - +0.032 (fast)
     - 0
     - 0 (kit deck, density not run)
     - 652,631 um2 cells
     - 2026-12-22-rebuild-with-tree-repair.rst
   * - Trunk stages and repair at global route, RTL of 3990b18
     - ce9f6a5 (flow before the ECO stage)
     - detailed route, flow reports
     - +0.810 (flow's extraction)
     - 0
     - -0.020 (fast, flow's extraction)
     - 0
     - router 0
     - 
     - 2026-12-22-closure.rst
   * - One-hot slot, ECO by hand
     - ea82c46 RTL, ce9f6a5 flow
     - ECO, flow reports
     - +0.672 (flow's extraction)
     - 0
     - +0.051 (fast, flow's extraction)
     - 0
     - router 0
     - 
     - 2026-12-22-closure.rst
   * - Clean clone, make signoff
     - 31e9d76
     - GDS, full sign-off
     - +0.516
     - 0
     - +0.044 (fast)
     - 0
     - 2 (TM1.b)
     - 661,762 um2 cells
     - 2026-12-22-closure.rst
   * - ECO margins, routed database of 31e9d76
     - 1ed3b47
     - GDS, full sign-off
     - +0.515
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 661,762 um2 cells
     - 2026-12-22-closure.rst
   * - Pin buffers first in the ECO, routed database of 31e9d76
     - 37758ce
     - GDS, full sign-off, --record
     - +0.515
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 661,777 um2 cells
     - 2026-12-22-closure.rst
   * - Release 1.0, clean checkout, make signoff, --record, --release
     - afde580 (v1.0)
     - GDS, full sign-off, SIGNOFF PASS
     - +0.515
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 661,777 um2 cells
     - 2026-12-22-release.rst
   * - Hand-off views 1.0.1, clean checkout, make signoff
     - ed8a5df
     - GDS, full sign-off, SIGNOFF PASS
     - +0.449
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 661,781 um2 cells
     - 2026-12-22-hand-off-views-1.0.1.rst
   * - Release 1.0.1, clean checkout, make signoff, --record, --release
     - 0fc61f7 (v1.0.1)
     - GDS, full sign-off, SIGNOFF PASS
     - +0.449
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 661,781 um2 cells
     - 2026-12-22-release-1.0.1.rst
   * - ECO 1 (NAK_DUPLICATE), level mfec_eco1
     - cf2ec87
     - sign-off, goals and record missed
     - +0.118
     - 0
     - +0.044 (fast)
     - 
     - 0
     - 668,677 um2, 35,632 placed cells
     - 2026-12-22-eco1.rst
   * - Release 1.1 run (clean ``make signoff``, both levels)
     - 14ac7e2
     - ``mfec`` signed off; ``mfec_eco1`` open on goals, abstract comparison failed
     - +0.242 (``mfec_eco1``)
     - 0
     - +0.045 (fast)
     - 
     - 0
     - 668,762 um2, 35,633 placed cells
     - 2026-12-23-release-1.1-run.rst
   * - ECO 1 with the held-Metal5 route, working tree (``--only slack,goals,frozen``)
     - a99f67f
     - routed ECO, partial sign-off; abstract comparison passed
     - +0.037 (``mfec_eco1``)
     - 0
     - +0.044 (fast)
     - 
     - not run
     - 668,757 um2 cells
     - 2026-12-23-eco1-held-route.rst
   * - Release 1.1 run (clean ``make signoff``), ECO resumed after a fix
     - 26b1194, then dd7c015
     - ``mfec`` signed off; the ECO stopped in antenna repair, resumed: ``mfec_eco1`` FAIL on grid and ir, open on goals
     - +0.050 (``mfec_eco1``)
     - 0
     - +0.045 (fast)
     - 
     - 0
     - 668,770 um2 cells
     - 2026-12-23-release-1.1-held-route-run.rst
   * - ECO 1 with cut cones, working tree (``make signoff-eco1``)
     - c25d9dd
     - ``mfec_eco1`` FAIL on record (old recorded slack), open on goals
     - +0.297 (``mfec_eco1``)
     - 0
     - +0.044 (fast)
     - 
     - 0
     - 664,183 um2 cells
     - 2026-12-23-eco1-cut-cones.rst
   * - ECO 1 with cut cones and connected-pin route, working tree (``--only frozen,goals,slack``; ``--record``)
     - dff8fb2
     - routed ECO, partial sign-off
     - +0.262 (``mfec_eco1``)
     - 0
     - +0.044 (fast)
     - 
     - not run
     - 664,183 um2 cells
     - 2026-12-23-eco1-cut-cones.rst
   * - Clean ``make signoff`` of the whole-cone ECO, stopped by hand in its ECO route
     - ea3f20c
     - ``mfec`` signed off; ECO superseded, no result
     - +0.449 (``mfec``)
     - 0
     - +0.045 (fast)
     - 
     - 0
     - 
     - 2026-12-23-eco1-cut-cones.rst
   * - Release 1.1 run (clean ``make signoff``, both levels, 3,999 s)
     - 8f51544
     - ``mfec`` signed off; ``mfec_eco1`` OPEN on the pending nets_rerouted row only
     - +0.226 (``mfec_eco1``)
     - 0
     - +0.045 (fast)
     - 
     - 0
     - 664,208 um2, 35,121 placed cells
     - 2026-12-23-eco1-cut-cones.rst
   * - ECO 1 splice giving moved nets their frozen wiring back, on the route of 8f51544's release run (``signoff run`` of ``mfec_eco1``)
     - 2a3da1f
     - routed ECO, full sign-off run (goals failed only on the stale pending row)
     - +0.224 (``mfec_eco1``)
     - 0
     - +0.045 (fast)
     - 
     - 0
     - 664,203 um2 cells
     - 2026-12-23-eco1-restore.rst
   * - Release 1.1 run (clean ``make signoff``, both levels, 4,293 s)
     - a1fd607
     - ``mfec`` and ``mfec_eco1`` signed off
     - +0.224 (``mfec_eco1``)
     - 0
     - +0.045 (fast)
     - 
     - 0
     - 664,203 um2, 35,120 placed cells
     - 2026-12-23-eco1-restore.rst
   * - Power baseline, 1.1 flow on the folded sources (routed repair crashed; power at detailed route)
     - 6dae94e
     - detailed route, ``--only power``: 74.75 mW
     - +0.489 (extracted, flow)
     - 0
     - +0.015 (fast, flow)
     - 
     - 2 (trunk route), cleared by the rerun repair
     - 35,161 cells
     - 2026-12-23-power-baseline.rst
   * - Power trial, clock gates, SRAM strobe change and sg13g2_buf_4 tree
     - b5366eb + tree
     - GDS, ``--only power,slack,clocks``: 53.56 mW (SRAM figure wrong)
     - +0.287
     - 0
     - +0.061 (fast)
     - 
     - 0
     - 34,197 cells
     - 2026-12-23-power-trial.rst
   * - Development run of release 1.2 (clean ``make signoff``, 3,604 s)
     - 262cc84
     - full sign-off, electrical and record failed: 64.82 mW
     - +0.232 (shift)
     - 0
     - +0.010 (fast)
     - 
     - 0
     - 658,275 um2, 34,713 placed cells
     - 2026-12-23-release-1.2-development-run.rst
   * - Release run of 1.2 (clean ``make signoff``, 3,422 s)
     - ca4c544
     - full sign-off, mutants and record failed: 63.96 mW
     - +0.476 (shift)
     - 0
     - +0.031 (fast)
     - 
     - 0
     - 653,930 um2, 34,534 placed cells
     - 2026-12-23-release-1.2-run.rst
   * - Release 1.2 run (clean ``make signoff``, 3,727 s)
     - 06a2d4d
     - ``mfec`` signed off: 63.96 mW
     - +0.476 (shift)
     - 0
     - +0.031 (fast)
     - 
     - 0
     - 653,930 um2, 34,534 placed cells
     - 2026-12-23-release-1.2-run.rst
   * - Release 1.2 repeated on a new machine (clean ``make signoff``, 3,354 s)
     - 0a6345c
     - ``mfec`` signed off: 63.96 mW, figures equal to 06a2d4d's
     - +0.476 (shift)
     - 0
     - +0.031 (fast)
     - 
     - 0
     - 653,930 um2, 34,534 placed cells
     - 2026-12-24-release-1.2-repeat-and-release-bars.rst
   * - Release bars (``signoff run --release`` on the repeat's results, 382 s)
     - 0a6345c
     - ``mfec`` signed off at the release bars: mutants 28 of 30 by the locked bench
     - +0.476 (shift)
     - 0
     - +0.031 (fast)
     - 
     - 0
     - 653,930 um2
     - 2026-12-24-release-1.2-repeat-and-release-bars.rst
   * - Equivalence of the changed units with 1.1 (``make equiv equiv-controls``, 411 s)
     - f4f5299
     - RTL: three units proved equal to 1.1, three controls differ
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-equivalence-1.1-1.2.rst
   * - Trial of release 1.2 at 150 MHz (``signoff run --only timing``, ``func150`` constraints)
     - 06a2d4d timed with 1dd0da7
     - routed, timed in three modes
     - -0.321 (``func150``); +0.512 (``func``)
     - -4.217 (33 endpoints)
     - +0.031 (fast)
     - 
     - 
     - 653,930 um2
     - 2026-12-24-trial-150mhz.rst
   * - Release 1.3 development build (ended in the trunks' second route)
     - 231a546 to 8b028ed, working tree
     - routed trunks; three stops, each a flow change
     - +0.116 at the tree (kit views)
     - 0
     - +0.095 (fast, tree)
     - 1 (then 0 with 100 rounds)
     - 
     - 
     - 2026-12-24-release-1.3-development-build.rst
   * - Release 1.3 first full run (``make signoff``, 76 min)
     - 8b028ed
     - sign-off: FAIL on ``record`` alone (1.2's figures)
     - +0.234 (``func150``)
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 660,059 um2
     - 2026-12-24-release-1.3-first-full-run.rst
   * - Release 1.3 second full run (``make signoff``, 65 min)
     - 3093293
     - sign-off: FAIL on ``slack``, ``electrical``, ``record``
     - -0.183 (``func150``)
     - -0.413 (4 endpoints)
     - +0.061 (fast)
     - 0
     - 0
     - 658,682 um2
     - 2026-12-24-release-1.3-second-full-run.rst
   * - ECO pass on that database, slow extraction raised by 12% (``--only slack,electrical``)
     - 3093293 and working tree
     - sign-off: FAIL
     - -0.133 (``func150``)
     - -0.241 (3 endpoints)
     - 
     - 
     - 
     - 
     - 2026-12-24-release-1.3-second-full-run.rst
   * - Release 1.3 (configuration of 7b100be on the results of 8b028ed)
     - 7b100be
     - sign-off: see record
     - +0.234 (``func150``)
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 660,059 um2
     - 2026-12-24-release-1.3-run.rst
   * - Development build of the gearbox fix, flow's own routed timing (``--only timing``)
     - a25364f RTL, 7b100be flow with 84 spare groups
     - sign-off: FAIL (slack, electrical)
     - -0.024 (``func150``; flow read +0.036)
     - -0.024
     - +0.068 (fast)
     - 
     - 
     - 
     - 2026-12-24-routed-timing-gap.rst
   * - Same routed database, routed repair on the sign-off's timing basis (``--only timing``)
     - 15715a0
     - sign-off: timing PASS
     - +0.060 (``func150``; flow +0.060)
     - 0
     - +0.051 (fast; flow +0.051)
     - 
     - 
     - 
     - 2026-12-24-routed-timing-gap.rst
   * - Release 1.3.1, clean ``make signoff``
     - 144a0ac
     - GDS, full sign-off, SIGNOFF OPEN (goals)
     - +0.060 (``func150``)
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 667,305 um2
     - 2026-12-24-release-1.3.1-run.rst
   * - Release 1.3.1, clean ``make signoff`` of the final 1.3.1 commit, to its end
     - 5c10cfd
     - GDS, full sign-off, SIGNOFF OPEN (goals), every project check PASS
     - +0.060 (``func150``)
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 667,305 um2
     - 2026-12-24-release-1.3.1-run.rst
   * - Development build of the 1.3.2 tree and fanout stage (stages from ``4_cts`` on a copy of
       144a0ac's build), development sign-off run
     - 39498cf
     - GDS, full sign-off: FAIL on the 1.3.1 records only (skew pending row, setup figure)
     - +0.283 (``func150``)
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 668,942 um2
     - 2026-12-25-release-1.3.2-run.rst
   * - Release 1.3.2, clean ``make signoff``, and ``signoff run --release`` on its results
     - f5b8eb6
     - GDS, full sign-off, SIGNOFF PASS; release bars SIGNOFF PASS
     - +0.283 (``func150``)
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 668,942 um2
     - 2026-12-25-release-1.3.2-run.rst
