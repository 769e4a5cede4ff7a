Functional ECO 1: NAK_DUPLICATE
===============================

Register 0x0D, NAK_DUPLICATE, was added to the signed-off layout of release 1.0.1 as a functional
ECO. The frozen sources and flow are unchanged. ``eco/eco1/`` holds the RTL, model and bench
patches, the ECO's scripts and its make rules, and level ``mfec_eco1`` is signed off by
``signoff/mfec_eco1.toml``. Every figure here comes from one pass of the ECO stages at commit
cf2ec87 on the frozen database that this machine built from commit 0fc61f7's sources (the
detailed placement that mirrors 15,419 cells), and from the sign-off run on its result. No clean
``make signoff`` of both levels had run yet. The record "Release 1.1: ECO revision and clean
``make signoff``" (2026-12-23) follows it, with the changes since and the figures of a clean run.

RTL change
----------

The first version of the patch raised the counter array in ``csr`` from nine to ten entries. Its
synthesis renamed every counter flop, because the flattened array puts entry 0 at the top bits,
so ``u_csr.counters[0]`` of 1.0.1 (ESC_WORDS bit 0) became NAK_DUPLICATE bit 0. Register names
are how the ECO matches the two netlists, so the counter became a register of its own,
``u_csr.nak_duplicate``, with its own write decode and read case. The event is
``is_nak && in_window && queued`` in ``replay_ctrl``, the same terms that make such a NAK a drop.

Netlist difference
------------------

``eco/eco1/netlist_patch.py`` compares the frozen and the new synthesized netlists by structural
hash. A register is new when the frozen netlist lacks it, and changed when an input's cone differs
and reads a new register. 2,025 register inputs of the new netlist are mapped differently by ABC
and read no new register; they stay as they are in the layout, and ``equiv`` against the new
netlist is what shows that they did not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - New registers (``u_csr.nak_duplicate[15:0]``)
     - 16
   * - Changed registers (``reg_rdata[15:0]``, D input)
     - 16
   * - Cone cells copied from the new netlist
     - 882 (163 nand2, 113 inv, 83 a22oi, 82 nor2, 59 xnor2, 58 nand3, 52 a21oi, 49 buf_1 and others)
   * - Cone nets
     - 882
   * - Frozen nets that the cones read
     - 400 register outputs and ``reset_n``
   * - Frozen cells that feed only the changed inputs, in the synthesized netlist
     - 334

A SAT-based comparison was tried first (Yosys ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct`` on the two netlists with the SRAMs as sampled stand-ins). It took 23 minutes and
left 228 points unproven, most of them registers whose logic had not changed, so it could not
pick the changed registers and was dropped.

Patch on the routed database
----------------------------

``eco/eco1/patch.tcl`` reads the frozen ``6_final.odb`` and:

- makes the cone cells and the 16 flops as scan flops (``sg13g2_sdfrbpq_1``), and joins each
  cone input to the frozen signal's copy (the net or one behind its buffers) nearest to it,
- hangs each new flop on the nearest leaf net of the register file's clock tree that has fewer
  than 8 sinks, and places it among that leaf's other sinks,
- reconnects the 16 ``reg_rdata`` flops and sweeps the cells that no longer drive a load: 338
  cells, 27 of them buffers that the frozen flow had added (``eco/eco1`` report
  ``eco1_removed.txt``),
- places the new cells with every frozen cell LOCKED, with the padding rule for cells of five or
  more signal pins,
- repairs fanout, slew and capacitance on placement parasitics (118 buffers on 97 frozen nets that
  the cones load), then setup with the frozen cells held (10 cells resized, 1 buffer),
- joins the 16 flops to chain 1 after ``u_csr.scratch[0]``, and routes the 1,484 touched nets.

Scan chain lengths, before and after:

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
     - 763
     - 763
     - 421

The flops went on seven leaves (``clknet_leaf_29``, ``31``, ``328``, ``329``, ``331``, ``332`` and
``370``). The leaves nearest the new logic already drive 8 sinks, the library's fanout limit.

