Release 1.1: ECO revision and clean ``make signoff``
===================================================

This record follows "Functional ECO 1: NAK_DUPLICATE" (2026-12-22), which gives the RTL change,
the netlist difference and the first pass of the ECO stages. It gives what changed in the ECO's
scripts since, what failed on the way, and the figures of a clean ``make signoff`` of both levels
at commit 14ac7e2, run in a fresh clone with an empty build folder on this machine. That run
took 74 min 33 s (4,473 s): the frozen flow to GDS in 21 min, then both levels in parallel, with
each level's DRC deck taking about 25 min. Release 1.1 is **not signed off**: the run gave
``SIGNOFF PASS mfec`` (30 passed) and ``SIGNOFF OPEN mfec_eco1`` (30 passed, ``goals`` open on
the pending ``nets_rerouted`` row), and the abstract comparison, one of the ECO's own checks,
fails, so ``make signoff`` exits with an error. No tag v1.1 was made.

Changes to the ECO since the first pass
---------------------------------------

- **Scan chain ends.** The first pass's reset simulation of the final netlist failed on
  ``scan_out[0]``. A version of the reset bench that reports every unknown output in place of
  stopping at the first (run by hand on this machine's 1.0.1 build, not committed) showed
  ``scan_out[0]``, ``scan_out[6]`` and ``scan_out[7]`` unknown after reset in the **1.0.1** final
  netlist as well: chains 0, 6 and 7 end on registers without reset (``u_ctrl.queue_slot[2][0]``,
  ``u_ring.bank_data[2][48]``, ``u_messages.entries[5][31]``). The RTL ties ``scan_out`` low, so
  in functional mode the stitched netlist drives an unknown where the RTL drives 0. The patch now
  ends each chain whose last register has no reset on the register with a reset, not in a
  synchronizer, that lies nearest to the old last one: from its own chain, or from another chain
  of its clock where it has none (chain 6 holds only the SRAM data registers). Chain 5 ended on
  ``u_messages.both_reset_clk_n``, which has no reset pin but is known after reset, and the rule
  moved its end too. The moved register's neighbours join up and the scan output's buffer takes
  its output; the chain report is rewritten and the scan shift simulation runs on it.
- **Order of the patch.** Scan stitching now comes before the repair on placement parasitics, so
  that the rewired chain nets are repaired with the rest.
- **Setup margin on placement.** The repair on placement parasitics works to 0.75 ns in place of
  0.35 ns. See the crash below: with it the repair round after routing has nothing to do.
- **Frozen cells held in the repair round.** ``repair.tcl`` sets every frozen cell dont_touch
  around its setup repair (``eco1_frozen_cells.txt``, written by the patch), so that no frozen
  cell is resized and moved; in the first pass ``_35169_`` was.
- **Comparison of the views.** ``compare_views.py`` compares the abstract as sets of statements
  per pin and per obstruction layer, since the writer's order of shapes carries no meaning, and
  reports by geometry whether the 1.0.1 abstract covers the 1.1 one. It passes only on equality.
  ``eco/eco1/check_faults.sh`` (``make eco1-check-faults``, run by ``make signoff``) plants seven
  cases in the comparison and two in the [frozen] table check; all nine gave their planted
  verdict (below).
- **make signoff.** The flow runs to its GDS first, then both levels in parallel. Every ECO check,
  their planted faults and the ECO's sign-off run before the target fails.

What failed on the way
----------------------

- **Metal2 to Metal4 for the ECO's nets.** The first pass routed on Metal2 to Metal5 and changed
  the abstract's Metal5 shapes. A signal range of Metal2 to Metal4 for the global router did not
  keep the nets off Metal5: with the clock range on the trunk layers, its top layer was Metal5,
  where it put 225 new nets, and the detailed router, whose range must hold every guided net's
  layers (DRT-0155), also used Metal5 and once TopMetal1. Holding both routers to Metal2 to
  Metal4, with the 1,236 untouched nets whose guides reach above Metal4 kept as routed, first
  overflowed global routing 123 times on Metal3, the only horizontal layer left (GRT-0116); with
  Metal3's adjustment at 0.15 for these nets it routed globally without overflow, and the
  detailed router then kept six Metal2 shorts for eleven iterations. That run was stopped and the
  change dropped. The signal range stays at Metal2 to Metal4, which the scripts now say does not
  keep Metal5 as it was.
- **Repair after routing crashed.** With the chain ends and the 0.35 ns margin on placement, the
  flow's slow setup slack after routing was +0.027 ns (the new counter's carry path,
  ``u_csr.nak_duplicate[2]`` to ``[10]``). The repair round's first cell swap in
  ``repair_timing -setup`` then stopped the tool with signal 11 in
  ``GlobalRouter::addDirtyNet``, with and without the frozen cells held and with
  ``repair_design`` left out. Swapping the same cells by hand, in a session set up the same way,
  did not crash. ``estimate_parasitics -placement`` ahead of the SPEF stopped ``repair_design``
  with EST-0104, and ``global_route -start_incremental`` around the repair stopped it with
  RSZ-0074. With the margin of 0.75 ns on placement, the flow's slack after routing was +0.484 ns
  on this machine's earlier build and +0.392 ns in the release run, and the round changed
  nothing.
