Trial of release 1.2 at 150 MHz
===============================

Release 1.3 adds mode ``func150``, with ``clk`` at 6.667 ns for the 7.2 GBd link. Before anything
changes we built release 1.2 (06a2d4d) from a clean checkout with ``make route`` and timed its
routed database with the first ``func150`` constraints (commit 1dd0da7) by
``signoff run --only timing``. This trial is the baseline of every later change in 1.3.

Slack
-----

Sign-off's own figures, all three modes on the one database (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
     - Recovery slow
   * - ``func`` (7.5 ns)
     - +0.512 / +2.041 / +2.576
     - +0.128 / +0.076 / +0.031
     - +2.588
   * - ``func150`` (6.667 ns)
     - **-0.321** / +1.625 / +2.159
     - +0.128 / +0.076 / +0.031
     - +1.755
   * - ``shift`` (40 ns)
     - +22.976 (recovery binds)
     - +0.128 / +0.076 / +0.031
     - +22.976

::

    slack setup/func150/slow_1p08V_125C fail -0.32069 ns (at least 0), u_fifo.read_pointer[0]$_DFFE_PN0P_/Q
      to head_word[79]$_DFF_P_/D; 33 of 12078 endpoints miss, by 4.217 ns in all

Every ``func`` and ``shift`` figure equals the 1.2 release run. Only ``func150`` setup at the slow
corner fails, on 33 endpoints. Hold and the port budgets pass in every mode, and every port path
of ``func150`` keeps at least +0.78 ns at the slow corner.

Failing endpoints by class
--------------------------

``flow/checks/path_classes.tcl`` sorted the endpoints by the class of their worst path, reading
the sign-off's slow parasitics and the same Liberty files as the sign-off. Its count and worst
slack equal the sign-off's. Launch and capture are the clock network delays of the worst path,
and skew is capture minus launch (ns).

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst
     - Launch
     - Capture
     - Skew
     - Worst path
   * - SRAM read into its read register
     - 0
     - +1.171
     - 1.912
     - 2.395
     - +0.483
     - ``g_bank[0].u_low.u_macro/A_DOUT[21]`` to ``captured[309]``
   * - SRAM inputs
     - 0
     - +1.508
     - 2.928
     - 1.729
     - -1.199
     - ``u_ring.write`` to ``g_bank[0].u_high.u_macro/A_REN``
   * - Bank mux
     - 0
     - over +2.0
     -
     -
     -
     -
   * - Encoder fold
     - 4
     - -0.228
     - 2.854
     - 2.218
     - -0.636
     - ``u_enc0.first`` to ``parity[302]``
   * - Live and replay merge
     - 0
     - +0.229
     - 3.036
     - 2.647
     - -0.389
     - ``u_merge.live[3]`` to ``phy_data[88]``
   * - Replay controller
     - 9
     - -0.109
     - 2.758
     - 2.486
     - -0.272
     - ``u_ctrl.occupied[0]`` to ``u_ctrl.slot_high[1][3]``
   * - Clock-gate enables
     - 1
     - -0.229
     - 2.758
     - 2.057
     - -0.701
     - ``u_ctrl.occupied[0]`` to ``u_csr.counter[0].u_gate`` GATE
   * - Ports
     - 0
     - +0.781
     - 2.767
     - 2.780
     - +0.013
     - ``vbus_in[87]`` to ``u_vbus.west_stage[87]``
   * - The rest (ingress FIFO read)
     - 19
     - -0.321
     - 2.858
     - 2.633
     - -0.225
     - ``u_fifo.read_pointer[0]`` to ``head_word[79]``

Every failing class has its capture clock 0.2 to 0.7 ns ahead of its launch clock. Without that
skew each of them would pass. The data paths are those that passed at 7.5 ns with 0.5 to 0.9 ns
to spare, so none of them needs a new pipeline stage.