The frozen flow's extraction (``eco_extract.tcl``) and final stage (``final.tcl``) then ran
unchanged, with ``eco/eco1/repair.tcl`` in place of ``eco.tcl`` between them and
``eco/eco1/antenna.tcl`` after each routing session.

What failed on the way
----------------------

- **Register names.** The ten-entry counter array renamed every counter flop (above).
- **Recursive make.** The first ECO synthesis rule called ``make synth`` with the ECO's folder, and
  that make read the ECO rule for the same file again. It forked until it was killed. The ECO
  rules now stand only in a make whose folder is the frozen one.
- **Antenna repair.** ``repair_antennas`` crashed the router (signal 11 in
  ``GlobalRouter::addDirtyNet``) in the patch's routing session and again in the frozen
  ``eco.tcl`` on the patched database, each time after it had inserted its diodes. In a session of
  its own (``antenna.tcl``) it mended the one violation left by each routing step.
- **Parasitics of new nets.** The first patch placed the new flops where their logic pulled them
  and joined them to leaves up to 567 um away, and left fanout to the repair stage. That stage
  repairs on the extracted SPEF, which has no parasitics for the nets that it makes, so its fanout
  buffers (``sg13g2_buf_1`` on 0.14 to 0.21 pF) looked free. After routing, the flow's slow setup
  slack was -0.056 ns, and a second repair round made it -0.513 ns. With the flops among their
  leaves' sinks and fanout repaired on placement parasitics before routing, the flow's slack after
  routing was -0.106 ns, +0.321 ns after one repair round and +0.190 ns once routed again. A
  second round on that result gave -0.597 ns (``u_ctrl.queue_slot[2][0]`` through two fanout
  buffers and the copied ``queued`` compare to ``u_csr.nak_duplicate[10]``), so the ECO keeps one
  round.

Targets of the ECO
------------------

The targets were set from the synthesized difference before the sign-off run, as bounds on the
``frozen`` figures: cells added at most 1.25 x (882 + 16), cells removed at most 1.25 x 334, no
frozen cell moved, and nets rerouted at most 2 x (882 + 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Verdict
   * - cells_added
     - at most 1,125
     - 1,022 (the patch made 882 + 16 + 118 + 1, and the repair and antenna stages the rest)
     - pass
   * - cells_removed
     - at most 420
     - 338
     - pass
   * - cells_moved
     - 0
     - 1 (``_35169_``, sized up by the repair after routing and moved one row)
     - miss, pending
   * - cells_resized
     - (not bounded)
     - 3
     -
   * - nets_rerouted
     - at most 1,800
     - 2,138
     - miss, pending

The net target counted the cone nets and the flops only. The 401 frozen nets that the cones
load, the 97 nets buffered for fanout and the neighbours that the router moves were left out, so
the bound was too tight; it stays as set, and the miss is listed. The [frozen] table itself
(``signoff/mfec_eco1.frozen.toml``, written by ``eco/eco1/frozen_table.py`` from the two DEFs)
lists the 338 removed cells, the moved one and the 16 new clock sinks, and ``frozen`` passes with
ports, pins, pin order, outline, placement and clock tree kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0.1 (release run)
     - 1.1 (ECO run)
   * - Setup, func, slow / typical / fast (ns)
     - +0.449 / +2.428 / +2.835
     - +0.118 / +2.425 / +2.833
   * - Hold, func, slow / typical / fast (ns)
     - +0.120 / +0.077 / +0.045
     - +0.116 / +0.074 / +0.044
   * - Setup / hold, shift, slow (ns)
     - +0.876 / +0.291
     - +4.075 / +0.298
   * - ``reg_rdata`` output setup, slow (ns)
     - (not recorded)
     - +2.478 (``reg_rdata[5]``)
   * - Port skew, ``clk``, slow (ns)
     - 0.107
     - 0.102
   * - Power, workload, typical (mW)
     - 74.5
     - 74.65
   * - Static IR drop, VDD
     - 0.16% (1.89 mV)
     - 0.16% (1.88 mV)
   * - Cell area (um2)
     - 661,781
     - 668,677
   * - DRC markers
     - 0
     - 0

The worst setup path of 1.1 is ``msg_field[5]`` to ``u_ctrl.slot_high[15][0]``, a frozen path
whose start register now also drives the copied ``in_window`` and ``queued`` logic. The shift-mode
setup path of 1.1 is ``rst_n`` to ``u_messages.u_clk_status.first``. The 1.0.1 figure for the ``reg_rdata`` port was not
kept in its record, so that row has no before value.

Sign-off of level ``mfec_eco1`` (``build/signoff/mfec_eco1``, 25 min, 22 of them DRC)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 339 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        8 of 10 items passed
            fail cells_moved: 1 (at most 0)
            fail nets_rerouted: 2138 (at most 1800)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mfec_eco1: run once with --record, and commit it
    SIGNOFF FAIL mfec_eco1 (not signed off): 29 passed; failed: goals, record

The two goal misses now stand in ``signoff/pending``. A ``--record`` run of the groups other than
the decks then wrote the level's rows of ``runs/signoff.csv``. The bench, coverage (100% lines,
97.8% branches) and mutants (29 of 30, 20 of 20; survivor 26 as in 1.0.1) passed on the patched
RTL, equivalence against the resynthesized netlist passed, and LVS passed.