- **make -j 2 signoff** from a clean tree stopped at once: the views need the final SPEF, which
  only the final stage's rule writes, and the scan simulation takes whichever netlist exists when
  it starts. Hence the flow first.
- **First clean run** (commit 4e11206, 50 min): ``SIGNOFF PASS mfec`` (30 passed), compliance and
  reserved-track DRC passed, and the make stopped at the abstract comparison, so the ECO's own
  sign-off did not run in it. ``make signoff`` now runs all the ECO's checks before it fails.

The netlist difference
----------------------

As in the first pass: 16 new registers (``u_csr.nak_duplicate[15:0]``), 16 changed registers
(``reg_rdata[15:0]``, D input), 882 cone cells copied from the resynthesized netlist, and 338
frozen cells removed as dead logic (the old read path of bits 15 to 0, 27 of them repair buffers
of the frozen flow).

Scan chain lengths (release run):

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 (``bc_clk``)
   * - 1.0.1
     - 763
     - 763
     - 763
     - 764
     - 763
     - 763
     - 763
     - 421
   * - 1.1
     - 763
     - 779
     - 763
     - 764
     - 763
     - 762
     - 764
     - 421

Chain 0 now ends on ``u_ring.read_select[0]`` (93.7 um from the old end), chain 5 on
``phy_data[94]`` (18.5 um), chain 6 on ``u_messages.backlog_end[1]`` taken from chain 5
(658.9 um) and chain 7 on ``u_parser.byte_data[0]`` (54.6 um). The 16 new flops join chain 1
after ``u_csr.scratch[0]``.

Targets of the ECO
------------------

Set before the first sign-off run from the synthesized difference (first record) and unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release run
     - Verdict
   * - cells_added
     - at most 1,125
     - 1,024
     - pass
   * - cells_removed
     - at most 420
     - 338
     - pass
   * - cells_moved
     - 0
     - 0
     - pass
   * - nets_rerouted
     - at most 1,800
     - 2,161
     - miss, pending

The net target counted the cone nets and the flops only. The frozen nets that the cones load
(401), the frozen nets buffered for fanout, the nets of the four chains whose end changed and the
neighbours that the router moves were left out. The target stays as set, and the miss is listed.

Before and after
----------------

Both columns from this run (``build/signoff/mfec`` and ``build/signoff/mfec_eco1``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0.1 (``mfec``)
     - 1.1 (``mfec_eco1``)
   * - Setup, func, slow / typical / fast (ns)
     - +0.449 / +2.428 / +2.835
     - +0.242 / +2.423 / +2.832
   * - Hold, func, slow / typical / fast (ns)
     - +0.120 / +0.077 / +0.045
     - +0.120 / +0.077 / +0.045
   * - Setup / hold, shift, slow (ns)
     - +4.060 / +0.291
     - +4.089 / +0.298
   * - Recovery, shift, slow (ns): ``rst_n`` under its max delay to a reset pin
     - +0.876 (``u_ctrl.acked[13]``)
     - +0.740 (``u_csr.counters[103]``)
   * - ``reg_rdata`` output setup, slow / typical / fast (ns)
     - +2.353 / +2.840 / +3.106
     - +2.253 / +2.784 / +3.075
   * - Port register skew, ``clk``, slow (ns)
     - 0.107
     - 0.111
   * - Power, workload, typical (mW)
     - 74.54
     - 74.69
   * - Static IR drop, VDD
     - 0.157% (1.89 mV)
     - 0.158% (1.89 mV)
   * - Cell area (um2), placed cells
     - 661,781, 34,947
     - 668,762, 35,633
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The worst slow setup path of 1.1 is ``msg_field[3]`` to ``u_csr.nak_duplicate[10]``, through the
copied ``queued`` compare and the new counter's carry; that of 1.0.1 is ``msg_field[2]`` to
``u_ctrl.queue_slot[2][1]``. Both columns are this run's. The README's 1.0.1 table gave +0.876 ns
as shift setup: that is the recovery item above, the worst path of the shift-mode setup report,
and the first ECO record compared 1.1's shift setup (+4.075 ns) with it. The README row now says
recovery. The fast-corner hold path,
``u_ring.bank_data[2][10]`` into an SRAM, is the same in both.

Sign-off of level ``mfec_eco1``
-------------------------------

::

    SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 338 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  lvs          10 of 10 items passed
    OPEN  goals        9 of 10 items passed
            fail nets_rerouted: 2161 (at most 1800) [open: ...]
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN mfec_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

``record`` passes against the rows written by a ``--record`` run (all groups but the decks) on
the first clean run's build, committed in 14ac7e2. Bench (sixteen items), coverage, mutants (the
same survivor 26 as 1.0.1), gatesim, equivalence against the resynthesized netlist and ``rtl``
pass on the patched sources.

