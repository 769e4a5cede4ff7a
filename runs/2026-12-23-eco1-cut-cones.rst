ECO 1: cones cut at proven frozen nets, and a narrower route
============================================================

This record follows "Release 1.1: clean ``make signoff`` with the held-Metal5 route" (same day).
Until then the ECO copied the whole fan-in cone of each new and changed register from the
resynthesized netlist down to registers, ports and constants: 882 cells, with 338 frozen cells
removed, 2,585 nets rerouted against a target of 1,800, and a slow setup slack of +0.050 ns. Two
changes followed, each in its own commit, and a clean ``make signoff`` of commit 8f51544 (section
"Release run").

Cones that stop at frozen nets
------------------------------

The structural hash that the cone copy used to stop at an existing net matched a single frozen
net (``reset_n``): ABC maps the read multiplexer and the queue compare differently once the new
register is in the RTL, so hardly any gate of the new netlist has a twin of the same structure in
the frozen one. Most of them have a twin of the same function, which the layout already drives.

``eco/eco1/netlist_patch.py`` (commit c25d9dd) now:

- simulates both synthesized netlists on 4,096 random patterns, with each register output, macro
  output, port and constant given the same values in both, and keeps a signature of every frozen
  net that the flow did not remove (synthesis buffers are left out, since the frozen flow removes
  them and the layout has no such net; the buffer's input, with the same function, is a candidate
  of its own);
- walks each copied cone from the register input back, and at each gate output whose signature a
  frozen net shares, proves the pair with a SAT solver (python-sat, CaDiCaL): the two cones are
  encoded over the shared registers and ports, one clause for each row of each cell's truth table
  from the kit's Liberty functions, and the pair is taken only when their difference is
  unsatisfiable. A proven net ends the cone there; up to four candidates are tried a net;
