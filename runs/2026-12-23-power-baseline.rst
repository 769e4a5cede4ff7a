Power baseline of release 1.2
=============================

Release 1.2 must draw at most 67.0 mW in the workload (typical corner, mode ``func``, bench run
``workload`` from ``traffic_start_ns`` to ``traffic_end_ns``). This run measures where the power
of the 1.1 function goes before anything changes. It is the sources of commit 6dae94e (the ECO's
RTL, model and bench folded in, and every scan chain ending on a register with a reset), built
with the flow and settings of release 1.1.

Run
---

``make gds`` in a clean build folder, 8 threads, started 16:22 UTC. Synthesis to detailed route
ran as in 1.1 (cts +0.101 ns setup, +0.090 ns hold). Two things failed after that:

- ``5_3_route_trunks_again`` left two Metal3 spacing markers between a trunk's via stack and a
  leaf net's wire (``clknet_leaf_289_clk_regs`` against ``clknet_6_14_0_clk_regs`` at 1087.3,
  285.1 um). The leaf wire has no guides in that step and cannot move, so the router ran all 64
  iterations (1,448 s against 94 s in 1.1) and stopped with ``Number of violations = 2``.
- ``5_4_eco`` repaired timing (+0.489 ns setup, hold +0.015 to +0.050 ns at the fast corner, 40
  cells) and routed 77 nets, then found two antenna violations, and ``repair_antennas`` stopped
  the tool with signal 11 in ``grt::GlobalRouter::addDirtyNet``. The same crash was seen before
  in a setup repair on a routed database.