Own checks on the ECO database
------------------------------

From the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Compliance rules 1 to 4
     - PASS, no violation
   * - Reserved-track DRC
     - PASS
   * - Scan shift through all eight chains (lengths above)
     - SCAN PASS
   * - Reset simulation: patched RTL, its proc form, the resynthesized netlist and the ECO's
       final netlist
     - XPROP PASS in all four; every output, ``scan_out`` included, known after reset
   * - Views of 1.1 and their check
     - views check: PASS
   * - Pin table against 1.0.1
     - equal, 473 pins (3,321 lines)
   * - [frozen] table against this build
     - PASS (338 removed, 0 moved, 16 added sinks)
   * - Abstract against 1.0.1
     - **FAIL**. Metal5: 453 statements added and 30 removed; TopMetal1: one wire added
       (962.98 to 964.62 um in x, 211.28 to 251.56 um in y) with two TopVia1 cuts. By geometry
       the 1.1 obstruction goes beyond 1.0.1's by 2,458 um2 on Metal5 and 66 um2 on TopMetal1.
       Listed in ``signoff/pending``.
   * - Planted faults in the comparison and the table check (``make eco1-check-faults``)
     - PASS, 9 cases: the views against themselves and with the obstruction shapes reversed
       pass; a Metal5 shape 0.2 um longer, a Metal5 shape left out, a pin moved by one track, two
       pin-table rows swapped and an abstract without a macro fail with the expected lines; the
       table writer fails on a DEF without cells, and the table check on a committed table that
       lacks one name.

The 1.1 layout picture of this run is ``2026-12-23-release-1.1-layout.png`` in this folder,
written by ``flow/scripts/layout_image.py``.

CI
--

``.ci/run`` on a clean clone of 14ac7e2 with an empty ``HOME`` passed in 544 s. Its
``--early`` run of the ECO level ends ``SIGNOFF PARTIAL`` with ``exceptions`` open on the
``tool:`` row.

Open
----

- ``nets_rerouted`` misses its target (``signoff/pending``).
- The abstract of 1.1 is not equal to that of 1.0.1, and the 1.0.1 abstract does not cover it
  (``signoff/pending``, row ``eco1-compare``). The ECO removes the old read path, two of whose
  nets had Metal5 wires, and routes again 17 frozen nets that had Metal5 wires, so an equal
  abstract is out of reach while the abstract draws Metal5 wire by wire and the dead logic goes;
  the ECO's own nets take Metal5 and one TopMetal1 wire too. The abstract was to stay equal; it
  does not, and the integration notes say that the chip must take the 1.1 abstract.
- The ECO's ``--early`` run fails ``exceptions`` on the unstitched synthesized netlist; the
  ``tool:`` row stands and was tried again with signoff 1.6d, with the same result.
- The 1.0.1 final netlist (frozen) drives ``scan_out[0]``, ``[6]`` and ``[7]`` unknown after reset
  in functional mode; the frozen design is not changed, and 1.1 fixes it.
- The repair round after routing cannot change a cell on this database without crashing the
  tool; it has margin to spare only because the patch repairs to 0.75 ns on placement.