- writes such a net as a reference to its frozen driver cell and pin, which ``patch.tcl`` finds
  in the routed database (by the net's name where the flow replaced the cell), and joins the
  nearest copy behind the frozen net's buffers as it does for register outputs.

.. list-table::
   :header-rows: 1

   * - Item
     - Whole cones
     - Cones cut at proven nets
   * - New registers (``u_csr.nak_duplicate[15:0]``)
     - 16
     - 16
   * - Changed registers (``reg_rdata[15:0]``, D input)
     - 16
     - 16
   * - Cone cells copied
     - 882
     - 167 (29 nand2, 26 a22oi, 20 nor2, 17 nand3, 16 inv, 12 o21ai, 9 nand4, 9 buffers and
       others)
   * - Cone nets
     - 882
     - 167
   * - Frozen nets the cones read
     - 400 register outputs and ``reset_n``
     - 59 register outputs and 49 proven nets (``reset_n`` among them)
   * - Frozen cells that feed only the changed inputs
     - 334
     - 42
   * - SAT proofs
     - (none)
     - 121: 53 cone nets proven equal to 49 frozen nets, 68 candidates refuted

The 68 refuted candidates are pairs whose 4,096 patterns agreed but whose functions differ: each of
them was 0, or 1, in every pattern, a wide condition that random values almost never meet (a
harness that counted each proof's signature showed it; it is not committed). The proof is what
keeps them out.
``eco/eco1/test_netlist_patch.py`` plants three cases on small netlists (an equal pair of other
structure, an unequal pair, and a 16-input AND against a constant 0, whose signatures agree): the
first is taken, the other two are refused. With the proof replaced by ``return True`` two of the
three cases fail. It runs in ``make eco1-check-faults``. Sign-off's ``equiv`` against the
resynthesized netlist passed on the resulting layout (working-tree run below, and the release
run).

The patch then made 16 flops and 167 gates, no tie cell, reconnected the 16 ``reg_rdata`` inputs,
removed 41 dead cells (the 42 of the difference less ``_22629_``, a synthesis buffer that the
frozen flow had already removed), added 28 fanout buffers and one setup buffer on placement
parasitics, and left 341 nets to route. The scan
chains came out as before: 16 flops in chain 1 after ``u_csr.scratch[0]``, lengths 763 779 763 764
763 762 764 421 (1.0.1: 763 763 763 764 763 763 763 421).

Targets set again
-----------------

The targets of ``signoff/mfec_eco1.toml`` were set from this difference before its first layout
run, with each count that the first targets had left out:

.. list-table::
   :header-rows: 1

   * - Figure
     - First targets (whole cones)
     - Targets now (cut cones)
   * - cells_added
     - 1.25 x (882 + 16) = 1,125
     - 1.25 x (167 + 16 + 108) = 363: cone cells, flops, and one fanout buffer for each frozen
       net that gains loads
   * - cells_removed
     - 1.25 x 334 = 420
     - 1.25 x 42 = 52
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 2 x (882 + 16) = 1,800
     - 2 x (167 + 16 + 108 + 42) = 666: the cone and flop nets, the frozen nets that gain loads and
       the cells that die, and as much again for the scan chain and the nets that the router moves

The new formula for nets, applied to the whole cones, would have given 2 x (882 + 16 + 401 + 334) =
3,266, which every earlier run met. It is written here so that the change of formula is not read
as a tightening alone.

Route: where untouched nets may move
------------------------------------

The route holds every untouched net as fixed shapes except those that pass near the patch, which
it routes again below Metal5. The first run with the cut cones let nets move within 5 um of a new
cell or 2 um of any pin of a touched net. The splice report and the two DEFs were read for the
moved nets: of 670, 504 changed nowhere within 5 um of a new cell. They lay by frozen pins of
touched nets whose connection the patch had not changed, around which the router routed every
free net again and moved about a third of them.

``patch.tcl`` now lists the pins that it connected (``eco1_changed_pins.txt``: the new cells'
pins, and frozen pins that were on another net or on none, such as the ``reg_rdata`` inputs and
the loads that fanout buffers took over), and ``route.tcl`` frees nets around those and the new
cells only (commit dff8fb2).

.. list-table::
   :header-rows: 1

   * - Route (same placed patch, working tree)
     - Free nets
     - Rounds (violations after each)
     - Untouched nets moved
     - nets_rerouted (sign-off)
   * - New cells + 5 um, every pin of the touched nets + 2 um
     - 1,875
     - 110, 11, 0
     - 670
     - 1,052
   * - New cells + 2 um, every pin + 2 um
     - 1,707
     - 116, 13, 1, 0
     - 681
     - not run
   * - New cells + 5 um, connected pins + 2 um (committed)
     - 1,255
     - 70, 5, 0 (1,785 violations at the first iteration, 72 after twelve)
     - 473
     - 855

The router's pin access does not see the held shapes, so with fewer free nets its first
iterations start from many more shorts, which later iterations and the next round clear.

Working-tree sign-off
---------------------

``make signoff-eco1`` in the main working tree at the content of c25d9dd (the first route above)
ran every ECO check and the command:

- Own checks: reset simulation of the final netlist (XPROP PASS), scan shift through all eight
  chains (SCAN PASS), compliance rules 1 to 4 (PASS), reserved-track DRC (PASS), views check on the
  layout's views and on the delivered 1.1 views (PASS), views compare (PASS), [frozen] table
  (PASS, 41 removed, 0 moved, 16 sinks), ``eco1-check-faults`` (the cut-point test: 3 tests, OK;
  the 16 planted cases: PASS).
- ``SIGNOFF FAIL mfec_eco1``: 29 passed, ``goals`` open on the pending ``nets_rerouted`` (1,052
  against 666), and ``record`` failed on setup slack (+0.297 ns against the recorded +0.037).
  ``equiv``, ``frozen``, ``grid``, ``ir``, ``drc`` (1,204 s), ``lvs`` and the rest passed.

The figures of the committed route come from ``signoff run --only frozen,goals,slack`` and
``--record --only slack,routing,power,placement`` on a working-tree build of dff8fb2's ECO: cells
added 212, removed 41, moved 0, nets rerouted 855, slow setup +0.262 ns on the counter's own carry
(``u_csr.nak_duplicate[1]`` to ``[10]``; the 16 flops sit among the sinks of seven clock leaves
up to a few hundred um apart), hold +0.116 / +0.074 / +0.044 ns, power 74.62 mW, cell area
664,183 um2. The recorded figures are committed in 8f51544.

Release run
-----------

``make signoff`` of commit 8f51544 in a fresh clone with an empty build folder started at
10:43:37 UTC and ended after 3,999 s (66 min 39 s) with exit status 0. The ECO's rule runs every
ECO check and the command and fails at the end if any failed; none did.

- Level ``mfec``: ``SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, slow setup +0.449 ns, hold +0.045 ns (fast). Scan shift (SCAN PASS), the reset
  simulations (XPROP PASS on the RTL, its proc form and the synthesized netlist), compliance rules
  1 to 4, the reserved-track DRC, the views and their check passed.
- The frozen database of this run had 119,395 cells before the patch, fillers included, and the
  working tree's (built on 2026-12-22) 119,408; the cause of the difference was not looked into.
  The patch made 16 flops and 167 gates, removed the same 41 cells, added 28 fanout buffers and
  three setup buffers on placement parasitics, and left 343 nets to route; chain lengths
  763 779 763 764 763 762 764 421.
- Route: 1,280 free nets; round 1 left 89 violations naming 72 held nets, round 2 six, round 3
  none (490, 182 and 119 s). The splice replaced the 343 touched nets and 511 moved free nets and
  kept 847 free and 33,928 held nets. The repair round found nothing to do (the flow's slow setup
  +0.403 ns, hold +0.052 ns fast).
- ECO checks: reset simulation of the final netlist and of the patched RTL, its proc form and the
  resynthesized netlist (XPROP PASS in all four), scan shift through all eight chains (SCAN PASS),
  compliance (PASS), reserved-track DRC (PASS), views check on the layout's views and on the
  delivered 1.1 views (PASS on both), views compare (PASS: the layout's own abstract has 23
  Metal5 shapes fewer than 1.0.1's and none more, the 1.0.1 abstract covers it, the delivered
  abstract is the 1.0.1 file byte for byte, the pin tables are equal at 3,321 lines), [frozen]
  table (PASS: the committed table equals this build's), ``eco1-check-faults`` (the cut-point test:
  3 tests, OK; the 16 planted cases of the comparison, table and splice checks: PASS).
- ``SIGNOFF OPEN mfec_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt,
  levels, faults``. ``goals`` is open only on the pending row::

      fail nets_rerouted: 895 (at most 666)

  ``equiv``, ``frozen``, ``grid``, ``ir``, ``drc`` (1,171 s), ``lvs`` and ``record`` passed.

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
     - **895** (pending)
   * - Setup, func, slow / typical / fast (ns)
     - >= 0
     - +0.449 / +2.428 / +2.835
     - +0.226 / +2.427 / +2.834
   * - Hold, func, slow / typical / fast (ns)
     - >= 0
     - +0.120 / +0.077 / +0.045
     - +0.120 / +0.077 / +0.045
   * - Setup / recovery / hold, shift, slow (ns)
     - >= 0
     - as in the record of 14ac7e2
     - +4.095 / +0.770 / +0.293
   * - ``reg_rdata`` output setup, slow / typical / fast (ns)
     - >= 0
     - as in the record of 14ac7e2
     - +2.335 / +2.830 / +3.101
   * - Port register skew, ``clk``, slow (ns)
     - at most 0.5
     - 0.107
     - 0.106
   * - Static IR drop, VDD
     - at most 3%
     - 0.16%
     - 0.16% (1.89 mV)
   * - Power, workload, typical (mW)
     -
     - 74.54
     - 74.65
   * - Cell area (um2)
     -
     - 661,781
     - 664,208
   * - Wire length (um)
     -
     - 2,392,900
     - 2,414,542

The worst slow setup paths of 1.1 start at ``msg_field[2]``: to ``u_csr.nak_duplicate[10]``
(+0.226 ns, the new counter's carry behind the NAK event) and to ``u_ctrl.queue_slot[2][1]``
(+0.251 ns). The second is a frozen path, +0.449 ns or more in 1.0.1: the patch's loads on the
proven nets of the queue compare slowed it.

Against the ECO before these changes (resumed run of 26b1194 and dd7c015): 214 cells added in
place of 1,024, 41 removed in place of 338, 895 nets rerouted in place of 2,585, slow setup
+0.226 ns in place of +0.050 ns, cell area 664,208 um2 in place of 668,770 um2.

Release 1.1 is not signed off: ``nets_rerouted`` misses its target, which stays as set, so the
verdict is ``SIGNOFF OPEN`` and not ``SIGNOFF PASS``.

A clean ``make signoff`` of ea3f20c (the ECO before these changes) had started at 08:55 UTC in
another fresh clone. It gave ``SIGNOFF PASS mfec`` (30 passed) with compliance and the
reserved-track DRC passing, and was stopped by hand in its ECO route once the changes above had
replaced that ECO; its ECO gave no result.
