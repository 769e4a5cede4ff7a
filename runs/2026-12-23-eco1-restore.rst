ECO 1: moved nets given their frozen wiring back
================================================

This record follows "ECO 1: cones cut at proven frozen nets, and a narrower route" (same day),
whose release run of 8f51544 left level ``mfec_eco1`` open on one goal: 895 nets rerouted against
a target of 666. The target stays as set there; the ECO's wiring changed instead (commit 2a3da1f),
and a clean ``make signoff`` of a1fd607 followed (section "Release run").

Where the rerouted nets came from
---------------------------------

In the release run of 8f51544 the route replaced the 343 touched nets and 511 of the 1,280
untouched nets that it was free to move near the patch; the 41 removed cells' nets changed too.
The router routes every free net again, and a moved net is counted whether or not its old
wiring was in the way of the patch. For each moved net, the splice now compares its frozen wiring
with every shape that the result holds anew.

The splice (``eco/eco1/splice_def.py``)
----------------------------------------

- Each replaced net's wiring, before and after the route, becomes one region per layer: its wire
  and patch shapes, and its vias' pads and cuts (the technology LEF's vias, and the DEF's rule
  vias as cut arrays with their enclosures). The new cells' pins and obstructions come from the
  cell LEF at their DEF places and orientations.
- The spacing to keep comes from the technology LEF: on Metal1 to Metal4 the largest figure of
  each layer's first table row for any parallel run (0.18 um on Metal1, 0.21 um above), and the
  wide-metal figure (0.22 and 0.24 um) wherever either side has a part wider than the table's
  second width; on Via1 to Via3 the largest of the spacings and of the distance within which
  adjacent cuts count (0.311 um), so that no cut gains a neighbour. Overlap counts too.
- Every moved net is first taken as given back. A net whose frozen wiring comes within the
  spacing of a touched net's wiring, a new cell, or the new wiring of a moved net that is not given
  back, keeps its new wiring, which then stands in the way of the others; this repeats until no
  net changes. What remains given back keeps its spacing from everything new; its frozen wiring
  stood beside every other frozen wire in the 1.0.1 layout, and new wiring beside new wiring is
  as the router left it.
- A net given back keeps its statement of the patched DEF, which is the frozen wiring; the report
  lists it as ``restored:``.

A first version kept a clearance of 0.4 um on every layer and gave back only 13 of the 511 nets:
on Metal3 a wire on the next track stands 0.22 um away, so every neighbour of a new wire was
refused. A version that took nets one at a time against all other new wiring gave back 17, since
two moved nets often sit on each other's old tracks; starting from all given back resolves those
pairs.

On the route of the release run of 8f51544 (its DEFs, read in place), the splice gives back 369
of the 511 moved nets and keeps 142 replaced: 93 of them come within the spacing of a touched
net's new wiring, none of a new cell, and 49 only of moved nets that stay replaced. (The split was
counted by a script that is not committed.)

Planted cases (``eco/eco1/check_faults.sh``): a free net with one path moved by a track is now
given back (its frozen wiring is clear of everything new), and the same net with a 0.2 um square
of a touched net planted 0.2 um beyond the end of its frozen wire keeps its new wiring. With the
spacing test cut down to an overlap test, the second case gives the net back and misses (run by
hand on the planted DEF: 419 given back in place of 369, the planted net among them).
``make eco1-check-faults`` passed: 3 cut-point tests, 17 planted cases.

Development run
---------------

In the clone of the release run of 8f51544, with the new splice: ``make eco1`` redid the splice and
the stages after it (2 min 27 s; the repair round and the antenna repair found nothing to do), and
``signoff run signoff/mfec_eco1.toml`` (20 min 20 s) gave 30 checks passed, ``drc`` (1,216 s) and
``lvs`` among them, and ``goals`` failed only because the pending ``nets_rerouted`` row no longer
failed: cells added / removed / moved 214 / 41 / 0, **526 nets rerouted** (target at most 666),
slow setup +0.224 ns, hold +0.045 ns (fast). The pending row was removed (a1fd607).

Release run
-----------

``make signoff`` of commit a1fd607 in a fresh clone with an empty build folder started at
13:09:52 UTC and ended after 4,293 s (71 min 33 s) with exit status 0.

- Level ``mfec``: ``SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, slow setup +0.449 ns, hold +0.045 ns (fast). Scan shift (SCAN PASS), the reset
  simulations (XPROP PASS on the RTL, its proc form and the synthesized netlist), compliance rules
  1 to 4, the reserved-track DRC, the views and their check passed.