Own checks on the ECO database
------------------------------

Run on the ECO's database through the frozen make targets with the ECO's folder
(``make eco1-checks`` does the same):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Compliance rules 1 to 4
     - PASS, no violation
   * - Reserved-track DRC
     - PASS
   * - Scan shift through all eight chains, chain 1 with the 16 new flops
     - SCAN PASS
   * - Reset simulation, patched RTL, proc form and resynthesized netlist
     - XPROP PASS
   * - Reset simulation, ECO's final netlist
     - **FAIL**: ``scan_out[0]`` unknown after reset. Chain 0 ends on ``u_ctrl.queue_slot[2][0]``,
       which has no reset, and the RTL ties ``scan_out`` low. The ECO did not touch chain 0, and
       the frozen netlist was not simulated this way. Listed.
   * - Views of 1.1 and their check
     - views check: PASS (1,872 and 1,892 figures a corner, none optimistic, within 0.01 ps)
   * - Pin table against 1.0.1
     - equal, 473 pins (3,321 lines)
   * - Abstract against 1.0.1
     - **FAIL**: three Metal5 shapes differ (one wire added at y = 13.34 um, two gone at
       y = 25.52 and 854.18 um), since the ECO routed on Metal2 to Metal5. Listed. Routing the
       ECO's nets on Metal2 to Metal4 should keep the abstract as it was.

``eco/eco1/compare_views.py`` compares the abstracts line by line without comments, and the
pin tables without their generated first line. It was seen to fail on the real difference above.
``make eco1-frozen-table`` was seen to fail with one name deleted from the committed table and to
pass on the table as committed. Besides the three shapes it reports polygons that
only changed order in the file.

CI
--

``.ci/run`` on a clean clone of d80f343, with an empty ``HOME``, passed in 585 s. It now adds the
ECO's model tests and unit benches, its resynthesis, the ECO level's lock, design, bench, coverage
and mutants, and its ``--early`` run on the resynthesized netlist, which ends SIGNOFF PARTIAL with
``exceptions`` open on the ``tool:`` row.

Not done
--------

- No clean ``make signoff`` of both levels has run; the figures above come from the stages run one
  by one on this machine's build.
- No whole sign-off run of ``mfec_eco1`` has been made since the pending rows and the record rows
  were added. A run of ``frozen``, ``goals`` and ``record`` alone shows both goal misses as open.
- The ECO's ``--early`` run in CI fails ``exceptions`` on the synthesized netlist (the
  ``scan_out`` false path matches nothing while the chains are unstitched); it stands in
  ``signoff/pending`` as a ``tool:`` row, and the whole run's ``exceptions`` on the routed ECO
  database passes.