The SRAM read does not bind. The read registers are clocked behind each bank's capture gate, and
the flow hangs each macro's clock on a twin buffer on that gate's input net, so the macro is
clocked 0.48 to 0.73 ns ahead of its read registers. Clock to ``A_DOUT`` and the register's setup
then leave +1.17 ns at 6.667 ns. The 1.2 floorplan and tree therefore leave the room that the
SRAM read path needs, and the read pipeline stays as it is.

The clock tree
--------------

``flow/checks/clock_groups.tcl`` grouped the 5,359 ``clk`` registers by the clock gate above them
(slow corner, sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival (ns)
   * - All
     - 5,359
     - 2.745 (2.278 to 3.005)
   * - Ungated
     - 1,540
     - 2.818 (2.686 to 3.005)
   * - ``u_ring.u_read_gate`` (bank mux register)
     - 96
     - 2.300
   * - ``u_csr.u_nak_duplicate_gate``
     - 16
     - 2.315
   * - ``u_enc0``, ``u_enc3`` parity
     - 96 each
     - 2.335, 2.346
   * - ``u_ring.g_access[3]``, ``[2]`` (ring write registers)
     - 104 each
     - 2.474, 2.645
   * - ``u_enc1`` parity
     - 96
     - 2.839
   * - The 20 ingress FIFO entries
     - 96 each
     - 2.78 to 2.88

Each gated branch is tight, within 0.1 ns, but the branches sit up to 0.52 ns ahead of the
ungated registers' mean. That is most of the 0.727 ns of skew, and it is what puts the failing
paths' capture clocks early. The tree builder balances the gated branches with chains of
sg13g2_buf_16 delay buffers, coarsely.

Clock slew at the typical corner is 146.8 ps at worst (limit 150). The worst leaves drive six
flops of an ingress FIFO entry spread over up to 60 um. Of the 962 buffers that drive only
registers, 624 give under 60 ps, and the 162 that are sg13g2_buf_16 give 18 to 35 ps: one size
for every leaf is too weak for a few clusters and far too strong for most.

Exceptions
----------

The reset and crossing bounds of 1.2 were 7.5 ns in a file that ``func`` and ``shift`` share.
Each mode now writes its own. ``func150`` bounds both to 6.667 ns, and its reset recovery keeps
+1.755 ns. ``shift`` derives 30 ns for the reset (the tester moves it 10 ns after an edge, with
the chain inputs) and 40 ns for the crossings (one shift period), so its recovery no longer
binds (+22.976 ns, against +0.476 ns at 7.5 ns in 1.2). ``make bound-check`` holds every bound
of ``func150`` to its period.

Tree options and power
----------------------

We applied the candidate tree change to the 1.2 clock-tree database (``4_cts.odb``) and compared
both with a vectorless power report at the typical corner on placement parasitics, which counts
every gated branch as clocked in every cycle. These figures are estimates for comparison, not
the workload figure.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Clock network (mW)
     - Arrival at the slow corner (ns)
   * - 1.2: sg13g2_buf_4 below sg13g2_buf_16 roots
     - 1,412 buf_4, 262 buf_16
     - 9.75
     - 2.247 to 2.920
   * - Each buffer sized by its load (leaves from buf_2, trunks from buf_4), early gated
       branches delayed to the ungated mean
     - 700 buf_2 (62 of them branch delays), 1,030 buf_4, 6 buf_8
     - 7.21
     - 2.856 to 3.364

The sized tree spends about 2.5 mW less on the clock network in this estimate, about 0.3 ns more
insertion delay, and 0.17 ns less skew before routing. In the workload, gated branches idle for
much of the time, so the real saving is smaller. Release 1.2 leaves 3.04 mW of the 67.0 mW goal
in ``func``, and the plan splits it between the tree, the repair to 6.667 ns and the spare cells.

Not run
-------

Power of the trial database with the ``func150`` repair, and the sized tree routed, were not
measured here; the first 1.3 build measures both.
