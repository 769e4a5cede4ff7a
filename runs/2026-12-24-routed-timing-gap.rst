Routed timing gap between the flow and the sign-off
===================================================

Development build of the gearbox fix (RTL of a25364f, flow of 7b100be with 84 spare groups), in
/var/cache, 17:45 to 18:28 UTC. The flow's final report read +0.036 ns of ``func150`` setup at the
slow corner. ``signoff run --only timing`` on the same database read::

    fail setup/func150/slow_1p08V_125C: -0.023801 ns (at least 0), fill_byte[0]$_DFFE_PN0P_/Q to
      geared_word[23]$_DFF_P_/D; 1 of 12076 endpoints miss, by 0.0238 ns in all
    fail capacitance/func150/slow_1p08V_125C: 2 pins over; worst fanout19987/X 321.6 fF (at most
      300), fanout19988/X 304.8 fF (at most 300)

The failing path is the new escape match: the CSR's FILL register, behind the configuration clock
gate, into the compare with the gearbox unit and on to the output word.

Cause
-----

We timed the routed database in single-corner OpenSTA sessions with the ``func150`` SDC, varying
one input at a time. The sign-off's own SPEF is its ``parasitics/slow_1p08V_125C.spef``.

.. list-table::
   :header-rows: 1

   * - Cell views
     - Parasitics
     - Worst setup (ns)
   * - platform (0.1.3)
     - sign-off's
     - -0.0238
   * - kit (0.1.4)
     - sign-off's
     - -0.2351
   * - kit (0.1.4)
     - flow's (LEF wire resistance, nominal capacitance)
     - +0.0355
   * - platform (0.1.3)
     - flow's
     - +0.2485
   * - platform (0.1.3)
     - rules' resistance, nominal capacitance
     - +0.2644
   * - platform (0.1.3)
     - rules' resistance, capacitance x 1.12
     - -0.0238
   * - kit (0.1.4)
     - rules' resistance, capacitance x 1.12
     - -0.2351

The gap has two causes of opposite sign, which is why it looked small on some paths and large on
others (0.17 ns on the ingress FIFO reads of 3093293):

- The flow's corners read the kit's cell views (``libs.ref``, revision 0.1.4), while the sign-off
  reads the flow platform's (revision 0.1.3). On this path the platform's views are 0.21 ns faster.
- The flow extracted with the LEF's wire resistance and nominal capacitance. The sign-off takes
  the extraction rules' resistance and scales capacitance by 1.12 at the slow corner and 0.88 at
  the fast one, by the SPEF's capacitance unit. The scaling alone cost this path 0.29 ns.

With the platform's views and the rules' extraction scaled as the sign-off scales it, the flow's
timing equals the sign-off's to the picosecond.

The two capacitance misses are fanout buffers (sg13g2_buf_1, limit 300 fF) that the routed
repair's ``repair_design`` added on estimated wires, 11% short of their routed load.

Fix
---

- The routed repair and the final report read the platform's cell views (``routed_liberty``) and
  SPEF files of each corner written from one extraction with the rules' resistance, their
  capacitance unit scaled by 1.12 and 0.88. ``adjust_rc`` was tried first; after a second
  extraction in one session it scaled by the ratio to its previous factor (0.786 in place of
  0.88), which left fast-corner hold 0.010 ns optimistic, so the unit is scaled in the file.
- No new sg13g2_buf_1 in the routed repair, the design repair again after the setup repair, and a
  setup margin of 0.05 ns for the nets that it routes again.
- The nominal SPEF with the LEF's resistance stays for the hand-off views and power.

Result
------

The routed repair rerun on the same routed database (the earlier stages unchanged):

::

    routed, extracted     setup 1 endpoints  slow setup -0.024 hold 0.091  fast setup 2.366 hold 0.047
    after setup repair    setup 0 endpoints  slow setup  0.066 hold 0.091  fast setup 2.366 hold 0.047
    after hold repair     setup 0 endpoints  slow setup  0.066 hold 0.104  fast setup 2.366 hold 0.051
    26 cells new or resized, 56 nets routed again, 0 clock trunks among them

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off
   * - ``func150`` setup, slow, before the fix
     - +0.036
     - -0.024
   * - ``func150`` setup, slow
     - +0.060
     - +0.0602
   * - Hold, slow
     - +0.105
     - +0.1051
   * - Hold, fast
     - +0.051
     - +0.0513
   * - Capacitance misses
     - 0
     - 0

Every timing item passed (``--only timing``: slack, electrical, clocks, constrained, exceptions,
sdc, corners, parasitics). The flow times ``func150`` only; ``func`` and ``shift`` were read from
the sign-off alone. The hand-off views are still characterized on the kit's cell views, which the
sign-off does not judge against the layout.