The power was therefore measured on ``5_3_route_detail.odb``, before the routed repair's 40
cells: ``signoff run signoff/mfec.toml --only power -D stage=5_3_route_detail``, which gave
``power_mw=74.754`` (1.1's release run: 74.66 mW). The breakdown below comes from
``flow/power/breakdown.py`` on that run's report, per-instance power, activity and netlist.

Breakdown
---------

Groups and units (the clock tree is shared out by the registers below each buffer; the
combinational share of each unit is an estimate, since the flat netlist loses the unit of a
gate, and gives each gate to the units of the registers that its output reaches first)::

  GROUPS (report.json)
    clock            14.562 mW  19.5 %
    sequential       32.708 mW  43.8 %
    combinational    13.350 mW  17.9 %
    macro            14.133 mW  18.9 %
  
  UNITS (mW; combinational by the registers that each cell feeds, an estimate)
    unit           sequential    macro clock tree comb (est.)    total
    (ports)             0.000    0.000      0.000       0.206    0.206
    top                 0.000    0.000      0.000       0.000    0.000
    u_assembler         1.962    0.000      0.724       0.754    3.440
    u_bc_reset          0.003    0.000      0.002       0.000    0.005
    u_csr               1.359    0.000      0.815       0.006    2.180
    u_ctrl              1.298    0.000      0.854       0.030    2.182
    u_enc               3.537    0.000      2.401       3.470    9.408
    u_fifo              7.487    0.000      2.031       3.266   12.783
    u_gearbox           2.888    0.000      1.233       1.000    5.120
    u_merge             4.507    0.000      1.569       0.386    6.462
    u_messages          1.010    0.000      0.572       0.015    1.596
    u_parser            0.106    0.000      0.053       0.004    0.163
    u_reset             0.012    0.000      0.009       0.000    0.020
    u_ring              5.247   14.133      3.188       2.387   24.956
    u_scrambler         1.367    0.000      0.455       0.274    2.095
    u_vbus              1.926    0.000      0.658       1.553    4.136
  

Registers above 0.04 mW. ``clock/cyc`` is clock edges a cycle, ``Q tr/cyc`` output transitions
a cycle, ``idle`` the flops clocked in every cycle whose output never changed. The last column
estimates the clock-pin part from the Liberty's passive CLK energy of a holding
sg13g2_sdfrbpq_1 (0.0211 pJ a cycle). The sign-off's own figure for an idle flop, whose data
and output do not move, is 5.6 to 5.9 uW, about twice that estimate, so the Liberty estimate
understates the clock part::

  REGISTERS (clock-pin power estimated from the Liberty's 0.0211 pJ a clock cycle of a holding sg13g2_sdfrbpq_1)
    register                                     flops      mW uW/flop clock/cyc Q tr/cyc  idle clk pin mW (est.)
    u_fifo.entry[]                                1920   5.527    2.88     0.047    0.023     0             0.253
    parity[]                                       384   3.523    9.17     0.938    0.469     0             1.013
    u_merge.delayed[][]                            288   2.656    9.22     1.000    0.501     0             0.811
    u_ring.captured[][]                            384   2.241    5.84     1.000    0.000   384             1.081
    u_ring.bank_data[][]                           384   2.152    5.61     1.000    0.125     0             1.081
    u_gearbox.unit[]                                96   0.983   10.24     0.936    0.469     0             0.253
    u_fifo.arriving_data[]                          96   0.967   10.07     1.000    0.469     0             0.270
    u_vbus.west_stage[]                            104   0.966    9.29     1.000    0.500     0             0.293
    scrambled_word[]                                96   0.960   10.00     1.000    0.501     0             0.270
    vbus_out[]                                     104   0.959    9.22     1.000    0.500     0             0.293
    frame_word[]                                    96   0.930    9.69     1.000    0.501     0             0.270
    phy_data[]                                      96   0.889    9.26     1.000    0.501     0             0.270
    u_merge.live_word[]                             96   0.884    9.21     1.000    0.501     0             0.270
    geared_word[]                                   96   0.880    9.17     1.000    0.470     0             0.270
    u_assembler.word_held[]                         96   0.869    9.05     1.000    0.501     0             0.270
    u_gearbox.window[]                              96   0.864    9.01     1.000    0.469     0             0.270
    head_word[]                                     96   0.854    8.89     0.936    0.469     0             0.253
    u_csr.counters[]                               144   0.809    5.62     1.000    0.000   130             0.405
    read_word[]                                     96   0.591    6.16     1.000    0.000    96             0.270
    u_messages.entries[][]                         336   0.531    1.58     0.281    0.000     0             0.266
    u_ctrl.queue_slot[][]                           64   0.373    5.82     1.000    0.000    64             0.180
    u_scrambler.state[]                             31   0.331   10.69     1.000    0.478     0             0.087
    u_ctrl.slot_high[][]                            64   0.310    4.84     1.000    0.000    16             0.180
    msg_data[]                                      32   0.193    6.04     1.000    0.000    32             0.090
    u_csr.scratch[]                                 32   0.189    5.92     1.000    0.000    32             0.090
    reg_rdata[]                                     32   0.186    5.83     1.000    0.000    32             0.090
    u_ring.g_bank[].u_high.address[]                32   0.184    5.76     1.000    0.062     0             0.090
    u_csr.nak_duplicate[]                           16   0.093    5.84     1.000    0.000    16             0.045
    u_ctrl.acked[]                                  16   0.093    5.84     1.000    0.000    16             0.045
    u_ctrl.from_head[]                              16   0.092    5.75     1.000    0.000    16             0.045
    u_ctrl.occupied[]                               16   0.092    5.75     1.000    0.000    16             0.045
    msg_slot[]                                      16   0.087    5.45     1.000    0.002     0             0.045
    u_ctrl.slot_busy[]                              16   0.085    5.32     1.000    0.002     0             0.045
    u_gearbox.below[]                               12   0.063    5.26     1.000    0.003     0             0.034
    u_assembler.index_held[]                         6   0.053    8.90     1.000    0.328     0             0.017
    push_data[]                                     32   0.052    1.62     0.281    0.000     0             0.025
    frame_index[]                                    6   0.047    7.87     1.000    0.328     0             0.017
    geared_index[]                                   6   0.047    7.80     1.000    0.328     0             0.017
    scrambled_index[]                                6   0.047    7.78     1.000    0.328     0             0.017
    fill_byte[]                                      8   0.046    5.75     1.000    0.000     8             0.023
    frame_word_index[]                               6   0.044    7.35     1.000    0.328     0             0.017
    u_fifo.read_pointer[]                            5   0.041    8.29     1.000    0.356     0             0.014
  

Idle registers by unit, and the clock tree and data buffers::

  IDLE REGISTERS (clocked every cycle, output never toggles in the workload window)
    u_ring           489 flops   2.889 mW
    u_csr            224 flops   1.280 mW
    u_ctrl           145 flops   0.822 mW
    u_messages        44 flops   0.263 mW
    u_merge            7 flops   0.046 mW
    u_gearbox          5 flops   0.032 mW
    u_assembler        4 flops   0.026 mW
    u_fifo             4 flops   0.026 mW
    u_reset            2 flops   0.012 mW
    u_scrambler        2 flops   0.012 mW
    all              926 flops   5.408 mW
  
  CLOCK TREE: 1436 buffers 14.463 mW, 26 clock gates 0.099 mW
    leaf  sg13g2_buf_16       80   1.927 mW
    trunk sg13g2_buf_16       50   0.809 mW
    leaf  sg13g2_buf_8       781   7.438 mW
    trunk sg13g2_buf_8       525   4.289 mW
  
  DATA BUFFERS AND DELAY CELLS by the name of the step that added them
    place                  2675   4.805 mW
    wire                    106   0.927 mW
    hold                   1726   0.751 mW
    output                  242   0.188 mW
    input                   124   0.136 mW
    fanout                 1106   0.103 mW
    rebuffer                 13   0.014 mW
    all                    5995   6.926 mW

The ``place`` buffers come from the timing-driven global placement, which kept 3,711 buffers in
651 nets at an overflow of 0.635. Of their 4.81 mW, 0.67 mW buffer the ingress FIFO's read
pointer, 0.64 mW the video bus input over its 2,000 um, and 0.38 mW the FIFO's write data.

Clock tree (stage ``4_cts``, slow corner): ``clk`` 5,358 sinks, insertion 1,930 to 2,177 ps,
mean 2,024 ps, 246 ps skew. The SRAM clock pins are within 30 ps of their capture flops.

What follows
------------

The plan's section *Clocking and power* takes the candidates from this breakdown: clock gates
on the idle registers of ``replay_ring``, ``csr`` and ``replay_ctrl`` and on the ring's bank
registers, SRAM strobes only with ``A_MEN``, and sg13g2_buf_4 in place of sg13g2_buf_8 in the
clock tree. The two failures above are flow faults that the next build must not repeat.
