Release 1.3 development build
=============================

The first build of the 1.3 flow, before the spare cells joined it: the flow repairs to
``func150``, and the clock tree is sized by load with delayed early branches (the plan's section
Second link rate). It ran from the working tree between commits 231a546 and 8b028ed in a folder of
its own, and three of its stages stopped. Each stop decided a change of the flow, and the build was
ended in the trunks' second route once the release build had passed that stage.

Tree and repair
---------------

The tree step resized 1,517 of the 1,674 clock buffers (456 leaves and 163 root and delay stages to
sg13g2_buf_2, 95 sg13g2_buf_16 to sg13g2_buf_4, 11 leaves up to sg13g2_buf_8) and put 1 to 5
sg13g2_buf_2 stages in front of 21 early clock gates, for example::

    u_ring.g_access[3].u_gate.u_cell: 0.604 ns early, 5 stages add 0.571 ns
    u_ring.u_read_gate.u_cell: 0.385 ns early, 4 stages add 0.424 ns
    u_enc2.u_gate.u_cell: 0.247 ns early, 2 stages add 0.229 ns

.. list-table::
   :header-rows: 1

   * - After the tree's repair (placement parasitics)
     - 1.2 (trial build)
     - 1.3 development
   * - ``clk`` arrival at the slow corner (ns)
     - 2.247 to 2.920 (0.673)
     - 2.735 to 3.280 (0.544)
   * - Port-register spread, slow (ps)
     - 334
     - 350
   * - Hold buffers inserted
     - 1,856
     - 1,271
   * - Setup / hold, slow (ns)
     - at 7.5 ns
     - +0.116 / +0.129 at 6.667 ns

The balanced branches need a third fewer hold buffers, because fewer paths run from a late
ungated register into an early gated one.

Stops and fixes
---------------

1. Trunks' detailed route, DRT-0155::

       Guide in net clk uses layer TopMetal1 (12) that is outside the allowed routing range
       [Metal4 (8), Metal5 (10)]

   The sizing step had turned the two sg13g2_buf_16 on the ``clk`` port's own net into
   sg13g2_buf_4. That net runs about 500 um from the south pin to the root, and with the smaller
   gate its antenna repair lifted a segment to TopMetal1 (a jumper). Fix: the buffers on a clock
   port's net keep their size.

2. Global route, GRT-0116, after 50 rounds of rip-up::

       Metal5  340466  83684  24.58%  1 / 0 / 1
       bbox = (1519.2000, 482.4000) - (1526.4000, 489.6000)

   One GCell at the east channel mouth, where the read data leave the channel, over by one track
   with Metal5 at 25% of its capacity over the block. Fix: 100 rounds of rip-up, after which the
   same placement routed with no overflow.

3. Trunks' detailed route, DRT-0155 again, on ``clknet_6_41_0_clk_regs``. The leaves sized down to
   sg13g2_buf_2 have smaller gates, and the antenna repair before detailed routing put jumpers on
   trunks (313 jumpers on 211 nets in that step). A diode pass on the trunks alone, in the trunk
   route's session, found none, because the trunks' ratios are only judged with every net's
   guides in place. Fix: the antenna repairs place diodes only, so no wire changes layer.

Not run
-------

The build was ended in the trunks' second route, whose two markers had lasted 43 rounds, so it has
no routed timing or power. The release build (run record *Release 1.3 run*) has both.
