ECO 1: routing that leaves Metal5 and TopMetal1 as they were
=============================================================

The release run of 14ac7e2 left release 1.1 open on two items: the abstract of the ECO's layout
differed from 1.0.1's on Metal5 (453 shapes added, 30 gone) and TopMetal1 (one wire), and 2,161
nets were rerouted against a goal of 1,800. Both came from the ECO's detailed route, which ran
in the database's own session: it put touched nets on Metal5 and TopMetal1, and it moved about
650 untouched neighbours. This record gives the route that replaced it and what was tried on the
way. Figures come from the main working tree at the commits named, on the frozen database that
this machine built (the same build as in the record of the release run), unless a run says
otherwise.

What the abstract needs
-----------------------

The hand-off abstract covers Metal1 to Metal4 except at the pins and draws Metal5 and TopMetal1
shape by shape (doc/integration.rst, section Hand-off views). A layout whose Metal5 and TopMetal1
shapes are all among 1.0.1's is covered by the 1.0.1 abstract, which the chip's floorplan uses.
Shapes can only stay or go: the removed read path had Metal5 wires on two nets, and a touched net
that had Metal5 wires is routed again below Metal5. So the ECO's routing must add nothing on
Via4 and above, and the delivered abstract of 1.1 is 1.0.1's, shown to cover the 1.1 layout
(``eco/eco1/compare_views.py``).

The route
---------

The patch stage (``patch.tcl``) now stops before routing and writes the placed patch as a
database and a DEF, the 1,502 touched nets and the 1,024 new cells. Then:

- ``guides.tcl`` routes the touched nets globally on Metal2 to Metal4 in the placed database,
  where every other net keeps the guides of the frozen route and is counted, and writes every
  net's guides.
- ``route.tcl`` reads the DEF in a session of its own (the scratch session of the sign-off's
  notes on closing). Every net with a wire on Via4 or above, every clock trunk, and every net that
  does not pass within 5 um of a new cell or 2 um of a touched net's pin becomes special, its
  wires decoded into fixed shapes of its own. The other untouched nets keep their wires and their
  frozen guides, those above Metal4 moved to Metal4, and may move. The touched nets and these
  are routed on Metal2 to Metal4 in detail, six iterations.
- A held net that the router's remaining violations name is freed in the next round, up to five
  rounds, each from the DEF again.
- ``splice_def.py`` puts into the patched DEF the wiring of every touched net and of every free
  net whose shapes changed (compared as shapes, since the router writes an unchanged net's paths
  otherwise), and fails on a replaced wire on Via4 or above, on changed connections, and on any
  remaining router violation that names a touched or changed net.
- ``load_def.tcl`` makes the routed patch's database from the spliced DEF and checks it against
  the placed one: cells, places, ports, nets, pins and wires.

The decoding of each held wire is checked against the router's own count of its length and vias
(``report_wire_length``) and stops the route if one differs. The splice is seen to fail on four
planted inputs, and to keep and to replace a free net as planted (``make eco1-check-faults``).

What was tried on the way
-------------------------

All in the main working tree before the commit that adds the route, on the same placed patch.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Result
   * - Every untouched net special; global route in the scratch session
     - The global router counted none of the held wires. 3,991 violations at the first iteration,
       1,175 after nine, 927 of them shorts on Metal2 between a touched net's via pad at a pin and
       a held wire. Stopped.
   * - The same with the global route in the placed database, where the frozen guides count
     - 1,187 violations after six iterations, the same picture. Stopped.
   * - Every untouched net below Metal5 free, with its frozen guides
     - The router routed all 32,776 free nets again: 4,314 violations, then 59 from the sixth
       iteration on; 55 after eight, spacing on Metal2 between untouched nets all over the block.
       The ninth iteration took over nine minutes. Stopped.
   * - Only the nets near the new cells and the touched pins free (3,751 nets)
     - 69 violations after six iterations: 59 Metal2 spacing and 4 shorts between a held and a
       moved net, 6 shorts between a held and a touched net. 50 of the 56 held nets that they
       name were held only for guides on Metal5. 782 free nets moved.
   * - As above, guides above Metal4 moved to Metal4, and rounds that free the named held nets
     - Six iterations a round: 74 violations and 56 held nets named in round 1, 18 and 5 in
       round 2, 1 and 1 in round 3, 3 in round 4, all three between free and touched nets, which
       six iterations did not clear. Round 4 again with twelve iterations: 0. In that round 62
       held nets were free, six of them with wires on Via4 or above; before they lost those wires
       the router kept a freed net's Metal5 wire and joined it with a new Via4, which the splice
       refused.

Tool lines met on the way: ``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use
set_routing_layers command instead.``; in Tcl, ``dbWireDecoder getRect`` takes pointer
arguments that Tcl cannot give (the route reads a patch's four values from the wire's data at the
decoder's index instead), ``dbWire getShape`` stopped the tool on an assertion in
``dbWire::getSegment`` (signal 6), and ``dbWire getBBox`` and ``getLength`` return a
``std::optional`` and a ``uint64_t`` pointer that Tcl cannot read.

Result in the working tree
--------------------------

At commit a99f67f, from the route above (round 4 with twelve iterations, run by hand with the
free list of rounds 1 to 3, which used six; the make rule now runs every round with twelve).

- Splice: 1,502 touched nets and 753 moved free nets replaced, 3,062 free nets kept, 30,828 held
  nets kept, no router violation left.
- Antenna check after the route: one violation, ``u_ring.captured[2][10]``, a net freed in round
  3 and routed again below Metal5 (cumulative area ratio 285 on Metal3, limit 200). The first
  repair stopped the tool (signal 11 in ``dbGuideItr``, called from
  ``WireBuilder::dbNetIsLocal``), since a database read from a DEF has no guides; ``antenna.tcl``
  now gives the violating nets their guides and routes only the repaired nets below Metal5. One
  diode, no violation left.
- Repair round: the flow's slow setup slack was +0.211 ns against the round's margin of 0.35 ns,
  and the first cell swap of the setup repair stopped the tool as before (signal 11,
  ``GlobalRouter::addDirtyNet``). The round's setup margin is now 0: setup is repaired on
  placement, and the sign-off judges the rest.
- Sign-off (``--only slack,goals,frozen``): slack passes with +0.037 ns of slow setup (the release
  run of 14ac7e2 had +0.242 ns); frozen passes (338 removed, 0 moved, 16 sinks); ``nets_rerouted``
  2,593 against at most 1,800.
- Views: the abstract written from the layout has 32 Metal5 shapes, one TopMetal1 wire and two
  TopVia1 cuts fewer than 1.0.1's and nothing more, so the 1.0.1 abstract covers it; the delivered
  abstract is the 1.0.1 file; the pin tables are equal; the views check passes on the ECO's views
  and on the delivered ones. ``views compare: PASS``.

The clean run that followed needed three rounds (record "Release 1.1: clean ``make signoff``
with the held-Metal5 route").

What this costs: the counter's paths run on Metal2 to Metal4 around held wires, and the slow setup
slack of the ECO level fell from +0.242 to +0.037 ns; 753 untouched nets near the new cells were
routed again, so ``nets_rerouted`` misses its target by more than before.