- The patch made 16 flops and 167 gates, removed 41 cells, and left 343 nets to route. Route:
  1,280 free nets; rounds of 526, 189 and 125 s left 89, 6 and 0 violations. The splice gave 369
  of the 511 moved nets their frozen wiring back and replaced 142, with the 343 touched nets (the
  same route and splice as in the development run). The repair round and both antenna repairs
  found nothing to do (the flow's slow setup +0.402 ns, hold +0.052 ns fast).
- ECO checks: reset simulation of the final netlist and of the patched RTL, its proc form and the
  resynthesized netlist (XPROP PASS in all four), scan shift through all eight chains (SCAN PASS;
  lengths 763 779 763 764 763 762 764 421), compliance (PASS), reserved-track DRC (PASS), views
  check on the layout's views and on the delivered 1.1 views (PASS on both), views compare (PASS:
  the layout's own abstract has 20 Metal5 obstruction shapes fewer than 1.0.1's and none more, the
  1.0.1 abstract covers it, the delivered abstract is the 1.0.1 file byte for byte, the pin tables
  are equal at 3,321 lines), [frozen] table (PASS: 41 removed, 0 moved, 16 added sinks, equal to
  the committed table), ``eco1-check-faults`` (3 cut-point tests OK; 17 planted cases PASS).
- ``SIGNOFF PASS mfec_eco1: 31 passed; not applicable: rebuilt, levels, faults``. ``goals``
  passed all ten items, ``drc`` took 1,196 s.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Target
     - 1.0.1 (``mfec``, this run)
     - 1.1 (``mfec_eco1``, this run)
   * - Cells added / removed / moved
     - at most 363 / 52 / 0
     -
     - 214 / 41 / 0
   * - Nets rerouted
     - at most 666
     -
     - 526 (895 in the release run of 8f51544)
   * - Setup, func, slow / typical / fast (ns)
     - >= 0
     - +0.449 / +2.428 / +2.835
     - +0.224 / +2.426 / +2.834
   * - Hold, func, slow / typical / fast (ns)
     - >= 0
     - +0.120 / +0.077 / +0.045
     - +0.120 / +0.077 / +0.045
   * - Setup / recovery / hold, shift, slow (ns)
     - >= 0
     - +4.060 / +0.876 / +0.291
     - +4.095 / +0.739 / +0.293
   * - ``reg_rdata`` output setup, slow / typical / fast (ns)
     - >= 0
     - +2.353 at slow
     - +2.333 / +2.829 / +3.100
   * - Port register skew, ``clk``, slow (ns)
     - at most 0.5
     - 0.107
     - 0.105
   * - Static IR drop, VDD
     - at most 3%
     - 0.16%
     - 0.16% (1.89 mV)
   * - Power, workload, typical (mW)
     -
     - 74.54
     - 74.66
   * - Cell area (um2)
     -
     - 661,781
     - 664,203
   * - Wire length (um)
     -
     - 2,392,894
     - 2,414,383

The worst slow setup path of 1.1 is the new counter's, ``msg_field[2]`` to
``u_csr.nak_duplicate[10]`` (+0.224 ns). The worst shift recovery path runs from ``rst_n`` to
``u_csr.counters[97]`` (+0.739 ns; 1.0.1: +0.876 ns to ``u_ctrl.acked[13]``).

In the same clone, after the run: ``signoff run --release`` of each level (``-j 7``, the two side
by side) gave ``SIGNOFF PASS mfec_eco1: 31 passed`` and ``SIGNOFF PASS mfec: 30 passed``, exit
status 0 each. ``signoff run signoff/mfec_eco1.toml --record --only slack,routing,power,placement``
wrote the ECO level's figures of this run to ``runs/signoff.csv`` (slow setup +0.224 ns, hold
+0.045 ns, power 74.66 mW, cell area 664,203 um2, wire length 2,414,383 um).

Both levels give ``SIGNOFF PASS``, and ``signoff/pending`` holds no row for either full run. It
still holds the ``tool:`` row of the ECO level's ``--early`` run on the synthesized netlist
(``exceptions`` on the unstitched ``scan_out`` ports), which CI runs; that row was tried again
with signoff 1.6d on 2026-12-23 and gave the same result. Release 1.1 is tagged v1.1 on
a1fd607.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone of cdabc17, which differs from a1fd607 in
records and docs only) passed in 489 s. The tags v1.0 (afde580) and v1.0.1 (0fc61f7), which the
records of those releases name, were not in this repository and were made again on those commits
with v1.1.
